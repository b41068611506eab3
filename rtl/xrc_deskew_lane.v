module xrc_deskew_lane (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       slice_valid,
    input  wire [7:0] slice_data,
    input  wire       slice_first,
    input  wire [7:0] slice_window,
    input  wire       slice_open_ok,
    input  wire       frame_close_valid,
    input  wire [7:0] frame_close_window,
    input  wire       frame_close_ok,
    input  wire       flush,
    input  wire       lane_reset,
    input  wire       buffer_overflow,
    input  wire       advance,
    input  wire       advance_first,
    input  wire       advance_last,
    input  wire       admit,
    input  wire       leave,
    input  wire       discard,
    output reg        head_valid,
    output reg        head_first,
    output wire       head_fresh,
    output reg        head_renewed,
    output wire [7:0] head_window,
    output wire       full,
    output reg        rel_valid,
    output reg  [7:0] rel_data,
    output reg        rel_first,
    output reg        rel_last,
    output reg  [7:0] rel_window,
    output reg        rel_open_ok,
    output reg        lane_active,
    output reg        close_valid,
    output reg  [7:0] close_window,
    output reg        close_ok,
    output reg        wait_valid,
    output reg  [7:0] wait_window,
    output reg        deskew_overflow,
    output reg        elastic_overflow
);

    reg  [4:0]   write_pointer;
    reg  [4:0]   read_pointer;
    reg  [5:0]   count;
    reg          frame_present;
    reg  [4:0]   frame_slot;
    reg  [7:0]   frame_window;
    reg          frame_open_ok;
    wire [255:0] slots;

    assign full = count[5];
    assign head_fresh = head_first & (count == 6'd1);
    assign head_window = frame_window;

    // slot storage
    // Every incoming slice is written at the write pointer, kept or not. That slot is outside the
    // buffer unless it is full, and a full buffer is either released or cleared in the same cycle.
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : gen_slot
            localparam [4:0] INDEX = slot;
            wire      gated_clock;
            reg [7:0] data;

            xrc_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (slice_valid & (write_pointer == INDEX)),
                .test_enable (scan_en),
                .gclk        (gated_clock)
            );

            always @(posedge gated_clock) begin
                data <= slice_data;
            end

            assign slots[8*slot +: 8] = data;
        end
    endgenerate

    // terms from the present state
    wire [4:0] read_next;
    wire [4:0] write_next;
    wire [5:0] count_up;
    wire [5:0] count_down;
    wire       count_zero;
    wire       count_one;
    wire       second_first;

    assign read_next = read_pointer + 5'd1;
    assign write_next = write_pointer + 5'd1;
    assign count_up = count + 6'd1;
    assign count_down = count - 6'd1;
    assign count_zero = (count == 6'd0);
    assign count_one = (count == 6'd1);
    assign second_first = frame_present & (frame_slot == read_next);

    // cases of the release decision
    // Each case is worked out from the lane's own state, and the decision of the owner of the
    // active set only picks one at the end, because it arrives late from across the die.
    wire clear_pop;
    wire clear_hold;
    wire clear_wait;
    wire keep_pop;
    wire keep_hold;
    wire keep_wait;
    wire keep_new;
    wire overrun_hold;

    assign keep_new = slice_valid & slice_first;
    assign clear_pop = keep_new & frame_present & !head_first;
    assign overrun_hold = slice_valid & full;
    assign clear_hold = overrun_hold | (keep_new & frame_present);
    assign clear_wait = (slice_valid & full) | (keep_new & frame_present);
    assign keep_pop = slice_valid & (slice_first | !clear_pop);
    assign keep_hold = slice_valid & (slice_first | !clear_hold);
    assign keep_wait = slice_valid & (slice_first | (!clear_wait & !count_zero));

    // decision
    wire hard_clear;
    wire leaving;
    wire popping;
    wire holding;
    wire waiting;
    wire clear;
    wire keep_slice;
    wire keep_first;

    assign hard_clear = lane_reset | flush;
    assign leaving = leave | discard;
    assign popping = ((lane_active & advance) | admit) & !leave;
    assign holding = lane_active & !advance & !leave;
    assign waiting = !lane_active & !admit & !leaving;
    assign clear = leaving | (popping & clear_pop) | (holding & clear_hold) | (waiting & clear_wait);
    assign keep_slice = leaving ? keep_new : popping ? keep_pop : holding ? keep_hold : keep_wait;
    assign keep_first = keep_slice & slice_first;

    // next head
    // The head flags are flops so that the release decision starts at registers.
    wire empty_next;

    assign empty_next = (count_zero & !keep_slice) | (count_one & popping & !keep_slice);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 6'd0;
            frame_present <= 1'b0;
            frame_slot <= 5'd0;
            frame_window <= 8'd0;
            frame_open_ok <= 1'b0;
            head_valid <= 1'b0;
            head_first <= 1'b0;
            head_renewed <= 1'b0;
            lane_active <= 1'b0;
        end else if (hard_clear) begin
            read_pointer <= write_pointer;
            count <= 6'd0;
            frame_present <= 1'b0;
            head_valid <= 1'b0;
            head_first <= 1'b0;
            head_renewed <= 1'b0;
            lane_active <= 1'b0;
        end else begin
            lane_active <= (popping | holding) & !clear;
            head_renewed <= keep_first;
            if (keep_slice) begin
                write_pointer <= write_next;
            end
            if (keep_first) begin
                frame_slot <= write_pointer;
                frame_window <= slice_window;
                frame_open_ok <= slice_open_ok;
            end
            if (clear) begin
                read_pointer <= write_pointer;
                count <= {5'd0, keep_slice};
                frame_present <= keep_slice;
                head_valid <= keep_slice;
                head_first <= keep_slice;
            end else begin
                if (popping) begin
                    read_pointer <= read_next;
                end
                if (keep_slice && !popping) begin
                    count <= count_up;
                end else if (popping && !keep_slice) begin
                    count <= count_down;
                end
                if (keep_first) begin
                    frame_present <= 1'b1;
                end else if (popping && head_first) begin
                    frame_present <= 1'b0;
                end
                head_valid <= !empty_next;
                if (popping) begin
                    head_first <= count_one ? keep_first : second_first;
                end else if (count_zero) begin
                    head_first <= keep_first;
                end
            end
        end
    end

    // released slice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
            rel_data <= 8'd0;
            rel_first <= 1'b0;
            rel_last <= 1'b0;
            rel_window <= 8'd0;
            rel_open_ok <= 1'b0;
        end else begin
            rel_valid <= popping & !clear & !hard_clear;
            rel_first <= popping & advance_first & !clear & !hard_clear;
            rel_last <= popping & advance_last & !clear & !hard_clear;
            if (popping) begin
                rel_data <= slots[8*read_pointer +: 8];
            end
            if (popping && advance_first) begin
                rel_window <= frame_window;
                rel_open_ok <= frame_open_ok;
            end
        end
    end

    // closing marker
    // The status of a window goes on as soon as its closing marker has been read. The lane keeps
    // it by window number, so it may come before or after the window's last slice is released.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_window <= 8'd0;
            close_ok <= 1'b0;
        end else begin
            close_valid <= frame_close_valid & !hard_clear;
            close_window <= frame_close_window;
            close_ok <= frame_close_ok;
        end
    end

    // status for the owner of the active set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
            wait_window <= 8'd0;
            deskew_overflow <= 1'b0;
            elastic_overflow <= 1'b0;
        end else begin
            wait_valid <= !lane_active & head_valid & head_first & !hard_clear;
            wait_window <= frame_window;
            deskew_overflow <= holding & overrun_hold & !hard_clear;
            elastic_overflow <= buffer_overflow;
        end
    end

endmodule
