module xrc_rx_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] lane_data,
    input  wire        drop,
    output reg         entry_valid,
    output reg  [17:0] entry_data
);

    localparam [7:0]  MARKER = 8'hb8;
    localparam [15:0] SKIP = 16'h4747;
    localparam [1:0]  KIND_DATA = 2'd0;
    localparam [1:0]  KIND_GOOD = 2'd1;
    localparam [1:0]  KIND_MISSING = 2'd2;
    localparam [1:0]  KIND_LOST = 2'd3;

    reg  [15:0] word_now;
    reg  [15:0] word_prev;
    reg         locked;
    reg  [3:0]  offset;
    reg  [4:0]  count;
    reg  [7:0]  expected;
    reg         missed;

    wire [30:0]  span;
    wire [15:0]  offset_marker;
    wire [15:0]  offset_skip;
    wire [127:0] offset_number;
    wire [15:0]  lock_hit;

    // input words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_now <= 16'd0;
            word_prev <= 16'd0;
        end else begin
            word_now <= lane_data;
            word_prev <= word_now;
        end
    end

    assign span = {word_now[14:0], word_prev};

    // candidates, one per bit offset
    // A newer marker pattern replaces a candidate that has seen one marker only, so noise ahead
    // of the first marker cannot hide it. A candidate with two markers keeps its place.
    genvar bit_offset;
    generate
        for (bit_offset = 0; bit_offset < 16; bit_offset = bit_offset + 1) begin : gen_offset
            wire [15:0] word;
            wire        boundary;
            wire        confirm;
            reg         valid;
            reg         second;
            reg  [7:0]  number;
            reg  [4:0]  words;

            assign word = span[bit_offset +: 16];
            assign offset_marker[bit_offset] = (word[15:8] == MARKER);
            assign offset_skip[bit_offset] = (word == SKIP);
            assign offset_number[8*bit_offset +: 8] = word[7:0];

            assign boundary = valid & (words == 5'd16);
            assign confirm = boundary & offset_marker[bit_offset] & (word[7:0] == number + 8'd1);
            assign lock_hit[bit_offset] = confirm & second & !locked;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    second <= 1'b0;
                    number <= 8'd0;
                    words <= 5'd0;
                end else if (locked) begin
                    valid <= 1'b0;
                    second <= 1'b0;
                end else if (valid && !boundary && (second || !offset_marker[bit_offset])) begin
                    words <= words + 5'd1;
                end else if (confirm) begin
                    second <= 1'b1;
                    number <= word[7:0];
                    words <= 5'd0;
                end else if (!(boundary && offset_skip[bit_offset])) begin
                    valid <= offset_marker[bit_offset];
                    second <= 1'b0;
                    number <= word[7:0];
                    words <= 5'd0;
                end
            end
        end
    endgenerate

    // lowest offset wins when several lock together
    reg [3:0] lock_offset;
    reg [7:0] lock_number;
    integer   index;

    always @* begin
        lock_offset = 4'd0;
        lock_number = 8'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (lock_hit[index]) begin
                lock_offset = index[3:0];
                lock_number = offset_number[8*index +: 8];
            end
        end
    end

    // locked word
    wire [15:0] word_locked;
    wire        good_marker;
    wire        skip_word;

    assign word_locked = span[{1'b0, offset} +: 16];
    assign good_marker = (word_locked[15:8] == MARKER) & (word_locked[7:0] == expected);
    assign skip_word = (word_locked == SKIP);

    // The entry goes to the elastic buffer in the cycle it is decided.
    always @* begin
        entry_valid = 1'b0;
        entry_data = {KIND_DATA, word_locked};
        if (!locked) begin
            entry_valid = |lock_hit;
            entry_data = {KIND_GOOD, 8'd0, lock_number};
        end else if (drop) begin
            entry_valid = 1'b0;
        end else if (count != 5'd16) begin
            entry_valid = 1'b1;
        end else if (skip_word) begin
            entry_valid = 1'b0;
        end else if (good_marker) begin
            entry_valid = 1'b1;
            entry_data = {KIND_GOOD, 8'd0, expected};
        end else if (!missed) begin
            entry_valid = 1'b1;
            entry_data = {KIND_MISSING, 8'd0, expected};
        end else begin
            entry_valid = 1'b1;
            entry_data = {KIND_LOST, 16'd0};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            offset <= 4'd0;
            count <= 5'd0;
            expected <= 8'd0;
            missed <= 1'b0;
        end else if (!locked) begin
            if (|lock_hit) begin
                locked <= 1'b1;
                offset <= lock_offset;
                count <= 5'd0;
                expected <= lock_number + 8'd1;
                missed <= 1'b0;
            end
        end else if (drop) begin
            locked <= 1'b0;
        end else if (count != 5'd16) begin
            count <= count + 5'd1;
        end else if (good_marker) begin
            expected <= expected + 8'd1;
            count <= 5'd0;
            missed <= 1'b0;
        end else if (!skip_word && !missed) begin
            expected <= expected + 8'd1;
            count <= 5'd0;
            missed <= 1'b1;
        end else if (!skip_word) begin
            locked <= 1'b0;
        end
    end

endmodule
