module xrc_elastic_read (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rx_rst_n_foreign,
    input  wire [287:0] entries,
    input  wire [4:0]   write_pointer_gray,
    input  wire         overflow_toggle,
    output reg  [4:0]   read_pointer_gray,
    output reg          slice_valid,
    output reg  [7:0]   slice_data,
    output reg          slice_first,
    output reg  [7:0]   slice_window,
    output reg          slice_open_ok,
    output reg          frame_close_valid,
    output reg  [7:0]   frame_close_window,
    output reg          frame_close_ok,
    output reg          frame_open,
    output reg  [7:0]   frame_window,
    output reg          flush,
    output wire         lane_reset,
    output reg          buffer_overflow
);

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_GOOD = 2'd1;
    localparam [1:0] KIND_LOST = 2'd3;

    wire       lane_running;
    wire [4:0] write_gray_sync;
    wire       toggle_sync;
    wire [4:0] write_binary;
    reg        toggle_late;
    reg        toggle_seen;
    reg  [1:0] settle;

    // crossing inputs
    xrc_sync u_lane_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_rst_n_foreign),
        .q     (lane_running)
    );

    xrc_sync #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_pointer_gray),
        .q     (write_gray_sync)
    );

    xrc_sync u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (overflow_toggle),
        .q     (toggle_sync)
    );

    assign lane_reset = !lane_running;

    // A lane reset makes the write pointer jump, at most one cycle before the lane reset is seen
    // here. An entry read on such a pointer is still in the entry register when the lane reset
    // clears it, so no slice leaves.
    assign write_binary[4] = write_gray_sync[4];
    assign write_binary[3] = write_gray_sync[4] ^ write_gray_sync[3];
    assign write_binary[2] = write_gray_sync[4] ^ write_gray_sync[3] ^ write_gray_sync[2];
    assign write_binary[1] = write_gray_sync[4] ^ write_gray_sync[3] ^ write_gray_sync[2] ^ write_gray_sync[1];
    assign write_binary[0] = ^write_gray_sync;

    // overflow report
    // The toggle is held one cycle behind its synchroniser, so a jump from a lane reset never
    // arrives before the lane reset. The first samples after a reset only load the reference
    // value, because the rx side keeps its toggle through a core reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_late <= 1'b0;
            toggle_seen <= 1'b0;
            settle <= 2'd0;
            buffer_overflow <= 1'b0;
        end else begin
            toggle_late <= toggle_sync;
            toggle_seen <= toggle_late;
            if (lane_reset) begin
                settle <= 2'd0;
            end else if (settle != 2'd3) begin
                settle <= settle + 2'd1;
            end
            buffer_overflow <= (settle == 2'd3) & !lane_reset & (toggle_late ^ toggle_seen);
        end
    end

    // entry read
    reg  [4:0]  read_binary;
    reg         entry_valid;
    reg  [1:0]  entry_kind;
    reg  [15:0] entry_payload;
    reg         high_half;
    reg         first_pending;
    reg         open_ok;

    wire        data_entry;
    wire        entry_done;
    wire        take;
    wire [4:0]  read_next;
    wire [17:0] selected;

    assign data_entry = (entry_kind == KIND_DATA);
    assign entry_done = entry_valid & (!data_entry | high_half);
    assign take = (write_binary != read_binary) & (!entry_valid | entry_done);
    assign read_next = read_binary + 5'd1;
    assign selected = entries[18*read_binary[3:0] +: 18];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= 5'd0;
            read_pointer_gray <= 5'd0;
            entry_valid <= 1'b0;
            entry_kind <= KIND_DATA;
            entry_payload <= 16'd0;
            high_half <= 1'b0;
        end else if (lane_reset) begin
            read_binary <= 5'd0;
            read_pointer_gray <= 5'd0;
            entry_valid <= 1'b0;
            high_half <= 1'b0;
        end else if (take) begin
            read_binary <= read_next;
            read_pointer_gray <= read_next ^ {1'b0, read_next[4:1]};
            entry_valid <= 1'b1;
            entry_kind <= selected[17:16];
            entry_payload <= selected[15:0];
            high_half <= 1'b0;
        end else if (entry_done) begin
            entry_valid <= 1'b0;
        end else if (entry_valid) begin
            high_half <= 1'b1;
        end
    end

    // slices and frame events
    wire send_slice;
    wire boundary;
    wire lost;

    assign send_slice = entry_valid & data_entry & frame_open;
    assign boundary = entry_valid & (entry_kind[1] ^ entry_kind[0]);
    assign lost = entry_valid & (entry_kind == KIND_LOST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
            slice_data <= 8'd0;
            slice_first <= 1'b0;
            slice_window <= 8'd0;
            slice_open_ok <= 1'b0;
            frame_close_valid <= 1'b0;
            frame_close_window <= 8'd0;
            frame_close_ok <= 1'b0;
            frame_open <= 1'b0;
            frame_window <= 8'd0;
            first_pending <= 1'b0;
            open_ok <= 1'b0;
            flush <= 1'b0;
        end else if (lane_reset) begin
            slice_valid <= 1'b0;
            frame_close_valid <= 1'b0;
            frame_open <= 1'b0;
            first_pending <= 1'b0;
            flush <= 1'b0;
        end else begin
            slice_valid <= send_slice;
            slice_data <= high_half ? entry_payload[15:8] : entry_payload[7:0];
            slice_first <= first_pending;
            slice_window <= frame_window;
            slice_open_ok <= open_ok;
            frame_close_valid <= boundary & frame_open;
            frame_close_window <= frame_window;
            frame_close_ok <= (entry_kind == KIND_GOOD);
            flush <= lost;
            if (send_slice) begin
                first_pending <= 1'b0;
            end
            if (boundary) begin
                frame_open <= 1'b1;
                frame_window <= entry_payload[7:0];
                first_pending <= 1'b1;
                open_ok <= (entry_kind == KIND_GOOD);
            end
            if (lost) begin
                frame_open <= 1'b0;
                first_pending <= 1'b0;
            end
        end
    end

endmodule
