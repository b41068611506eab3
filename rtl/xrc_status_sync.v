module xrc_status_sync #(
    parameter NUM_LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 hclk_rst_n_foreign,
    input  wire [NUM_LANES-1:0] lane_active,
    input  wire [NUM_LANES-1:0] elastic_overflow,
    input  wire [NUM_LANES-1:0] deskew_overflow,
    input  wire                 record_dropped,
    input  wire                 log_overflow,
    input  wire [15:0]          dropped_count,
    input  wire [7:0]           active_window,
    input  wire                 clear_valid,
    input  wire [17:0]          clear_mask,
    input  wire                 hclk,
    input  wire                 hclk_rst_n,
    input  wire                 core_rst_n_foreign,
    output reg  [NUM_LANES-1:0] status_lane_active,
    output reg  [NUM_LANES-1:0] status_elastic_overflow,
    output reg  [NUM_LANES-1:0] status_deskew_overflow,
    output reg                  status_record_dropped,
    output reg                  status_log_overflow,
    output reg  [15:0]          status_dropped_count,
    output reg  [7:0]           status_window,
    output reg                  status_fresh,
    output reg                  status_update
);

    reg  [NUM_LANES-1:0] elastic_sticky;
    reg  [NUM_LANES-1:0] deskew_sticky;
    reg                  dropped_sticky;
    reg                  log_sticky;
    reg  [3:0]           settle;
    reg                  request_toggle;
    reg  [NUM_LANES-1:0] held_lane_active;
    reg  [NUM_LANES-1:0] held_elastic;
    reg  [NUM_LANES-1:0] held_deskew;
    reg                  held_dropped;
    reg                  held_log;
    reg  [15:0]          held_dropped_count;
    reg  [7:0]           held_window;
    reg                  request_seen;

    wire                 hclk_reset_seen;
    wire                 acknowledge_sync;
    wire                 core_reset_seen;
    wire                 request_sync;
    wire [NUM_LANES-1:0] clear_elastic;
    wire [NUM_LANES-1:0] clear_deskew;
    wire                 clear_dropped;
    wire                 clear_log;
    wire                 launch;
    wire                 unused_clear;

    // sticky errors
    assign unused_clear = ^clear_mask;
    assign clear_elastic = clear_valid ? clear_mask[NUM_LANES-1:0] : {NUM_LANES{1'b0}};
    assign clear_deskew = clear_valid ? clear_mask[8 +: NUM_LANES] : {NUM_LANES{1'b0}};
    assign clear_dropped = clear_valid & clear_mask[16];
    assign clear_log = clear_valid & clear_mask[17];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elastic_sticky <= {NUM_LANES{1'b0}};
            deskew_sticky <= {NUM_LANES{1'b0}};
            dropped_sticky <= 1'b0;
            log_sticky <= 1'b0;
        end else begin
            elastic_sticky <= (elastic_sticky & ~clear_elastic) | elastic_overflow;
            deskew_sticky <= (deskew_sticky & ~clear_deskew) | deskew_overflow;
            dropped_sticky <= (dropped_sticky & ~clear_dropped) | record_dropped;
            log_sticky <= (log_sticky & ~clear_log) | log_overflow;
        end
    end

    // core side of the handshake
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
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_seen),
        .q     (acknowledge_sync)
    );

    // The settle time covers the hclk side's view of a reset, so a toggle left over from
    // before it cannot pass as an acknowledge.
    assign launch = (request_toggle == acknowledge_sync) & (settle == 4'd15) & ~hclk_reset_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle <= 4'd0;
        else if (hclk_reset_seen)
            settle <= 4'd0;
        else if (settle != 4'd15)
            settle <= settle + 4'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            held_lane_active <= {NUM_LANES{1'b0}};
            held_elastic <= {NUM_LANES{1'b0}};
            held_deskew <= {NUM_LANES{1'b0}};
            held_dropped <= 1'b0;
            held_log <= 1'b0;
            held_dropped_count <= 16'd0;
            held_window <= 8'd0;
        end else if (hclk_reset_seen) begin
            request_toggle <= 1'b0;
        end else if (launch) begin
            request_toggle <= ~request_toggle;
            held_lane_active <= lane_active;
            held_elastic <= elastic_sticky;
            held_deskew <= deskew_sticky;
            held_dropped <= dropped_sticky;
            held_log <= log_sticky;
            held_dropped_count <= dropped_count;
            held_window <= active_window;
        end
    end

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
    ) u_request_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
            request_seen <= 1'b0;
            status_lane_active <= {NUM_LANES{1'b0}};
            status_elastic_overflow <= {NUM_LANES{1'b0}};
            status_deskew_overflow <= {NUM_LANES{1'b0}};
            status_record_dropped <= 1'b0;
            status_log_overflow <= 1'b0;
            status_dropped_count <= 16'd0;
            status_window <= 8'd0;
            status_fresh <= 1'b0;
            status_update <= 1'b0;
        end else if (core_reset_seen) begin
            request_seen <= 1'b0;
            status_lane_active <= {NUM_LANES{1'b0}};
            status_elastic_overflow <= {NUM_LANES{1'b0}};
            status_deskew_overflow <= {NUM_LANES{1'b0}};
            status_record_dropped <= 1'b0;
            status_log_overflow <= 1'b0;
            status_dropped_count <= 16'd0;
            status_window <= 8'd0;
            status_fresh <= 1'b0;
            status_update <= 1'b0;
        end else if (request_sync != request_seen) begin
            request_seen <= request_sync;
            status_lane_active <= held_lane_active;
            status_elastic_overflow <= held_elastic;
            status_deskew_overflow <= held_deskew;
            status_record_dropped <= held_dropped;
            status_log_overflow <= held_log;
            status_dropped_count <= held_dropped_count;
            status_window <= held_window;
            status_fresh <= 1'b1;
            status_update <= 1'b1;
        end else begin
            status_update <= 1'b0;
        end
    end

endmodule
