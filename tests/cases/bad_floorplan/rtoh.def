VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3290360 2530640 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 7110 BY 1 STEP 460 0 ;
ROW ROW_922 unithd 10120 2517040 N DO 7110 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_sram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70380 2040660 ) N ;
    - u_sram_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813280 2040660 ) N ;
    - u_sram_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1556640 2040660 ) N ;
    - u_sram_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2299540 1836660 ) W ;
    - u_sram_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70380 74160 ) FS ;
    - u_sram_5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813280 74160 ) FS ;
    - u_sram_6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1556640 74160 ) FS ;
    - u_sram_7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2299540 74160 ) FS ;
    - u_sram_8.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2536440 1557660 ) N ;
    - u_sram_9.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2536440 557160 ) FS ;
END COMPONENTS
PINS 2 ;
    - line_clk + NET line_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met2 ( -150 -500 ) ( 150 500 ) + PLACED ( 3279830 500 ) N ;
    - west_fp + NET west_fp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -150 0 ) ( 150 500 ) + PLACED ( 1645180 2530140 ) N ;
END PINS
NETS 2 ;
    - line_clk ( PIN line_clk ) + USE CLOCK ;
    - west_fp ( PIN west_fp ) + USE SIGNAL
      + ROUTED met5 ( 1645180 2300000 ) ( 1645180 2500000 ) ;
END NETS
END DESIGN
