VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vitebsk_csm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2922840 1836000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6310 BY 1 STEP 460 0 ;
ROW ROW_666 unithd 10120 1822400 FS DO 6310 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - u_store0.u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 257600 939500 ) N ;
    - u_store0.u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 257600 139100 ) W ;
    - u_store1.u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 921380 939500 ) W ;
    - u_store1.u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 921380 139100 ) W ;
    - u_store2.u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1585160 939500 ) W ;
    - u_store2.u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1585160 139100 ) W ;
    - u_store3.u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2248940 939500 ) FW ;
    - u_store3.u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2248940 139100 ) FW ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 10880 ) N ;
    - u_lane0_rx.data_q\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 300000 20000 ) N ;
    - u_store1.write_data\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1340000 950000 ) N ;
    - _100_ sky130_fd_sc_hd__buf_1 + PLACED ( 1400000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 465870 1835500 ) N ;
    - lane1_clk + NET lane1_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1129650 500 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 200000 1835500 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 2800000 1835500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1401390 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 2912720 10880 )
      NEW met3 1600 + SHAPE STRIPE ( 10120 30000 ) ( 2912720 30000 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_en ( PIN scan_en ) ( _100_ A ) + USE SIGNAL ;
    - scan_en_buffered ( _100_ X ) + USE SIGNAL ;
END NETS
END DESIGN
