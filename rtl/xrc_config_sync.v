module xrc_config_sync #(
    parameter NUM_LANES = 4
) (
    input  wire                 hclk,
    input  wire                 hclk_rst_n,
    input  wire                 core_rst_n_foreign,
    input  wire [NUM_LANES-1:0] control_lane_enable,
    input  wire                 control_log_enable,
    input  wire                 control_write,
    input  wire                 clear_write,
    input  wire [17:0]          clear_bits,
    output wire                 config_pending,
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 hclk_rst_n_foreign,
    output reg                  config_valid,
    output reg  [NUM_LANES-1:0] lane_enable,
    output reg                  log_enable,
    output reg                  clear_valid,
    output reg  [17:0]          clear_mask
);

    reg  [2:0]           settle;
    reg                  need_send;
    reg                  request_toggle;
    reg  [17:0]          clear_pending;
    reg  [NUM_LANES-1:0] held_lane_enable;
    reg                  held_log_enable;
    reg  [17:0]          held_clear;
    reg                  request_seen;

    wire                 core_reset_seen;
    wire                 acknowledge_sync;
    wire                 request_sync;
    wire                 hclk_reset_seen;
    wire                 busy;
    wire                 launch;
    wire [17:0]          clear_next;

    // hclk side
    xrc_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (~core_rst_n_foreign),
        .q     (core_reset_seen)
    );

    xrc_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (request_seen),
        .q     (acknowledge_sync)
    );

    assign busy = request_toggle != acknowledge_sync;
    assign clear_next = clear_pending | (clear_write ? clear_bits : 18'd0);

    // Nothing is sent until both sides have been out of reset for a few cycles, so a
    // toggle left over from before a reset cannot pass as an acknowledge.
    assign launch = need_send & ~busy & (settle == 3'd7) & ~core_reset_seen;
    assign config_pending = need_send | busy;

    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n)
            settle <= 3'd0;
        else if (core_reset_seen)
            settle <= 3'd0;
        else if (settle != 3'd7)
            settle <= settle + 3'd1;
    end

    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
            need_send <= 1'b1;
            request_toggle <= 1'b0;
            clear_pending <= 18'd0;
            held_lane_enable <= {NUM_LANES{1'b1}};
            held_log_enable <= 1'b1;
            held_clear <= 18'd0;
        end else if (core_reset_seen) begin
            need_send <= 1'b1;
            request_toggle <= 1'b0;
            clear_pending <= clear_next;
        end else if (launch) begin
            need_send <= control_write | clear_write;
            request_toggle <= ~request_toggle;
            clear_pending <= 18'd0;
            held_lane_enable <= control_lane_enable;
            held_log_enable <= control_log_enable;
            held_clear <= clear_next;
        end else begin
            need_send <= need_send | control_write | clear_write;
            clear_pending <= clear_next;
        end
    end

    // core side
    xrc_sync #(
        .WIDTH (1)
    ) u_hclk_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (~hclk_rst_n_foreign),
        .q     (hclk_reset_seen)
    );

    xrc_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    // An hclk reset returns the configuration to its defaults but keeps config_valid, so
    // that the lanes keep running.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            config_valid <= 1'b0;
            lane_enable <= {NUM_LANES{1'b1}};
            log_enable <= 1'b1;
            clear_valid <= 1'b0;
            clear_mask <= 18'd0;
        end else if (hclk_reset_seen) begin
            request_seen <= 1'b0;
            lane_enable <= {NUM_LANES{1'b1}};
            log_enable <= 1'b1;
            clear_valid <= 1'b0;
        end else if (request_sync != request_seen) begin
            request_seen <= request_sync;
            config_valid <= 1'b1;
            lane_enable <= held_lane_enable;
            log_enable <= held_log_enable;
            clear_valid <= 1'b1;
            clear_mask <= held_clear;
        end else begin
            clear_valid <= 1'b0;
        end
    end

endmodule
