module xrc_xlist_ingest #(
    parameter NUM_LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 config_valid,
    input  wire                 xpos_tvalid,
    output wire                 xpos_tready,
    input  wire [63:0]          xpos_tdata,
    input  wire                 xpos_tlast,
    input  wire [2:0]           xpos_tdest,
    output wire [NUM_LANES-1:0] beat_valid,
    output wire [63:0]          beat_data,
    output wire                 beat_last,
    input  wire [NUM_LANES-1:0] lane_ready,
    output reg  [7:0]           newest_tag,
    output reg                  newest_valid
);

    reg  [1:0]  count;
    reg         ready_q;
    reg  [63:0] head_data;
    reg         head_last;
    reg  [2:0]  head_dest;
    reg  [63:0] spare_data;
    reg         spare_last;
    reg  [2:0]  spare_dest;

    // tdest values without a lane read as always ready, so their beats drain
    wire [7:0]  ready_by_dest = {{(8-NUM_LANES){1'b1}}, lane_ready};

    wire        head_valid = (count != 2'd0);
    wire        pop = head_valid & ready_by_dest[head_dest];
    wire        head_open = ready_q & ((count == 2'd0) | pop);
    wire        spare_open = ready_q & (count == 2'd1) & ~pop;
    wire        head_from_spare = pop & (count == 2'd2);
    wire [1:0]  count_kept = count - {1'b0, pop};
    wire [1:0]  count_taken = count_kept + {1'b0, ready_q};

    assign xpos_tready = ready_q;
    assign beat_data = head_data;
    assign beat_last = head_last;

    // two-entry buffer behind a registered tready
    // The port's beat goes into the free register that it would take, valid or not, and xpos_tvalid
    // only selects the next count, so each port input meets one multiplexer. The next xpos_tready
    // counts this cycle's beat as taken, so it never waits on xpos_tvalid.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            ready_q <= 1'b0;
        end else begin
            count <= xpos_tvalid ? count_taken : count_kept;
            ready_q <= config_valid & (count_taken != 2'd2);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_last <= 1'b0;
            head_dest <= 3'd0;
            spare_last <= 1'b0;
            spare_dest <= 3'd0;
        end else begin
            if (head_open) begin
                head_last <= xpos_tlast;
                head_dest <= xpos_tdest;
            end else if (head_from_spare) begin
                head_last <= spare_last;
                head_dest <= spare_dest;
            end
            if (spare_open) begin
                spare_last <= xpos_tlast;
                spare_dest <= xpos_tdest;
            end
        end
    end

    always @(posedge clk) begin
        if (head_open)
            head_data <= xpos_tdata;
        else if (head_from_spare)
            head_data <= spare_data;
        if (spare_open)
            spare_data <= xpos_tdata;
    end

    // newest record taken by a lane
    reg         header_due;
    wire        header_taken = pop & header_due & (head_dest < NUM_LANES);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_due <= 1'b1;
            newest_tag <= 8'd0;
            newest_valid <= 1'b0;
        end else begin
            if (pop)
                header_due <= head_last;
            if (header_taken) begin
                newest_tag <= head_data[7:0];
                newest_valid <= 1'b1;
            end
        end
    end

    // lane routing
    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lane
            assign beat_valid[lane] = head_valid & (head_dest == lane);
        end
    endgenerate

endmodule
