module xrc_rx_front (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  lane_data,
    input  wire         core_rst_n_foreign,
    input  wire [4:0]   read_pointer_gray,
    output wire [4:0]   write_pointer_gray,
    output wire [287:0] entries,
    output wire         overflow_toggle
);

    wire        entry_valid;
    wire [17:0] entry_data;
    wire        drop;

    xrc_rx_align u_align (
        .clk         (clk),
        .rst_n       (rst_n),
        .lane_data   (lane_data),
        .drop        (drop),
        .entry_valid (entry_valid),
        .entry_data  (entry_data)
    );

    xrc_elastic_buffer u_buffer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .core_rst_n_foreign (core_rst_n_foreign),
        .write_valid        (entry_valid),
        .write_data         (entry_data),
        .read_pointer_gray  (read_pointer_gray),
        .write_pointer_gray (write_pointer_gray),
        .entries            (entries),
        .overflow_toggle    (overflow_toggle),
        .drop               (drop)
    );

endmodule
