module xrc_fail_log #(
    parameter NUM_LANES = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    hclk_rst_n_foreign,
    input  wire                    log_enable,
    input  wire                    record_valid,
    input  wire [7:0]              record_window,
    input  wire [7:0]              record_sequence,
    input  wire [2*NUM_LANES-1:0]  record_verdicts,
    input  wire [24*NUM_LANES-1:0] record_errors,
    output wire                    log_overflow,
    input  wire                    hclk,
    input  wire                    hclk_rst_n,
    input  wire                    core_rst_n_foreign,
    input  wire                    read_request,
    input  wire                    pop,
    output wire [8:0]              fail_count,
    output wire [31:0]             fail_low,
    output wire [31:0]             fail_high
);

    wire [8:0]  write_gray;
    wire [8:0]  read_gray;
    wire        sram_write;
    wire [7:0]  write_address;
    wire [31:0] write_low;
    wire [31:0] write_high;
    wire        sram_read;
    wire [7:0]  read_address;
    wire [31:0] unused_rdata_low;
    wire [31:0] unused_rdata_high;

    // core side
    xrc_fail_log_writer #(
        .NUM_LANES (NUM_LANES)
    ) u_writer (
        .clk                (clk),
        .rst_n              (rst_n),
        .hclk_rst_n_foreign (hclk_rst_n_foreign),
        .log_enable         (log_enable),
        .record_valid       (record_valid),
        .record_window      (record_window),
        .record_sequence    (record_sequence),
        .record_verdicts    (record_verdicts),
        .record_errors      (record_errors),
        .read_gray          (read_gray),
        .write_gray         (write_gray),
        .sram_write         (sram_write),
        .sram_address       (write_address),
        .sram_low           (write_low),
        .sram_high          (write_high),
        .log_overflow       (log_overflow)
    );

    // hclk side
    xrc_fail_log_reader u_reader (
        .clk                (hclk),
        .rst_n              (hclk_rst_n),
        .core_rst_n_foreign (core_rst_n_foreign),
        .write_gray         (write_gray),
        .read_gray          (read_gray),
        .read_request       (read_request),
        .pop                (pop),
        .sram_read          (sram_read),
        .sram_address       (read_address),
        .fail_count         (fail_count)
    );

    // record words, port 0 written by the core, port 1 read on hclk
    xrc_sram_256x32 u_sram_low (
        .clk0   (clk),
        .en0    (sram_write),
        .we0    (sram_write),
        .addr0  (write_address),
        .wdata0 (write_low),
        .rdata0 (unused_rdata_low),
        .clk1   (hclk),
        .en1    (sram_read),
        .addr1  (read_address),
        .rdata1 (fail_low)
    );

    xrc_sram_256x32 u_sram_high (
        .clk0   (clk),
        .en0    (sram_write),
        .we0    (sram_write),
        .addr0  (write_address),
        .wdata0 (write_high),
        .rdata0 (unused_rdata_high),
        .clk1   (hclk),
        .en1    (sram_read),
        .addr1  (read_address),
        .rdata1 (fail_high)
    );

endmodule
