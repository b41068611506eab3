module xrc_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lane_clear,
    input  wire        rel_valid,
    input  wire [7:0]  rel_data,
    input  wire        rel_first,
    input  wire        rel_last,
    input  wire [7:0]  rel_window,
    input  wire        rel_open_ok,
    input  wire        lane_active,
    input  wire        close_valid,
    input  wire [7:0]  close_window,
    input  wire        close_ok,
    input  wire        wait_valid,
    input  wire [7:0]  wait_window,
    input  wire        window_first,
    input  wire        window_last,
    input  wire [7:0]  active_window,
    input  wire        any_active,
    input  wire [7:0]  passing_window,
    input  wire        passing_valid,
    input  wire        settle_valid,
    input  wire [7:0]  settle_window,
    output reg         map_ready,
    input  wire        beat_valid,
    input  wire [63:0] beat_data,
    input  wire        beat_last,
    output wire        beat_ready,
    output reg         expected_request,
    output reg  [7:0]  expected_window,
    input  wire        expected_valid,
    input  wire        expected_found,
    input  wire [23:0] expected_rows,
    output reg         verdict_valid,
    output reg  [1:0]  verdict,
    output reg  [23:0] verdict_signature,
    output reg  [23:0] verdict_xfree,
    output reg  [7:0]  verdict_masked,
    output reg  [23:0] verdict_errors
);

    localparam [4:0] STAGE_SAMPLE = 5'd1;
    localparam [4:0] STAGE_DECIDE = 5'd20;

    reg  [4:0]   slice_count;
    reg          target_valid;
    reg  [7:0]   target_window;
    reg          window_whole;
    reg          window_open_ok;
    reg  [4:0]   stage;
    reg          ended_whole;
    reg          ended_open_ok;
    reg  [7:0]   ended_window;
    reg          ended_map_loaded;
    reg          ended_x_overflow;
    reg  [7:0]   ended_masked;
    reg          misr_overflow;
    reg          rows_found;
    reg  [23:0]  rows;
    reg  [3:0]   close_seen;
    reg  [31:0]  close_windows;
    reg  [3:0]   close_good;
    reg          close_match;
    reg          ended_close_ok;
    reg          compare_seen;

    wire [4:0]   slice_index;
    wire [7:0]   set_next;
    wire         set_known;
    wire         map_held;
    wire [7:0]   map_window;
    wire [7:0]   head_distance;
    wire         head_newer;
    wire         window_start;
    wire         masked_valid;
    wire         masked_first;
    wire         masked_last;
    wire [7:0]   masked_data;
    wire [7:0]   masked_x;
    wire         map_loaded;
    wire [7:0]   masked_chains;
    wire         map_overflow;
    wire         misr_valid;
    wire [23:0]  misr;
    wire [383:0] columns;
    wire         misr_x_overflow;
    wire         solver_done;
    wire [23:0]  signature;
    wire [23:0]  xfree;
    wire         compare_valid;
    wire         compare_fail;
    wire         compare_missing;
    wire [23:0]  compare_errors;
    wire         window_complete;
    wire         close_now;
    wire         aborted;

    integer entry;
    integer slot;

    // slice position within the window
    assign window_start = rel_valid & rel_first;
    assign slice_index = rel_first ? 5'd0 : slice_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slice_count <= 5'd0;
        else if (lane_clear)
            slice_count <= 5'd0;
        else if (rel_valid)
            slice_count <= slice_index + 5'd1;
    end

    // window the X sequencer prepares
    // An active lane needs the next window. A waiting lane can join no earlier than the active
    // set's next window, so it asks for that one when its own head holds an older frame; else
    // a map for a frame it will discard keeps the sequencer busy when it joins. A lane held in
    // reset asks for it too, so that records of the windows it misses leave its ring. With no
    // set it asks for the window that a new set is settling on, and else for the count of
    // windows passing while every lane is down.
    assign set_next = any_active ? active_window + 8'd1 : settle_valid ? settle_window : passing_window;
    assign set_known = any_active | settle_valid | passing_valid;
    assign head_distance = wait_window - set_next;
    assign head_newer = wait_valid & (~any_active | (head_distance < 8'd128));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_valid <= 1'b0;
            target_window <= 8'd0;
        end else if (lane_clear) begin
            target_valid <= set_known;
            target_window <= set_next;
        end else if (window_start) begin
            target_valid <= 1'b1;
            target_window <= rel_window + 8'd1;
        end else if (!lane_active) begin
            target_valid <= wait_valid | set_known;
            target_window <= head_newer ? wait_window : set_next;
        end
    end

    // X map of the window a new set settles on
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            map_ready <= 1'b0;
        else
            map_ready <= map_held & (map_window == settle_window);
    end

    // mask stage, X map and X list ring
    xrc_xmap_lane u_xmap (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .lane_clear    (lane_clear),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .ready         (beat_ready),
        .map_held      (map_held),
        .map_window    (map_window),
        .target_valid  (target_valid),
        .target_window (target_window),
        .window_start  (window_start),
        .window_number (rel_window),
        .slice_valid   (rel_valid),
        .slice_data    (rel_data),
        .slice_index   (slice_index),
        .masked_valid  (masked_valid),
        .masked_first  (masked_first),
        .masked_last   (masked_last),
        .masked_data   (masked_data),
        .masked_x      (masked_x),
        .map_loaded    (map_loaded),
        .masked_chains (masked_chains),
        .x_overflow    (map_overflow)
    );

    // signature and X columns
    xrc_misr u_misr (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (masked_valid),
        .in_first       (masked_first),
        .in_last        (masked_last),
        .in_data        (masked_data),
        .in_x           (masked_x),
        .out_valid      (misr_valid),
        .out_misr       (misr),
        .out_columns    (columns),
        .out_x_overflow (misr_x_overflow)
    );

    xrc_solver u_solver (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .load         (misr_valid),
        .load_misr    (misr),
        .load_columns (columns),
        .done         (solver_done),
        .signature    (signature),
        .xfree        (xfree)
    );

    xrc_compare u_compare (
        .check        (solver_done),
        .signature    (signature),
        .xfree        (xfree),
        .rows         (rows),
        .found        (rows_found),
        .result_valid (compare_valid),
        .fail         (compare_fail),
        .missing      (compare_missing),
        .error_bits   (compare_errors)
    );

    // lane present for the whole window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_whole <= 1'b0;
            window_open_ok <= 1'b0;
        end else if (lane_clear) begin
            window_whole <= 1'b0;
        end else if (window_first) begin
            window_whole <= window_start & lane_active & (rel_window == active_window);
            window_open_ok <= rel_open_ok;
        end else if (!lane_active) begin
            window_whole <= 1'b0;
        end
    end

    // The next window can start in the cycle after this one ends, so its state is copied at
    // the end and the verdict is built from the copy, a fixed 21 cycles after the last slice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 5'd0;
        else if (window_last)
            stage <= 5'd1;
        else if (stage == STAGE_DECIDE)
            stage <= 5'd0;
        else if (stage != 5'd0)
            stage <= stage + 5'd1;
    end

    assign window_complete = window_whole & ~lane_clear & lane_active & rel_valid & rel_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended_whole <= 1'b0;
            ended_open_ok <= 1'b0;
            ended_window <= 8'd0;
        end else if (window_last) begin
            ended_whole <= window_complete;
            ended_open_ok <= window_open_ok;
            ended_window <= active_window;
        end
    end

    // the mask stage still shows the ended window in the cycle after its last slice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended_map_loaded <= 1'b0;
            ended_x_overflow <= 1'b0;
            ended_masked <= 8'd0;
        end else if (stage == STAGE_SAMPLE) begin
            ended_map_loaded <= map_loaded;
            ended_x_overflow <= map_overflow;
            ended_masked <= masked_chains;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            misr_overflow <= 1'b0;
        else if (misr_valid)
            misr_overflow <= misr_x_overflow;
    end

    // expected word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_request <= 1'b0;
            expected_window <= 8'd0;
        end else begin
            expected_request <= window_last & window_complete;
            expected_window <= active_window;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_found <= 1'b0;
            rows <= 24'd0;
        end else if (window_last) begin
            rows_found <= 1'b0;
        end else if (expected_valid) begin
            rows_found <= expected_found;
            rows <= expected_rows;
        end
    end

    // closing marker status by window low bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_seen <= 4'd0;
            close_windows <= 32'd0;
            close_good <= 4'd0;
        end else if (lane_clear) begin
            close_seen <= 4'd0;
        end else if (close_valid) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (close_window[1:0] == slot[1:0]) begin
                    close_seen[slot] <= 1'b1;
                    close_windows[8*slot +: 8] <= close_window;
                    close_good[slot] <= close_ok;
                end
            end
        end
    end

    always @(*) begin
        close_match = 1'b0;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (active_window[1:0] == entry[1:0])
                close_match = close_seen[entry] & close_good[entry] & (close_windows[8*entry +: 8] == active_window);
        end
    end

    // a closing marker may also arrive after the window's last slice
    assign close_now = close_valid & (close_window == active_window);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ended_close_ok <= 1'b0;
        else if (window_last)
            ended_close_ok <= close_now ? close_ok : close_match;
        else if ((stage != 5'd0) & close_valid & (close_window == ended_window))
            ended_close_ok <= close_ok;
    end

    // compare result of the ended window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            compare_seen <= 1'b0;
        else if (window_last)
            compare_seen <= 1'b0;
        else if (compare_valid)
            compare_seen <= 1'b1;
    end

    // verdict
    assign aborted = ~ended_whole | ~ended_open_ok | ~ended_close_ok | ~ended_map_loaded | ended_x_overflow | misr_overflow | ~(compare_seen | compare_valid) | compare_missing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            verdict <= 2'd0;
            verdict_signature <= 24'd0;
            verdict_xfree <= 24'd0;
            verdict_masked <= 8'd0;
            verdict_errors <= 24'd0;
        end else begin
            verdict_valid <= stage == STAGE_DECIDE;
            if (stage == STAGE_DECIDE) begin
                verdict <= aborted ? 2'd2 : {1'b0, compare_fail};
                verdict_signature <= aborted ? 24'd0 : signature;
                verdict_xfree <= aborted ? 24'd0 : xfree;
                verdict_masked <= aborted ? 8'd0 : ended_masked;
                verdict_errors <= aborted ? 24'd0 : compare_errors;
            end
        end
    end

endmodule
