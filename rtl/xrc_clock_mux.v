module xrc_clock_mux (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire test_mode,
    output wire clk_out
);

    sky130_fd_sc_hd__mux2_4 u_mux (
        .A0 (clk_func),
        .A1 (clk_scan),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
