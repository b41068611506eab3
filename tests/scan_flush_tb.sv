`timescale 1ns / 1ps

`ifndef XRC_NUM_LANES
`define XRC_NUM_LANES 4
`endif

module scan_flush_tb;

    localparam LANES = `XRC_NUM_LANES;
    localparam CHAINS = 16;
    localparam PERIOD = 40.0;

    // flushed sequence: 0011 eight times, then a single one followed by zeros
    localparam PATTERN = 64;

    reg              scan_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    xrc dut (
        .rx_clk      ({LANES{1'b0}}),
        .rx_rst_n    ({LANES{1'b1}}),
        .lane_data   ({16 * LANES{1'b0}}),
        .core_clk    (1'b0),
        .core_rst_n  (1'b1),
        .xpos_tvalid (1'b0),
        .xpos_tready (),
        .xpos_tdata  (64'd0),
        .xpos_tlast  (1'b0),
        .xpos_tdest  (3'd0),
        .esig_tvalid (1'b0),
        .esig_tready (),
        .esig_tdata  (32'd0),
        .esig_tlast  (1'b0),
        .esig_tdest  (3'd0),
        .res_tvalid  (),
        .res_tready  (1'b0),
        .res_tdata   (),
        .res_tlast   (),
        .hclk        (1'b0),
        .hresetn     (1'b1),
        .hsel        (1'b0),
        .haddr       (12'd0),
        .htrans      (2'd0),
        .hwrite      (1'b0),
        .hsize       (3'd0),
        .hburst      (3'd0),
        .hprot       (4'd0),
        .hwdata      (32'd0),
        .hready      (1'b1),
        .hreadyout   (),
        .hrdata      (),
        .hresp       (),
        .irq         (),
        .scan_clk    (scan_clk),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    function automatic logic pattern_bit(int index);
        if (index < 0 || index >= PATTERN)
            return 1'b0;
        if (index < 32)
            return index % 4 >= 2;
        return index == 32;
    endfunction

    int length [CHAINS];
    int mismatches [CHAINS];
    int first_bad [CHAINS];
    int longest;
    int failed;
    int index;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("scan_flush_tb: no +length%0d", chain);
                $error("chain lengths missing");
                $finish;
            end
            mismatches[chain] = 0;
            first_bad[chain] = -1;
            if (length[chain] > longest)
                longest = length[chain];
        end

        // shift: the input changes while the clock is low, the output is read after the edge
        for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern_bit(cycle);
            #(PERIOD / 4);
            scan_clk = 1'b1;
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                index = cycle - length[chain] + 1;
                if (index >= 0 && index < PATTERN && scan_out[chain] !== pattern_bit(index)) begin
                    if (mismatches[chain] == 0)
                        first_bad[chain] = index;
                    mismatches[chain]++;
                end
            end
            #(PERIOD / 4);
            scan_clk = 1'b0;
            #(PERIOD / 4);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("chain %2d length %5d pass", chain, length[chain]);
            end else begin
                $display("chain %2d length %5d FAIL %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                    mismatches[chain], PATTERN, first_bad[chain]);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN FLUSH PASS %0d chains, %0d shift cycles", CHAINS, longest + PATTERN);
        end else begin
            $display("SCAN FLUSH FAIL %0d of %0d chains", failed, CHAINS);
            $error("scan chains broken");
        end
        $finish;
    end

endmodule
