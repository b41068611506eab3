module xrc_result_formatter #(
    parameter NUM_LANES = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      window_last,
    input  wire                      window_abort,
    input  wire [7:0]                active_window,
    input  wire                      record_valid,
    input  wire [2*NUM_LANES-1:0]    record_verdicts,
    input  wire [24*NUM_LANES-1:0]   record_signatures,
    input  wire [24*NUM_LANES-1:0]   record_xfree,
    input  wire [8*NUM_LANES-1:0]    record_masked,
    input  wire                      clear_dropped,
    output reg                       res_tvalid,
    input  wire                      res_tready,
    output reg  [63:0]               res_tdata,
    output reg                       res_tlast,
    output wire [7:0]                record_window,
    output wire [7:0]                record_sequence,
    output wire                      record_dropped,
    output reg  [15:0]               dropped_count
);

    localparam LANE_BITS = 56;
    localparam HEAD_BITS = 16 + 2 * NUM_LANES;
    localparam RECORD_BITS = HEAD_BITS + LANE_BITS * NUM_LANES;
    localparam [2:0] LAST_BEAT = NUM_LANES[2:0];

    reg  [RECORD_BITS-1:0] slot [0:7];
    reg  [7:0]             window_held;
    reg                    verdicts_due;
    reg                    abort_due;
    reg  [7:0]             abort_window;
    reg  [7:0]             sequence_number;
    reg  [3:0]             write_pointer;
    reg  [3:0]             read_pointer;
    reg  [3:0]             held;
    reg  [2:0]             beat;
    reg  [63:0]            head_beat;
    reg                    skid_valid;
    reg                    skid_last;
    reg  [63:0]            skid_data;

    wire [LANE_BITS*NUM_LANES-1:0] incoming_lanes;
    wire [RECORD_BITS-1:0]         incoming;
    wire [RECORD_BITS-1:0]         head;
    wire                           abort_taken;
    wire                           arriving;
    wire [7:0]                     incoming_window;
    wire [2*NUM_LANES-1:0]         arriving_verdicts;
    wire [13:0]                    incoming_verdicts;
    wire [13:0]                    head_verdicts;
    wire [63:0]                    incoming_beat;
    wire [63:0]                    next_beat;
    wire                           next_last;
    wire                           take;
    wire                           full;
    wire                           accept;
    wire                           bypass;
    wire                           pending;
    wire                           ending;
    wire [3:0]                     held_kept;
    wire [3:0]                     held_sent;
    wire                           valid_free;
    wire                           valid_stalled;
    wire [63:0]                    data_free;
    wire [63:0]                    data_stalled;
    wire                           last_free;
    wire                           last_stalled;
    wire                           skid_stalled;

    integer lane_index;
    genvar lane;

    // window of the record in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_held <= 8'd0;
        else if (window_last)
            window_held <= active_window;
    end

    // record of a window that the active set left unfinished
    // Every lane is aborted in it, so it takes no verdict stage. It waits for the verdicts of
    // the window before it, which can still be on their way, and follows them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            verdicts_due <= 1'b0;
        else if (window_last)
            verdicts_due <= 1'b1;
        else if (record_valid)
            verdicts_due <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_due <= 1'b0;
            abort_window <= 8'd0;
        end else if (window_abort) begin
            abort_due <= 1'b1;
            abort_window <= active_window;
        end else if (abort_taken) begin
            abort_due <= 1'b0;
        end
    end

    assign abort_taken = abort_due & ~verdicts_due;
    assign arriving = record_valid | abort_taken;
    assign arriving_verdicts = abort_taken ? {NUM_LANES{2'd2}} : record_verdicts;
    assign incoming_window = abort_taken ? abort_window : window_held;

    // incoming record
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_incoming
            assign incoming_lanes[LANE_BITS*lane +: LANE_BITS] = abort_taken ? {LANE_BITS{1'b0}}
                : {record_masked[8*lane +: 8], record_xfree[24*lane +: 24], record_signatures[24*lane +: 24]};
        end
    endgenerate

    assign incoming = {incoming_lanes, arriving_verdicts, sequence_number, incoming_window};

    // verdict fields of beat 0, absent lanes read 3
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : gen_verdict_field
            if (lane < NUM_LANES) begin : gen_present
                assign incoming_verdicts[2*lane +: 2] = arriving_verdicts[2*lane +: 2];
                assign head_verdicts[2*lane +: 2] = head[16+2*lane +: 2];
            end else begin : gen_absent
                assign incoming_verdicts[2*lane +: 2] = 2'b11;
                assign head_verdicts[2*lane +: 2] = 2'b11;
            end
        end
    endgenerate

    assign incoming_beat = {32'd0, sequence_number, 2'b00, incoming_verdicts, incoming_window};

    assign record_window = window_held;
    assign record_sequence = sequence_number;

    // queue state
    assign full = held[3];
    assign accept = arriving & ~full;
    assign record_dropped = arriving & full;
    assign pending = write_pointer != read_pointer;
    assign bypass = accept & (held == 4'd0);
    assign ending = res_tvalid & res_tlast;

    always @(posedge clk) begin
        if (accept)
            slot[write_pointer[2:0]] <= incoming;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            sequence_number <= 8'd0;
        end else if (accept) begin
            write_pointer <= write_pointer + 4'd1;
            sequence_number <= sequence_number + 8'd1;
        end
    end

    // A record leaves the count when the port takes its last beat.
    assign held_kept = held + {3'd0, accept};
    assign held_sent = ending ? held_kept - 4'd1 : held_kept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= 4'd0;
        else
            held <= res_tready ? held_sent : held_kept;
    end

    // beat of the oldest record
    assign head = slot[read_pointer[2:0]];

    always @(*) begin
        head_beat = {32'd0, head[15:8], 2'b00, head_verdicts, head[7:0]};
        for (lane_index = 0; lane_index < NUM_LANES; lane_index = lane_index + 1) begin
            if ({29'd0, beat} == lane_index + 1)
                head_beat = {5'd0, lane_index[2:0], head[HEAD_BITS+LANE_BITS*lane_index +: LANE_BITS]};
        end
    end

    // output register and a one-beat skid
    // res_tready only selects between two next states formed from registers, so the port's input
    // delay reaches one multiplexer. A record that finds the queue empty goes straight to the port
    // as beat 0, and its later beats follow from the slot it was written to.
    assign next_beat = bypass ? incoming_beat : head_beat;
    assign next_last = ~bypass & (beat == LAST_BEAT);
    assign take = (bypass | pending) & ~skid_valid;

    assign valid_free = skid_valid | take;
    assign data_free = skid_valid ? skid_data : next_beat;
    assign last_free = skid_valid ? skid_last : next_last;
    assign valid_stalled = res_tvalid | valid_free;
    assign data_stalled = res_tvalid ? res_tdata : data_free;
    assign last_stalled = res_tvalid ? res_tlast : last_free;
    assign skid_stalled = res_tvalid & valid_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 3'd0;
            read_pointer <= 4'd0;
        end else if (take) begin
            if (bypass) begin
                beat <= 3'd1;
            end else if (beat == LAST_BEAT) begin
                beat <= 3'd0;
                read_pointer <= read_pointer + 4'd1;
            end else begin
                beat <= beat + 3'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_last <= 1'b0;
            skid_data <= 64'd0;
        end else if (!skid_valid) begin
            skid_last <= next_last;
            skid_data <= next_beat;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            res_tvalid <= 1'b0;
            res_tlast <= 1'b0;
            res_tdata <= 64'd0;
        end else begin
            skid_valid <= res_tready ? 1'b0 : skid_stalled;
            res_tvalid <= res_tready ? valid_free : valid_stalled;
            res_tlast <= res_tready ? last_free : last_stalled;
            res_tdata <= res_tready ? data_free : data_stalled;
        end
    end

    // dropped records
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dropped_count <= 16'd0;
        else if (clear_dropped)
            dropped_count <= {15'd0, record_dropped};
        else if (record_dropped & (dropped_count != 16'hffff))
            dropped_count <= dropped_count + 16'd1;
    end

endmodule
