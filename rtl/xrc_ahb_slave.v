module xrc_ahb_slave #(
    parameter NUM_LANES = 4
) (
    input  wire                 hclk,
    input  wire                 rst_n,
    input  wire                 core_rst_n_foreign,
    input  wire                 hsel,
    input  wire [11:0]          haddr,
    input  wire [1:0]           htrans,
    input  wire                 hwrite,
    input  wire [2:0]           hsize,
    input  wire [2:0]           hburst,
    input  wire [3:0]           hprot,
    input  wire [31:0]          hwdata,
    input  wire                 hready,
    output reg                  hreadyout,
    output reg  [31:0]          hrdata,
    output reg                  hresp,
    output reg                  irq,
    output reg  [NUM_LANES-1:0] control_lane_enable,
    output reg                  control_log_enable,
    output wire                 control_write,
    output wire                 clear_write,
    output wire [17:0]          clear_bits,
    input  wire                 config_pending,
    input  wire [NUM_LANES-1:0] status_lane_active,
    input  wire [NUM_LANES-1:0] status_elastic_overflow,
    input  wire [NUM_LANES-1:0] status_deskew_overflow,
    input  wire                 status_record_dropped,
    input  wire                 status_log_overflow,
    input  wire [15:0]          status_dropped_count,
    input  wire [7:0]           status_window,
    input  wire                 status_fresh,
    input  wire                 status_update,
    input  wire [8:0]           fail_count,
    input  wire [31:0]          fail_low,
    input  wire [31:0]          fail_high,
    output wire                 fail_read_request,
    output wire                 fail_pop
);

    localparam [7:0] LANE_COUNT = NUM_LANES[7:0];

    reg  [1:0]           irq_enable;
    reg                  error_cycle;
    reg                  wait_cycle;
    reg                  wait_high;
    reg                  wait_not_empty;
    reg                  low_empty;
    reg                  write_control;
    reg                  write_clear;
    reg                  write_irq_enable;
    reg  [1:0]           status_since_config;
    reg  [31:0]          read_value;
    reg                  warm_stage;
    reg                  warm;
    reg                  held;
    reg                  held_write;
    reg  [9:0]           held_word;

    wire                 core_reset_seen;
    wire [9:0]           word;
    wire                 bus_access;
    wire                 hold_start;
    wire                 replay;
    wire                 access;
    wire                 access_write;
    wire                 select_id;
    wire                 select_control;
    wire                 select_status;
    wire                 select_clear;
    wire                 select_dropped;
    wire                 select_window;
    wire                 select_fail_count;
    wire                 select_fail_low;
    wire                 select_fail_high;
    wire                 select_irq_enable;
    wire                 select_irq_status;
    wire                 core_register;
    wire                 error_start;
    wire                 fail_access;
    wire [NUM_LANES-1:0] lane_enable_next;
    wire                 log_enable_next;
    wire [1:0]           irq_enable_next;
    wire [6:0]           lane_enable_field;
    wire [6:0]           active_field;
    wire [6:0]           elastic_field;
    wire [6:0]           deskew_field;
    wire                 pending_bit;
    wire                 core_not_ready;
    wire                 fail_not_empty;
    wire                 sticky_any;
    wire [1:0]           irq_status;
    wire                 unused_inputs;

    genvar lane;

    xrc_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .d     (~core_rst_n_foreign),
        .q     (core_reset_seen)
    );

    // word accesses only, so the byte address and the transfer size are not decoded
    assign unused_inputs = ^{haddr[1:0], htrans[0], hsize, hburst, hprot, hwdata};

    // registers behind the port
    // The port leaves reset with hresetn, two cycles ahead of the synchronised reset of the rest
    // of the hclk side and of its own view of the core reset. A transfer in those two cycles is
    // held with wait states and then decoded again as if its address phase came now.
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            warm_stage <= 1'b0;
            warm <= 1'b0;
        end else begin
            warm_stage <= 1'b1;
            warm <= warm_stage;
        end
    end

    // address phase
    assign bus_access = hsel & htrans[1] & hready;
    assign hold_start = bus_access & ~warm;
    assign replay = held & warm;
    assign access = replay | (bus_access & warm);
    assign access_write = held ? held_write : hwrite;
    assign word = held ? held_word : haddr[11:2];
    assign select_id = word == 10'd0;
    assign select_control = word == 10'd1;
    assign select_status = word == 10'd2;
    assign select_clear = word == 10'd3;
    assign select_dropped = word == 10'd4;
    assign select_window = word == 10'd5;
    assign select_fail_count = word == 10'd6;
    assign select_fail_low = word == 10'd7;
    assign select_fail_high = word == 10'd8;
    assign select_irq_enable = word == 10'd9;
    assign select_irq_status = word == 10'd10;

    assign core_register = select_status | select_dropped | select_window | select_fail_low | select_fail_high;
    assign error_start = access & core_register & core_reset_seen;
    assign fail_access = access & ~access_write & (select_fail_low | select_fail_high) & ~core_reset_seen;

    // the fail log takes the read in the address phase, so its data is there after one wait state
    assign fail_read_request = fail_access & (hreadyout | replay);
    assign fail_pop = wait_cycle & wait_high & wait_not_empty;

    // A record that arrives between the two reads of a pair must not lose its low word, so a
    // FAIL_HIGH read that follows a FAIL_LOW read of an empty log returns 0 and does not pop.
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n)
            low_empty <= 1'b0;
        else if (fail_read_request)
            low_empty <= select_fail_low & ~fail_not_empty;
    end

    // writes land at the end of the data phase
    assign control_write = write_control;
    assign clear_write = write_clear;
    assign clear_bits = hwdata[25:8];

    assign lane_enable_next = write_control ? hwdata[NUM_LANES-1:0] : control_lane_enable;
    assign log_enable_next = write_control ? hwdata[8] : control_log_enable;
    assign irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            control_lane_enable <= {NUM_LANES{1'b1}};
            control_log_enable <= 1'b1;
            irq_enable <= 2'b00;
        end else begin
            control_lane_enable <= lane_enable_next;
            control_log_enable <= log_enable_next;
            irq_enable <= irq_enable_next;
        end
    end

    // status fields
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : gen_field
            if (lane < NUM_LANES) begin : gen_present
                assign lane_enable_field[lane] = lane_enable_next[lane];
                assign active_field[lane] = status_lane_active[lane];
                assign elastic_field[lane] = status_elastic_overflow[lane];
                assign deskew_field[lane] = status_deskew_overflow[lane];
            end else begin : gen_absent
                assign lane_enable_field[lane] = 1'b0;
                assign active_field[lane] = 1'b0;
                assign elastic_field[lane] = 1'b0;
                assign deskew_field[lane] = 1'b0;
            end
        end
    endgenerate

    // Configuration pending stays set until two status transfers have arrived after the
    // acknowledge, because the first one may have been taken before the clear was applied.
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n)
            status_since_config <= 2'd0;
        else if (config_pending)
            status_since_config <= 2'd0;
        else if (status_update & (status_since_config != 2'd2))
            status_since_config <= status_since_config + 2'd1;
    end

    assign pending_bit = config_pending | (status_since_config != 2'd2);
    assign core_not_ready = core_reset_seen | ~status_fresh;
    assign fail_not_empty = fail_count != 9'd0;
    assign sticky_any = (|status_elastic_overflow) | (|status_deskew_overflow) | status_record_dropped | status_log_overflow;
    assign irq_status = {sticky_any, fail_not_empty};

    // read data
    always @(*) begin
        read_value = 32'd0;
        if (select_id)
            read_value = {16'h5852, LANE_COUNT, 8'h01};
        if (select_control)
            read_value = {23'd0, log_enable_next, 1'b0, lane_enable_field};
        if (select_status)
            read_value = {4'd0, core_not_ready, pending_bit, status_log_overflow, status_record_dropped, 1'b0, deskew_field, 1'b0, elastic_field, 1'b0, active_field};
        if (select_dropped)
            read_value = {16'd0, status_dropped_count};
        if (select_window)
            read_value = {24'd0, status_window};
        if (select_fail_count)
            read_value = {23'd0, fail_count};
        if (select_irq_enable)
            read_value = {30'd0, irq_enable_next};
        if (select_irq_status)
            read_value = {30'd0, irq_status};
    end

    // response
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
            error_cycle <= 1'b0;
            wait_cycle <= 1'b0;
            wait_high <= 1'b0;
            wait_not_empty <= 1'b0;
            write_control <= 1'b0;
            write_clear <= 1'b0;
            write_irq_enable <= 1'b0;
            held <= 1'b0;
            held_write <= 1'b0;
            held_word <= 10'd0;
        end else if (error_cycle) begin
            hreadyout <= 1'b1;
            hresp <= 1'b1;
            error_cycle <= 1'b0;
            write_control <= 1'b0;
            write_clear <= 1'b0;
            write_irq_enable <= 1'b0;
        end else if (wait_cycle) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= wait_not_empty ? (wait_high ? fail_high : fail_low) : 32'd0;
            wait_cycle <= 1'b0;
            write_control <= 1'b0;
            write_clear <= 1'b0;
            write_irq_enable <= 1'b0;
        end else if (held & ~warm) begin
            hreadyout <= 1'b0;
        end else begin
            held <= hold_start;
            if (hold_start) begin
                held_write <= hwrite;
                held_word <= haddr[11:2];
            end
            write_control <= access & access_write & select_control;
            write_clear <= access & access_write & select_clear;
            write_irq_enable <= access & access_write & select_irq_enable;
            if (error_start) begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
                hrdata <= 32'd0;
                error_cycle <= 1'b1;
            end else if (fail_access) begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                hrdata <= 32'd0;
                wait_cycle <= 1'b1;
                wait_high <= select_fail_high;
                wait_not_empty <= fail_not_empty & ~(select_fail_high & low_empty);
            end else if (hold_start) begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                hrdata <= 32'd0;
            end else begin
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                hrdata <= (access & ~access_write) ? read_value : 32'd0;
            end
        end
    end

    // interrupt
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n)
            irq <= 1'b0;
        else
            irq <= |(irq_status & irq_enable);
    end

endmodule
