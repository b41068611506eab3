module xrc_deskew_control #(
    parameter NUM_LANES = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   config_valid,
    input  wire [NUM_LANES-1:0]   lane_enable,
    input  wire [NUM_LANES-1:0]   lane_active,
    input  wire [NUM_LANES-1:0]   head_valid,
    input  wire [NUM_LANES-1:0]   head_first,
    input  wire [NUM_LANES-1:0]   head_fresh,
    input  wire [NUM_LANES-1:0]   head_renewed,
    input  wire [8*NUM_LANES-1:0] head_window,
    input  wire [NUM_LANES-1:0]   lane_full,
    input  wire [NUM_LANES-1:0]   frame_open,
    input  wire [8*NUM_LANES-1:0] frame_window,
    input  wire [NUM_LANES-1:0]   map_ready,
    input  wire [7:0]             newest_tag,
    input  wire                   newest_valid,
    output wire                   advance,
    output wire                   advance_first,
    output wire                   advance_last,
    output wire [NUM_LANES-1:0]   admit,
    output wire [NUM_LANES-1:0]   leave,
    output wire [NUM_LANES-1:0]   discard,
    output reg  [7:0]             active_window,
    output reg                    window_first,
    output reg                    window_last,
    output reg                    window_abort,
    output reg  [7:0]             passing_window,
    output reg                    passing_valid,
    output wire                   settle_valid,
    output wire [7:0]             settle_window,
    output wire                   any_active
);

    localparam [4:0] SETTLE_LAST = 5'd31;

    reg  [4:0]           position;
    reg  [7:0]           target;
    reg                  target_changed;
    reg                  settling;
    reg  [4:0]           settle_count;
    reg  [5:0]           passing_count;
    reg  [NUM_LANES-1:0] head_equal;
    reg  [NUM_LANES-1:0] head_older;
    reg  [NUM_LANES-1:0] head_later;
    reg  [NUM_LANES-1:0] arriving_equal;
    reg  [NUM_LANES-1:0] arriving_older;
    reg  [NUM_LANES-1:0] arriving_later;
    reg  [NUM_LANES-1:0] behind;

    // lanes against the window of the next frame start
    // The comparisons are registered, for the window at the head and for the newest window of the
    // lane's elastic read, which is the window of any frame start slice on its way to the lane.
    // A lane that kept a frame start in the last cycle is judged by the second. After the target
    // moves nothing is matched or discarded for one cycle.
    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lane
            wire [7:0] head_distance;
            wire [7:0] frame_distance;

            assign head_distance = target - head_window[8*lane +: 8];
            assign frame_distance = target - frame_window[8*lane +: 8];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head_equal[lane] <= 1'b0;
                    head_older[lane] <= 1'b0;
                    head_later[lane] <= 1'b0;
                    arriving_equal[lane] <= 1'b0;
                    arriving_older[lane] <= 1'b0;
                    arriving_later[lane] <= 1'b0;
                    behind[lane] <= 1'b0;
                end else begin
                    head_equal[lane] <= (head_distance == 8'd0);
                    head_older[lane] <= (head_distance != 8'd0) & (head_distance < 8'd128);
                    head_later[lane] <= (head_distance >= 8'd128);
                    arriving_equal[lane] <= (frame_distance == 8'd0);
                    arriving_older[lane] <= (frame_distance != 8'd0) & (frame_distance < 8'd128);
                    arriving_later[lane] <= (frame_distance >= 8'd128);
                    behind[lane] <= frame_open[lane] & (frame_distance < 8'd128);
                end
            end
        end
    endgenerate

    wire [NUM_LANES-1:0] head_start;
    wire [NUM_LANES-1:0] head_match;
    wire [NUM_LANES-1:0] head_stale;
    wire [NUM_LANES-1:0] head_newer;

    assign head_start = head_valid & head_first & {NUM_LANES{!target_changed}};
    assign head_match = head_start & ((head_renewed & arriving_equal) | (~head_renewed & head_equal));
    assign head_stale = head_start & ((head_renewed & arriving_older) | (~head_renewed & head_older));
    assign head_newer = head_start & ((head_renewed & arriving_later) | (~head_renewed & head_later));

    // frame start decision
    wire [NUM_LANES-1:0] allowed;
    wire [NUM_LANES-1:0] waiting;
    wire [NUM_LANES-1:0] staying;
    wire [NUM_LANES-1:0] joining;
    wire [NUM_LANES-1:0] lagging;
    wire [NUM_LANES-1:0] presenting;
    wire [NUM_LANES-1:0] overtaking;
    wire                 frame_start;
    wire                 ready;
    wire                 settled;
    wire                 deciding;
    wire                 members_full;
    wire                 pause;
    wire                 take_start;
    wire                 start_advance;
    wire                 middle_advance;

    assign any_active = |lane_active;
    assign settle_valid = settling;
    assign settle_window = target;
    assign allowed = lane_enable & {NUM_LANES{config_valid}};
    assign waiting = allowed & ~lane_active;
    assign staying = lane_active & head_match;
    assign joining = waiting & head_match;
    assign lagging = waiting & behind & ~head_match;
    assign presenting = waiting & head_fresh;
    assign overtaking = waiting & head_newer;

    assign frame_start = (position == 5'd0);
    assign ready = &(~lane_active | head_valid);
    assign settled = settling & ((settle_count == SETTLE_LAST) | |(joining & lane_full) | &(~allowed | (head_match & map_ready)));
    assign deciding = any_active ? (frame_start & ready) : settled;
    assign members_full = |(lane_active & lane_full);

    // A lane that is behind holds back only the frame starts of a running set. Without one, the
    // settle time alone decides, and a lane that misses it joins at a later frame start.
    assign pause = any_active & |lagging & !members_full;
    assign take_start = deciding & !pause;
    assign start_advance = take_start & |(staying | joining);
    assign middle_advance = any_active & !frame_start & ready;

    assign advance = start_advance | middle_advance;
    assign advance_first = start_advance;
    assign advance_last = middle_advance & (position == 5'd31);
    assign admit = take_start ? joining : {NUM_LANES{1'b0}};
    assign leave = (lane_active & ~allowed) | (take_start ? lane_active & ~staying : {NUM_LANES{1'b0}});
    assign discard = (any_active ? frame_start : settled) ? ~lane_active & head_stale : {NUM_LANES{1'b0}};

    // window of a new active set
    // Only a frame start that has just arrived opens the settle, and a newer one held by another
    // waiting lane restarts it. A set started from an older frame would carry a backlog that keeps
    // the leading lanes out for several windows. For the same reason the settle ends early once
    // a lane that holds the window is full, or once every enabled lane holds it with its X map
    // ready. The wait for the maps matters after an outage, when the rings hold records from
    // 24 windows back. A backlog from the start costs latency until it drains at two slices a
    // frame.
    wire [NUM_LANES-1:0] proposing;
    wire                 opening;
    wire                 moving;
    reg  [7:0]           candidate;
    integer              index;

    assign proposing = settling ? overtaking : presenting;
    assign opening = !any_active & !settling & |presenting;
    assign moving = !any_active & settling & |overtaking;

    always @* begin
        candidate = 8'd0;
        for (index = NUM_LANES - 1; index >= 0; index = index - 1) begin
            if (proposing[index]) begin
                candidate = head_window[8*index +: 8];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 5'd0;
            target <= 8'd0;
            target_changed <= 1'b0;
            settling <= 1'b0;
            settle_count <= 5'd0;
            active_window <= 8'd0;
            window_first <= 1'b0;
            window_last <= 1'b0;
            window_abort <= 1'b0;
        end else begin
            window_first <= start_advance;
            window_last <= advance_last;
            window_abort <= !any_active & (position != 5'd0);
            target_changed <= start_advance | opening | moving;
            if (start_advance) begin
                position <= 5'd1;
                target <= target + 8'd1;
                active_window <= target;
            end else if (middle_advance) begin
                position <= position + 5'd1;
            end else if (!any_active) begin
                position <= 5'd0;
            end
            if (opening || moving) begin
                target <= candidate;
            end
            if (any_active || start_advance) begin
                settling <= 1'b0;
            end else if (!settling) begin
                settling <= |presenting;
                settle_count <= 5'd0;
            end else if (moving) begin
                settle_count <= 5'd0;
            end else if (!(|joining) && !target_changed) begin
                settling <= 1'b0;
            end else if (!settled) begin
                settle_count <= settle_count + 5'd1;
            end
        end
    end

    // windows that pass while no set runs
    // The lanes go on sending frames while every one of them is down. The count moves on by a
    // frame at 50 MHz (34 core cycles), with one cycle more every 128 windows, so that it never
    // runs ahead of lanes 200 ppm slow and a ring never drops a record that a new set needs. It is
    // held no earlier than 24 windows before the newest X-list record, because no record is sent
    // further ahead, so lanes that run fast leave it behind by at most that much. After a core
    // reset it starts from the first record.
    wire [7:0] passing_floor = newest_tag - 8'd24;
    wire [7:0] floor_lead = passing_floor - passing_window;
    wire       floor_later = (floor_lead != 8'd0) & (floor_lead < 8'd128);
    wire [5:0] passing_last = (passing_window[6:0] == 7'd0) ? 6'd34 : 6'd33;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passing_valid <= 1'b0;
            passing_window <= 8'd0;
            passing_count <= 6'd0;
        end else if (any_active) begin
            passing_valid <= 1'b1;
            passing_window <= active_window + 8'd1;
            passing_count <= 6'd0;
        end else if (newest_valid & (!passing_valid | floor_later)) begin
            passing_valid <= 1'b1;
            passing_window <= passing_floor;
            passing_count <= 6'd0;
        end else if (passing_count == passing_last) begin
            passing_window <= passing_window + 8'd1;
            passing_count <= 6'd0;
        end else begin
            passing_count <= passing_count + 6'd1;
        end
    end

endmodule
