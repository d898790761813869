VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 150 BY 1 STEP 460 0 ;
COMPONENTS 15 ;
    - tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 10880 ) FS ;
    - launch sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10580 10880 ) FS ;
    - parity sky130_fd_sc_hd__xor2_1 + PLACED ( 20240 10880 ) FS ;
    - select sky130_fd_sc_hd__mux2i_2 + PLACED ( 26680 10880 ) FS ;
    - gate_a sky130_fd_sc_hd__nand2_1 + PLACED ( 31740 10880 ) FS ;
    - gate_b sky130_fd_sc_hd__nand2_1 + PLACED ( 33120 10880 ) FS ;
    - gate_c sky130_fd_sc_hd__nor2_1 + PLACED ( 34500 10880 ) FS ;
    - gate_d sky130_fd_sc_hd__inv_1 + PLACED ( 35880 10880 ) FS ;
    - buffer_a sky130_fd_sc_hd__buf_2 + PLACED ( 37260 10880 ) FS ;
    - buffer_b sky130_fd_sc_hd__buf_2 + PLACED ( 39100 10880 ) FS ;
    - spare sky130_fd_sc_hd__nand2_1 + PLACED ( 40940 10880 ) FS ;
    - capture sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 42320 10880 ) FS ;
    - tap_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 51980 10880 ) FS ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_2 + PLACED ( 52440 10880 ) FS ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_1 + PLACED ( 53360 10880 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
