`timescale 1ns / 1ps

`ifndef XRC_NUM_LANES
`define XRC_NUM_LANES 4
`endif

module xprop_tb;

    localparam LANES = `XRC_NUM_LANES;
    localparam CONTROLS = 7;

    // reset asserted, held for some cycles of every clock, released, then watched
    localparam real ASSERT_NS = 20.0;
    localparam real RESET_NS = 400.0;
    localparam real SETTLE_NS = 100.0;
    localparam real WATCH_NS = 5000.0;

    reg [LANES-1:0] rx_clk = {LANES{1'b0}};
    reg             core_clk = 1'b0;
    reg             hclk = 1'b0;
    reg [LANES-1:0] rx_rst_n = {LANES{1'b1}};
    reg             core_rst_n = 1'b1;
    reg             hresetn = 1'b1;

    wire        xpos_tready;
    wire        esig_tready;
    wire        res_tvalid;
    wire [63:0] res_tdata;
    wire        res_tlast;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        irq;
    wire [15:0] scan_out;

    xrc dut (
        .rx_clk      (rx_clk),
        .rx_rst_n    (rx_rst_n),
        .lane_data   ({16 * LANES{1'b0}}),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .xpos_tvalid (1'b0),
        .xpos_tready (xpos_tready),
        .xpos_tdata  (64'd0),
        .xpos_tlast  (1'b0),
        .xpos_tdest  (3'd0),
        .esig_tvalid (1'b0),
        .esig_tready (esig_tready),
        .esig_tdata  (32'd0),
        .esig_tlast  (1'b0),
        .esig_tdest  (3'd0),
        .res_tvalid  (res_tvalid),
        .res_tready  (1'b1),
        .res_tdata   (res_tdata),
        .res_tlast   (res_tlast),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (1'b0),
        .haddr       (12'd0),
        .htrans      (2'd0),
        .hwrite      (1'b0),
        .hsize       (3'd2),
        .hburst      (3'd0),
        .hprot       (4'd0),
        .hwdata      (32'd0),
        .hready      (1'b1),
        .hreadyout   (hreadyout),
        .hrdata      (hrdata),
        .hresp       (hresp),
        .irq         (irq),
        .scan_clk    (1'b0),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // clocks
    always #5.0 core_clk = ~core_clk;
    always #10.0 hclk = ~hclk;
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_rx_clock
        initial begin
            #(1.3 * lane);
            forever #9.998 rx_clk[lane] = ~rx_clk[lane];
        end
    end

    // the control outputs, sampled every nanosecond once the reset has acted
    wire [CONTROLS-1:0] controls = {xpos_tready, esig_tready, res_tvalid, res_tlast, hreadyout, hresp, irq};
    string names [CONTROLS] = '{"xpos_tready", "esig_tready", "res_tvalid", "res_tlast", "hreadyout", "hresp", "irq"};
    real first_unknown [CONTROLS];
    int unknown_samples [CONTROLS];
    bit watching = 1'b0;

    always #1.0 begin
        if (watching) begin
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[CONTROLS - 1 - index])) begin
                    if (unknown_samples[index] == 0)
                        first_unknown[index] = $realtime;
                    unknown_samples[index]++;
                end
            end
        end
    end

    int failed;

    initial begin
        for (int index = 0; index < CONTROLS; index++)
            unknown_samples[index] = 0;

        #ASSERT_NS;
        rx_rst_n = {LANES{1'b0}};
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        #(SETTLE_NS - ASSERT_NS);
        watching = 1'b1;
        #(RESET_NS - SETTLE_NS);
        rx_rst_n = {LANES{1'b1}};
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        #WATCH_NS;
        watching = 1'b0;

        failed = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_samples[index] == 0) begin
                $display("control %s known", names[index]);
            end else begin
                $display("control %s UNKNOWN in %0d samples from %0.1f ns (reset released at %0.1f ns)",
                    names[index], unknown_samples[index], first_unknown[index], RESET_NS);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("XPROP PASS %0d controls known from %0.1f to %0.1f ns", CONTROLS, SETTLE_NS, RESET_NS + WATCH_NS);
        end else begin
            $display("XPROP FAIL %0d of %0d controls unknown", failed, CONTROLS);
            $error("control outputs unknown after reset");
        end
        $finish;
    end

endmodule
