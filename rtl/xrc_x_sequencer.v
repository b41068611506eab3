module xrc_x_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lane_clear,
    input  wire [5:0]  commit_slot,
    output reg  [5:0]  free_slot,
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
    localparam JUMP = 3'd6;

    reg  [2:0]  state;
    reg  [7:0]  free_base;
    reg  [5:0]  look_slot;
    reg  [7:0]  look_base;
    reg         jumping;
    reg  [7:0]  fetch_pointer;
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

    // slots of the ring, 9 words each
    function [5:0] slot_after;
        input [5:0] slot;
        begin
            slot_after = (slot[4:0] == 5'd27) ? {~slot[5], 5'd0} : slot + 6'd1;
        end
    endfunction

    function [7:0] base_after;
        input [5:0] slot;
        input [7:0] base;
        begin
            base_after = (slot[4:0] == 5'd27) ? 8'd0 : base + 8'd9;
        end
    endfunction

    wire [4:0]  slot_span = commit_slot[4:0] - free_slot[4:0];
    wire [4:0]  records = (commit_slot[5] == free_slot[5]) ? slot_span : slot_span + 5'd28;
    wire [5:0]  free_next = slot_after(free_slot);
    wire [7:0]  free_base_next = base_after(free_slot, free_base);
    wire [5:0]  look_next = slot_after(look_slot);
    wire [7:0]  look_base_next = base_after(look_slot, look_base);

    // header decode
    wire [7:0]  header_tag = read_q[7:0];
    wire [7:0]  header_chains = read_q[15:8];
    wire [3:0]  header_words = ones(header_chains);
    wire [7:0]  header_behind = target_window - header_tag;
    wire        header_equal = target_valid & (header_tag == target_window);
    wire        header_stale = target_valid & stale(header_tag, target_window);
    wire        next_stale = target_valid & stale(next_tag, target_window);

    // jump over records behind the target
    // Records come in window order, one a window, so the record of the target should lie as many
    // slots on as the head's tag is behind it. Its header is read, and when its tag is the target
    // or behind it, every record before it goes at once. Else only the head goes, since a window
    // without a record, or a second record for one, leaves the later slots out of step.
    wire [5:0]  jump_sum = {1'b0, free_slot[4:0]} + {1'b0, header_behind[4:0]};
    wire        jump_wraps = (jump_sum >= 6'd28);
    wire [4:0]  jump_index = jump_wraps ? jump_sum[4:0] - 5'd28 : jump_sum[4:0];
    wire [5:0]  jump_slot = {free_slot[5] ^ jump_wraps, jump_index};
    wire [7:0]  jump_base = {jump_index, 3'd0} + {3'd0, jump_index};
    wire        jump = (state == HEADER) & ~jumping & header_stale & (header_behind[7:5] == 3'd0) &
                       (header_behind[4:1] != 4'd0) & (header_behind[4:0] < records);
    wire        header_older = header_stale & ~header_behind[7];
    wire        head_stale = target_valid & stale(next_tag, target_window);
    wire        header_keep = (state == HEADER) & (jumping ? header_equal : ~header_stale);

    // word issue and arrival
    wire        ring_pending = (commit_slot != free_slot);
    wire        issue_header = (state == IDLE) & ring_pending;
    wire        issue_jump = (state == JUMP);
    wire        issue_skip = (state == HEADER) & ~jumping & header_stale & ~jump & (records != 5'd1);
    wire        issue_first = header_keep & (header_words != 4'd0);
    wire        issue_more = (state == WORDS) & (issue_left != 4'd0) & ~next_stale;
    wire [7:0]  arrival_chain = chains_left & (~chains_left + 8'd1);
    wire        word_taken = word_arrived & (state == WORDS);
    wire        last_arrival = word_taken & (chains_left == arrival_chain);

    assign read_enable = issue_header | issue_jump | issue_skip | issue_first | issue_more;
    assign read_address = issue_header ? free_base
                        : issue_jump ? look_base
                        : issue_skip ? free_base_next
                        : issue_first ? look_base + 8'd1
                        : fetch_pointer;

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
            free_slot <= 6'd0;
            free_base <= 8'd0;
            look_slot <= 6'd0;
            look_base <= 8'd0;
            jumping <= 1'b0;
            fetch_pointer <= 8'd0;
            issue_left <= 4'd0;
            chains_left <= 8'd0;
            next_tag <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    look_slot <= free_slot;
                    look_base <= free_base;
                    if (ring_pending)
                        state <= HEADER_WAIT;
                end
                HEADER_WAIT: begin
                    state <= HEADER;
                end
                JUMP: begin
                    state <= HEADER_WAIT;
                end
                HEADER: begin
                    jumping <= 1'b0;
                    if (header_keep) begin
                        next_tag <= header_tag;
                        chains_left <= header_chains;
                        fetch_pointer <= look_base + 8'd2;
                        issue_left <= (header_words == 4'd0) ? 4'd0 : header_words - 4'd1;
                        if (header_words <= 4'd1) begin
                            free_slot <= look_next;
                            free_base <= look_base_next;
                        end else begin
                            free_slot <= look_slot;
                            free_base <= look_base;
                        end
                        state <= (header_words == 4'd0) ? SELECT : WORDS;
                    end else if (jump) begin
                        look_slot <= jump_slot;
                        look_base <= jump_base;
                        next_tag <= header_tag;
                        jumping <= 1'b1;
                        state <= JUMP;
                    end else if (!jumping) begin
                        free_slot <= free_next;
                        free_base <= free_base_next;
                        look_slot <= free_next;
                        look_base <= free_base_next;
                        state <= issue_skip ? HEADER_WAIT : IDLE;
                    end else if (header_older) begin
                        free_slot <= look_next;
                        free_base <= look_base_next;
                        state <= IDLE;
                    end else begin
                        if (head_stale) begin
                            free_slot <= free_next;
                            free_base <= free_base_next;
                        end
                        state <= IDLE;
                    end
                end
                WORDS: begin
                    if (next_stale) begin
                        if (issue_left != 4'd0) begin
                            free_slot <= free_next;
                            free_base <= free_base_next;
                        end
                        state <= IDLE;
                    end else begin
                        if (issue_more) begin
                            fetch_pointer <= fetch_pointer + 8'd1;
                            issue_left <= issue_left - 4'd1;
                            if (issue_left == 4'd1) begin
                                free_slot <= free_next;
                                free_base <= free_base_next;
                            end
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
