# the first and-or of the AHB-Lite slave becomes an or-and
0,/^ sky130_fd_sc_hd__a22o_1 \\u_ahb\./s//\ sky130_fd_sc_hd__o22a_1 \\u_ahb./
