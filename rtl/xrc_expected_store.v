module xrc_expected_store #(
    parameter NUM_LANES = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    config_valid,
    input  wire                    esig_tvalid,
    output wire                    esig_tready,
    input  wire [31:0]             esig_tdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                    esig_tlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]              esig_tdest,
    input  wire [NUM_LANES-1:0]    req_valid,
    input  wire [8*NUM_LANES-1:0]  req_window,
    output wire [NUM_LANES-1:0]    rsp_valid,
    output wire [NUM_LANES-1:0]    rsp_found,
    output wire [24*NUM_LANES-1:0] rsp_rows
);

    localparam LOW_LANES = (NUM_LANES + 1) / 2;
    localparam HIGH_LANES = NUM_LANES - LOW_LANES;
    localparam [2:0] LOW_END = LOW_LANES[2:0];
    localparam [2:0] HIGH_END = NUM_LANES[2:0];

    reg         ready_q;
    reg         beat_valid;
    reg  [31:0] beat_data;
    reg  [2:0]  beat_dest;

    assign esig_tready = ready_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            beat_valid <= 1'b0;
            beat_dest <= 3'd0;
        end else begin
            ready_q <= config_valid;
            beat_valid <= esig_tvalid & ready_q;
            beat_dest <= esig_tdest;
        end
    end

    always @(posedge clk) begin
        beat_data <= esig_tdata;
    end

    // slot of the beat
    wire        write_low = beat_valid & (beat_dest < LOW_END);
    wire        write_high = beat_valid & (beat_dest >= LOW_END) & (beat_dest < HIGH_END);
    wire [1:0]  high_lane = beat_dest[1:0] - LOW_END[1:0];
    wire [8:0]  low_address = {beat_dest[1:0], beat_data[30:24]};
    wire [8:0]  high_address = {high_lane, beat_data[30:24]};

    // lanes 0 to LOW_LANES-1
    wire        low_read;
    wire [8:0]  low_read_address;
    wire [31:0] low_read_data;
    wire [31:0] low_unused_data;

    xrc_sram_512x32 u_sram_low (
        .clk0   (clk),
        .en0    (write_low),
        .we0    (write_low),
        .addr0  (low_address),
        .wdata0 (beat_data),
        .rdata0 (low_unused_data),
        .clk1   (clk),
        .en1    (low_read),
        .addr1  (low_read_address),
        .rdata1 (low_read_data)
    );

    xrc_expected_slots #(
        .LANES (LOW_LANES)
    ) u_slots_low (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_valid   (write_low),
        .write_address (low_address),
        .req_valid     (req_valid[LOW_LANES-1:0]),
        .req_window    (req_window[8*LOW_LANES-1:0]),
        .read_enable   (low_read),
        .read_address  (low_read_address),
        .read_data     (low_read_data),
        .rsp_valid     (rsp_valid[LOW_LANES-1:0]),
        .rsp_found     (rsp_found[LOW_LANES-1:0]),
        .rsp_rows      (rsp_rows[24*LOW_LANES-1:0])
    );

    // lanes LOW_LANES to NUM_LANES-1
    wire        high_read;
    wire [8:0]  high_read_address;
    wire [31:0] high_read_data;
    wire [31:0] high_unused_data;

    xrc_sram_512x32 u_sram_high (
        .clk0   (clk),
        .en0    (write_high),
        .we0    (write_high),
        .addr0  (high_address),
        .wdata0 (beat_data),
        .rdata0 (high_unused_data),
        .clk1   (clk),
        .en1    (high_read),
        .addr1  (high_read_address),
        .rdata1 (high_read_data)
    );

    xrc_expected_slots #(
        .LANES (HIGH_LANES)
    ) u_slots_high (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_valid   (write_high),
        .write_address (high_address),
        .req_valid     (req_valid[NUM_LANES-1:LOW_LANES]),
        .req_window    (req_window[8*NUM_LANES-1:8*LOW_LANES]),
        .read_enable   (high_read),
        .read_address  (high_read_address),
        .read_data     (high_read_data),
        .rsp_valid     (rsp_valid[NUM_LANES-1:LOW_LANES]),
        .rsp_found     (rsp_found[NUM_LANES-1:LOW_LANES]),
        .rsp_rows      (rsp_rows[24*NUM_LANES-1:24*LOW_LANES])
    );

endmodule
