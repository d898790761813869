library (rtoh_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  nom_voltage : 1.60;
  voltage_map (VDD, 1.60);
  voltage_map (VSS, 0.0);
  type (west_data) { base_type : array; data_type : bit; bit_width : 512; bit_from : 511; bit_to : 0; }
  type (west_phase) { base_type : array; data_type : bit; bit_width : 6; bit_from : 5; bit_to : 0; }
  type (east_data) { base_type : array; data_type : bit; bit_width : 512; bit_from : 511; bit_to : 0; }
  type (east_row) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; }
  type (east_col) { base_type : array; data_type : bit; bit_width : 11; bit_from : 10; bit_to : 0; }
  type (north_rei_count) { base_type : array; data_type : bit; bit_width : 13; bit_from : 12; bit_to : 0; }
  type (south_sdcc_data) { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type (south_ldcc_data) { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type (reg_addr) { base_type : array; data_type : bit; bit_width : 16; bit_from : 15; bit_to : 0; }
  type (reg_wdata) { base_type : array; data_type : bit; bit_width : 32; bit_from : 31; bit_to : 0; }
  type (reg_rdata) { base_type : array; data_type : bit; bit_width : 32; bit_from : 31; bit_to : 0; }
  type (scan_in) { base_type : array; data_type : bit; bit_width : 10; bit_from : 9; bit_to : 0; }
  type (scan_out) { base_type : array; data_type : bit; bit_width : 10; bit_from : 9; bit_to : 0; }
  cell (rtoh) {
    area : 8202210.320;
    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }
    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }
    pin (line_clk) { direction : input; clock : true; }
    pin (ctrl_clk) { direction : input; clock : true; }
    pin (line_rst_n) { direction : input; }
    pin (ctrl_rst_n) { direction : input; }
    bus (west_data) { bus_type : west_data; direction : input; }
    pin (west_fp) { direction : input; }
    bus (west_phase) { bus_type : west_phase; direction : input; }
    bus (east_data) { bus_type : east_data; direction : output; }
    pin (east_fp) { direction : output; timing () { related_pin : "line_clk"; timing_type : rising_edge; } }
    bus (east_row) { bus_type : east_row; direction : output; }
    bus (east_col) { bus_type : east_col; direction : output; }
    bus (north_rei_count) { bus_type : north_rei_count; direction : output; }
    pin (north_rei_valid) { direction : output; }
    pin (north_rdi_l) { direction : output; }
    pin (north_ais_l) { direction : output; }
    bus (south_sdcc_data) { bus_type : south_sdcc_data; direction : output; }
    pin (south_sdcc_valid) { direction : output; }
    bus (south_ldcc_data) { bus_type : south_ldcc_data; direction : output; }
    pin (south_ldcc_valid) { direction : output; }
    pin (south_alarm_b1) { direction : output; }
    pin (south_alarm_b2) { direction : output; }
    pin (south_alarm_aps) { direction : output; }
    pin (south_alarm_s1) { direction : output; }
    pin (south_alarm_tim) { direction : output; }
    pin (south_alarm_frame) { direction : output; }
    pin (reg_req) { direction : input; }
    pin (reg_we) { direction : input; }
    bus (reg_addr) { bus_type : reg_addr; direction : input; }
    bus (reg_wdata) { bus_type : reg_wdata; direction : input; }
    pin (reg_ack) { direction : input; }
    bus (reg_rdata) { bus_type : reg_rdata; direction : output; }
    pin (scan_en) { direction : input; }
    pin (scan_mode) { direction : input; }
    bus (scan_in) { bus_type : scan_in; direction : input; }
    bus (scan_out) { bus_type : scan_out; direction : output; }
  }
}
