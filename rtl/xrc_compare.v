module xrc_compare (
    input  wire        check,
    input  wire [23:0] signature,
    input  wire [23:0] xfree,
    input  wire [23:0] rows,
    input  wire        found,
    output wire        result_valid,
    output wire        fail,
    output wire        missing,
    output wire [23:0] error_bits
);

    // The verdict register of the lane takes these directly, so the compare costs no cycle.
    wire [23:0] difference;

    assign difference = (signature ^ rows) & xfree;
    assign result_valid = check;
    assign fail = found & (|difference);
    assign missing = ~found;
    assign error_bits = difference;

endmodule
