# =============================================================================
# bad_block.def : small placed block that breaks the layout checks
# =============================================================================
# One 256x32 macro with its clock pins four delay cells behind the read
# registers, a complete spare set in the north-east corner only, a spare set
# without its NOR2, MUX2 and flop, whose inverter input is left open.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_block ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 600000 520000 ) ;

ROW ROW_0 unithd 5520 10880 N DO 1250 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 13600 FS DO 1250 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 16320 N DO 1250 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 19040 FS DO 1250 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 500480 N DO 1250 BY 1 STEP 460 0 ;

COMPONENTS 23 ;
- u_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 40000 60000 ) N ;
- clock_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 540040 10880 ) N ;
- clock_delay_0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 530840 13600 ) FS ;
- clock_delay_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 530840 16320 ) N ;
- clock_delay_2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 530840 19040 ) FS ;
- clock_delay_3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 520720 19040 ) FS ;
- read_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500020 10880 ) N ;
- read_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500020 13600 ) FS ;
- spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 540040 500480 ) N ;
- spare_0_inv sky130_fd_sc_hd__inv_2 + PLACED ( 541880 500480 ) N ;
- spare_0_nand2 sky130_fd_sc_hd__nand2_2 + PLACED ( 543720 500480 ) N ;
- spare_0_nor2 sky130_fd_sc_hd__nor2_2 + PLACED ( 547400 500480 ) N ;
- spare_0_mux2 sky130_fd_sc_hd__mux2_2 + PLACED ( 551080 500480 ) N ;
- spare_0_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 555680 500480 ) N ;
- spare_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 20240 500480 ) N ;
- spare_1_inv sky130_fd_sc_hd__inv_2 + PLACED ( 22080 500480 ) N ;
- spare_1_nand2 sky130_fd_sc_hd__nand2_2 + PLACED ( 23920 500480 ) N ;
- tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 10880 ) N ;
- tap_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 13600 ) FS ;
- tap_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 16320 ) N ;
- tap_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 19040 ) FS ;
- fill_0 sky130_fd_sc_hd__fill_8 + PLACED ( 6440 10880 ) N ;
- decap_0 sky130_fd_sc_hd__decap_8 + PLACED ( 6440 13600 ) FS ;
END COMPONENTS

PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 599700 12000 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 599700 20000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER met2 ( -300 -300 ) ( 300 300 ) + PLACED ( 560000 519700 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + LAYER met2 ( -300 -300 ) ( 300 300 ) + PLACED ( 570000 519700 ) N ;
- data_out + NET read_q_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 599700 30000 ) N ;
END PINS

NETS 13 ;
- core_clk ( PIN core_clk ) ( clock_root A ) ;
- clock_leaf ( clock_root X ) ( read_0 CLK ) ( read_1 CLK ) ( spare_0_flop CLK ) ( clock_delay_0 A ) ;
- clock_late_0 ( clock_delay_0 X ) ( clock_delay_1 A ) ;
- clock_late_1 ( clock_delay_1 X ) ( clock_delay_2 A ) ;
- clock_late_2 ( clock_delay_2 X ) ( clock_delay_3 A ) ;
- clock_macro ( clock_delay_3 X ) ( u_ram.u_macro clk0 ) ( u_ram.u_macro clk1 ) ;
- read_data_0 ( u_ram.u_macro dout0[0] ) ( read_0 D ) ;
- read_data_1 ( u_ram.u_macro dout0[1] ) ( read_1 D ) ;
- read_q_0 ( PIN data_out ) ( read_0 Q ) ;
- core_rst_n ( PIN core_rst_n ) ( spare_0_flop RESET_B ) ;
- scan_en ( PIN scan_en ) ( spare_0_flop SCE ) ;
- scan_in ( PIN scan_in ) ( spare_0_flop SCD ) ;
- spare_0_low ( spare_0_tie LO ) ( spare_0_inv A ) ( spare_0_nand2 A ) ( spare_0_nand2 B )
  ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_mux2 A0 ) ( spare_0_mux2 A1 ) ( spare_0_mux2 S )
  ( spare_0_flop D ) ;
END NETS

END DESIGN
