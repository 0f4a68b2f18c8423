# =============================================================================
# revf_bad_request.def : small placed block with a late write-only SRAM pin
# =============================================================================
# One 256x32 macro whose port 1 clock pin shares the read register's leaf,
# and whose port 0, from which no register reads, has its clock pin four
# delay cells behind the register that drives its select. Revision A's clock
# check skips such a port; revision F's holds it to its request registers.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN revf_bad_request ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 600000 520000 ) ;

ROW ROW_0 unithd 5520 10880 N DO 1250 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 13600 FS DO 1250 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 16320 N DO 1250 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 19040 FS DO 1250 BY 1 STEP 460 0 ;

COMPONENTS 8 ;
- u_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 40000 60000 ) N ;
- clock_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 540040 10880 ) N ;
- clock_delay_0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 530840 13600 ) FS ;
- clock_delay_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 530840 16320 ) N ;
- clock_delay_2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 530840 19040 ) FS ;
- clock_delay_3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 520720 19040 ) FS ;
- read_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500020 10880 ) N ;
- request_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500020 13600 ) FS ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 599700 12000 ) N ;
- select_in + NET select_in + DIRECTION INPUT + USE SIGNAL
  + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 599700 20000 ) N ;
- data_out + NET read_q_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 599700 30000 ) N ;
END PINS

NETS 9 ;
- core_clk ( PIN core_clk ) ( clock_root A ) ;
- clock_leaf ( clock_root X ) ( read_0 CLK ) ( request_0 CLK ) ( clock_delay_0 A ) ( u_ram.u_macro clk1 ) ;
- clock_late_0 ( clock_delay_0 X ) ( clock_delay_1 A ) ;
- clock_late_1 ( clock_delay_1 X ) ( clock_delay_2 A ) ;
- clock_late_2 ( clock_delay_2 X ) ( clock_delay_3 A ) ;
- clock_macro ( clock_delay_3 X ) ( u_ram.u_macro clk0 ) ;
- read_data_0 ( u_ram.u_macro dout1[0] ) ( read_0 D ) ;
- read_q_0 ( PIN data_out ) ( read_0 Q ) ;
- select_in ( PIN select_in ) ( request_0 D ) ;
- select_0 ( request_0 Q ) ( u_ram.u_macro csb0 ) ;
END NETS

END DESIGN
