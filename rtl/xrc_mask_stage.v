module xrc_mask_stage (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       lane_clear,
    input  wire       window_start,
    input  wire       next_ready,
    input  wire [7:0] next_mask,
    input  wire       next_overflow,
    input  wire       slice_valid,
    input  wire [7:0] slice_data,
    input  wire [4:0] slice_index,
    input  wire [7:0] x_vector,
    output reg        masked_valid,
    output reg        masked_first,
    output reg        masked_last,
    output reg  [7:0] masked_data,
    output reg  [7:0] masked_x,
    output reg        map_loaded,
    output reg  [7:0] masked_chains,
    output reg        x_overflow
);

    // the first slice of a window already uses the new mask
    wire [7:0] start_mask = next_ready ? next_mask : 8'd0;
    wire [7:0] mask = window_start ? start_mask : masked_chains;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            masked_valid <= 1'b0;
            masked_first <= 1'b0;
            masked_last <= 1'b0;
            masked_data <= 8'd0;
            masked_x <= 8'd0;
        end else begin
            masked_valid <= slice_valid;
            masked_first <= slice_valid & window_start;
            masked_last <= slice_valid & (slice_index == 5'd31);
            masked_data <= slice_data | mask;
            masked_x <= x_vector & ~mask;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_loaded <= 1'b0;
            masked_chains <= 8'd0;
            x_overflow <= 1'b0;
        end else if (lane_clear) begin
            map_loaded <= 1'b0;
            masked_chains <= 8'd0;
            x_overflow <= 1'b0;
        end else if (window_start) begin
            map_loaded <= next_ready;
            masked_chains <= start_mask;
            x_overflow <= next_ready & next_overflow;
        end
    end

endmodule
