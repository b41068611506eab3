module xrc_compare (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        check,
    input  wire [23:0] signature,
    input  wire [23:0] xfree,
    input  wire [23:0] rows,
    input  wire        found,
    output reg         result_valid,
    output reg         fail,
    output reg         missing,
    output reg  [23:0] error_bits
);

    wire [23:0] difference;

    assign difference = (signature ^ rows) & xfree;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            fail <= 1'b0;
            missing <= 1'b0;
            error_bits <= 24'd0;
        end else begin
            result_valid <= check;
            if (check) begin
                fail <= found & (|difference);
                missing <= ~found;
                error_bits <= difference;
            end
        end
    end

endmodule
