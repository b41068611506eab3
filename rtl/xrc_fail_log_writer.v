module xrc_fail_log_writer #(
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
    input  wire [8:0]              read_gray,
    output reg  [8:0]              write_gray,
    output reg                     sram_write,
    output reg  [7:0]              sram_address,
    output reg  [31:0]             sram_low,
    output reg  [31:0]             sram_high,
    output reg                     log_overflow
);

    reg  [8:0]  write_pointer;
    reg  [8:0]  written_pointer;
    reg  [8:0]  read_decoded;
    reg  [8:0]  read_binary;
    reg  [6:0]  fail_mask;
    reg  [6:0]  abort_mask;
    reg  [2:0]  first_fail;
    reg  [23:0] first_errors;

    wire        hclk_reset_seen;
    wire [8:0]  read_sync;
    wire [8:0]  used;
    wire        full;
    wire        logged;

    integer lane;
    integer bit_index;

    // crossings from hclk
    xrc_sync #(
        .WIDTH (1)
    ) u_hclk_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (~hclk_rst_n_foreign),
        .q     (hclk_reset_seen)
    );

    xrc_sync #(
        .WIDTH (9)
    ) u_read_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_gray),
        .q     (read_sync)
    );

    // The pointer passes one register more than the reset level, so that an hclk reset is seen
    // here before the read pointer that it cleared.
    always @(*) begin
        read_decoded[8] = read_sync[8];
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
            read_decoded[bit_index] = read_decoded[bit_index+1] ^ read_sync[bit_index];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_binary <= 9'd0;
        else if (hclk_reset_seen)
            read_binary <= 9'd0;
        else
            read_binary <= read_decoded;
    end

    // verdict masks and the lowest failing lane
    always @(*) begin
        fail_mask = 7'd0;
        abort_mask = 7'd0;
        first_fail = 3'd0;
        first_errors = 24'd0;
        for (lane = NUM_LANES - 1; lane >= 0; lane = lane - 1) begin
            fail_mask[lane] = record_verdicts[2*lane +: 2] == 2'd1;
            abort_mask[lane] = record_verdicts[2*lane +: 2] == 2'd2;
            if (record_verdicts[2*lane +: 2] == 2'd1) begin
                first_fail = lane[2:0];
                first_errors = record_errors[24*lane +: 24];
            end
        end
    end

    assign used = write_pointer - read_binary;
    assign full = used == 9'd256;
    assign logged = record_valid & (|fail_mask) & log_enable & ~hclk_reset_seen;

    // slot allocation and the write itself
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
            sram_write <= 1'b0;
            sram_address <= 8'd0;
            sram_low <= 32'd0;
            sram_high <= 32'd0;
            log_overflow <= 1'b0;
        end else if (hclk_reset_seen) begin
            write_pointer <= 9'd0;
            sram_write <= 1'b0;
            log_overflow <= 1'b0;
        end else begin
            sram_write <= logged & ~full;
            log_overflow <= logged & full;
            if (logged & ~full) begin
                write_pointer <= write_pointer + 9'd1;
                sram_address <= write_pointer[7:0];
                sram_low <= {record_sequence, 1'b0, abort_mask, 1'b0, fail_mask, record_window};
                sram_high <= {5'd0, first_fail, first_errors};
            end
        end
    end

    // The pointer seen by hclk moves a cycle after the macro has taken the write, so that
    // the read side never fetches a word that is still being written.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_pointer <= 9'd0;
            write_gray <= 9'd0;
        end else if (hclk_reset_seen) begin
            written_pointer <= 9'd0;
            write_gray <= 9'd0;
        end else begin
            written_pointer <= write_pointer;
            write_gray <= written_pointer ^ {1'b0, written_pointer[8:1]};
        end
    end

endmodule
