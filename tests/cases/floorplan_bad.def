# a cell and a port in the keep-out, lane 1 below lane 0, results on the north edge,
# a turned X-list SRAM, a fail-log SRAM 20 um from the edge, and no guides, blockages or chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2000000 ) ;

COMPONENTS 3 ;
    - gen_lane\[0\].u_lane.u_xmap.u_ring.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 400000 420000 ) S ;
    - u_fail_log.u_sram_low.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1860000 20000 ) N ;
    - stray sky130_fd_sc_hd__buf_1 + PLACED ( 100000 100000 ) N ;
END COMPONENTS

PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 100050 0 ) N ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( 0 -150 ) ( 1000 150 ) + PLACED ( 0 1500000 ) N ;
    - rx_clk[1] + NET rx_clk[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( 0 -150 ) ( 1000 150 ) + PLACED ( 0 600000 ) N ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -140 -1000 ) ( 140 0 ) + PLACED ( 2000050 2000000 ) N ;
END PINS

NETS 4 ;
    - core_clk ( PIN core_clk ) ( stray A ) ;
    - rx_clk[0] ( PIN rx_clk[0] ) ;
    - rx_clk[1] ( PIN rx_clk[1] ) ;
    - res_tvalid ( PIN res_tvalid ) ( stray X ) ;
END NETS

END DESIGN
