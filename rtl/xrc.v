// lane count of the configuration: four unless the design description defines XRC_NUM_LANES
`ifndef XRC_NUM_LANES
`define XRC_NUM_LANES 4
`endif

module xrc #(
    parameter NUM_LANES = `XRC_NUM_LANES
) (
    input  wire [NUM_LANES-1:0]    rx_clk,
    input  wire [NUM_LANES-1:0]    rx_rst_n,
    input  wire [16*NUM_LANES-1:0] lane_data,
    input  wire                    core_clk,
    input  wire                    core_rst_n,
    input  wire                    xpos_tvalid,
    output wire                    xpos_tready,
    input  wire [63:0]             xpos_tdata,
    input  wire                    xpos_tlast,
    input  wire [2:0]              xpos_tdest,
    input  wire                    esig_tvalid,
    output wire                    esig_tready,
    input  wire [31:0]             esig_tdata,
    input  wire                    esig_tlast,
    input  wire [2:0]              esig_tdest,
    output wire                    res_tvalid,
    input  wire                    res_tready,
    output wire [63:0]             res_tdata,
    output wire                    res_tlast,
    input  wire                    hclk,
    input  wire                    hresetn,
    input  wire                    hsel,
    input  wire [11:0]             haddr,
    input  wire [1:0]              htrans,
    input  wire                    hwrite,
    input  wire [2:0]              hsize,
    input  wire [2:0]              hburst,
    input  wire [3:0]              hprot,
    input  wire [31:0]             hwdata,
    input  wire                    hready,
    output wire                    hreadyout,
    output wire [31:0]             hrdata,
    output wire                    hresp,
    output wire                    irq,
    input  wire                    scan_clk,
    input  wire                    scan_en,
    input  wire                    test_mode,
    input  wire [15:0]             scan_in,
    output wire [15:0]             scan_out
);

    // clocks and resets
    wire                    core_clk_root;
    wire                    hclk_root;
    wire                    core_reset_n;
    wire                    center_reset_n;
    wire                    east_reset_n;
    wire                    hclk_reset_n;
    wire [NUM_LANES-1:0]    rx_clk_root;
    wire [NUM_LANES-1:0]    rx_reset_n;

    // configuration and status
    wire                    config_valid;
    wire [NUM_LANES-1:0]    lane_enable;
    wire                    log_enable;
    wire                    clear_valid;
    wire [17:0]             clear_mask;
    wire [NUM_LANES-1:0]    control_lane_enable;
    wire                    control_log_enable;
    wire                    control_write;
    wire                    clear_write;
    wire [17:0]             clear_bits;
    wire                    config_pending;
    wire [NUM_LANES-1:0]    status_lane_active;
    wire [NUM_LANES-1:0]    status_elastic_overflow;
    wire [NUM_LANES-1:0]    status_deskew_overflow;
    wire                    status_record_dropped;
    wire                    status_log_overflow;
    wire [15:0]             status_dropped_count;
    wire [7:0]              status_window;
    wire                    status_fresh;
    wire                    status_update;

    // lanes to the shared units
    wire [NUM_LANES-1:0]    lane_active;
    wire [NUM_LANES-1:0]    head_valid;
    wire [NUM_LANES-1:0]    head_first;
    wire [NUM_LANES-1:0]    head_fresh;
    wire [NUM_LANES-1:0]    head_renewed;
    wire [8*NUM_LANES-1:0]  head_window;
    wire [NUM_LANES-1:0]    lane_full;
    wire [NUM_LANES-1:0]    frame_open;
    wire [8*NUM_LANES-1:0]  frame_window;
    wire [NUM_LANES-1:0]    elastic_overflow;
    wire [NUM_LANES-1:0]    deskew_overflow;
    wire                    advance;
    wire                    advance_first;
    wire                    advance_last;
    wire [NUM_LANES-1:0]    admit;
    wire [NUM_LANES-1:0]    leave;
    wire [NUM_LANES-1:0]    discard;
    wire [7:0]              active_window;
    wire                    window_first;
    wire                    window_last;
    wire                    window_abort;
    wire                    any_active;
    wire [7:0]              passing_window;
    wire                    passing_valid;
    wire [7:0]              newest_tag;
    wire                    newest_valid;
    wire                    settle_valid;
    wire [7:0]              settle_window;
    wire [NUM_LANES-1:0]    map_ready;
    wire [NUM_LANES-1:0]    beat_valid;
    wire [63:0]             beat_data;
    wire                    beat_last;
    wire [NUM_LANES-1:0]    beat_ready;
    wire [NUM_LANES-1:0]    expected_request;
    wire [8*NUM_LANES-1:0]  expected_window;
    wire [NUM_LANES-1:0]    expected_valid;
    wire [NUM_LANES-1:0]    expected_found;
    wire [24*NUM_LANES-1:0] expected_rows;
    wire [NUM_LANES-1:0]    verdict_valid;
    wire [2*NUM_LANES-1:0]  verdicts;
    wire [24*NUM_LANES-1:0] signatures;
    wire [24*NUM_LANES-1:0] xfree;
    wire [8*NUM_LANES-1:0]  masked;
    wire [24*NUM_LANES-1:0] errors;

    // results and fail log
    wire                    record_valid;
    wire [7:0]              record_window;
    wire [7:0]              record_sequence;
    wire                    record_dropped;
    wire [15:0]             dropped_count;
    wire                    log_overflow;
    wire                    fail_read_request;
    wire                    fail_pop;
    wire [8:0]              fail_count;
    wire [31:0]             fail_low;
    wire [31:0]             fail_high;

    // Scan chains are stitched after placement, so the ports have no function here.
    wire                    unused_scan;

    assign unused_scan = ^scan_in;
    assign scan_out = 16'd0;

    // clock roots
    xrc_clock_mux u_core_clock_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_root)
    );

    xrc_clock_mux u_hclk_mux (
        .clk_func  (hclk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (hclk_root)
    );

    xrc_reset_sync u_core_reset_sync (
        .clk       (core_clk_root),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    // The core reset is released again through a synchronizer in each region, so that every
    // recovery path stays inside its region. All of them release on the same edge.
    xrc_reset_sync u_center_reset_sync (
        .clk       (core_clk_root),
        .arst_n    (core_reset_n),
        .test_mode (test_mode),
        .rst_n     (center_reset_n)
    );

    xrc_reset_sync u_east_reset_sync (
        .clk       (core_clk_root),
        .arst_n    (core_reset_n),
        .test_mode (test_mode),
        .rst_n     (east_reset_n)
    );

    xrc_reset_sync u_hreset_sync (
        .clk       (hclk_root),
        .arst_n    (hresetn),
        .test_mode (test_mode),
        .rst_n     (hclk_reset_n)
    );

    // lanes
    genvar lane;

    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lane
            wire [4:0]   read_pointer_gray;
            wire [4:0]   write_pointer_gray;
            wire [287:0] entries;
            wire         overflow_toggle;
            wire         slice_valid;
            wire [7:0]   slice_data;
            wire         slice_first;
            wire [7:0]   slice_window;
            wire         slice_open_ok;
            wire         frame_close_valid;
            wire [7:0]   frame_close_window;
            wire         frame_close_ok;
            wire         flush;
            wire         lane_reset;
            wire         lane_clear;
            wire         buffer_overflow;
            wire         rel_valid;
            wire [7:0]   rel_data;
            wire         rel_first;
            wire         rel_last;
            wire [7:0]   rel_window;
            wire         rel_open_ok;
            wire         close_valid;
            wire [7:0]   close_window;
            wire         close_ok;
            wire         wait_valid;
            wire [7:0]   wait_window;
            wire         read_reset_n;
            wire         tile_reset_n;

            xrc_clock_mux u_rx_clock_mux (
                .clk_func  (rx_clk[lane]),
                .clk_scan  (scan_clk),
                .test_mode (test_mode),
                .clk_out   (rx_clk_root[lane])
            );

            xrc_reset_sync u_rx_reset_sync (
                .clk       (rx_clk_root[lane]),
                .arst_n    (rx_rst_n[lane]),
                .test_mode (test_mode),
                .rst_n     (rx_reset_n[lane])
            );

            xrc_reset_sync u_read_reset_sync (
                .clk       (core_clk_root),
                .arst_n    (core_reset_n),
                .test_mode (test_mode),
                .rst_n     (read_reset_n)
            );

            xrc_reset_sync u_tile_reset_sync (
                .clk       (core_clk_root),
                .arst_n    (core_reset_n),
                .test_mode (test_mode),
                .rst_n     (tile_reset_n)
            );

            xrc_rx_front u_rx_front (
                .clk                (rx_clk_root[lane]),
                .rst_n              (rx_reset_n[lane]),
                .scan_en            (scan_en),
                .lane_data          (lane_data[16*lane +: 16]),
                .core_rst_n_foreign (read_reset_n),
                .read_pointer_gray  (read_pointer_gray),
                .write_pointer_gray (write_pointer_gray),
                .entries            (entries),
                .overflow_toggle    (overflow_toggle)
            );

            xrc_elastic_read u_elastic_read (
                .clk                (core_clk_root),
                .rst_n              (read_reset_n),
                .rx_rst_n_foreign   (rx_reset_n[lane]),
                .entries            (entries),
                .write_pointer_gray (write_pointer_gray),
                .overflow_toggle    (overflow_toggle),
                .read_pointer_gray  (read_pointer_gray),
                .slice_valid        (slice_valid),
                .slice_data         (slice_data),
                .slice_first        (slice_first),
                .slice_window       (slice_window),
                .slice_open_ok      (slice_open_ok),
                .frame_close_valid  (frame_close_valid),
                .frame_close_window (frame_close_window),
                .frame_close_ok     (frame_close_ok),
                .frame_open         (frame_open[lane]),
                .frame_window       (frame_window[8*lane +: 8]),
                .flush              (flush),
                .lane_reset         (lane_reset),
                .buffer_overflow    (buffer_overflow)
            );

            xrc_deskew_lane u_deskew_lane (
                .clk                (core_clk_root),
                .rst_n              (tile_reset_n),
                .scan_en            (scan_en),
                .slice_valid        (slice_valid),
                .slice_data         (slice_data),
                .slice_first        (slice_first),
                .slice_window       (slice_window),
                .slice_open_ok      (slice_open_ok),
                .frame_close_valid  (frame_close_valid),
                .frame_close_window (frame_close_window),
                .frame_close_ok     (frame_close_ok),
                .flush              (flush),
                .lane_reset         (lane_reset),
                .buffer_overflow    (buffer_overflow),
                .advance            (advance),
                .advance_first      (advance_first),
                .advance_last       (advance_last),
                .admit              (admit[lane]),
                .leave              (leave[lane]),
                .discard            (discard[lane]),
                .head_valid         (head_valid[lane]),
                .head_first         (head_first[lane]),
                .head_fresh         (head_fresh[lane]),
                .head_renewed       (head_renewed[lane]),
                .head_window        (head_window[8*lane +: 8]),
                .full               (lane_full[lane]),
                .rel_valid          (rel_valid),
                .rel_data           (rel_data),
                .rel_first          (rel_first),
                .rel_last           (rel_last),
                .rel_window         (rel_window),
                .rel_open_ok        (rel_open_ok),
                .lane_active        (lane_active[lane]),
                .close_valid        (close_valid),
                .close_window       (close_window),
                .close_ok           (close_ok),
                .wait_valid         (wait_valid),
                .wait_window        (wait_window),
                .deskew_overflow    (deskew_overflow[lane]),
                .elastic_overflow   (elastic_overflow[lane])
            );

            assign lane_clear = flush | lane_reset;

            xrc_lane u_lane (
                .clk               (core_clk_root),
                .rst_n             (tile_reset_n),
                .scan_en           (scan_en),
                .lane_clear        (lane_clear),
                .rel_valid         (rel_valid),
                .rel_data          (rel_data),
                .rel_first         (rel_first),
                .rel_last          (rel_last),
                .rel_window        (rel_window),
                .rel_open_ok       (rel_open_ok),
                .lane_active       (lane_active[lane]),
                .close_valid       (close_valid),
                .close_window      (close_window),
                .close_ok          (close_ok),
                .wait_valid        (wait_valid),
                .wait_window       (wait_window),
                .window_first      (window_first),
                .window_last       (window_last),
                .active_window     (active_window),
                .any_active        (any_active),
                .passing_window    (passing_window),
                .passing_valid     (passing_valid),
                .settle_valid      (settle_valid),
                .settle_window     (settle_window),
                .map_ready         (map_ready[lane]),
                .beat_valid        (beat_valid[lane]),
                .beat_data         (beat_data),
                .beat_last         (beat_last),
                .beat_ready        (beat_ready[lane]),
                .expected_request  (expected_request[lane]),
                .expected_window   (expected_window[8*lane +: 8]),
                .expected_valid    (expected_valid[lane]),
                .expected_found    (expected_found[lane]),
                .expected_rows     (expected_rows[24*lane +: 24]),
                .verdict_valid     (verdict_valid[lane]),
                .verdict           (verdicts[2*lane +: 2]),
                .verdict_signature (signatures[24*lane +: 24]),
                .verdict_xfree     (xfree[24*lane +: 24]),
                .verdict_masked    (masked[8*lane +: 8]),
                .verdict_errors    (errors[24*lane +: 24])
            );
        end
    endgenerate

    // release of the active set
    xrc_deskew_control #(
        .NUM_LANES (NUM_LANES)
    ) u_deskew_control (
        .clk            (core_clk_root),
        .rst_n          (center_reset_n),
        .config_valid   (config_valid),
        .lane_enable    (lane_enable),
        .lane_active    (lane_active),
        .head_valid     (head_valid),
        .head_first     (head_first),
        .head_fresh     (head_fresh),
        .head_renewed   (head_renewed),
        .head_window    (head_window),
        .lane_full      (lane_full),
        .frame_open     (frame_open),
        .frame_window   (frame_window),
        .map_ready      (map_ready),
        .newest_tag     (newest_tag),
        .newest_valid   (newest_valid),
        .advance        (advance),
        .advance_first  (advance_first),
        .advance_last   (advance_last),
        .admit          (admit),
        .leave          (leave),
        .discard        (discard),
        .active_window  (active_window),
        .window_first   (window_first),
        .window_last    (window_last),
        .window_abort   (window_abort),
        .passing_window (passing_window),
        .passing_valid  (passing_valid),
        .settle_valid   (settle_valid),
        .settle_window  (settle_window),
        .any_active     (any_active)
    );

    // X lists and expected signatures
    xrc_xlist_ingest #(
        .NUM_LANES (NUM_LANES)
    ) u_xlist_ingest (
        .clk          (core_clk_root),
        .rst_n        (center_reset_n),
        .config_valid (config_valid),
        .xpos_tvalid  (xpos_tvalid),
        .xpos_tready  (xpos_tready),
        .xpos_tdata   (xpos_tdata),
        .xpos_tlast   (xpos_tlast),
        .xpos_tdest   (xpos_tdest),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_last    (beat_last),
        .lane_ready   (beat_ready),
        .newest_tag   (newest_tag),
        .newest_valid (newest_valid)
    );

    xrc_expected_store #(
        .NUM_LANES (NUM_LANES)
    ) u_expected_store (
        .clk          (core_clk_root),
        .rst_n        (east_reset_n),
        .config_valid (config_valid),
        .esig_tvalid  (esig_tvalid),
        .esig_tready  (esig_tready),
        .esig_tdata   (esig_tdata),
        .esig_tlast   (esig_tlast),
        .esig_tdest   (esig_tdest),
        .req_valid    (expected_request),
        .req_window   (expected_window),
        .rsp_valid    (expected_valid),
        .rsp_found    (expected_found),
        .rsp_rows     (expected_rows)
    );

    // result records
    assign record_valid = |verdict_valid;

    xrc_result_formatter #(
        .NUM_LANES (NUM_LANES)
    ) u_result (
        .clk               (core_clk_root),
        .rst_n             (east_reset_n),
        .window_last       (window_last),
        .window_abort      (window_abort),
        .active_window     (active_window),
        .record_valid      (record_valid),
        .record_verdicts   (verdicts),
        .record_signatures (signatures),
        .record_xfree      (xfree),
        .record_masked     (masked),
        .clear_dropped     (clear_valid & clear_mask[16]),
        .res_tvalid        (res_tvalid),
        .res_tready        (res_tready),
        .res_tdata         (res_tdata),
        .res_tlast         (res_tlast),
        .record_window     (record_window),
        .record_sequence   (record_sequence),
        .record_dropped    (record_dropped),
        .dropped_count     (dropped_count)
    );

    xrc_fail_log #(
        .NUM_LANES (NUM_LANES)
    ) u_fail_log (
        .clk                (core_clk_root),
        .rst_n              (east_reset_n),
        .hclk_rst_n_foreign (hclk_reset_n),
        .log_enable         (log_enable),
        .record_valid       (record_valid),
        .record_window      (record_window),
        .record_sequence    (record_sequence),
        .record_verdicts    (verdicts),
        .record_errors      (errors),
        .log_overflow       (log_overflow),
        .hclk               (hclk_root),
        .hclk_rst_n         (hclk_reset_n),
        .core_rst_n_foreign (east_reset_n),
        .read_request       (fail_read_request),
        .pop                (fail_pop),
        .fail_count         (fail_count),
        .fail_low           (fail_low),
        .fail_high          (fail_high)
    );

    // register port and its crossings
    // The register port takes hresetn itself, which the bus releases in step with hclk, so that a
    // transfer in the first cycle after the reset is taken. The rest of the hclk side leaves reset
    // two cycles later through its synchroniser, and the port holds such a transfer until then.
    xrc_ahb_slave #(
        .NUM_LANES (NUM_LANES)
    ) u_ahb (
        .hclk                    (hclk_root),
        .rst_n                   (hresetn),
        .core_rst_n_foreign      (center_reset_n),
        .hsel                    (hsel),
        .haddr                   (haddr),
        .htrans                  (htrans),
        .hwrite                  (hwrite),
        .hsize                   (hsize),
        .hburst                  (hburst),
        .hprot                   (hprot),
        .hwdata                  (hwdata),
        .hready                  (hready),
        .hreadyout               (hreadyout),
        .hrdata                  (hrdata),
        .hresp                   (hresp),
        .irq                     (irq),
        .control_lane_enable     (control_lane_enable),
        .control_log_enable      (control_log_enable),
        .control_write           (control_write),
        .clear_write             (clear_write),
        .clear_bits              (clear_bits),
        .config_pending          (config_pending),
        .status_lane_active      (status_lane_active),
        .status_elastic_overflow (status_elastic_overflow),
        .status_deskew_overflow  (status_deskew_overflow),
        .status_record_dropped   (status_record_dropped),
        .status_log_overflow     (status_log_overflow),
        .status_dropped_count    (status_dropped_count),
        .status_window           (status_window),
        .status_fresh            (status_fresh),
        .status_update           (status_update),
        .fail_count              (fail_count),
        .fail_low                (fail_low),
        .fail_high               (fail_high),
        .fail_read_request       (fail_read_request),
        .fail_pop                (fail_pop)
    );

    xrc_config_sync #(
        .NUM_LANES (NUM_LANES)
    ) u_config_sync (
        .hclk                (hclk_root),
        .hclk_rst_n          (hclk_reset_n),
        .core_rst_n_foreign  (center_reset_n),
        .control_lane_enable (control_lane_enable),
        .control_log_enable  (control_log_enable),
        .control_write       (control_write),
        .clear_write         (clear_write),
        .clear_bits          (clear_bits),
        .config_pending      (config_pending),
        .clk                 (core_clk_root),
        .rst_n               (center_reset_n),
        .hclk_rst_n_foreign  (hclk_reset_n),
        .config_valid        (config_valid),
        .lane_enable         (lane_enable),
        .log_enable          (log_enable),
        .clear_valid         (clear_valid),
        .clear_mask          (clear_mask)
    );

    xrc_status_sync #(
        .NUM_LANES (NUM_LANES)
    ) u_status_sync (
        .clk                     (core_clk_root),
        .rst_n                   (center_reset_n),
        .hclk_rst_n_foreign      (hclk_reset_n),
        .lane_active             (lane_active),
        .elastic_overflow        (elastic_overflow),
        .deskew_overflow         (deskew_overflow),
        .record_dropped          (record_dropped),
        .log_overflow            (log_overflow),
        .dropped_count           (dropped_count),
        .active_window           (active_window),
        .clear_valid             (clear_valid),
        .clear_mask              (clear_mask),
        .hclk                    (hclk_root),
        .hclk_rst_n              (hclk_reset_n),
        .core_rst_n_foreign      (center_reset_n),
        .status_lane_active      (status_lane_active),
        .status_elastic_overflow (status_elastic_overflow),
        .status_deskew_overflow  (status_deskew_overflow),
        .status_record_dropped   (status_record_dropped),
        .status_log_overflow     (status_log_overflow),
        .status_dropped_count    (status_dropped_count),
        .status_window           (status_window),
        .status_fresh            (status_fresh),
        .status_update           (status_update)
    );

endmodule
