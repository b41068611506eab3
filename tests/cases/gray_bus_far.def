# written by write_def in the layout tool, from a one-lane netlist with the four Gray pointer buses of two bits each;
# rows and tracks were dropped, and the first stage u_fail_log.u_writer.u_read_pointer_sync.stage1[1] lies 3.3 mm from its launching register
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1700000 ) ;
COMPONENTS 25 ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 99820 100640 ) FS ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 109940 100640 ) FS ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray_inv\[0\] sky130_fd_sc_hd__inv_1 + PLACED ( 119600 100640 ) FS ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray_inv\[1\] sky130_fd_sc_hd__inv_1 + PLACED ( 129720 100640 ) FS ;
    - gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 139840 100640 ) FS ;
    - gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 149960 100640 ) FS ;
    - gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 159620 100640 ) FS ;
    - gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 169740 100640 ) FS ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 179860 100640 ) FS ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 189980 100640 ) FS ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_inv\[0\] sky130_fd_sc_hd__inv_1 + PLACED ( 199640 100640 ) FS ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_inv\[1\] sky130_fd_sc_hd__inv_1 + PLACED ( 209760 100640 ) FS ;
    - u_config_sync.u_request_sync.stage1$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 219880 100640 ) FS ;
    - u_fail_log.u_reader.read_gray\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 230000 100640 ) FS ;
    - u_fail_log.u_reader.read_gray\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 239660 100640 ) FS ;
    - u_fail_log.u_reader.read_gray_inv\[0\] sky130_fd_sc_hd__inv_1 + PLACED ( 249780 100640 ) FS ;
    - u_fail_log.u_reader.read_gray_inv\[1\] sky130_fd_sc_hd__inv_1 + PLACED ( 259900 100640 ) FS ;
    - u_fail_log.u_reader.u_write_pointer_sync.stage1\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 269560 100640 ) FS ;
    - u_fail_log.u_reader.u_write_pointer_sync.stage1\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 279680 100640 ) FS ;
    - u_fail_log.u_writer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 289800 100640 ) FS ;
    - u_fail_log.u_writer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1899800 1599360 ) N ;
    - u_fail_log.u_writer.write_gray\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 299920 100640 ) FS ;
    - u_fail_log.u_writer.write_gray\[1\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 309580 100640 ) FS ;
    - u_fail_log.u_writer.write_gray_inv\[0\] sky130_fd_sc_hd__inv_1 + PLACED ( 319700 100640 ) FS ;
    - u_fail_log.u_writer.write_gray_inv\[1\] sky130_fd_sc_hd__inv_1 + PLACED ( 329820 100640 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 996590 1699757 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 996590 242 ) N ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 997510 1699757 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 998430 1699757 ) N ;
