module xrc_x_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lane_clear,
    input  wire [8:0]  commit_pointer,
    output reg  [8:0]  free_pointer,
    output wire        read_enable,
    output wire [7:0]  read_address,
    input  wire [31:0] read_data,
    input  wire        target_valid,
    input  wire [7:0]  target_window,
    input  wire        window_start,
    input  wire [7:0]  window_number,
    input  wire [4:0]  slice_index,
    output wire        next_ready,
    output wire        next_held,
    output wire [7:0]  next_window,
    output wire [7:0]  next_mask,
    output wire        next_overflow,
    output wire [7:0]  x_vector
);

    localparam IDLE = 3'd0;
    localparam HEADER_WAIT = 3'd1;
    localparam HEADER = 3'd2;
    localparam WORDS = 3'd3;
    localparam SELECT = 3'd4;
    localparam READY = 3'd5;

    reg  [2:0]  state;
    reg  [8:0]  fetch_pointer;
    reg  [3:0]  issue_left;
    reg  [7:0]  chains_left;
    reg         word_issued;
    reg         word_arrived;
    reg  [31:0] read_q;
    reg  [7:0]  next_tag;
    reg         current_loaded;

    function [3:0] ones;
        input [7:0] value;
        integer bit_index;
        begin
            ones = 4'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                ones = ones + {3'd0, value[bit_index]};
        end
    endfunction

    // tag behind the target or more than 31 windows after it
    // No record is sent more than 24 windows ahead of the lanes, so one that reads as further
    // ahead is left from an earlier turn of the tag.
    function stale;
        input [7:0] tag;
        input [7:0] window;
        reg   [7:0] distance;
        begin
            distance = tag - window;
            stale = (distance[7:5] != 3'd0);
        end
    endfunction

    // header decode
    wire [7:0]  header_tag = read_q[7:0];
    wire [7:0]  header_chains = read_q[15:8];
    wire [3:0]  header_words = ones(header_chains);
    wire        header_stale = target_valid & stale(header_tag, target_window);
    wire        header_keep = (state == HEADER) & ~header_stale;
    wire        next_stale = target_valid & stale(next_tag, target_window);

    // word issue and arrival
    wire        ring_pending = (commit_pointer != free_pointer);
    wire        issue_header = (state == IDLE) & ring_pending;
    wire [8:0]  skip_pointer = free_pointer + 9'd1 + {5'd0, header_words};
    wire        issue_skip = (state == HEADER) & header_stale & (commit_pointer != skip_pointer);
    wire        issue_first = header_keep & (header_words != 4'd0);
    wire        issue_more = (state == WORDS) & (issue_left != 4'd0) & ~next_stale;
    wire [7:0]  arrival_chain = chains_left & (~chains_left + 8'd1);
    wire        word_taken = word_arrived & (state == WORDS);
    wire        last_arrival = word_taken & (chains_left == arrival_chain);

    assign read_enable = issue_header | issue_skip | issue_first | issue_more;
    assign read_address = issue_header ? free_pointer[7:0]
                        : issue_skip ? skip_pointer[7:0]
                        : issue_first ? free_pointer[7:0] + 8'd1
                        : fetch_pointer[7:0];

    // mask selection
    wire        select_done;

    xrc_mask_select u_select (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (header_keep),
        .load       (word_taken),
        .load_chain (arrival_chain),
        .load_map   (read_q),
        .step       (state == SELECT),
        .done       (select_done),
        .mask       (next_mask)
    );

    assign next_overflow = ~select_done;

    // next window hand-over
    wire        swap = window_start & next_ready;

    assign next_ready = (state == READY) & (next_tag == window_number);
    assign next_held = (state == READY);
    assign next_window = next_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            free_pointer <= 9'd0;
            fetch_pointer <= 9'd0;
            issue_left <= 4'd0;
            chains_left <= 8'd0;
            next_tag <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (ring_pending)
                        state <= HEADER_WAIT;
                end
                HEADER_WAIT: begin
                    state <= HEADER;
                end
                HEADER: begin
                    if (header_stale) begin
                        free_pointer <= skip_pointer;
                        state <= issue_skip ? HEADER_WAIT : IDLE;
                    end else begin
                        next_tag <= header_tag;
                        chains_left <= header_chains;
                        fetch_pointer <= free_pointer + 9'd2;
                        issue_left <= (header_words == 4'd0) ? 4'd0 : header_words - 4'd1;
                        if (header_words == 4'd0) begin
                            free_pointer <= free_pointer + 9'd1;
                            state <= SELECT;
                        end else begin
                            if (header_words == 4'd1)
                                free_pointer <= free_pointer + 9'd2;
                            state <= WORDS;
                        end
                    end
                end
                WORDS: begin
                    if (next_stale) begin
                        free_pointer <= fetch_pointer + {5'd0, issue_left};
                        state <= IDLE;
                    end else begin
                        if (issue_more) begin
                            fetch_pointer <= fetch_pointer + 9'd1;
                            issue_left <= issue_left - 4'd1;
                            if (issue_left == 4'd1)
                                free_pointer <= fetch_pointer + 9'd1;
                        end
                        if (word_taken)
                            chains_left <= chains_left & ~arrival_chain;
                        if (last_arrival)
                            state <= SELECT;
                    end
                end
                SELECT: begin
                    if (next_stale)
                        state <= IDLE;
                    else if (select_done)
                        state <= READY;
                end
                READY: begin
                    if (swap | next_stale)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // late read data, registered before any use
    always @(posedge clk) begin
        read_q <= read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_issued <= 1'b0;
            word_arrived <= 1'b0;
        end else begin
            word_issued <= issue_first | issue_more;
            word_arrived <= word_issued;
        end
    end

    // map words, cleared when a record is taken
    wire [31:0] next_word = header_keep ? 32'd0 : read_q;

    genvar chain;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : gen_chain
            wire        next_gclk;
            wire        current_gclk;
            reg  [31:0] next_map;
            reg  [31:0] current_map;

            xrc_clock_gate u_next_gate (
                .clk         (clk),
                .enable      (header_keep | (word_taken & arrival_chain[chain])),
                .test_enable (scan_en),
                .gclk        (next_gclk)
            );

            always @(posedge next_gclk) begin
                next_map <= next_word;
            end

            xrc_clock_gate u_current_gate (
                .clk         (clk),
                .enable      (swap),
                .test_enable (scan_en),
                .gclk        (current_gclk)
            );

            always @(posedge current_gclk) begin
                current_map <= next_map;
            end

            assign x_vector[chain] = window_start ? (next_ready & next_map[0])
                                   : (current_loaded & current_map[slice_index]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            current_loaded <= 1'b0;
        else if (lane_clear)
            current_loaded <= 1'b0;
        else if (window_start)
            current_loaded <= next_ready;
    end

endmodule
