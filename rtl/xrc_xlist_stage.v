module xrc_xlist_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        beat_valid,
    input  wire [63:0] beat_data,
    input  wire        beat_last,
    output wire        ready,
    output wire        ring_write,
    output wire [7:0]  ring_address,
    output wire [31:0] ring_data,
    output reg  [5:0]  commit_slot,
    input  wire [5:0]  free_slot
);

    localparam PHASE_LOW = 2'd0;
    localparam PHASE_HIGH = 2'd1;
    localparam PHASE_PAD = 2'd2;

    reg  [63:0] entry_data [0:2];
    reg  [2:0]  entry_use_low;
    reg  [2:0]  entry_use_high;
    reg  [2:0]  entry_last;
    reg  [3:0]  entry_pad [0:2];
    reg  [1:0]  head;
    reg  [1:0]  tail;
    reg  [1:0]  count;
    reg  [1:0]  phase;
    reg  [3:0]  pad_left;
    reg  [7:0]  slot_base;
    reg  [3:0]  word_offset;
    reg         expect_header;
    reg  [3:0]  owed;

    function [3:0] ones;
        input [7:0] value;
        integer bit_index;
        begin
            ones = 4'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                ones = ones + {3'd0, value[bit_index]};
        end
    endfunction

    // parse on arrival
    // A record is stored with exactly the length its chain mask gives: words past it are dropped and a
    // short record is padded with zero words, so the sequencer never reads a map left in the slot.
    wire        accept = beat_valid & ready;
    wire [3:0]  header_words = ones(beat_data[15:8]);
    wire [3:0]  owed_start = expect_header ? header_words : owed;
    wire        low_is_map = ~expect_header & (owed_start != 4'd0);
    wire        use_low = expect_header | low_is_map;
    wire [3:0]  owed_after_low = low_is_map ? owed_start - 4'd1 : owed_start;
    wire        use_high = (owed_after_low != 4'd0);
    wire [3:0]  owed_after_high = use_high ? owed_after_low - 4'd1 : owed_after_low;
    wire [3:0]  pad_words = beat_last ? owed_after_high : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_header <= 1'b1;
            owed <= 4'd0;
        end else if (accept) begin
            expect_header <= beat_last;
            owed <= beat_last ? 4'd0 : owed_after_high;
        end
    end

    // ring writer
    // Every record takes a slot of 9 words, whatever its length, so the sequencer can find the
    // record of a later window without reading the headers in between. A slot is written only
    // once the sequencer has freed it.
    wire        head_at_1 = (head == 2'd1);
    wire        head_at_2 = (head == 2'd2);
    wire [63:0] head_data = head_at_2 ? entry_data[2] : head_at_1 ? entry_data[1] : entry_data[0];
    wire        head_use_high = head_at_2 ? entry_use_high[2] : head_at_1 ? entry_use_high[1] : entry_use_high[0];
    wire        head_use_low = head_at_2 ? entry_use_low[2] : head_at_1 ? entry_use_low[1] : entry_use_low[0];
    wire        head_last = head_at_2 ? entry_last[2] : head_at_1 ? entry_last[1] : entry_last[0];
    wire [3:0]  head_pad = head_at_2 ? entry_pad[2] : head_at_1 ? entry_pad[1] : entry_pad[0];
    wire        head_valid = (count != 2'd0);
    wire        ring_full = (commit_slot[5] != free_slot[5]) & (commit_slot[4:0] == free_slot[4:0]);
    wire        slot_wraps = (commit_slot[4:0] == 5'd27);
    wire        wants_write = (phase != PHASE_LOW) | head_use_low;
    wire        step = head_valid & ~(wants_write & ring_full);
    wire        entry_done = (phase == PHASE_LOW) ? (~head_use_high & (head_pad == 4'd0))
                           : (phase == PHASE_HIGH) ? (head_pad == 4'd0)
                           : (pad_left == 4'd1);
    wire        pop = step & entry_done;
    wire [1:0]  head_next = (head == 2'd2) ? 2'd0 : head + 2'd1;
    wire [1:0]  tail_next = (tail == 2'd2) ? 2'd0 : tail + 2'd1;

    assign ready = (count != 2'd3) | pop;
    assign ring_write = step & wants_write;
    assign ring_address = slot_base + {4'd0, word_offset};
    assign ring_data = (phase == PHASE_PAD) ? 32'd0
                     : (phase == PHASE_HIGH) ? head_data[63:32]
                     : head_data[31:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 2'd0;
            phase <= PHASE_LOW;
            pad_left <= 4'd0;
            slot_base <= 8'd0;
            word_offset <= 4'd0;
            commit_slot <= 6'd0;
        end else begin
            if (accept)
                tail <= tail_next;
            if (pop)
                head <= head_next;
            count <= count + {1'b0, accept} - {1'b0, pop};
            if (pop & head_last) begin
                word_offset <= 4'd0;
                slot_base <= slot_wraps ? 8'd0 : slot_base + 8'd9;
                commit_slot <= slot_wraps ? {~commit_slot[5], 5'd0} : commit_slot + 6'd1;
            end else if (ring_write) begin
                word_offset <= word_offset + 4'd1;
            end
            if (pop) begin
                phase <= PHASE_LOW;
            end else if (step & (phase == PHASE_PAD)) begin
                pad_left <= pad_left - 4'd1;
            end else if (step & (phase == PHASE_LOW) & head_use_high) begin
                phase <= PHASE_HIGH;
            end else if (step) begin
                phase <= PHASE_PAD;
                pad_left <= head_pad;
            end
        end
    end

    // entries
    wire [2:0]  entry_load = {accept & (tail == 2'd2), accept & (tail == 2'd1), accept & (tail == 2'd0)};
    integer     index;

    always @(posedge clk) begin
        for (index = 0; index < 3; index = index + 1) begin
            if (entry_load[index])
                entry_data[index] <= beat_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_use_low <= 3'd0;
            entry_use_high <= 3'd0;
            entry_last <= 3'd0;
            for (index = 0; index < 3; index = index + 1)
                entry_pad[index] <= 4'd0;
        end else begin
            for (index = 0; index < 3; index = index + 1) begin
                if (entry_load[index]) begin
                    entry_use_low[index] <= use_low;
                    entry_use_high[index] <= use_high;
                    entry_last[index] <= beat_last;
                    entry_pad[index] <= pad_words;
                end
            end
        end
    end

endmodule
