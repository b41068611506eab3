module xrc_mask_select (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        load,
    input  wire [7:0]  load_chain,
    input  wire [31:0] load_map,
    input  wire        step,
    output wire        done,
    output reg  [7:0]  mask
);

    reg  [5:0]  count [0:7];
    reg  [8:0]  total;

    function [5:0] ones;
        input [31:0] value;
        integer bit_index;
        begin
            ones = 6'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                ones = ones + {5'd0, value[bit_index]};
        end
    endfunction

    wire [5:0]  load_ones = ones(load_map);

    // masked chains take part with a count of zero
    wire [5:0]  open_count_0 = mask[0] ? 6'd0 : count[0];
    wire [5:0]  open_count_1 = mask[1] ? 6'd0 : count[1];
    wire [5:0]  open_count_2 = mask[2] ? 6'd0 : count[2];
    wire [5:0]  open_count_3 = mask[3] ? 6'd0 : count[3];
    wire [5:0]  open_count_4 = mask[4] ? 6'd0 : count[4];
    wire [5:0]  open_count_5 = mask[5] ? 6'd0 : count[5];
    wire [5:0]  open_count_6 = mask[6] ? 6'd0 : count[6];
    wire [5:0]  open_count_7 = mask[7] ? 6'd0 : count[7];

    // largest count, the left one winning a tie
    wire        pick_1 = open_count_1 > open_count_0;
    wire        pick_3 = open_count_3 > open_count_2;
    wire        pick_5 = open_count_5 > open_count_4;
    wire        pick_7 = open_count_7 > open_count_6;
    wire [5:0]  max_01 = pick_1 ? open_count_1 : open_count_0;
    wire [5:0]  max_23 = pick_3 ? open_count_3 : open_count_2;
    wire [5:0]  max_45 = pick_5 ? open_count_5 : open_count_4;
    wire [5:0]  max_67 = pick_7 ? open_count_7 : open_count_6;
    wire [1:0]  index_03 = (max_23 > max_01) ? {1'b1, pick_3} : {1'b0, pick_1};
    wire [1:0]  index_47 = (max_67 > max_45) ? {1'b1, pick_7} : {1'b0, pick_5};
    wire [5:0]  max_03 = (max_23 > max_01) ? max_23 : max_01;
    wire [5:0]  max_47 = (max_67 > max_45) ? max_67 : max_45;
    wire        pick_47 = max_47 > max_03;
    wire [2:0]  worst = pick_47 ? {1'b1, index_47} : {1'b0, index_03};
    wire [5:0]  worst_count = pick_47 ? max_47 : max_03;

    wire        reduce = step & (total > 9'd16);

    assign done = (total <= 9'd16);

    integer chain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 9'd0;
            mask <= 8'd0;
            for (chain = 0; chain < 8; chain = chain + 1)
                count[chain] <= 6'd0;
        end else if (clear) begin
            total <= 9'd0;
            mask <= 8'd0;
            for (chain = 0; chain < 8; chain = chain + 1)
                count[chain] <= 6'd0;
        end else if (load) begin
            total <= total + {3'd0, load_ones};
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (load_chain[chain])
                    count[chain] <= load_ones;
            end
        end else if (reduce) begin
            total <= total - {3'd0, worst_count};
            mask[worst] <= 1'b1;
        end
    end

endmodule
