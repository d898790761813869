VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 150 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - launch sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10120 10880 ) FS ;
    - stage_1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 19780 10880 ) FS ;
    - stage_2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 29440 10880 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 39100 10880 ) FS ;
    - patch_delay1 sky130_fd_sc_hd__dlymetal6s2s_1 + PLACED ( 73600 10880 ) FS ;
    - stage_3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 43700 10880 ) FS ;
    - stage_4 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 53360 10880 ) FS ;
    - capture sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 63020 10880 ) FS ;
END COMPONENTS
NETS 7 ;
    - launch_q ( launch Q ) ( stage_1 D ) + USE SIGNAL ;
    - stage_1_q ( stage_1 Q ) ( stage_2 D ) + USE SIGNAL ;
    - stage_2_q ( stage_2 Q ) ( hold1 A ) + USE SIGNAL ;
    - hold_net1 ( hold1 X ) ( stage_3 D ) + USE SIGNAL ;
    - stage_3_q ( stage_3 Q ) ( patch_delay1 A ) + USE SIGNAL ;
    - patch_net1 ( patch_delay1 X ) ( stage_4 D ) + USE SIGNAL ;
    - stage_4_q ( stage_4 Q ) ( capture D ) + USE SIGNAL ;
END NETS
END DESIGN
