VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 150 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - launch sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10120 10880 ) FS ;
    - sum sky130_fd_sc_hd__xor2_2 + PLACED ( 20240 10880 ) FS ;
    - parity sky130_fd_sc_hd__xor2_1 + PLACED ( 26680 10880 ) FS ;
    - select sky130_fd_sc_hd__mux2i_2 + PLACED ( 30360 10880 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 36800 10880 ) FS ;
    - delay1 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 41400 10880 ) FS ;
    - carry sky130_fd_sc_hd__fa_2 + PLACED ( 46000 10880 ) FS ;
    - capture sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 55200 10880 ) FS ;
END COMPONENTS
NETS 5 ;
    - launch_q ( launch Q ) ( sum A ) ( parity A ) + USE SIGNAL ;
    - parity_x ( parity X ) ( select A0 ) + USE SIGNAL ;
    - select_y ( select Y ) ( hold1 A ) + USE SIGNAL ;
    - hold_x ( hold1 X ) ( delay1 A ) + USE SIGNAL ;
    - delay_x ( delay1 X ) ( capture D ) + USE SIGNAL ;
END NETS
END DESIGN
