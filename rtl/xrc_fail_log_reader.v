module xrc_fail_log_reader (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       core_rst_n_foreign,
    input  wire [8:0] write_gray,
    output reg  [8:0] read_gray,
    input  wire       read_request,
    input  wire       pop,
    output wire       sram_read,
    output wire [7:0] sram_address,
    output wire [8:0] fail_count
);

    reg  [8:0] read_pointer;
    reg  [8:0] write_decoded;
    reg  [8:0] write_binary;

    wire       core_reset_seen;
    wire [8:0] write_sync;
    wire [8:0] stored;
    wire       not_empty;

    integer bit_index;

    // crossings from the core
    xrc_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (~core_rst_n_foreign),
        .q     (core_reset_seen)
    );

    xrc_sync #(
        .WIDTH (9)
    ) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_sync)
    );

    // The pointer passes one register more than the reset level, so that a core reset is seen
    // here before the write pointer that it cleared.
    always @(*) begin
        write_decoded[8] = write_sync[8];
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
            write_decoded[bit_index] = write_decoded[bit_index+1] ^ write_sync[bit_index];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_binary <= 9'd0;
        else if (core_reset_seen)
            write_binary <= 9'd0;
        else
            write_binary <= write_decoded;
    end

    // occupancy
    assign stored = write_binary - read_pointer;
    assign fail_count = core_reset_seen ? 9'd0 : stored;
    assign not_empty = fail_count != 9'd0;

    // port 1 always addresses the oldest record
    assign sram_read = read_request & not_empty;
    assign sram_address = read_pointer[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pointer <= 9'd0;
        else if (core_reset_seen)
            read_pointer <= 9'd0;
        else if (pop & not_empty)
            read_pointer <= read_pointer + 9'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_gray <= 9'd0;
        else if (core_reset_seen)
            read_gray <= 9'd0;
        else
            read_gray <= read_pointer ^ {1'b0, read_pointer[8:1]};
    end

endmodule
