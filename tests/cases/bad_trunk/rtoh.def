VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 150 BY 1 STEP 460 0 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER li1 WIDTH 170 SPACING 170
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met2 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 1600 SPACING 1600 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - line_clk_spine_inverter_0 sky130_fd_sc_hd__inv_16 + PLACED ( 10120 10880 ) FS ;
    - line_clk_spine_inverter_1 sky130_fd_sc_hd__inv_16 + PLACED ( 60720 10880 ) FS ;
END COMPONENTS
NETS 1 ;
    - line_clk_spine_0 ( line_clk_spine_inverter_0 Y ) ( line_clk_spine_inverter_1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 20000 20000 ) ( 62000 * ) ;
END NETS
END DESIGN