END PINS
NETS 29 ;
    - core_clk ( PIN core_clk ) ( u_fail_log.u_writer.write_gray\[1\]$_DFF_P_ CLK ) ( u_fail_log.u_writer.write_gray\[0\]$_DFF_P_ CLK ) ( u_fail_log.u_writer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ CLK ) ( u_fail_log.u_writer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ CLK ) ( u_config_sync.u_request_sync.stage1$_DFF_P_ CLK ) ( gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[1\]$_DFF_P_ CLK )
      ( gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[0\]$_DFF_P_ CLK ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray\[1\]$_DFF_P_ CLK ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray\[0\] ( gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ D ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray_inv\[0\] A ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray\[1\] ( gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ D ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray_inv\[1\] A ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray_next\[0\] ( gen_lane\[0\].u_elastic_read.read_pointer_gray_inv\[0\] Y ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - gen_lane\[0\].u_elastic_read.read_pointer_gray_next\[1\] ( gen_lane\[0\].u_elastic_read.read_pointer_gray_inv\[1\] Y ) ( gen_lane\[0\].u_elastic_read.read_pointer_gray\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1_q\[0\] ( gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1_q\[1\] ( gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1_q\[0\] ( gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1_q\[1\] ( gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[0\] ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_inv\[0\] A ) ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[0\]$_DFF_P_ Q ) ( gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[1\] ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_inv\[1\] A ) ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[1\]$_DFF_P_ Q ) ( gen_lane\[0\].u_elastic_read.u_write_pointer_sync.stage1\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_next\[0\] ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_inv\[0\] Y ) ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_next\[1\] ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray_inv\[1\] Y ) ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_fail_log.u_reader.u_write_pointer_sync.stage1\[1\]$_DFF_P_ CLK ) ( u_fail_log.u_reader.u_write_pointer_sync.stage1\[0\]$_DFF_P_ CLK ) ( u_fail_log.u_reader.read_gray\[1\]$_DFF_P_ CLK ) ( u_fail_log.u_reader.read_gray\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - rx_clk[0] ( PIN rx_clk[0] ) ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[1\]$_DFF_P_ CLK ) ( gen_lane\[0\].u_rx_front.u_buffer.write_pointer_gray\[0\]$_DFF_P_ CLK ) ( gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ CLK ) ( gen_lane\[0\].u_rx_front.u_buffer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_config_sync.u_request_sync.stage1$_DFF_P_ D ) + USE SIGNAL ;
    - u_config_sync.u_request_sync.stage1_q ( u_config_sync.u_request_sync.stage1$_DFF_P_ Q ) + USE SIGNAL ;
    - u_fail_log.u_reader.read_gray\[0\] ( u_fail_log.u_writer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ D ) ( u_fail_log.u_reader.read_gray_inv\[0\] A ) ( u_fail_log.u_reader.read_gray\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - u_fail_log.u_reader.read_gray\[1\] ( u_fail_log.u_writer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ D ) ( u_fail_log.u_reader.read_gray_inv\[1\] A ) ( u_fail_log.u_reader.read_gray\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - u_fail_log.u_reader.read_gray_next\[0\] ( u_fail_log.u_reader.read_gray_inv\[0\] Y ) ( u_fail_log.u_reader.read_gray\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_fail_log.u_reader.read_gray_next\[1\] ( u_fail_log.u_reader.read_gray_inv\[1\] Y ) ( u_fail_log.u_reader.read_gray\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_fail_log.u_reader.u_write_pointer_sync.stage1_q\[0\] ( u_fail_log.u_reader.u_write_pointer_sync.stage1\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - u_fail_log.u_reader.u_write_pointer_sync.stage1_q\[1\] ( u_fail_log.u_reader.u_write_pointer_sync.stage1\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - u_fail_log.u_writer.u_read_pointer_sync.stage1_q\[0\] ( u_fail_log.u_writer.u_read_pointer_sync.stage1\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - u_fail_log.u_writer.u_read_pointer_sync.stage1_q\[1\] ( u_fail_log.u_writer.u_read_pointer_sync.stage1\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - u_fail_log.u_writer.write_gray\[0\] ( u_fail_log.u_writer.write_gray_inv\[0\] A ) ( u_fail_log.u_writer.write_gray\[0\]$_DFF_P_ Q ) ( u_fail_log.u_reader.u_write_pointer_sync.stage1\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_fail_log.u_writer.write_gray\[1\] ( u_fail_log.u_writer.write_gray_inv\[1\] A ) ( u_fail_log.u_writer.write_gray\[1\]$_DFF_P_ Q ) ( u_fail_log.u_reader.u_write_pointer_sync.stage1\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_fail_log.u_writer.write_gray_next\[0\] ( u_fail_log.u_writer.write_gray_inv\[0\] Y ) ( u_fail_log.u_writer.write_gray\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_fail_log.u_writer.write_gray_next\[1\] ( u_fail_log.u_writer.write_gray_inv\[1\] Y ) ( u_fail_log.u_writer.write_gray\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
