module xrc_elastic_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         core_rst_n_foreign,
    input  wire         write_valid,
    input  wire [17:0]  write_data,
    input  wire [4:0]   read_pointer_gray,
    output reg  [4:0]   write_pointer_gray,
    output wire [287:0] entries,
    output reg          overflow_toggle,
    output reg          drop
);

    localparam [17:0] LOST_ENTRY = {2'd3, 16'd0};

    wire       core_running;
    wire [4:0] read_gray_sync;
    reg  [4:0] read_binary;
    reg  [4:0] write_binary;
    reg        lost_pending;
    reg        hold;

    // crossing inputs
    xrc_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_rst_n_foreign),
        .q     (core_running)
    );

    xrc_sync #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_pointer_gray),
        .q     (read_gray_sync)
    );

    // The read pointer is held one cycle behind its synchroniser, so a pointer jump caused by a
    // core reset is never seen before the core reset itself.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= 5'd0;
        end else begin
            read_binary[4] <= read_gray_sync[4];
            read_binary[3] <= read_gray_sync[4] ^ read_gray_sync[3];
            read_binary[2] <= read_gray_sync[4] ^ read_gray_sync[3] ^ read_gray_sync[2];
            read_binary[1] <= read_gray_sync[4] ^ read_gray_sync[3] ^ read_gray_sync[2] ^ read_gray_sync[1];
            read_binary[0] <= ^read_gray_sync;
        end
    end

    // write decision
    wire [4:0]  used;
    wire        full;
    wire        boundary;
    wire        accept;
    wire        write_lost;
    wire        write_word;
    wire        overflow;
    wire        write_now;
    wire [4:0]  write_next;
    wire [17:0] write_entry;

    assign used = write_binary - read_binary;
    assign full = (used >= 5'd16);
    assign boundary = write_data[17] ^ write_data[16];
    assign accept = write_valid & (!hold | boundary);
    assign write_lost = lost_pending & !full;
    assign write_word = !lost_pending & accept & !full;
    assign overflow = core_running & !lost_pending & accept & full;
    assign write_now = core_running & (write_lost | write_word);
    assign write_next = write_binary + 5'd1;
    assign write_entry = lost_pending ? LOST_ENTRY : write_data;

    // A core reset clears this side of the crossing and holds writes until the next frame
    // boundary, so the core side always starts with a frame start. After an overflow a lost
    // entry goes in first, as soon as there is room.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_binary <= 5'd0;
            write_pointer_gray <= 5'd0;
            lost_pending <= 1'b0;
            hold <= 1'b1;
            overflow_toggle <= 1'b0;
            drop <= 1'b0;
        end else if (!core_running) begin
            write_binary <= 5'd0;
            write_pointer_gray <= 5'd0;
            lost_pending <= 1'b0;
            hold <= 1'b1;
            drop <= 1'b0;
        end else begin
            drop <= overflow;
            if (write_now) begin
                write_binary <= write_next;
                write_pointer_gray <= write_next ^ {1'b0, write_next[4:1]};
            end
            if (write_lost) begin
                lost_pending <= 1'b0;
            end
            if (write_word && boundary) begin
                hold <= 1'b0;
            end
            if (overflow) begin
                lost_pending <= 1'b1;
                hold <= 1'b1;
                overflow_toggle <= !overflow_toggle;
            end
        end
    end

    // entries
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : gen_entry
            localparam [3:0] INDEX = slot;
            wire       gated_clock;
            reg [17:0] word;

            xrc_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write_now & (write_binary[3:0] == INDEX)),
                .test_enable (scan_en),
                .gclk        (gated_clock)
            );

            always @(posedge gated_clock) begin
                word <= write_entry;
            end

            assign entries[18*slot +: 18] = word;
        end
    endgenerate

endmodule
