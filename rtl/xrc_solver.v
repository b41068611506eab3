module xrc_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load,
    input  wire [23:0]  load_misr,
    input  wire [383:0] load_columns,
    output reg          done,
    output reg  [23:0]  signature,
    output reg  [23:0]  xfree
);

    // column j is matrix[24*j+23:24*j] and its bit r belongs to row r
    // columns 0 to 15 hold the X part and 16 to 39 the identity part
    reg  [959:0] matrix;
    reg  [23:0]  used;
    reg  [23:0]  pivot;
    reg  [23:0]  misr;
    reg  [4:0]   steps_left;
    reg          signing;

    wire         stepping;
    wire         matrix_enable;
    wire         matrix_clock;
    wire         signature_clock;
    wire [575:0] identity;
    wire [39:1]  pivot_row;
    wire [23:0]  eliminate;
    wire [959:0] reduced;
    wire [23:0]  used_next;
    wire [23:0]  keep_candidates;
    wire [23:0]  flip_candidates;
    wire [23:0]  keep_lowest;
    wire [23:0]  flip_lowest;
    wire [23:0]  load_lowest;
    wire [23:0]  step_lowest;
    wire [23:0]  pivot_next;
    wire [23:0]  row_parity;

    genvar column;
    genvar row;

    // lowest set bit, prefix or in five levels
    function [23:0] lowest_one;
        input [23:0] value;
        reg   [23:0] below;
        integer level;
        integer index;
        begin
            below = value;
            for (level = 0; level < 5; level = level + 1) begin
                for (index = 0; index < 24; index = index + 1) begin
                    if (((index >> level) & 1) == 1)
                        below[index] = below[index] | below[((index >> level) << level) - 1];
                end
            end
            lowest_one = value & ~{below[22:0], 1'b0};
        end
    endfunction

    // clock gates
    assign stepping = steps_left != 5'd0;
    assign matrix_enable = load | stepping;

    xrc_clock_gate u_matrix_gate (
        .clk         (clk),
        .enable      (matrix_enable),
        .test_enable (scan_en),
        .gclk        (matrix_clock)
    );

    xrc_clock_gate u_signature_gate (
        .clk         (clk),
        .enable      (signing),
        .test_enable (scan_en),
        .gclk        (signature_clock)
    );

    // identity part at load
    generate
        for (column = 0; column < 24; column = column + 1) begin : gen_identity
            assign identity[24*column +: 24] = 24'd1 << column;
        end
    endgenerate

    // pivot row select
    generate
        for (column = 1; column < 40; column = column + 1) begin : gen_select
            assign pivot_row[column] = |(pivot & matrix[24*column +: 24]);
        end
    endgenerate

    // elimination and shift of the X part
    assign eliminate = matrix[23:0] & ~pivot;

    generate
        for (column = 0; column < 15; column = column + 1) begin : gen_reduce_x
            assign reduced[24*column +: 24] = matrix[24*(column+1) +: 24] ^ (eliminate & {24{pivot_row[column+1]}});
        end
        for (column = 16; column < 40; column = column + 1) begin : gen_reduce_identity
            assign reduced[24*column +: 24] = matrix[24*column +: 24] ^ (eliminate & {24{pivot_row[column]}});
        end
    endgenerate

    assign reduced[383:360] = 24'd0;

    // next pivot
    // The next step's candidates are column 1 as it stands if the pivot row has a zero there,
    // else column 1 XOR column 0, so both are encoded here and the pivot row picks one. This
    // keeps the lowest-one search out of the broadcast path. The pivot row itself drops out of
    // either vector without a mask, because its bit is 0 in the first case and 1 XOR 1 in the second.
    assign used_next = used | pivot;
    assign keep_candidates = ~used & matrix[47:24];
    assign flip_candidates = ~used & (matrix[47:24] ^ matrix[23:0]);
    assign keep_lowest = lowest_one(keep_candidates);
    assign flip_lowest = lowest_one(flip_candidates);
    assign load_lowest = lowest_one(load_columns[23:0]);
    assign step_lowest = pivot_row[1] ? flip_lowest : keep_lowest;
    assign pivot_next = load ? load_lowest : step_lowest;

    // matrix
    always @(posedge matrix_clock or negedge rst_n) begin
        if (!rst_n) begin
            matrix <= 960'd0;
            used <= 24'd0;
            pivot <= 24'd0;
            misr <= 24'd0;
        end else if (load) begin
            matrix <= {identity, load_columns};
            used <= 24'd0;
            pivot <= pivot_next;
            misr <= load_misr;
        end else begin
            matrix <= reduced;
            used <= used_next;
            pivot <= pivot_next;
        end
    end

    // step count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_left <= 5'd0;
            signing <= 1'b0;
            done <= 1'b0;
        end else begin
            if (load)
                steps_left <= 5'd16;
            else if (stepping)
                steps_left <= steps_left - 5'd1;
            signing <= ~load & (steps_left == 5'd1);
            done <= signing;
        end
    end

    // signature
    generate
        for (row = 0; row < 24; row = row + 1) begin : gen_signature
            wire [23:0] coefficients;
            for (column = 0; column < 24; column = column + 1) begin : gen_coefficient
                assign coefficients[column] = matrix[24*(16+column) + row];
            end
            assign row_parity[row] = ^(coefficients & misr);
        end
    endgenerate

    always @(posedge signature_clock or negedge rst_n) begin
        if (!rst_n) begin
            signature <= 24'd0;
            xfree <= 24'd0;
        end else begin
            signature <= row_parity;
            xfree <= ~used;
        end
    end

endmodule
