VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vitebsk_csm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 37200 ) ;
ROW ROW_0 unithd 5000 5000 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5000 7720 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5000 10440 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5000 13160 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5000 15880 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5000 18600 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5000 21320 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5000 24040 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5000 26760 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5000 29480 FS DO 100 BY 1 STEP 460 0 ;
COMPONENTS 46 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 5000 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 5000 ) N ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 7720 ) FS ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 7720 ) FS ;
    - TAP_4 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 10440 ) N ;
    - TAP_5 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 10440 ) N ;
    - TAP_6 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 13160 ) FS ;
    - TAP_7 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 13160 ) FS ;
    - TAP_8 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 15880 ) N ;
    - TAP_9 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 15880 ) N ;
    - TAP_10 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 18600 ) FS ;
    - TAP_11 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 18600 ) FS ;
    - TAP_12 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 21320 ) N ;
    - TAP_13 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 21320 ) N ;
    - TAP_14 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 24040 ) FS ;
    - TAP_15 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 24040 ) FS ;
    - TAP_16 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 26760 ) N ;
    - TAP_17 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 26760 ) N ;
    - TAP_18 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 29480 ) FS ;
    - TAP_19 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50540 29480 ) FS ;
    - data_q[0] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 5000 ) N ;
    - data_q[1] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 5000 ) N ;
    - data_q[2] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 7720 ) FS ;
    - data_q[3] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 7720 ) FS ;
    - data_q[4] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 10440 ) N ;
    - data_q[5] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 10440 ) N ;
    - data_q[6] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 13160 ) FS ;
    - data_q[7] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 13160 ) FS ;
    - data_q[8] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 15880 ) N ;
    - data_q[9] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 15880 ) N ;
    - data_q[10] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 18600 ) FS ;
    - data_q[11] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 18600 ) FS ;
    - data_q[12] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 21320 ) N ;
    - data_q[13] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 21320 ) N ;
    - data_q[14] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5460 24040 ) FS ;
    - data_q[15] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16960 24040 ) FS ;
    - buffer0 sky130_fd_sc_hd__buf_4 + PLACED ( 28460 5000 ) N ;
    - buffer1 sky130_fd_sc_hd__buf_4 + PLACED ( 31220 5000 ) N ;
    - buffer2 sky130_fd_sc_hd__buf_4 + PLACED ( 33980 5000 ) N ;
    - buffer3 sky130_fd_sc_hd__buf_4 + PLACED ( 36740 5000 ) N ;
    - buffer4 sky130_fd_sc_hd__buf_4 + PLACED ( 39500 5000 ) N ;
    - buffer5 sky130_fd_sc_hd__buf_4 + PLACED ( 28460 7720 ) FS ;
    - buffer6 sky130_fd_sc_hd__buf_4 + PLACED ( 31220 7720 ) FS ;
    - buffer7 sky130_fd_sc_hd__buf_4 + PLACED ( 33980 7720 ) FS ;
    - buffer8 sky130_fd_sc_hd__buf_4 + PLACED ( 36740 7720 ) FS ;
    - buffer9 sky130_fd_sc_hd__buf_4 + PLACED ( 39500 7720 ) FS ;
END COMPONENTS
END DESIGN
