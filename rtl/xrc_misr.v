module xrc_misr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [7:0]   in_data,
    input  wire [7:0]   in_x,
    output reg          out_valid,
    output reg  [23:0]  out_misr,
    output reg  [383:0] out_columns,
    output reg          out_x_overflow
);

    // feedback taps at 17, 22 and 23, bit 23 also wraps into bit 0
    localparam [23:0] FEEDBACK = 24'hC20001;

    reg  [4:0]   count;

    wire         shift_clock;
    wire [23:0]  misr_base;
    wire [23:0]  data_injection;
    wire [4:0]   count_base;
    wire [3:0]   below [0:8];
    wire [4:0]   position [0:7];
    wire [4:0]   total;
    wire         overflow_now;
    wire [383:0] columns_next;

    genvar chain;
    genvar column;

    function [23:0] advance;
        input [23:0] state;
        begin
            advance = {state[22:0], 1'b0} ^ ({24{state[23]}} & FEEDBACK);
        end
    endfunction

    xrc_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gclk        (shift_clock)
    );

    // misr
    assign misr_base = in_first ? 24'd0 : out_misr;

    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : gen_data
            assign data_injection[3*chain] = in_data[chain];
            assign data_injection[3*chain+1] = 1'b0;
            assign data_injection[3*chain+2] = 1'b0;
        end
    endgenerate

    // column numbers of this shift's X, in chain order
    assign count_base = in_first ? 5'd0 : count;
    assign below[0] = 4'd0;

    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : gen_position
            assign below[chain+1] = below[chain] + {3'd0, in_x[chain]};
            assign position[chain] = count_base + {1'b0, below[chain]};
        end
    endgenerate

    assign total = count_base + {1'b0, below[8]};
    assign overflow_now = total > 5'd16;

    // x tracker
    generate
        for (column = 0; column < 16; column = column + 1) begin : gen_column
            wire [23:0] base;
            wire [23:0] injection;
            assign base = in_first ? 24'd0 : out_columns[24*column +: 24];
            for (chain = 0; chain < 8; chain = chain + 1) begin : gen_hit
                assign injection[3*chain] = in_x[chain] & (position[chain] == column);
                assign injection[3*chain+1] = 1'b0;
                assign injection[3*chain+2] = 1'b0;
            end
            assign columns_next[24*column +: 24] = advance(base) ^ injection;
        end
    endgenerate

    always @(posedge shift_clock or negedge rst_n) begin
        if (!rst_n) begin
            out_misr <= 24'd0;
            out_columns <= 384'd0;
            count <= 5'd0;
            out_x_overflow <= 1'b0;
        end else begin
            out_misr <= advance(misr_base) ^ data_injection;
            out_columns <= columns_next;
            count <= overflow_now ? 5'd16 : total;
            out_x_overflow <= (out_x_overflow & ~in_first) | overflow_now;
        end
    end

    // window end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid & in_last;
    end

endmodule
