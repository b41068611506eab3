module xrc_expected_slots #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                write_valid,
    input  wire [8:0]          write_address,
    input  wire [LANES-1:0]    req_valid,
    input  wire [8*LANES-1:0]  req_window,
    output wire                read_enable,
    output wire [8:0]          read_address,
    input  wire [31:0]         read_data,
    output wire [LANES-1:0]    rsp_valid,
    output reg  [LANES-1:0]    rsp_found,
    output reg  [24*LANES-1:0] rsp_rows
);

    localparam SLOTS = 128 * LANES;

    reg  [SLOTS-1:0]   slot_valid;
    reg  [LANES-1:0]   pending;
    reg  [8*LANES-1:0] pending_window;
    reg  [6*LANES-1:0] response_delay;
    reg                issued;
    reg  [1:0]         issued_lane;
    reg  [7:0]         issued_window;
    reg                issued_slot_valid;
    reg                arrived;
    reg  [1:0]         arrived_lane;
    reg  [7:0]         arrived_window;
    reg                arrived_slot_valid;
    reg  [31:0]        read_q;

    // one read a cycle, lowest lane first
    wire [LANES-1:0]   candidate = req_valid | pending;
    wire [LANES-1:0]   grant = candidate & (~candidate + {{(LANES-1){1'b0}}, 1'b1});
    reg  [1:0]         grant_lane;
    reg  [7:0]         grant_window;
    integer            lane;

    always @(*) begin
        grant_lane = 2'd0;
        grant_window = 8'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (grant[lane]) begin
                grant_lane = lane[1:0];
                grant_window = pending[lane] ? pending_window[8*lane +: 8] : req_window[8*lane +: 8];
            end
        end
    end

    assign read_enable = (candidate != {LANES{1'b0}});
    assign read_address = {grant_lane, grant_window[6:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= {LANES{1'b0}};
            pending_window <= {(8*LANES){1'b0}};
        end else begin
            pending <= candidate & ~grant;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (req_valid[lane] & ~pending[lane])
                    pending_window[8*lane +: 8] <= req_window[8*lane +: 8];
            end
        end
    end

    // slot valid bits: a write in the cycle of the read keeps its slot, and that read misses it
    wire               collision = write_valid & read_enable & (write_address == read_address);
    integer            slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= {SLOTS{1'b0}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (write_valid & (write_address == slot[8:0]))
                    slot_valid[slot] <= 1'b1;
                else if (read_enable & (read_address == slot[8:0]))
                    slot_valid[slot] <= 1'b0;
            end
        end
    end

    reg                slot_hit;

    always @(*) begin
        slot_hit = 1'b0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (read_address == slot[8:0])
                slot_hit = slot_valid[slot];
        end
    end

    // read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 1'b0;
            issued_lane <= 2'd0;
            issued_window <= 8'd0;
            issued_slot_valid <= 1'b0;
            arrived <= 1'b0;
            arrived_lane <= 2'd0;
            arrived_window <= 8'd0;
            arrived_slot_valid <= 1'b0;
        end else begin
            issued <= read_enable;
            issued_lane <= grant_lane;
            issued_window <= grant_window;
            issued_slot_valid <= slot_hit & ~collision;
            arrived <= issued;
            arrived_lane <= issued_lane;
            arrived_window <= issued_window;
            arrived_slot_valid <= issued_slot_valid;
        end
    end

    // late read data, registered before any use
    always @(posedge clk) begin
        read_q <= read_data;
    end

    wire               found = arrived_slot_valid & (read_q[31:24] == arrived_window);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_found <= {LANES{1'b0}};
            rsp_rows <= {(24*LANES){1'b0}};
        end else begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (arrived & (arrived_lane == lane[1:0])) begin
                    rsp_found[lane] <= found;
                    rsp_rows[24*lane +: 24] <= read_q[23:0];
                end
            end
        end
    end

    // responses leave a fixed six cycles after their request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            response_delay <= {(6*LANES){1'b0}};
        else
            response_delay <= {response_delay[5*LANES-1:0], req_valid};
    end

    assign rsp_valid = response_delay[6*LANES-1:5*LANES];

endmodule
