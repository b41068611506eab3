module xrc_xmap_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lane_clear,
    input  wire        beat_valid,
    input  wire [63:0] beat_data,
    input  wire        beat_last,
    output wire        ready,
    output wire        map_held,
    output wire [7:0]  map_window,
    input  wire        target_valid,
    input  wire [7:0]  target_window,
    input  wire        window_start,
    input  wire [7:0]  window_number,
    input  wire        slice_valid,
    input  wire [7:0]  slice_data,
    input  wire [4:0]  slice_index,
    output wire        masked_valid,
    output wire        masked_first,
    output wire        masked_last,
    output wire [7:0]  masked_data,
    output wire [7:0]  masked_x,
    output wire        map_loaded,
    output wire [7:0]  masked_chains,
    output wire        x_overflow
);

    wire        ring_write;
    wire [7:0]  ring_write_address;
    wire [31:0] ring_write_data;
    wire [31:0] ring_unused_data;
    wire        ring_read;
    wire [7:0]  ring_read_address;
    wire [31:0] ring_read_data;
    wire [5:0]  commit_slot;
    wire [5:0]  free_slot;
    wire        next_ready;
    wire [7:0]  next_mask;
    wire        next_overflow;
    wire [7:0]  x_vector;

    xrc_xlist_stage u_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .ready          (ready),
        .ring_write     (ring_write),
        .ring_address   (ring_write_address),
        .ring_data      (ring_write_data),
        .commit_slot    (commit_slot),
        .free_slot      (free_slot)
    );

    xrc_sram_256x32 u_ring (
        .clk0   (clk),
        .en0    (ring_write),
        .we0    (ring_write),
        .addr0  (ring_write_address),
        .wdata0 (ring_write_data),
        .rdata0 (ring_unused_data),
        .clk1   (clk),
        .en1    (ring_read),
        .addr1  (ring_read_address),
        .rdata1 (ring_read_data)
    );

    xrc_x_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_clear     (lane_clear),
        .commit_slot    (commit_slot),
        .free_slot      (free_slot),
        .read_enable    (ring_read),
        .read_address   (ring_read_address),
        .read_data      (ring_read_data),
        .target_valid   (target_valid),
        .target_window  (target_window),
        .window_start   (window_start),
        .window_number  (window_number),
        .slice_index    (slice_index),
        .next_ready     (next_ready),
        .next_held      (map_held),
        .next_window    (map_window),
        .next_mask      (next_mask),
        .next_overflow  (next_overflow),
        .x_vector       (x_vector)
    );

    xrc_mask_stage u_mask (
        .clk           (clk),
        .rst_n         (rst_n),
        .lane_clear    (lane_clear),
        .window_start  (window_start),
        .next_ready    (next_ready),
        .next_mask     (next_mask),
        .next_overflow (next_overflow),
        .slice_valid   (slice_valid),
        .slice_data    (slice_data),
        .slice_index   (slice_index),
        .x_vector      (x_vector),
        .masked_valid  (masked_valid),
        .masked_first  (masked_first),
        .masked_last   (masked_last),
        .masked_data   (masked_data),
        .masked_x      (masked_x),
        .map_loaded    (map_loaded),
        .masked_chains (masked_chains),
        .x_overflow    (x_overflow)
    );

endmodule
