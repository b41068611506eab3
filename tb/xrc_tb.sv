`timescale 1ns/1ps

// lane count of the configuration under test, as the design description defines it for the RTL
`ifndef XRC_NUM_LANES
`define XRC_NUM_LANES 4
`endif

module xrc_tb;
  import xrc_tb_model::*;

  localparam int LANES = `XRC_NUM_LANES;
  localparam int RECORD_BEATS = LANES + 1;
  localparam int MAX_WINDOWS = 32768;
  localparam real WORD_NS = 20.0;
  localparam real HCLK_NS = 20.0;
  localparam real SCAN_NS = 40.0;

  // frames are due a little slower than the slowest lane clock can send them, so every
  // lane sends a skip word between two frames now and then
  localparam real FRAME_NS = 340.1;
  real frame_ns;

  // the verdict latency counts core edges from the rx_clk edge that samples the last word
  // of the latest lane to the edge that sees res_tvalid with the record's first beat, less
  // the least front-end latency up to the release of the last slice, so that it never reads
  // low. With a bit offset the edge is the one that samples the line word in which the last
  // word starts. The front end takes 12 or 13 cycles, by the phase of the clock crossing.
  localparam int FRONT_LATENCY = 12;

  // frames a lane may need after a reset, a slip or a change of configuration before it
  // must be back in the active set: lock takes up to six markers, then one frame start
  localparam int REJOIN_WINDOWS = 10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] DROPPED = 12'h010;
  localparam logic [11:0] WINDOW = 12'h014;
  localparam logic [11:0] FAIL_COUNT = 12'h018;
  localparam logic [11:0] FAIL_LOW = 12'h01C;
  localparam logic [11:0] FAIL_HIGH = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;
  localparam logic [11:0] IRQ_STATUS = 12'h028;
  localparam logic [31:0] ALL_LANES = 32'((1 << LANES) - 1);
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0100 | ALL_LANES;
  localparam logic [31:0] LOG_ENABLE = 32'h0000_0100;
  localparam logic [31:0] EVEN_LANES = 32'h55 & ALL_LANES;
  localparam logic [31:0] ODD_LANES = 32'hAA & ALL_LANES;

  // extra records and words sent beside a window's own
  localparam int TWIN_NONE = 0;
  localparam int TWIN_AFTER = 1;
  localparam int TWIN_ABSENT = 2;
  localparam int TWIN_WRONG_TAG = 3;
  localparam int TWIN_OMIT = 4;

  localparam int EXACT = 0;
  localparam int MAY_ABORT = 1;
  localparam int MUST_ABORT = 2;

  // ports
  wire [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  wire [16*LANES-1:0] lane_data;
  logic [15:0] lane_word [LANES];
  logic core_clk;
  logic core_rst_n;
  logic xpos_tvalid;
  wire xpos_tready;
  logic [63:0] xpos_tdata;
  logic xpos_tlast;
  logic [2:0] xpos_tdest;
  logic esig_tvalid;
  wire esig_tready;
  logic [31:0] esig_tdata;
  logic esig_tlast;
  logic [2:0] esig_tdest;
  wire res_tvalid;
  logic res_tready;
  wire [63:0] res_tdata;
  wire res_tlast;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  assign hready = hreadyout;

  xrc dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .lane_data(lane_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .xpos_tvalid(xpos_tvalid),
    .xpos_tready(xpos_tready),
    .xpos_tdata(xpos_tdata),
    .xpos_tlast(xpos_tlast),
    .xpos_tdest(xpos_tdest),
    .esig_tvalid(esig_tvalid),
    .esig_tready(esig_tready),
    .esig_tdata(esig_tdata),
    .esig_tlast(esig_tlast),
    .esig_tdest(esig_tdest),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  // +test takes one test or several separated by commas, each from a reset of every domain
  string test_names [$];
  int seed;
  int errors;
  real core_period = 10.0;
  real lane_period [LANES];
  int lane_skew [LANES];
  int lane_offset [LANES];
  int x_lead [LANES];
  int e_lead [LANES];
  int x_density;
  int fail_percent;
  int gap_percent;
  int ready_percent;
  int run_windows;
  int first_exact;
  bit finished;

  // windows, as sent and as the model sees them
  logic [255:0] win_slices [MAX_WINDOWS][LANES];
  logic [255:0] win_x_map [MAX_WINDOWS][LANES];
  logic [23:0] win_rows [MAX_WINDOWS][LANES];
  logic [23:0] win_signature [MAX_WINDOWS][LANES];
  logic [23:0] win_free [MAX_WINDOWS][LANES];
  logic [23:0] win_error [MAX_WINDOWS][LANES];
  logic [7:0] win_mask [MAX_WINDOWS][LANES];
  logic [1:0] win_verdict [MAX_WINDOWS][LANES];
  bit win_flip [MAX_WINDOWS][LANES];
  bit win_made [MAX_WINDOWS];
  bit win_seen [MAX_WINDOWS];
  bit win_gap_ok [MAX_WINDOWS];
  bit win_no_fail [MAX_WINDOWS];
  bit win_no_x [MAX_WINDOWS];
  int win_density [MAX_WINDOWS];
  int last_made;
  int win_class [MAX_WINDOWS][LANES];
  real win_last_ns [MAX_WINDOWS];
  real win_beat0_ns [MAX_WINDOWS];
  logic [1:0] win_seen_verdict [MAX_WINDOWS][LANES];
  int window_base;

  // records seen, unfinished windows
  real win_first_ns [MAX_WINDOWS];
  logic [7:0] win_sequence [MAX_WINDOWS];
  longint win_beat0_cycle [MAX_WINDOWS];
  logic [55:0] win_fields [MAX_WINDOWS][LANES];
  bit win_emptied [MAX_WINDOWS];

  // lane senders
  int lane_window [LANES];
  int lane_next [LANES];
  int lane_position [LANES];
  logic [63:0] lane_bits [LANES];
  int lane_bit_count [LANES];
  int lane_slip [LANES];
  int lane_slip_frame [LANES];
  int lane_bad_markers [LANES];
  int lane_burst [LANES];
  int lane_extra_skips [LANES];
  bit lane_down [LANES];
  bit lane_clock_stopped [LANES];
  real lane_start_ns;

  // result checks
  longint core_cycle;
  int records;
  int aborted_windows;
  int measured_windows;
  int latency_pin_max;
  int latency_samples;
  int latency_from;
  real ready_low_ns;
  int last_record_window;
  int last_sequence;
  bit sequence_known;
  bit sequence_restart;
  int fail_records;
  int lane_aborts [LANES];
  int figure_from;
  int figure_to;
  int figure_records;
  int printed_errors;

  // fail log expectations
  logic [31:0] fail_low_queue [$];
  logic [31:0] fail_high_queue [$];
  bit fail_optional_queue [$];
  logic [31:0] fail_early_low [$];
  logic [31:0] fail_early_high [$];
  int fail_optional_until;

  // stream senders
  bit x_busy;
  int x_lane;
  int x_window;
  int x_beat;
  int x_beat_count;
  logic [63:0] x_beats [5];
  int x_next [LANES];
  int x_twin [MAX_WINDOWS][LANES];
  int x_extra_dest [$];
  int x_extra_window [$];
  logic [255:0] x_extra_map [$];
  logic [255:0] x_map_now;
  int x_hold_lane;
  int x_hold_window;
  longint x_hold_cycle;
  bit x_hold_pending;
  int x_gate_window;
  longint x_gate_cycle;
  longint x_valid_cycles;
  longint x_ready_cycles;
  longint x_stall_cycles;
  int x_wait_cycles;
  int x_wait_longest;
  int x_low_cycles;
  int x_low_longest;
  bit x_pace_records;
  real x_taken_ns [MAX_WINDOWS][LANES];

  // model of the X-list rings
  xlist_ring ring_model [LANES];
  bit ring_model_on;
  int ring_model_used [MAX_WINDOWS][LANES];
  int ring_model_records;
  bit ring_set_down;
  int ring_newest [LANES];
  logic [31:0] status_seen;
  int e_next [LANES];
  int e_twin [MAX_WINDOWS][LANES];
  bit e_extra;
  logic [2:0] e_extra_dest;
  logic [31:0] e_extra_data;
  real e_timed_ns [$];
  logic [2:0] e_timed_dest [$];
  logic [31:0] e_timed_data [$];
  real e_timed_taken_ns [$];
  bit e_timed_sent;
  bit core_reset_seen;
  longint core_release_cycle;
  bit ready_forced_low;
  logic [31:0] control_value;
  int toggles;

  function automatic void report_error(string message);
    errors++;
    if (printed_errors < 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    printed_errors++;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  function automatic logic [31:0] lanes_except(logic [31:0] left_out);
    return ALL_LANES & ~left_out;
  endfunction

  // destinations at and above the lane count are taken and dropped; each lane has one of its own
  // while there are enough of them
  function automatic logic [2:0] absent_lane(int lane);
    return 3'(LANES + lane % (8 - LANES));
  endfunction

  function automatic logic [7:0] wire_number(int window);
    return 8'((window + window_base) & 255);
  endfunction

  // a lane whose clock is stopped sends nothing, so it is left out of the frontier
  function automatic int lane_frontier_low();
    int low;
    low = MAX_WINDOWS;
    for (int l = 0; l < LANES; l++)
      if (!lane_clock_stopped[l] && lane_window[l] < low)
        low = lane_window[l];
    return low;
  endfunction

  function automatic int lane_frontier_high();
    int high;
    high = -1;
    for (int l = 0; l < LANES; l++)
      if (!lane_clock_stopped[l] && lane_window[l] > high)
        high = lane_window[l];
    return high;
  endfunction

  function automatic int window_of(logic [7:0] number);
    int high;
    int offset;
    high = lane_frontier_high();
    offset = (high + window_base - int'(number)) & 255;
    return high - offset;
  endfunction

  function automatic void mark(int lanes, int from, int to, int window_class);
    for (int a = (from < 0 ? 0 : from); a <= to && a < MAX_WINDOWS; a++)
      for (int l = 0; l < LANES; l++)
        if (lanes[l] && win_class[a][l] < window_class)
          win_class[a][l] = window_class;
  endfunction

  function automatic void mark_gap(int from, int to);
    for (int a = (from < 0 ? 0 : from); a <= to && a < MAX_WINDOWS; a++)
      win_gap_ok[a] = 1'b1;
  endfunction

  function automatic void mark_no_fail(int from, int to);
    for (int a = (from < 0 ? 0 : from); a <= to && a < MAX_WINDOWS; a++)
      win_no_fail[a] = 1'b1;
  endfunction

  // x maps
  function automatic logic [255:0] make_x_map(int window, int lane);
    logic [255:0] x_map;
    int shifts [$];
    int count;
    int chain;
    int full;
    x_map = '0;
    if (win_no_x[window])
      return x_map;
    case ((win_density[window] >= 0) ? win_density[window] : x_density)
      0: begin
      end
      1: begin
        case (random_below(10))
          0, 1, 2, 3: count = 0;
          4, 5, 6, 7: count = 1 + random_below(8);
          default: count = 8 + random_below(24);
        endcase
        chain = random_below(CHAINS);
        for (int i = 0; i < count; i++) begin
          if (random_below(3) != 0)
            chain = random_below(CHAINS);
          x_map[32*chain + random_below(SHIFTS)] = 1'b1;
        end
      end
      // X on one chain at most, so that every record is one beat
      3: begin
        if (random_below(10) >= 4) begin
          chain = random_below(CHAINS);
          count = 1 + random_below(8);
          for (int i = 0; i < count; i++)
            x_map[32*chain + random_below(SHIFTS)] = 1'b1;
        end
      end
      // X in 17 to 32 shifts of every chain, so that the mask selection takes a step for each chain
      4: begin
        for (int c = 0; c < CHAINS; c++) begin
          x_map[32*c +: 32] = '1;
          count = 17 + random_below(16);
          while ($countones(x_map[32*c +: 32]) > count)
            x_map[32*c + random_below(SHIFTS)] = 1'b0;
        end
      end
      5: x_map = '1;
      default: begin
        // Sixteen shifts with X, two a chain, and in every other window an all-X chain, which
        // takes every chain in turn. The sixteen X then lie on the other seven chains, so that the
        // mask leaves exactly 16 X and one X more would mask a second chain.
        full = ((window + lane) % 2 == 1) ? ((window >> 1) + 3*lane) % CHAINS : -1;
        for (int s = 0; s < shift_count; s++)
          shifts.push_back(s);
        for (int s = SHIFTS - 1; s > 0; s--) begin
          chain = random_below(s + 1);
          count = shifts[s];
          shifts[s] = shifts[chain];
          shifts[chain] = count;
        end
        for (int i = 0; i < 16; i++) begin
          chain = (full < 0) ? i % CHAINS : i % (CHAINS - 1);
          if (full >= 0 && chain >= full)
            chain++;
          x_map[32*chain + shifts[i]] = 1'b1;
        end
        if (full >= 0)
          x_map[32*full +: 32] = 32'hFFFF_FFFF;
      end
    endcase
    return x_map;
  endfunction

  // the window's X map with one X more on a chain that the window does not mask, so that a
  // record used in place of the window's own changes its X-free rows or its mask
  function automatic logic [255:0] other_x_map(int window, int lane);
    logic [255:0] x_map;
    int chain;
    int shift;
    x_map = win_x_map[window][lane];
    chain = random_below(CHAINS);
    while (win_mask[window][lane][chain] || &x_map[32*chain +: 32])
      chain = (chain + 1) % CHAINS;
    shift = random_below(SHIFTS);
    while (x_map[32*chain + shift])
      shift = (shift + 1) % SHIFTS;
    x_map[32*chain + shift] = 1'b1;
    return x_map;
  endfunction

  function automatic void make_window(int window);
    logic [255:0] golden;
    logic [255:0] sent;
    logic [255:0] x_map;
    logic [23:0] signature;
    logic [23:0] free;
    logic [23:0] free_sent;
    logic [23:0] rows;
    logic [7:0] mask;
    logic [7:0] mask_sent;
    logic overflow;
    int shift;
    int chain;
    bit flip;

    for (int l = 0; l < LANES; l++) begin
      x_map = make_x_map(window, l);
      for (int k = 0; k < 8; k++) begin
        golden[32*k +: 32] = $urandom;
        sent[32*k +: 32] = $urandom;
      end
      // X positions carry other random values on the wire than in the golden data
      for (int s = 0; s < shift_count; s++)
        for (int c = 0; c < chain_count; c++)
          if (!x_map[32*c + s])
            sent[8*s + c] = golden[8*s + c];
      window_result(golden, x_map, signature, free, mask, overflow);
      rows = (signature & free) | (24'($urandom) & ~free);

      flip = !win_no_fail[window] && random_below(100) < fail_percent;
      win_flip[window][l] = 1'b0;
      for (int attempt = 0; flip && attempt < 20; attempt++) begin
        shift = random_below(SHIFTS);
        chain = random_below(CHAINS);
        if (!x_map[32*chain + shift] && !mask[chain]) begin
          sent[8*shift + chain] = ~sent[8*shift + chain];
          window_result(sent, x_map, signature, free_sent, mask_sent, overflow);
          if (((signature ^ rows) & free) != 0) begin
            win_flip[window][l] = 1'b1;
            break;
          end
          sent[8*shift + chain] = ~sent[8*shift + chain];
        end
      end

      window_result(sent, x_map, signature, free_sent, mask_sent, overflow);
      if (free_sent != free || mask_sent != mask || overflow)
        report_error($sformatf("model: window %0d lane %0d masks differ with X values", window, l));
      win_slices[window][l] = sent;
      win_x_map[window][l] = x_map;
      win_rows[window][l] = rows;
      win_signature[window][l] = signature;
      win_free[window][l] = free;
      win_mask[window][l] = mask;
      win_error[window][l] = (signature ^ rows) & free;
      win_verdict[window][l] = (win_error[window][l] != 0) ? VERDICT_FAIL : VERDICT_PASS;
      if (!win_flip[window][l] && win_verdict[window][l] != VERDICT_PASS)
        report_error($sformatf("model: X values changed the verdict of window %0d lane %0d", window, l));
    end
    win_made[window] = 1'b1;
    if (window > last_made)
      last_made = window;
  endfunction

  function automatic void ensure_window(int window);
    if (window >= 0 && window < MAX_WINDOWS && !win_made[window])
      make_window(window);
  endfunction

  // lane senders: a marker when the lane's frame is due, else skip words
  function automatic logic [15:0] lane_tick(int lane);
    logic [15:0] word;
    int window;
    real due;
    real sample_ns;

    sample_ns = $realtime + lane_period[lane] / 2.0;
    if (lane_position[lane] == 0) begin
      window = lane_next[lane];
      due = lane_start_ns + window * frame_ns + lane_skew[lane] * WORD_NS;
      // a lane in a burst sends its frames back to back, ahead of the frame rate
      if (($realtime >= due || lane_burst[lane] > 0) && window < MAX_WINDOWS && lane_extra_skips[lane] > 0) begin
        word = SKIP_WORD;
        lane_extra_skips[lane]--;
      end else if (($realtime >= due || lane_burst[lane] > 0) && window < MAX_WINDOWS) begin
        if (lane_burst[lane] > 0)
          lane_burst[lane]--;
        ensure_window(window);
        word = {MARKER_PATTERN, wire_number(window)};
        if (lane_bad_markers[lane] > 0) begin
          word = {MARKER_PATTERN, wire_number(window + 100)};
          lane_bad_markers[lane]--;
        end
        lane_window[lane] = window;
        lane_next[lane] = window + 1;
        lane_position[lane] = 1;
      end else begin
        word = SKIP_WORD;
      end
    end else begin
      window = lane_window[lane];
      word = win_slices[window][lane][16*(lane_position[lane] - 1) +: 16];
      if (lane_position[lane] == 1 && sample_ns > win_first_ns[window])
        win_first_ns[window] = sample_ns;
      if (lane_position[lane] == 16) begin
        lane_position[lane] = 0;
        if (sample_ns > win_last_ns[window])
          win_last_ns[window] = sample_ns;
      end else begin
        lane_position[lane]++;
      end
      // bits added or lost in the sixth data word of a frame
      if (lane_slip[lane] != 0 && lane_position[lane] == 6 && window == lane_slip_frame[lane]) begin
        for (int k = 0; k < lane_slip[lane]; k++) begin
          lane_bits[lane][lane_bit_count[lane]] = 1'($urandom);
          lane_bit_count[lane]++;
        end
        for (int k = 0; k < -lane_slip[lane]; k++) begin
          lane_bits[lane] = lane_bits[lane] >> 1;
          lane_bit_count[lane]--;
        end
        lane_slip[lane] = 0;
      end
    end

    lane_bits[lane] = lane_bits[lane] | (64'(word) << lane_bit_count[lane]);
    word = lane_bits[lane][15:0];
    lane_bits[lane] = lane_bits[lane] >> 16;
    if (lane_down[lane])
      word = 16'($urandom);
    return word;
  endfunction

  // clocks
  // a stopped clock stays low
  bit core_clock_stopped;
  bit hclk_stopped;
  bit scan_clock_running;
  // a lane clock's next half cycle is lengthened once by its phase shift
  real lane_phase_shift [LANES];

  initial begin
    core_clk = 1'b0;
    #0.5;
    forever #(core_period / 2.0) core_clk = !core_clock_stopped && !core_clk;
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(HCLK_NS / 2.0) hclk = !hclk_stopped && !hclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_clock_running);
      #(SCAN_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_NS / 2.0) scan_clk = 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic clock;
    assign rx_clk[lane] = clock;
    initial begin
      real half;
      clock = 1'b0;
      lane_phase_shift[lane] = 0.0;
      #(1.7 * lane + 0.9);
      forever begin
        half = lane_period[lane] / 2.0 + lane_phase_shift[lane];
        lane_phase_shift[lane] = 0.0;
        #(half) clock = !lane_clock_stopped[lane] && !clock;
      end
    end
    assign lane_data[16*lane +: 16] = lane_word[lane];
    always @(posedge clock or negedge clock)
      lane_edge_ns[lane] = $realtime;
    always @(negedge clock)
      lane_word[lane] <= lane_tick(lane);
  end

  // result stream sink and checks
  logic [63:0] record_beats [RECORD_BEATS];
  int record_beat;
  bit beat0_seen;
  longint beat0_cycle;
  logic [7:0] beat0_number;
  real beat0_ns;
  bit stalled;
  logic [63:0] stalled_data;
  logic stalled_last;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      record_beat = 0;
      beat0_seen = 1'b0;
      stalled = 1'b0;
      if (core_cycle > 4 && res_tvalid === 1'b1)
        report_error("res_tvalid high during core reset");
    end else begin
      if ($isunknown(res_tvalid) || $isunknown(xpos_tready) || $isunknown(esig_tready))
        report_error("stream control output unknown after reset");
      if (stalled && (res_tvalid !== 1'b1 || res_tdata !== stalled_data || res_tlast !== stalled_last))
        report_error("result beat changed while res_tready was low");
      stalled = res_tvalid && !res_tready;
      stalled_data = res_tdata;
      stalled_last = res_tlast;
      if (res_tvalid && record_beat == 0 && !beat0_seen) begin
        beat0_seen = 1'b1;
        beat0_cycle = core_cycle;
        beat0_number = res_tdata[7:0];
        beat0_ns = $realtime;
      end
      if (res_tvalid && res_tready) begin
        record_beats[record_beat] = res_tdata;
        if (res_tlast !== (record_beat == RECORD_BEATS - 1))
          report_error($sformatf("res_tlast is %b on beat %0d", res_tlast, record_beat));
        record_beat++;
        if (record_beat == RECORD_BEATS || res_tlast) begin
          check_record();
          record_beat = 0;
          beat0_seen = 1'b0;
        end
      end
    end
    if (!res_tready)
      ready_low_ns = $realtime;
    res_tready <= !ready_forced_low && random_below(100) < ready_percent;
  end

  // judged with the record of the window 256 back
  function automatic void check_other_list(int window, int lane, logic [63:0] beat);
    logic [23:0] signature;
    logic [23:0] free;
    logic [7:0] mask;
    logic overflow;
    int other;
    other = window - 256;
    if (other < 0 || !win_made[other])
      return;
    window_result(win_slices[window][lane], win_x_map[other][lane], signature, free, mask, overflow);
    if (beat[47:24] == free && beat[55:48] == mask && (beat[23:0] & free) == (signature & free))
      report_error($sformatf("window %0d lane %0d: judged with the X list of window %0d", window, lane, other));
  endfunction

  // judged when the model used the window's own record, taken before the window ahead of it started
  function automatic int ring_class(int window, int lane);
    if (window > 0 && ring_model_used[window][lane] == window && x_taken_ns[window][lane] > 0.0 &&
        x_taken_ns[window][lane] < win_first_ns[window - 1])
      return EXACT;
    return MAY_ABORT;
  endfunction

  function automatic void check_record();
    int window;
    int verdict;
    int expected;
    int window_class;
    int fails;
    int aborts;
    int lowest;
    int latency_pin;
    logic [7:0] number;
    logic [7:0] sequence_number;
    logic [63:0] beat;
    logic [31:0] low;
    logic [31:0] high;
    bit any_abort;

    records++;
    number = record_beats[0][7:0];
    sequence_number = record_beats[0][31:24];
    window = window_of(number);
    if (window < 0 || window >= MAX_WINDOWS || !win_made[window]) begin
      report_error($sformatf("record for window number %0d that was never sent", number));
      return;
    end
    if (win_seen[window])
      report_error($sformatf("second record for window %0d", window));
    if (window <= last_record_window)
      report_error($sformatf("record for window %0d after window %0d", window, last_record_window));
    win_seen[window] = 1'b1;
    win_beat0_ns[window] = beat0_ns;
    win_beat0_cycle[window] = beat0_cycle;
    win_sequence[window] = sequence_number;
    for (int l = 0; l < LANES; l++) begin
      win_seen_verdict[window][l] = record_beats[0][8 + 2*l +: 2];
      win_fields[window][l] = record_beats[1 + l][55:0];
    end
    last_record_window = window;

    if (sequence_restart) begin
      if (sequence_number != 8'd0)
        report_error($sformatf("first record after core reset has sequence number %0d", sequence_number));
      sequence_restart = 1'b0;
    end else if (sequence_known && sequence_number != 8'(last_sequence + 1)) begin
      report_error($sformatf("window %0d: sequence number %0d after %0d", window, sequence_number, last_sequence));
    end
    last_sequence = sequence_number;
    sequence_known = 1'b1;
    if (record_beats[0][63:32] != 0 || record_beats[0][23:22] != 0)
      report_error($sformatf("window %0d: beat 0 reserved bits set: %h", window, record_beats[0]));
    for (int l = LANES; l < 7; l++)
      if (record_beats[0][8 + 2*l +: 2] != VERDICT_ABSENT)
        report_error($sformatf("window %0d: absent lane %0d not coded 3", window, l));

    fails = 0;
    aborts = 0;
    lowest = -1;
    any_abort = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      verdict = record_beats[0][8 + 2*l +: 2];
      expected = win_verdict[window][l];
      window_class = win_class[window][l];
      beat = record_beats[1 + l];
      if (ring_model_on && window_class < ring_class(window, l))
        window_class = ring_class(window, l);
      if (win_emptied[window] && beat[55:0] != 0)
        report_error($sformatf("window %0d lane %0d: beat %h in the record of a window that the active set left unfinished",
                        window, l, beat));
      if (verdict == VERDICT_ABORTED) begin
        any_abort = 1'b1;
        lane_aborts[l]++;
        aborts |= 1 << l;
      end
      if (verdict == VERDICT_FAIL) begin
        fails |= 1 << l;
        if (lowest < 0)
          lowest = l;
      end
      if (window_class == MUST_ABORT && verdict != VERDICT_ABORTED)
        report_error($sformatf("window %0d lane %0d: verdict %0d, expected aborted", window, l, verdict));
      else if (window_class == EXACT && verdict != expected)
        report_error($sformatf("window %0d lane %0d: verdict %0d, expected %0d", window, l, verdict, expected));
      else if (window_class == MAY_ABORT && verdict != expected && verdict != VERDICT_ABORTED)
        report_error($sformatf("window %0d lane %0d: verdict %0d, expected %0d or aborted", window, l, verdict, expected));
      if (beat[58:56] != 3'(l) || beat[63:59] != 0)
        report_error($sformatf("window %0d: beat %0d carries lane %0d", window, 1 + l, beat[58:56]));
      if (verdict == VERDICT_PASS || verdict == VERDICT_FAIL) begin
        if (beat[47:24] != win_free[window][l] || beat[55:48] != win_mask[window][l] ||
            (beat[23:0] & win_free[window][l]) != (win_signature[window][l] & win_free[window][l]))
          check_other_list(window, l, beat);
        if (beat[47:24] != win_free[window][l])
          report_error($sformatf("window %0d lane %0d: X-free rows %h, expected %h", window, l, beat[47:24], win_free[window][l]));
        if ((beat[23:0] & win_free[window][l]) != (win_signature[window][l] & win_free[window][l]))
          report_error($sformatf("window %0d lane %0d: signature %h, expected %h under %h", window, l,
                          beat[23:0], win_signature[window][l], win_free[window][l]));
        if (beat[55:48] != win_mask[window][l])
          report_error($sformatf("window %0d lane %0d: masked chains %h, expected %h", window, l, beat[55:48], win_mask[window][l]));
      end
    end

    if (window >= figure_from && window <= figure_to) begin
      measured_windows++;
      if (any_abort)
        aborted_windows++;
      else
        figure_records++;
    end

    // latency from the last word at the pins, on an uncontended result stream; it starts
    // after the backlog that the settle time leaves in the deskew buffers has drained, at
    // two slices a frame, so that the lagging lane's slices leave as they arrive
    if (ready_low_ns < win_last_ns[window] && win_last_ns[window] > 0.0 && window >= latency_from) begin
      latency_pin = int'($ceil((beat0_ns - win_last_ns[window]) / core_period));
      latency_samples++;
      if (latency_pin > latency_pin_max)
        latency_pin_max = latency_pin;
    end

    if (fails != 0) begin
      fail_records++;
      low = {sequence_number, 1'b0, 7'(aborts), 1'b0, 7'(fails), number};
      high = {5'd0, 3'(lowest), win_error[window][lowest]};
      expect_fail_record(low, high, window <= fail_optional_until);
    end
  endfunction

  // x-list sender
  task automatic x_pick();
    int best;
    int limit;
    int words_count;
    logic [31:0] words [9];
    logic [31:0] filler;
    x_busy = 1'b0;
    if (x_hold_pending && core_cycle >= x_hold_cycle) begin
      x_lane = x_hold_lane;
      x_window = x_hold_window;
      x_hold_pending = 1'b0;
      ensure_window(x_window);
      x_map_now = win_x_map[x_window][x_lane];
    end else if (x_extra_dest.size() > 0) begin
      x_lane = x_extra_dest.pop_front();
      x_window = x_extra_window.pop_front();
      x_map_now = x_extra_map.pop_front();
    end else begin
      best = -1;
      limit = (x_pace_records && last_record_window >= 0) ? last_record_window : lane_frontier_low();
      // Windows that have passed are skipped. A record sent 128 windows or more late reads as a later
      // window and stays at the head of its ring.
      for (int l = 0; l < LANES; l++)
        if (x_pace_records && last_record_window >= 0 && x_next[l] <= last_record_window)
          x_next[l] = last_record_window + 2;
      for (int l = 0; l < LANES; l++) begin
        if (x_next[l] < MAX_WINDOWS && x_next[l] <= limit + x_lead[l] && (x_next[l] < x_gate_window || core_cycle >= x_gate_cycle))
          if (best < 0 || x_next[l] < x_next[best])
            best = l;
      end
      if (best < 0)
        return;
      x_lane = best;
      x_window = x_next[best];
      x_next[best]++;
      if (x_lane == x_hold_lane && x_window == x_hold_window) begin
        x_hold_pending = 1'b1;
        return;
      end
      ensure_window(x_window);
      x_map_now = win_x_map[x_window][x_lane];
      // a second record for the window after its own, or one for an absent lane before it
      if (x_twin[x_window][x_lane] == TWIN_AFTER) begin
        x_extra_dest.push_back(x_lane);
        x_extra_window.push_back(x_window);
        x_extra_map.push_back(other_x_map(x_window, x_lane));
      end else if (x_twin[x_window][x_lane] == TWIN_ABSENT) begin
        x_extra_dest.push_back(x_lane);
        x_extra_window.push_back(x_window);
        x_extra_map.push_back(x_map_now);
        x_map_now = other_x_map(x_window, x_lane);
        x_lane = absent_lane(x_lane);
      end
    end
    words_count = xlist_words(wire_number(x_window), x_map_now, words);
    filler = $urandom;
    x_beat_count = (words_count + 1) / 2;
    for (int b = 0; b < x_beat_count; b++)
      x_beats[b] = {(2*b + 1 < words_count) ? words[2*b + 1] : filler, words[2*b]};
    x_beat = 0;
    x_busy = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (xpos_tvalid)
      x_valid_cycles++;
    if (xpos_tvalid && xpos_tready)
      x_ready_cycles++;
    if (xpos_tvalid && !xpos_tready)
      x_stall_cycles++;
    if (core_rst_n === 1'b1 && xpos_tvalid && xpos_tready !== 1'b1)
      x_wait_cycles++;
    else
      x_wait_cycles = 0;
    if (x_wait_cycles > x_wait_longest)
      x_wait_longest = x_wait_cycles;
    if (core_rst_n === 1'b1 && core_cycle > core_release_cycle + 40 && xpos_tready !== 1'b1)
      x_low_cycles++;
    else
      x_low_cycles = 0;
    if (x_low_cycles > x_low_longest)
      x_low_longest = x_low_cycles;
    // outputs are judged from the fourth cycle on, once the reset has acted on a random start
    if (core_cycle > 4 && xpos_tready === 1'b1 && (core_rst_n !== 1'b1 || core_cycle <= core_release_cycle + 2))
      report_error("xpos_tready high during core reset or in the first cycle after it");
    if (core_cycle > 4 && esig_tready === 1'b1 && (core_rst_n !== 1'b1 || core_cycle <= core_release_cycle + 2))
      report_error("esig_tready high during core reset or in the first cycle after it");
    if (core_rst_n === 1'b1 && core_cycle == core_release_cycle + 40 && (xpos_tready !== 1'b1 || esig_tready !== 1'b1))
      report_error("xpos_tready or esig_tready still low 40 cycles after core reset");

    if (core_rst_n !== 1'b1 && !core_reset_seen) begin
      // the rings are emptied by the reset, so the sender starts again after the lanes' frontier
      core_reset_seen = 1'b1;
      x_busy = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        ring_model[l].clear();
        ring_newest[l] = -1;
      end
      x_extra_dest.delete();
      x_extra_window.delete();
      x_extra_map.delete();
      e_extra = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        x_next[l] = lane_frontier_low() + 1;
        e_next[l] = lane_frontier_low() + 1;
      end
      xpos_tvalid <= 1'b0;
      esig_tvalid <= 1'b0;
    end else begin
      if (core_rst_n === 1'b1)
        core_reset_seen = 1'b0;
      if (xpos_tvalid && xpos_tready) begin
        x_beat++;
        if (x_busy && x_beat == 1 && x_lane < LANES && x_window > ring_newest[x_lane])
          ring_newest[x_lane] = x_window;
        if (x_busy && x_beat == x_beat_count) begin
          x_busy = 1'b0;
          if (x_lane < LANES && x_window < MAX_WINDOWS) begin
            x_taken_ns[x_window][x_lane] = $realtime;
            if (ring_model_on)
              ring_model[x_lane].push(x_window, wire_number(x_window));
          end
        end
      end
      if (!(xpos_tvalid && !xpos_tready)) begin
        if (!x_busy)
          x_pick();
        if (x_busy && random_below(100) >= gap_percent) begin
          xpos_tvalid <= 1'b1;
          xpos_tdata <= x_beats[x_beat];
          xpos_tlast <= (x_beat == x_beat_count - 1);
          xpos_tdest <= 3'(x_lane);
        end else if (!x_busy && random_below(400) < gap_percent) begin
          // a beat for a lane that does not exist is taken and dropped
          xpos_tvalid <= 1'b1;
          xpos_tdata <= {$urandom, $urandom};
          xpos_tlast <= 1'b1;
          xpos_tdest <= 3'(LANES + random_below(8 - LANES));
        end else begin
          xpos_tvalid <= 1'b0;
        end
      end

      // a word due at the next edge goes ahead of the others
      if (esig_tvalid && esig_tready && e_timed_sent) begin
        e_timed_taken_ns.push_back($realtime);
        e_timed_sent = 1'b0;
      end
      if (e_timed_ns.size() > 0 && (esig_tvalid && esig_tready || !esig_tvalid) &&
          e_timed_ns[0] < $realtime + 1.5 * core_period) begin
        esig_tvalid <= 1'b1;
        esig_tdata <= e_timed_data.pop_front();
        esig_tlast <= 1'b0;
        esig_tdest <= e_timed_dest.pop_front();
        void'(e_timed_ns.pop_front());
        e_timed_sent = 1'b1;
      end else if (esig_tvalid && esig_tready || !esig_tvalid) begin
        int best;
        int limit;
        best = -1;
        limit = lane_frontier_low();
        for (int l = 0; l < LANES; l++)
          if (e_next[l] < MAX_WINDOWS && e_next[l] <= limit + e_lead[l])
            if (best < 0 || e_next[l] < e_next[best])
              best = l;
        if (e_extra) begin
          esig_tvalid <= 1'b1;
          esig_tdata <= e_extra_data;
          esig_tlast <= 1'($urandom);
          esig_tdest <= e_extra_dest;
          e_extra = 1'b0;
        end else if (best >= 0 && random_below(100) >= gap_percent) begin
          int window;
          logic [31:0] word;
          window = e_next[best];
          ensure_window(window);
          word = {wire_number(window), win_rows[window][best]};
          esig_tvalid <= 1'b1;
          esig_tdata <= word;
          esig_tlast <= 1'($urandom);
          esig_tdest <= 3'(best);
          case (e_twin[window][best])
            // the same slot with the tag of the window 128 later
            TWIN_WRONG_TAG: esig_tdata <= {wire_number(window + 128), 24'($urandom)};
            TWIN_OMIT: esig_tvalid <= 1'b0;
            // a wrong word for the slot first, which the window's own then replaces
            TWIN_AFTER: begin
              esig_tdata <= {word[31:24], ~word[23:0]};
              e_extra = 1'b1;
              e_extra_data = word;
              e_extra_dest = 3'(best);
            end
            // a wrong word for the same window of an absent lane after the lane's own
            TWIN_ABSENT: begin
              e_extra = 1'b1;
              e_extra_data = {word[31:24], ~word[23:0]};
              e_extra_dest = absent_lane(best);
            end
            default: begin
            end
          endcase
          e_next[best]++;
        end else if (best < 0 && random_below(400) < gap_percent) begin
          esig_tvalid <= 1'b1;
          esig_tdata <= $urandom;
          esig_tlast <= 1'b1;
          esig_tdest <= 3'(LANES + random_below(8 - LANES));
        end else begin
          esig_tvalid <= 1'b0;
        end
      end
    end
  end

  // ring model
  // The target follows the active set at the pins. While no set runs it is taken as 24 windows behind
  // the newest record that the lane's ring took since the core reset, the earliest target that the
  // sequencer can have then, and before the first record there is none. A target below window 0
  // keeps every record, as the sequencer does.
  function automatic int ring_target(int lane);
    if (!ring_set_down && last_record_window >= 0)
      return lane_frontier_low() + 1;
    if (ring_newest[lane] < 0)
      return -1;
    return ring_newest[lane] - RING_BEHIND;
  endfunction

  always @(posedge core_clk) begin
    int target;
    int used;
    if (ring_model_on && core_rst_n === 1'b1) begin
      for (int l = 0; l < LANES; l++) begin
        target = ring_target(l);
        if (target >= 0 && target < MAX_WINDOWS) begin
          used = ring_model[l].settle(wire_number(target));
          if (used >= 0)
            ring_model_used[target][l] = used;
          if (used >= 0 && used != target)
            report_error($sformatf("model: lane %0d uses the record of window %0d for window %0d", l, used, target));
        end
        if (ring_model[l].occupancy() > ring_model_records)
          ring_model_records = ring_model[l].occupancy();
      end
    end
  end

  // ahb-lite master
  // signals are driven and sampled at the falling edge of hclk, half a cycle from the edge
  // at which the slave samples them, so that no simulator's ordering of the rising edge matters
  bit ahb_on_scan_clock;

  task automatic bus_edge();
    if (ahb_on_scan_clock)
      @(negedge scan_clk);
    else
      @(negedge hclk);
  endtask

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data_out,
                     output logic [31:0] data_in, output bit failed, output int waits);
    bus_edge();
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 200) begin
      bus_edge();
      waits++;
    end
    bus_edge();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data_out : $urandom;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 200) begin
      bus_edge();
      waits++;
    end
    if (waits >= 200)
      report_error($sformatf("AHB access to %h never completed", address));
    data_in = hrdata;
    failed = hresp;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit failed;
    int waits;
    ahb(1'b0, address, 32'h0, value, failed, waits);
    if (failed)
      report_error($sformatf("read of %h gave an ERROR response", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit failed;
    int waits;
    ahb(1'b1, address, value, ignored, failed, waits);
    if (failed)
      report_error($sformatf("write of %h gave an ERROR response", address));
    if (address == CONTROL || address == STATUS_CLEAR)
      toggles++;
    if (address == CONTROL)
      control_value = value;
  endtask

  // an odd number of configuration transfers ahead of a reset
  task automatic make_toggles_odd();
    if (toggles % 2 == 0)
      write_register(CONTROL, control_value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] seen;
    read_register(address, seen);
    if ((seen & mask) !== (value & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h under %h", what, address, seen, value, mask));
  endtask

  // reads the oldest fail-log record and matches it with the records seen
  task automatic read_fail_record(output bit empty);
    logic [31:0] low;
    logic [31:0] high;
    bit failed;
    int waits;
    bit matched;
    ahb(1'b0, FAIL_LOW, 32'h0, low, failed, waits);
    if (failed || waits != 1)
      report_error($sformatf("FAIL_LOW read: error %b, %0d wait states", failed, waits));
    ahb(1'b0, FAIL_HIGH, 32'h0, high, failed, waits);
    if (failed || waits != 1)
      report_error($sformatf("FAIL_HIGH read: error %b, %0d wait states", failed, waits));
    empty = (low == 0 && high == 0);
    if (empty)
      return;
    matched = 1'b0;
    while (fail_low_queue.size() > 0 && !matched) begin
      if (fail_low_queue[0] == low && fail_high_queue[0] == high) begin
        matched = 1'b1;
      end else if (!fail_optional_queue[0]) begin
        report_error($sformatf("fail log holds %h %h, expected %h %h", low, high, fail_low_queue[0], fail_high_queue[0]));
        matched = 1'b1;
      end
      void'(fail_low_queue.pop_front());
      void'(fail_high_queue.pop_front());
      void'(fail_optional_queue.pop_front());
    end
    // a record can be read before its result record has left the result queue
    if (!matched) begin
      fail_early_low.push_back(low);
      fail_early_high.push_back(high);
    end
  endtask

  // matches a failing window's record with the fail log's, whichever came first
  function automatic void expect_fail_record(logic [31:0] low, logic [31:0] high, bit optional);
    if (fail_early_low.size() == 0) begin
      fail_low_queue.push_back(low);
      fail_high_queue.push_back(high);
      fail_optional_queue.push_back(optional);
    end else if (fail_early_low[0] == low && fail_early_high[0] == high) begin
      void'(fail_early_low.pop_front());
      void'(fail_early_high.pop_front());
    end else if (!optional) begin
      report_error($sformatf("fail log held %h %h, expected %h %h", fail_early_low[0], fail_early_high[0], low, high));
      void'(fail_early_low.pop_front());
      void'(fail_early_high.pop_front());
    end
  endfunction

  function automatic void forget_fail_records();
    fail_low_queue.delete();
    fail_high_queue.delete();
    fail_optional_queue.delete();
    fail_early_low.delete();
    fail_early_high.delete();
  endfunction

  task automatic drain_fail_log(input int expected_count);
    logic [31:0] count;
    bit empty;
    int read;
    int required;
    read_register(FAIL_COUNT, count);
    required = 0;
    foreach (fail_optional_queue[i])
      if (!fail_optional_queue[i])
        required++;
    if (expected_count >= 0 && (count < required || count > expected_count))
      report_error($sformatf("FAIL_COUNT is %0d, expected %0d to %0d", count, required, expected_count));
    read = 0;
    do begin
      read_fail_record(empty);
      read++;
    end while (!empty && read < 300);
    for (int i = 0; i < fail_optional_queue.size(); i++)
      if (!fail_optional_queue[i])
        report_error($sformatf("fail record %h %h missing from the fail log", fail_low_queue[i], fail_high_queue[i]));
    for (int i = 0; i < fail_early_low.size(); i++)
      report_error($sformatf("fail log holds %h %h, which no record showed", fail_early_low[i], fail_early_high[i]));
    forget_fail_records();
    expect_register(FAIL_COUNT, 32'h1FF, 32'h0, "fail log drained");
  endtask

  // drains the fail log once every window made with a failing bit has been logged
  task automatic drain_quiet_fail_log();
    int saved;
    saved = fail_percent;
    fail_percent = 0;
    wait_lane_window(last_made + 2);
    wait_cycles(200);
    drain_fail_log(fail_low_queue.size());
    fail_percent = saved;
  endtask

  // waits
  task automatic wait_lane_window(int window);
    while (lane_frontier_low() < window)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic configuration_writes(int count, logic [31:0] last_value);
    for (int i = 0; i < count - 1; i++)
      write_register(CONTROL, CONTROL_RESET);
    write_register(CONTROL, last_value);
  endtask

  // resets
  // A reset asserted in the time step of a clock edge would leave the order of the two to the
  // simulator, so the assertion moves on until it is clear of every clock's last and next edge.
  // The edges are named because Verilator takes a bare @(clock) as a combinational block, and one
  // that reads no signal is evaluated once, so the times would stay at zero.
  real core_edge_ns;
  real hclk_edge_ns;
  real lane_edge_ns [LANES];

  always @(posedge core_clk or negedge core_clk)
    core_edge_ns = $realtime;

  always @(posedge hclk or negedge hclk)
    hclk_edge_ns = $realtime;

  function automatic bit near_edge(real last_ns, real half_ns);
    real now;
    now = $realtime;
    return (now - last_ns < 0.005) || (last_ns + half_ns - now < 0.005 && last_ns + half_ns - now > -0.005);
  endfunction

  task automatic away_from_edges();
    bit near;
    do begin
      near = near_edge(core_edge_ns, core_period / 2.0) || near_edge(hclk_edge_ns, HCLK_NS / 2.0);
      for (int l = 0; l < LANES; l++)
        near |= near_edge(lane_edge_ns[l], lane_period[l] / 2.0);
      if (near)
        #0.011;
    end while (near);
  endtask

  task automatic lane_reset(int lane, int cycles);
    int at;
    #(0.1 + random_below(7000) * 0.001);
    away_from_edges();
    at = lane_window[lane];
    rx_rst_n[lane] = 1'b0;
    mark(1 << lane, at - 2, at, MAY_ABORT);
    if (lane_position[lane] != 0)
      mark(1 << lane, at, at, MUST_ABORT);
    mark_no_fail(at - 2, at + REJOIN_WINDOWS);
    repeat (cycles) @(posedge rx_clk[lane]);
    @(negedge rx_clk[lane]);
    mark(1 << lane, at + 1, lane_window[lane], MUST_ABORT);
    rx_rst_n[lane] = 1'b1;
    mark(1 << lane, lane_window[lane] + 1, lane_window[lane] + REJOIN_WINDOWS, MAY_ABORT);
  endtask

  task automatic core_reset(int cycles, bit jitter = 1'b1, logic [31:0] control_during = 32'h0);
    int from;
    logic [31:0] value;
    bit failed;
    int waits;
    #(jitter ? 0.1 + random_below(9000) * 0.001 : 1.0);
    away_from_edges();
    from = lane_frontier_low();
    core_rst_n = 1'b0;
    mark(-1, from - 3, from + REJOIN_WINDOWS + 2, MAY_ABORT);
    mark_gap(from - 3, from + REJOIN_WINDOWS + 2);
    mark_no_fail(from - 3, from + REJOIN_WINDOWS + 2);
    forget_fail_records();
    fail_optional_until = from + 2;
    sequence_restart = 1'b1;
    toggles = 0;
    repeat (4) @(posedge hclk);
    ahb(1'b0, STATUS, 32'h0, value, failed, waits);
    if (!failed)
      report_error("STATUS read during core reset did not give an ERROR response");
    expect_register(FAIL_COUNT, 32'h1FF, 32'h0, "fail log during core reset");
    expect_register(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS during core reset");
    if (control_during != 0)
      write_register(CONTROL, control_during);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    // the read's address phase is sampled at the first or second rising edge of hclk
    ahb(1'b0, STATUS, 32'h0, value, failed, waits);
    if (!failed)
      report_error("STATUS read in the first hclk cycle after core reset got OKAY");
  endtask

  task automatic hclk_reset(int cycles);
    int from;
    #(0.1 + random_below(19000) * 0.001);
    away_from_edges();
    from = lane_frontier_low();
    hresetn = 1'b0;
    toggles = 0;
    control_value = CONTROL_RESET;
    forget_fail_records();
    fail_optional_until = from + 3;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0)
      report_error($sformatf("during hclk reset: hreadyout %b hresp %b hrdata %h irq %b", hreadyout, hresp, hrdata, irq));
    // released a little after the edge, as from a register on hclk; the port's own registers
    // then leave reset at the next edge
    repeat (cycles) @(posedge hclk);
    #1 hresetn = 1'b1;
    // access in the first cycle after the reset ends
    write_register(IRQ_ENABLE, 32'h3);
    expect_register(IRQ_ENABLE, 32'h3, 32'h3, "write in the first cycle after hclk reset");
    expect_register(CONTROL, 32'h17F, CONTROL_RESET, "CONTROL after hclk reset");
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  // run set-up
  task automatic configure();
    core_period = 10.0;
    void'($value$plusargs("period_ns=%f", core_period));
    // each run draws its own bit offsets and traffic unless a seed is given
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    window_base = 200 + random_below(56);
    for (int l = 0; l < LANES; l++) begin
      lane_period[l] = WORD_NS;
      lane_skew[l] = 0;
      lane_offset[l] = random_below(16);
      x_lead[l] = 4;
      e_lead[l] = 4;
      lane_window[l] = -1;
      lane_next[l] = 0;
      lane_position[l] = 0;
      lane_slip[l] = 0;
      lane_slip_frame[l] = -1;
      lane_bad_markers[l] = 0;
      lane_burst[l] = 0;
      lane_extra_skips[l] = 0;
      lane_down[l] = 1'b0;
      lane_aborts[l] = 0;
      x_next[l] = 0;
      e_next[l] = 0;
      ring_newest[l] = -1;
    end
    x_density = 1;
    fail_percent = 3;
    gap_percent = 5;
    ready_percent = 100;
    run_windows = 120;
    first_exact = REJOIN_WINDOWS + 2;
    latency_from = first_exact + 24;
    x_hold_lane = -1;
    x_hold_window = -1;
    x_hold_pending = 1'b0;
    x_hold_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    last_made = -1;
    control_value = CONTROL_RESET;
    toggles = 0;
    x_gate_window = MAX_WINDOWS;
    x_gate_cycle = 0;
    figure_from = MAX_WINDOWS;
    figure_to = -1;
    last_record_window = -1;
    fail_optional_until = -1;
    core_release_cycle = 0;
    x_pace_records = 1'b0;
    ring_model_on = 1'b0;
    ring_model_records = 0;
    ring_set_down = 1'b0;
    frame_ns = FRAME_NS;
    for (int a = 0; a < MAX_WINDOWS; a++) begin
      win_made[a] = 1'b0;
      win_seen[a] = 1'b0;
      win_gap_ok[a] = 1'b0;
      win_no_fail[a] = 1'b0;
      win_no_x[a] = 1'b0;
      win_density[a] = -1;
      win_last_ns[a] = 0.0;
      win_first_ns[a] = 0.0;
      win_emptied[a] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        win_class[a][l] = EXACT;
        x_twin[a][l] = TWIN_NONE;
        e_twin[a][l] = TWIN_NONE;
        x_taken_ns[a][l] = 0.0;
        ring_model_used[a][l] = -1;
      end
    end
  endtask

  // lanes' clocks at the edges of the +/-200 ppm range, and skew up to 12 words
  task automatic spread_lanes(int max_skew);
    real ppm [7] = '{200.0, -200.0, 100.0, -150.0, 150.0, -100.0, 50.0};
    for (int l = 0; l < LANES; l++) begin
      lane_period[l] = WORD_NS / (1.0 + ppm[l] * 1.0e-6);
      lane_skew[l] = (l * max_skew + (LANES - 1) / 2) / (LANES - 1);
    end
    lane_skew[0] = max_skew;
    lane_skew[LANES - 1] = 0;
  endtask

  task automatic start(logic [LANES-1:0] lanes_released);
    lane_start_ns = $realtime + 40.0;
    for (int l = 0; l < LANES; l++) begin
      lane_bits[l] = 64'($urandom);
      lane_bit_count[l] = lane_offset[l];
    end
    mark(-1, 0, first_exact - 1, MAY_ABORT);
    mark_gap(0, first_exact - 1);
    #100;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    for (int l = 0; l < LANES; l++)
      if (lanes_released[l])
        rx_rst_n[l] = 1'b1;
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    finish_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic finish_test();
    int last;
    int missing;
    if (test_names.size() > 1)
      $display("test %s", test_name);
    last = lane_frontier_low() - 3;
    missing = 0;
    for (int a = first_exact; a <= last && a < MAX_WINDOWS; a++) begin
      if (!win_seen[a] && !win_gap_ok[a]) begin
        if (missing < 5)
          report_error($sformatf("no record for window %0d", a));
        missing++;
      end
    end
    if (missing > 0)
      report_error($sformatf("%0d windows without a record", missing));
    $write("records %0d, fail records %0d, aborts by lane", records, fail_records);
    for (int l = 0; l < LANES; l++)
      $write(" %0d", lane_aborts[l]);
    $display("");
    if (latency_samples > 0)
      $display("verdict latency from the lane pins: %0d cycles, less the front end %0d: %0d (%0d windows)",
               latency_pin_max, FRONT_LATENCY, latency_pin_max - FRONT_LATENCY, latency_samples);
    if (x_valid_cycles > 0)
      $display("xpos: %0d beats in %0d valid cycles, %0d stalled, tready duty %.3f", x_ready_cycles, x_valid_cycles,
               x_stall_cycles, real'(x_ready_cycles) / real'(x_valid_cycles));
  endtask

  task automatic print_figures();
    real rate;
    // slices taken are 32 for each window with a record from every lane; every lane's deskew
    // output holds a slice for 32 cycles of each window the lanes delivered, so the rate is
    // taken over the windows that the lanes sent between the first and last measured window
    rate = (figure_to >= figure_from) ? real'(32 * figure_records) / real'(32 * (figure_to - figure_from + 1)) : 0.0;
    $display("FIGURE slice_rate %.4f", rate);
    $display("FIGURE aborted_windows %0d", aborted_windows + (figure_to - figure_from + 1 - measured_windows));
    $display("FIGURE verdict_latency %0d", latency_pin_max - FRONT_LATENCY);
  endtask

  // watchdog, started again with each test of a run
  real test_begin_ns;

  initial begin
    #1;
    while ($realtime < test_begin_ns + 2.0 * (run_windows + 40) * frame_ns + 20000.0)
      #100;
    report_error("watchdog: the run did not finish");
    finish_run();
  end

  // every domain in reset and the bench's own state cleared between the tests of a run
  task automatic restart_bench();
    #1;
    away_from_edges();
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clock_running = 1'b0;
    core_clock_stopped = 1'b0;
    hclk_stopped = 1'b0;
    ahb_on_scan_clock = 1'b0;
    for (int l = 0; l < LANES; l++)
      lane_clock_stopped[l] = 1'b0;
    lane_start_ns = 1.0e12;
    #300;
    clear_bench();
    test_begin_ns = $realtime;
  endtask

  task automatic clear_bench();
    for (int l = 0; l < LANES; l++)
      lane_word[l] = '0;
    xpos_tvalid = 1'b0;
    xpos_tdata = '0;
    xpos_tlast = 1'b0;
    xpos_tdest = '0;
    esig_tvalid = 1'b0;
    esig_tdata = '0;
    esig_tlast = 1'b0;
    esig_tdest = '0;
    res_tready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    records = 0;
    aborted_windows = 0;
    measured_windows = 0;
    figure_records = 0;
    latency_pin_max = 0;
    latency_samples = 0;
    sequence_known = 1'b0;
    sequence_restart = 1'b0;
    ready_low_ns = 0.0;
    fail_records = 0;
    x_busy = 1'b0;
    e_extra = 1'b0;
    x_valid_cycles = 0;
    x_ready_cycles = 0;
    x_stall_cycles = 0;
    core_reset_seen = 1'b0;
    ready_forced_low = 1'b0;
    record_beat = 0;
    beat0_seen = 1'b0;
    stalled = 1'b0;
    e_timed_ns.delete();
    e_timed_dest.delete();
    e_timed_data.delete();
    e_timed_taken_ns.delete();
    e_timed_sent = 1'b0;
    x_extra_dest.delete();
    x_extra_window.delete();
    x_extra_map.delete();
    for (int l = 0; l < LANES; l++) begin
      if (ring_model[l] == null)
        ring_model[l] = new();
      ring_model[l].clear();
    end
    forget_fail_records();
  endtask


  initial begin
    string list;
    int from;
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    errors = 0;
    printed_errors = 0;
    finished = 1'b0;
    test_begin_ns = 0.0;
    clear_bench();
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (test_names[t]) begin
      test_name = test_names[t];
      if (t > 0)
        restart_bench();
      configure();
      run_test();
      if (t < test_names.size() - 1)
        finish_test();
    end
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "xdensity": run_xdensity();
      "latency": run_latency();
      "firstlist": run_firstlist();
      "lanelag": run_lanelag();
      "resets": run_resets();
      "backpressure": run_backpressure();
      "slips": run_slips();
      "latejoin": run_latejoin();
      "registers": run_registers();
      "faillog": run_faillog();
      "errors": run_errors();
      "skipburst": run_skipburst();
      "expectrace": run_expectrace();
      "heldout": run_heldout();
      "lateahb": run_lateahb();
      "stoppedclk": run_stoppedclk();
      "lag14": run_lag14();
      "configfirst": run_configfirst();
      "latestart": run_latestart();
      "testmode": run_testmode();
      "rejoin": run_rejoin();
      "leadreset": run_leadreset();
      "coreburst": run_coreburst();
      "closerace": run_closerace();
      "emptyset": run_emptyset();
      "alldown": run_alldown();
      "downcore": run_downcore();
      "downstart": run_downstart();
      "downslow": run_downslow();
      "downfast": run_downfast();
      "leadcore": run_leadcore();
      "leadstart": run_leadstart();
      "longfast": run_longfast();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // sustained traffic at the lanes' extremes of rate and skew
  task automatic run_workload();
    run_windows = 420;
    spread_lanes(12);
    fail_percent = 2;
    start('1);
    figure_from = first_exact;
    figure_to = run_windows - 4;
    wait_lane_window(run_windows);
    wait_cycles(200);
    drain_quiet_fail_log();
    print_figures();
  endtask

  // X in sixteen shifts of every lane and window, and an all-X chain in every other one
  task automatic run_xdensity();
    run_windows = 110;
    spread_lanes(12);
    x_density = 2;
    gap_percent = 0;
    // lane 0's lists run far enough ahead to fill its ring, which holds xpos_tready low
    x_lead[0] = 30;
    start('1);
    figure_from = first_exact;
    figure_to = run_windows - 4;
    wait_lane_window(run_windows);
    wait_cycles(200);
    if (aborted_windows != 0 || measured_windows != figure_to - figure_from + 1)
      report_error($sformatf("%0d aborted windows and %0d of %0d measured with dense X", aborted_windows, measured_windows,
                      figure_to - figure_from + 1));
  endtask

  // every lane closing its window in the same cycle
  task automatic run_latency();
    run_windows = 70;
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = 0;
    start('1);
    wait_lane_window(run_windows);
    wait_cycles(200);
    if (latency_samples < run_windows - latency_from - 4)
      report_error($sformatf("latency measured on %0d windows only", latency_samples));
    if (latency_pin_max - FRONT_LATENCY > 24)
      report_error($sformatf("verdict latency %0d above 24", latency_pin_max - FRONT_LATENCY));
  endtask

  // The first window after a core reset gets its X lists only after it has started. A new set waits
  // for the maps of its first window until its settle time ends, at most 32 cycles after the settle
  // opens, and the settle opens no later than the start calibrated with the lists on time. The other
  // 8 cycles of the margin cover, with room, a skip word (2 cycles) and the clock crossing (1 cycle),
  // which can move the lanes' frame starts between the two resets.
  localparam int FIRST_LIST_MARGIN = 32 + 8;

  task automatic run_firstlist();
    int first_after;
    int target;
    longint release_cycle;
    longint start_cycle;
    longint offset_cycles;
    longint seen_start;
    real start_ns;
    int records_before;
    run_windows = 90;
    spread_lanes(6);
    fail_percent = 0;
    start('1);

    // calibration: a core reset at a fixed phase of the lanes' frames
    wait_lane_window_phase(20);
    records_before = records;
    core_reset(10, 1'b0);
    release_cycle = core_release_cycle;
    while (records == records_before)
      @(posedge core_clk);
    first_after = last_record_window;
    start_cycle = beat0_cycle - 23 - 31;
    offset_cycles = start_cycle - release_cycle;
    $display("first window after a core reset: %0d, started about %0d cycles after the reset", first_after, offset_cycles);

    // the same reset 30 frames later, with the first window's lists held past its start
    target = first_after + 30;
    x_gate_window = target;
    x_gate_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int a = target; a < target + 3; a++)
      win_no_x[a] = 1'b1;
    if (last_made >= target)
      report_error("window for the late lists made too early");
    wait_lane_window_phase(20 + 30);
    records_before = records;
    core_reset(10, 1'b0);
    x_gate_cycle = core_release_cycle + offset_cycles + FIRST_LIST_MARGIN;
    mark(-1, target, target, MUST_ABORT);
    mark(-1, target + 1, target + 1, MAY_ABORT);
    while (records == records_before)
      @(posedge core_clk);
    seen_start = beat0_cycle - 23 - 31;
    if (last_record_window != target)
      report_error($sformatf("first window after the second reset is %0d, not %0d", last_record_window, target));
    $display("window %0d started about cycle %0d; its lists were sent from cycle %0d", target, seen_start, x_gate_cycle);
    start_ns = beat0_ns - (23 + 31) * core_period;
    wait_lane_window(run_windows);
    wait_cycles(200);

    // lists taken after the start
    for (int l = 0; l < LANES; l++)
      if (x_taken_ns[target][l] <= start_ns)
        report_error($sformatf("window %0d lane %0d: X list taken at %0.1f ns, not after the window started at about %0.1f ns",
                        target, l, x_taken_ns[target][l], start_ns));
    for (int a = target + 1; a < run_windows - 4; a++)
      if (!win_seen[a])
        report_error($sformatf("window %0d lost after the late first list", a));
    $display("windows aborted on lane 0: %0d", lane_aborts[0]);
  endtask

  task automatic wait_lane_window_phase(int window);
    while (lane_window[0] < window)
      @(posedge core_clk);
    wait_cycles(5);
  endtask

  // lane 3 lagging ten words: reset alone, then loss of alignment
  task automatic run_lanelag();
    int at;
    run_windows = 110;
    for (int l = 0; l < LANES; l++)
      lane_skew[l] = (l == 3) ? 10 : 0;
    lane_period[3] = WORD_NS / (1.0 - 200.0e-6);
    start('1);
    wait_lane_window(30);
    write_register(CONTROL, CONTROL_RESET);
    lane_reset(3, 25);
    wait_lane_window(60);
    at = lane_window[3];
    lane_bad_markers[3] = 2;
    mark(1 << 3, at, at + 2, MUST_ABORT);
    mark(1 << 3, at - 1, at + 3 + REJOIN_WINDOWS, MAY_ABORT);
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  // each reset alone in mid-traffic, after an odd number of configuration transfers
  task automatic run_resets();
    int at;
    run_windows = 164;
    spread_lanes(8);
    fail_percent = 4;
    start('1);
    wait_lane_window(20);

    // core reset, with lane 3 left out by a configuration written during the reset
    configuration_writes(3, CONTROL_RESET);
    make_toggles_odd();
    wait_cycles(200);
    at = lane_frontier_low();
    mark(1 << 3, at - 1, at + 47, MAY_ABORT);
    mark(1 << 3, at + 3, at + 42, MUST_ABORT);
    core_reset(20, 1'b1, LOG_ENABLE | lanes_except(1 << 3));
    expect_register(CONTROL, 32'h17F, LOG_ENABLE | lanes_except(1 << 3), "CONTROL written during core reset");
    wait_lane_window(at + 45);
    write_register(CONTROL, CONTROL_RESET);
    at = lane_frontier_low();
    mark(1 << 3, at - 1, at + REJOIN_WINDOWS, MAY_ABORT);
    wait_lane_window(at + REJOIN_WINDOWS + 4);
    drain_quiet_fail_log();

    // lane 2 reset, then lane 0
    make_toggles_odd();
    lane_reset(2, 30);
    wait_lane_window(lane_frontier_low() + REJOIN_WINDOWS + 4);
    make_toggles_odd();
    lane_reset(0, 30);
    wait_lane_window(lane_frontier_low() + REJOIN_WINDOWS + 4);

    // hclk reset with lane 1 left out, which the reset brings back
    configuration_writes(3, LOG_ENABLE | lanes_except(1 << 1));
    make_toggles_odd();
    at = lane_frontier_low();
    mark(1 << 1, at - 1, at + 6, MAY_ABORT);
    wait_cycles(100);
    hclk_reset(6);
    at = lane_frontier_low();
    mark(1 << 1, at - 6, at + REJOIN_WINDOWS, MAY_ABORT);
    mark_no_fail(at - 2, at + 2);
    wait_lane_window(run_windows);
    wait_cycles(200);
    drain_quiet_fail_log();
    expect_register(STATUS, 32'h01FF_FF00, 32'h0, "no sticky errors after the resets");
  endtask

  // result stream held off, a late X list, and one lane's lists far ahead of another's
  task automatic run_backpressure();
    int from;
    int to;
    int dropped_seen;
    logic [31:0] dropped;
    run_windows = 360;
    spread_lanes(12);
    x_lead[0] = 22;
    for (int l = 1; l < LANES; l++)
      x_lead[l] = 2;
    fail_percent = 2;
    start('1);
    wait_lane_window(25);

    // one record of lane 2 sent 50 cycles after its window starts at the pins of the last lane
    x_hold_lane = 2;
    x_hold_window = 40;
    wait_lane_window(39);
    while (lane_frontier_low() < 40 || lane_position[lane_frontier_low_lane()] < 1)
      @(posedge core_clk);
    x_hold_cycle = core_cycle + 50;
    mark(1 << 2, 40, 40, MUST_ABORT);
    wait_lane_window(50);

    // result stream held off for 8,000 cycles; the records left in the queue come out about
    // 235 windows late, which their 8-bit window numbers still tell apart from new ones
    from = lane_frontier_low();
    mark_gap(from - 2, from + 240);
    mark_no_fail(from - 2, from + 240);
    ready_forced_low = 1'b1;
    wait_cycles(8000);
    ready_forced_low = 1'b0;
    to = lane_frontier_low();
    wait_lane_window(to + 4);
    dropped_seen = 0;
    for (int a = from - 2; a < to + 2; a++)
      if (!win_seen[a])
        dropped_seen++;
    read_register(DROPPED, dropped);
    if (dropped[15:0] != dropped_seen)
      report_error($sformatf("DROPPED reads %0d, %0d windows had no record", dropped[15:0], dropped_seen));
    expect_register(STATUS, 32'h01FF_FF00, 32'h0100_0000, "record dropped, no overflow");
    write_register(STATUS_CLEAR, 32'h0300_0000);
    wait_cycles(100);
    expect_register(STATUS, 32'h01FF_FF00, 32'h0, "sticky bits cleared");
    expect_register(DROPPED, 32'hFFFF, 32'h0, "DROPPED cleared with the sticky bit");
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  function automatic int lane_frontier_low_lane();
    int lane;
    lane = 0;
    for (int l = 1; l < LANES; l++)
      if (lane_window[l] < lane_window[lane])
        lane = l;
    return lane;
  endfunction

  // one-bit slips: the slipped windows are aborted, never failed
  task automatic run_slips();
    run_windows = 169 + 4 * LANES;
    spread_lanes(4);
    fail_percent = 3;
    ready_percent = 60;
    start('1);

    // every lane locks again at each of the sixteen bit offsets, half the lanes at a time
    for (int round = 0; round < 16; round++) begin
      for (int pair = 0; pair < 2; pair++) begin
        wait_lane_window(20 + 8*round + 4*pair - 1);
        for (int l = pair; l < LANES; l += 2)
          slip(l, 20 + 8*round + 4*pair, (lane_bit_count[l] == 15) ? -15 : 1);
      end
    end

    // one missing marker aborts the windows on both sides of it, and the lane stays aligned
    for (int l = 0; l < LANES; l++)
      bad_marker(l, 160 + 4*l);
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  task automatic bad_marker(int lane, int window);
    wait_lane_window(window - 1);
    while (lane_position[lane] < 2 || lane_position[lane] > 14)
      @(posedge core_clk);
    window = lane_next[lane];
    lane_bad_markers[lane] = 1;
    mark(1 << lane, window - 1, window, MUST_ABORT);
    mark_no_fail(window - 1, window);
  endtask

  // the lane loses alignment two frames later, hunts, locks on the third marker it sees and
  // joins at the frame start of that window, five frames after the slip at the latest
  task automatic slip(int lane, int window, int bits);
    lane_slip[lane] = bits;
    lane_slip_frame[lane] = window;
    mark(1 << lane, window, window + 1, MUST_ABORT);
    mark(1 << lane, window + 2, window + 6, MAY_ABORT);
    mark_no_fail(window, window + 1);
  endtask

  // a lane leaving reset two frames after the others
  task automatic run_latejoin();
    run_windows = 70;
    spread_lanes(6);
    start(lanes_except(1 << 3));
    #(2.0 * FRAME_NS);
    @(negedge rx_clk[3]);
    rx_rst_n[3] = 1'b1;
    mark(1 << 3, 0, first_exact + 3, MAY_ABORT);
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  // fail log filled past its 256 records, then read while records arrive and across resets
  task automatic run_faillog();
    logic [31:0] value;
    logic [31:0] low;
    bit failed;
    int waits;
    bit empty;
    int reads;
    int read_until;
    run_windows = 400;
    spread_lanes(6);
    fail_percent = 60;
    start('1);
    write_register(IRQ_ENABLE, 32'h3);

    while (fail_low_queue.size() < 200)
      @(posedge core_clk);
    expect_register(STATUS, 32'h0200_0000, 32'h0, "fail log below its size");
    read_register(FAIL_COUNT, value);
    if (value < 195 || value > 256)
      report_error($sformatf("FAIL_COUNT reads %0d with %0d failing windows seen", value, fail_low_queue.size()));

    // records past the 256th are dropped
    while (fail_low_queue.size() < 264)
      @(posedge core_clk);
    wait_cycles(100);
    expect_register(STATUS, 32'h03FF_FF00, 32'h0200_0000, "fail log overflow");
    expect_register(FAIL_COUNT, 32'h1FF, 32'd256, "fail log full");
    expect_register(IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS with a full fail log");
    if (irq !== 1'b1)
      report_error("irq low with a full fail log");
    fail_percent = 0;
    mark_no_fail(last_made + 1, MAX_WINDOWS - 1);
    wait_lane_window(last_made + 2);
    wait_cycles(200);
    while (fail_low_queue.size() > 256) begin
      void'(fail_low_queue.pop_back());
      void'(fail_high_queue.pop_back());
      void'(fail_optional_queue.pop_back());
    end
    drain_fail_log(256);
    expect_register(STATUS, 32'h0200_0000, 32'h0200_0000, "fail log overflow kept after the log is read");
    write_register(STATUS_CLEAR, 32'h0200_0000);
    wait_cycles(100);
    expect_register(STATUS, 32'h03FF_FF00, 32'h0, "fail log overflow cleared");
    expect_register(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after the fail log is read and cleared");
    if (irq !== 1'b0)
      report_error("irq high with an empty fail log and no sticky bit");

    // reads that meet new records
    fail_percent = 50;
    for (int a = last_made + 1; a < MAX_WINDOWS; a++)
      win_no_fail[a] = 1'b0;
    reads = 0;
    read_until = last_made + 32;
    while (lane_frontier_low() < read_until) begin
      read_fail_record(empty);
      if (!empty)
        reads++;
    end
    if (reads < 10)
      report_error($sformatf("%0d fail-log records read while windows failed", reads));
    drain_quiet_fail_log();

    // a reset of either domain between FAIL_LOW and FAIL_HIGH
    fail_percent = 50;
    for (int a = last_made + 1; a < MAX_WINDOWS; a++)
      win_no_fail[a] = 1'b0;
    wait_lane_window(last_made + 6);
    fail_percent = 0;
    mark_no_fail(last_made + 1, MAX_WINDOWS - 1);
    wait_lane_window(last_made + 2);
    wait_cycles(200);
    ahb(1'b0, FAIL_LOW, 32'h0, low, failed, waits);
    if (failed || fail_low_queue.size() == 0 || low != fail_low_queue[0])
      report_error($sformatf("FAIL_LOW reads %h, error %b, before an hclk reset", low, failed));
    hclk_reset(4);
    ahb(1'b0, FAIL_HIGH, 32'h0, value, failed, waits);
    if (failed || value != 0)
      report_error($sformatf("FAIL_HIGH after an hclk reset reads %h, error %b", value, failed));
    expect_register(FAIL_COUNT, 32'h1FF, 32'h0, "fail log after an hclk reset");

    fail_percent = 50;
    for (int a = last_made + 1; a < MAX_WINDOWS; a++)
      win_no_fail[a] = 1'b0;
    wait_lane_window(last_made + 6);
    fail_percent = 0;
    mark_no_fail(last_made + 1, MAX_WINDOWS - 1);
    wait_lane_window(last_made + 2);
    wait_cycles(200);
    ahb(1'b0, FAIL_LOW, 32'h0, low, failed, waits);
    if (failed || fail_low_queue.size() == 0 || low != fail_low_queue[0])
      report_error($sformatf("FAIL_LOW reads %h, error %b, before a core reset", low, failed));
    core_reset(20);
    ahb(1'b0, FAIL_HIGH, 32'h0, value, failed, waits);
    if (!failed && value != 0)
      report_error($sformatf("FAIL_HIGH after a core reset reads %h", value));
    wait_lane_window(run_windows);
    wait_cycles(200);
    drain_quiet_fail_log();
  endtask

  // buffer overflows, extra X-list records and expected words, and beats for absent lanes
  task automatic run_errors();
    run_windows = 400;
    // lane 0 leads here, so that its buffer holds the next frame start behind the last slices
    spread_lanes(8);
    for (int l = 0; l < LANES; l++)
      lane_skew[l] = 8 - lane_skew[l];
    // the release pauses for the overflows, so no latency is taken from the lane pins
    latency_from = MAX_WINDOWS;
    fail_percent = 4;
    x_twin[24][1] = TWIN_AFTER;
    x_twin[26][3] = TWIN_AFTER;
    for (int l = 0; l < LANES; l++) begin
      x_twin[25][l] = TWIN_ABSENT;
      e_twin[28][l] = TWIN_ABSENT;
    end
    e_twin[27][2] = TWIN_AFTER;

    // every expected slot once holds the word of the window 128 later when its own window is
    // compared, which aborts that window and empties the slot, so the later window is aborted
    // too when its word is never sent
    for (int a = 140; a < 140 + 128; a++) begin
      for (int l = 0; l < LANES; l++) begin
        e_twin[a][l] = TWIN_WRONG_TAG;
        e_twin[a + 128][l] = TWIN_OMIT;
      end
    end
    mark(ALL_LANES, 140, 140 + 255, MUST_ABORT);
    start('1);
    wait_lane_window(40);
    elastic_overflow(EVEN_LANES);
    elastic_overflow(ODD_LANES);
    deskew_overflow(2);
    deskew_overflow(0);
    wait_lane_window(run_windows);
    wait_cycles(200);
    drain_quiet_fail_log();
  endtask

  // the lanes send frames back to back on a fast clock until their elastic buffers overflow
  task automatic elastic_overflow(logic [LANES-1:0] lanes);
    int at;
    int aborts [LANES];
    real period [LANES];
    at = lane_frontier_low();
    mark(lanes, at - 1, at + 8 + REJOIN_WINDOWS, MAY_ABORT);
    mark_no_fail(at - 1, at + 8);
    for (int l = 0; l < LANES; l++) begin
      aborts[l] = lane_aborts[l];
      period[l] = lane_period[l];
      if (lanes[l]) begin
        lane_period[l] = 14.0;
        lane_burst[l] = 6;
      end
    end
    for (int l = 0; l < LANES; l++)
      while (lane_burst[l] > 0 || lane_position[l] != 0)
        @(posedge core_clk);
    lane_period = period;
    wait_lane_window(lane_frontier_high() + 1);
    expect_register(STATUS, 32'h00FF_FF00, 32'(lanes) << 8, "elastic overflow");
    write_register(STATUS_CLEAR, 32'h00FF_FF00);
    wait_lane_window(at + 8 + REJOIN_WINDOWS + 1);
    expect_register(STATUS, 32'h00FF_FF00 | ALL_LANES, ALL_LANES, "lanes back after an elastic overflow");
    for (int l = 0; l < LANES; l++)
      if (lanes[l] && lane_aborts[l] == aborts[l])
        report_error($sformatf("no window of lane %0d aborted after its elastic overflow", l));
  endtask

  // one lane stops until it is twenty words behind every other lane, so the deskew buffers of
  // the others overflow, and they later fall back by as much
  task automatic deskew_overflow(int lane);
    int at;
    int stop;
    logic [LANES-1:0] others;
    others = ALL_LANES & ~(1 << lane);
    stop = 0;
    for (int l = 0; l < LANES; l++)
      if (l != lane && lane_skew[l] + 20 - lane_skew[lane] > stop)
        stop = lane_skew[l] + 20 - lane_skew[lane];
    at = lane_frontier_low();
    mark(others, at - 1, at + 6 + REJOIN_WINDOWS, MAY_ABORT);
    mark(1 << lane, lane_window[lane] - 1, lane_window[lane] + 1, MAY_ABORT);
    mark_no_fail(at - 1, at + 6);
    lane_skew[lane] = lane_skew[lane] + stop;
    wait_lane_window(at + 3);
    expect_register(STATUS, 32'h00FF_FF00 | ALL_LANES, (32'(others) << 16) | (1 << lane), "deskew overflow");
    for (int l = 0; l < LANES; l++)
      if (others[l])
        lane_skew[l] = lane_skew[l] + stop;
    write_register(STATUS_CLEAR, 32'h00FF_FF00);
    wait_lane_window(at + 6 + REJOIN_WINDOWS + 1);
    expect_register(STATUS, 32'h00FF_FF00 | ALL_LANES, ALL_LANES, "lanes back after a deskew overflow");
  endtask

  // registers, lane enables and fail-log reads
  task automatic run_registers();
    logic [31:0] value;
    bit failed;
    int waits;
    int at;
    run_windows = 100;
    spread_lanes(3);
    fail_percent = 12;
    ready_percent = 80;
    start('1);
    expect_register(ID, 32'hFFFF_FFFF, {16'h5852, 8'(LANES), 8'h01}, "ID");
    expect_register(CONTROL, 32'h17F, CONTROL_RESET, "CONTROL reset value");
    expect_register(IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE reset value");
    expect_register(12'h0FC, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    write_register(12'h0FC, 32'hFFFF_FFFF);
    expect_register(12'h0FC, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
    write_register(IRQ_ENABLE, 32'h1);
    expect_register(IRQ_ENABLE, 32'h3, 32'h1, "IRQ_ENABLE");
    wait_lane_window(first_exact + 4);
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "all lanes active");
    expect_register(WINDOW, 32'h0, 32'h0, "WINDOW");

    // lane 2 left out for twenty windows
    write_register(CONTROL, LOG_ENABLE | lanes_except(1 << 2));
    expect_register(CONTROL, 32'h17F, LOG_ENABLE | lanes_except(1 << 2), "CONTROL");
    at = lane_frontier_low();
    mark(1 << 2, at - 1, at + 22, MAY_ABORT);
    mark(1 << 2, at + 3, at + 17, MUST_ABORT);
    wait_lane_window(at + 8);
    expect_register(STATUS, 32'h7F, lanes_except(1 << 2), "lane 2 out of the active set");
    wait_lane_window(at + 20);
    write_register(CONTROL, CONTROL_RESET);
    at = lane_frontier_low();
    mark(1 << 2, at - 1, at + REJOIN_WINDOWS, MAY_ABORT);
    wait_lane_window(at + REJOIN_WINDOWS + 2);

    // fail log and its interrupt
    if (fail_records > 0 && irq !== 1'b1)
      report_error("irq low with records in the fail log");
    ahb(1'b0, WINDOW, 32'h0, value, failed, waits);
    if (((int'(value[7:0]) - int'(wire_number(last_record_window))) & 255) > 3)
      report_error($sformatf("WINDOW reads %0d, last record was for %0d", value[7:0], wire_number(last_record_window)));
    fail_percent = 0;
    mark_no_fail(last_made + 1, MAX_WINDOWS - 1);
    wait_lane_window(last_made + 2);
    wait_cycles(200);
    drain_fail_log(fail_low_queue.size());
    wait_cycles(20);
    if (irq !== 1'b0)
      report_error("irq high with an empty fail log");
    expect_register(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS");

    // fail log off
    write_register(CONTROL, ALL_LANES);
    fail_percent = 30;
    wait_cycles(100);
    at = last_made + 2;
    for (int a = at; a < MAX_WINDOWS; a++)
      win_no_fail[a] = 1'b0;
    wait_lane_window(at + 10);
    forget_fail_records();
    expect_register(FAIL_COUNT, 32'h1FF, 32'h0, "fail log disabled");
    write_register(CONTROL, CONTROL_RESET);
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  // directed runs on the later review cases

  // one extra skip word before the next marker of each lane in the mask, once a frame, so that
  // those lanes fall back by as many words while keeping to one skip word between frames
  task automatic delay_lanes(logic [LANES-1:0] lanes, int words);
    for (int k = 0; k < words; k++) begin
      for (int l = 0; l < LANES; l++)
        if (lanes[l])
          lane_extra_skips[l] = 1;
      for (int l = 0; l < LANES; l++)
        while (lanes[l] && (lane_extra_skips[l] > 0 || lane_position[l] == 0))
          @(posedge core_clk);
    end
  endtask


  // bursts of skip words on lane 2 before the marker that closes a window
  task automatic run_skipburst();
    int sizes [4] = '{3, 6, 9, 11};
    int window;
    run_windows = 100;
    fail_percent = 10;
    // lane 2 closes every window last, one bit offset short of a word behind the others
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = 0;
    lane_offset[2] = 15;
    start('1);
    for (int b = 0; b < 4; b++) begin
      wait_lane_window(20 + 18*b);
      while (lane_position[2] < 4 || lane_position[2] > 12)
        @(posedge core_clk);
      window = lane_window[2];
      lane_extra_skips[2] = sizes[b];
      // each skip word delays the closing status by two cycles, so up to 8 keep it inside the 19
      // cycles after the release of the last slice, and 11 put it past them
      if (sizes[b] >= 11)
        mark(1 << 2, window, window, MUST_ABORT);
      else if (sizes[b] >= 9)
        mark(1 << 2, window, window, MAY_ABORT);
      $display("%0d skip words on lane 2 before the marker that closes window %0d", sizes[b], window);
      while (lane_extra_skips[2] > 0)
        @(posedge core_clk);
      delay_lanes(lanes_except(1 << 2), sizes[b]);
    end
    wait_lane_window(run_windows);
    wait_cycles(200);
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "all lanes active and no sticky error after the bursts");
  endtask

  // lane 3 fourteen words behind the others from the start, then eighteen, then back inside the
  // skew budget
  task automatic run_lag14();
    int at;
    run_windows = 90;
    lane_skew[3] = 14;
    mark(1 << 3, 0, 32, MAY_ABORT);
    // lane 3 leaves reset two frames after the others, so it is waiting and behind when it locks
    start(lanes_except(1 << 3));
    #(2.0 * FRAME_NS);
    @(negedge rx_clk[3]);
    rx_rst_n[3] = 1'b1;
    wait_lane_window(28);
    expect_register(STATUS, 32'h00FF_FF00, 32'h0, "no overflow with lane 3 fourteen words behind");
    read_register(STATUS, status_seen);
    $display("lane 3 fourteen words behind: STATUS lane active %h, %0d windows of lane 3 aborted", status_seen[6:0], lane_aborts[3]);

    // lane 3 reset while it falls back to eighteen words, more than its buffer holds, so it waits
    // behind at every frame start until an active buffer is full
    wait_lane_window(30);
    #1;
    away_from_edges();
    at = lane_window[3];
    rx_rst_n[3] = 1'b0;
    lane_extra_skips[3] = 4;
    mark(1 << 3, at + 1, 50, MUST_ABORT);
    repeat (20) @(posedge rx_clk[3]);
    @(negedge rx_clk[3]);
    rx_rst_n[3] = 1'b1;
    wait_lane_window(50);
    expect_register(STATUS, 32'h00FF_FF7F, lanes_except(1 << 3), "lane 3 out and no overflow with lane 3 eighteen words behind");

    // the others fall back by twelve words, one a frame, and lane 3 joins
    mark(1 << 3, 51, 64 + REJOIN_WINDOWS, MAY_ABORT);
    delay_lanes(lanes_except(1 << 3), 12);
    at = lane_frontier_low();
    if (at > 64)
      report_error($sformatf("lane 3 back in the skew budget at window %0d only", at));
    wait_lane_window(at + REJOIN_WINDOWS + 2);
    expect_register(STATUS, 32'h00FF_FF7F, ALL_LANES, "lane 3 joined, no overflow");
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  // lane 1 held in reset and lane 2's link down for forty windows, with X lists 24 windows ahead
  task automatic run_heldout();
    int at;
    run_windows = 80;
    spread_lanes(4);
    // records of nine words, the longest, and a ring that is never read fills its 28 slots within 28 windows
    x_density = 2;
    gap_percent = 0;
    for (int l = 0; l < LANES; l++)
      x_lead[l] = 24;
    // Dense records from reset on take 30 of the 34 beats of a frame with six lanes, which
    // leaves the lists behind the lanes for more than ten frames, so the first windows carry no X.
    for (int a = 0; a < first_exact; a++)
      win_no_x[a] = 1'b1;
    start('1);
    wait_lane_window(first_exact + 2);
    #1;
    away_from_edges();
    at = lane_frontier_low();
    rx_rst_n[1] = 1'b0;
    lane_down[2] = 1'b1;
    mark(32'b0110, at - 1, at + 1, MAY_ABORT);
    mark(32'b0110, at + 2, at + 40, MUST_ABORT);
    mark(32'b0110, at + 41, at + 41 + REJOIN_WINDOWS, MAY_ABORT);
    x_wait_longest = 0;
    wait_lane_window(at + 20);
    expect_register(STATUS, 32'h01FF_FF7F, lanes_except(32'b0110), "lanes 1 and 2 out");
    wait_lane_window(at + 40);

    // a beat waits only for its lane's staging buffer while every ring has room, and that frees a
    // beat every two cycles, so a longer wait means a full ring
    if (x_wait_longest > 8)
      report_error($sformatf("xpos_tready low for %0d cycles in a row while lanes were held out", x_wait_longest));
    $display("longest wait of an X-list beat while lanes 1 and 2 were out: %0d cycles", x_wait_longest);
    #1;
    away_from_edges();
    rx_rst_n[1] = 1'b1;
    lane_down[2] = 1'b0;
    wait_lane_window(at + 42 + REJOIN_WINDOWS);
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "lanes 1 and 2 back");
    wait_lane_window(run_windows);
    wait_cycles(200);
    if (x_wait_longest > 8)
      report_error($sformatf("xpos_tready low for %0d cycles in a row", x_wait_longest));
  endtask

  // lane 1's clock stopped under its reset, as the integration rule asks, and started again
  task automatic run_stoppedclk();
    int at;
    int back;
    run_windows = 70;
    spread_lanes(4);
    start('1);
    wait_lane_window(first_exact + 4);
    #1;
    away_from_edges();
    at = lane_window[1];
    rx_rst_n[1] = 1'b0;
    mark(1 << 1, at - 1, at, MAY_ABORT);
    mark(1 << 1, at + 1, at + 18, MUST_ABORT);
    repeat (3) @(posedge rx_clk[1]);
    @(negedge rx_clk[1]);
    lane_clock_stopped[1] = 1'b1;
    wait_lane_window(at + 12);
    expect_register(STATUS, 32'h01FF_FF7F, lanes_except(1 << 1), "lane 1 out while its clock is stopped");

    // the clock runs again with the reset held, and the lane sends the frames of the others
    wait_lane_window(at + 16);
    lane_next[1] = lane_frontier_high() + 1;
    lane_window[1] = lane_next[1] - 1;
    lane_position[1] = 0;
    lane_clock_stopped[1] = 1'b0;
    repeat (10) @(posedge rx_clk[1]);
    @(negedge rx_clk[1]);
    back = lane_window[1];
    mark(1 << 1, at + 1, back, MUST_ABORT);
    mark(1 << 1, back + 1, back + REJOIN_WINDOWS, MAY_ABORT);
    rx_rst_n[1] = 1'b1;
    wait_lane_window(back + REJOIN_WINDOWS + 2);
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "lane 1 back after its clock started again");
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  // power-up with hresetn released 400 core cycles after core_rst_n
  task automatic run_lateahb();
    int from;
    longint released;
    bit early;
    run_windows = 60;
    spread_lanes(6);
    lane_start_ns = $realtime + 40.0;
    for (int l = 0; l < LANES; l++) begin
      lane_bits[l] = 64'($urandom);
      lane_bit_count[l] = lane_offset[l];
    end
    #100;
    // the bench's own rule, tready up within 40 cycles of a core reset, counts from hresetn here
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = 64'h0FFF_FFFF_FFFF_FFFF;
    rx_rst_n = '1;

    // no configuration can arrive while the hclk side is in reset
    early = 1'b0;
    repeat (400) begin
      @(posedge core_clk);
      if (xpos_tready !== 1'b0 || esig_tready !== 1'b0)
        early = 1'b1;
    end
    if (early)
      report_error("xpos_tready or esig_tready not low before any configuration");
    if (records != 0)
      report_error("records before any configuration");
    @(posedge hclk);
    #1 hresetn = 1'b1;
    released = core_cycle;
    core_release_cycle = core_cycle;
    from = lane_frontier_low();
    // the lists and words of the windows that passed without a configuration are not sent, as
    // after a core reset, because with six lanes the stream needs more than ten frames to catch up
    for (int l = 0; l < LANES; l++) begin
      if (x_next[l] <= from)
        x_next[l] = from + 1;
      if (e_next[l] <= from)
        e_next[l] = from + 1;
    end
    mark(-1, 0, from + REJOIN_WINDOWS, MAY_ABORT);
    mark_gap(0, from + REJOIN_WINDOWS);
    while ((xpos_tready !== 1'b1 || esig_tready !== 1'b1) && core_cycle < released + 200)
      @(posedge core_clk);
    if (core_cycle > released + 40)
      report_error($sformatf("xpos_tready and esig_tready rose %0d cycles after hresetn", core_cycle - released));
    $display("xpos_tready and esig_tready rose %0d core cycles after hresetn, windows from %0d on are judged",
             core_cycle - released, from + REJOIN_WINDOWS + 1);
    expect_register(CONTROL, 32'h17F, CONTROL_RESET, "CONTROL after the late hclk reset");
    wait_lane_window(from + REJOIN_WINDOWS + 2);
    expect_register(STATUS, 32'h0FFF_FF7F, ALL_LANES, "lanes active after the late hclk reset");
    wait_lane_window(run_windows);
    wait_cycles(200);
    if (records < run_windows - from - REJOIN_WINDOWS - 4)
      report_error($sformatf("only %0d records after the late hclk reset", records));
  endtask

  // a configuration written before a core reset, with hresetn left alone, governs after it
  task automatic run_configfirst();
    int at;
    int failing;
    run_windows = 100;
    spread_lanes(4);
    fail_percent = 20;
    start('1);
    wait_lane_window(first_exact + 4);

    // lane 3 left out and the fail log off, well ahead of the core reset
    write_register(CONTROL, lanes_except(1 << 3));
    at = lane_frontier_low();
    mark(1 << 3, at - 1, at + 2, MAY_ABORT);
    mark(1 << 3, at + 3, at + 34, MUST_ABORT);
    wait_cycles(300);
    expect_register(STATUS, 32'h0400_007F, lanes_except(1 << 3), "lane 3 out before the core reset");
    core_reset(20);
    expect_register(CONTROL, 32'h17F, lanes_except(1 << 3), "CONTROL after the core reset");
    failing = fail_low_queue.size();
    wait_lane_window(at + 34);
    expect_register(STATUS, 32'h0C00_007F, lanes_except(1 << 3), "lane 3 still out after the core reset");
    expect_register(FAIL_COUNT, 32'h1FF, 32'h0, "fail log still off after the core reset");
    if (fail_low_queue.size() - failing < 3)
      report_error($sformatf("only %0d failing windows while the fail log was off", fail_low_queue.size() - failing));
    forget_fail_records();

    // both back
    write_register(CONTROL, CONTROL_RESET);
    at = lane_frontier_low();
    fail_optional_until = at + 3;
    mark(1 << 3, at - 1, at + REJOIN_WINDOWS, MAY_ABORT);
    wait_lane_window(at + REJOIN_WINDOWS + 2);
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "lane 3 back");
    wait_lane_window(run_windows);
    wait_cycles(200);
    drain_quiet_fail_log();
  endtask

  // after a core reset lane 3's first frame start comes 24 words after the others', past the
  // settle time, and the others start without it
  task automatic run_latestart();
    int at;
    run_windows = 80;
    fail_percent = 5;
    start('1);
    wait_lane_window(20);
    while (lane_position[0] != 10)
      @(posedge core_clk);
    at = lane_frontier_low();
    lane_extra_skips[3] = 24;
    #1;
    away_from_edges();
    core_rst_n = 1'b0;
    forget_fail_records();
    fail_optional_until = at + 3;
    sequence_restart = 1'b1;
    toggles = 0;
    mark(lanes_except(1 << 3), at - 1, at + 3, MAY_ABORT);
    mark_gap(at - 1, at + 2);
    mark_no_fail(at - 1, at + 3);
    mark(1 << 3, at - 1, at, MAY_ABORT);
    // lane 3 cannot join while it is more than sixteen words (its whole buffer) behind, which
    // lasts until the others have fallen back by seven
    mark(1 << 3, at + 1, at + 10, MUST_ABORT);
    mark(1 << 3, at + 11, at + 38, MAY_ABORT);
    #160;
    #1;
    away_from_edges();
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    wait_lane_window(at + 3);
    delay_lanes(lanes_except(1 << 3), 24);
    if (lane_frontier_low() > at + 38 - REJOIN_WINDOWS)
      report_error($sformatf("lane 3 back in the skew budget at window %0d only", lane_frontier_low()));
    wait_lane_window(run_windows);
    wait_cycles(200);
    for (int a = at + 3; a < at + 10; a++)
      if (!win_seen[a])
        report_error($sformatf("no record for window %0d, the others did not start without lane 3", a));
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "lane 3 joined after its late start");
  endtask

  // extra skip words before the marker of a window, set while the frame before it is sent
  task automatic skips_before(int lane, int window, int count);
    while (lane_window[lane] < window - 1 || (lane_window[lane] == window - 1 && lane_position[lane] < 2))
      @(posedge core_clk);
    if (lane_window[lane] != window - 1)
      report_error($sformatf("lane %0d sent window %0d before its skip words", lane, lane_window[lane]));
    lane_extra_skips[lane] = count;
  endtask

  // the even lanes lead the odd ones by 13 words, and before window W of each trial the odd lanes
  // fall back 7 more, so that the leaders hold all of W well before it starts. Lane 0 or lane 2
  // sends its next marker on time and overflows on that frame start, which it keeps and joins with
  // at W+1. The other leaders send 7 skip words first, so they are full and receive nothing when W
  // starts.
  task automatic run_rejoin();
    int lead;
    int burst;
    int window;
    int overflowing;
    run_windows = 56;
    fail_percent = 5;
    lead = 13;
    burst = 7;
    for (int l = 0; l < LANES; l++)
      lane_skew[l] = (l % 2 == 1) ? lead : 0;
    start('1);
    for (int trial = 0; trial < 4; trial++) begin
      window = 16 + 10*trial;
      overflowing = (trial % 2 == 0) ? 0 : 2;
      mark(1 << overflowing, window, window, MUST_ABORT);
      for (int l = 1; l < LANES; l += 2)
        skips_before(l, window, burst);
      for (int l = 0; l < LANES; l += 2)
        if (l != overflowing)
          skips_before(l, window + 1, burst);
      skips_before(overflowing, window + 2, burst);
      wait_lane_window(window + 4);
      expect_register(STATUS, 32'h00FF_FF7F, (32'h1 << (16 + overflowing)) | ALL_LANES,
                      $sformatf("lane %0d overflowed at window %0d and rejoined", overflowing, window + 1));
      write_register(STATUS_CLEAR, 32'h00FF_FF00);
    end
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  // expected words for lanes 1 and 2 sent at swept cycles around the compare's read of their slot
  localparam int RACE_FIRST = 24;
  localparam int RACE_SPAN = 26;
  localparam int RACE_EARLIEST = -24;

  int race_window [$];
  int race_lane [$];
  int race_offset [$];
  bit race_later [$];

  task automatic run_expectrace();
    int window;
    int offset;
    int lane;
    int index;
    // one entry per swept word, because Verilator 5.046 lets the queues of an array whose size is
    // not a power of two take each other's entries
    int seen_lane [$];
    int seen_offset [$];
    logic [1:0] seen_verdict [$];
    bit seen_later [$];
    int first_abort [LANES];
    int first_kept [LANES];
    bit order_broken;
    real predicted;
    real taken;
    run_windows = RACE_FIRST + 2 * RACE_SPAN + 128 + 6;
    fail_percent = 0;
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = 0;

    // the first span sends each window's own word late; the second sends the word of the window
    // 128 later, which shares the slot, and leaves the window itself without a word
    for (int j = 0; j < 2 * RACE_SPAN; j++) begin
      window = RACE_FIRST + j;
      for (int l = 1; l <= 2; l++) begin
        e_twin[window][l] = TWIN_OMIT;
        if (j < RACE_SPAN) begin
          mark(1 << l, window, window, MAY_ABORT);
        end else begin
          mark(1 << l, window, window, MUST_ABORT);
          e_twin[window + 128][l] = TWIN_OMIT;
          mark(1 << l, window + 128, window + 128, MAY_ABORT);
        end
      end
    end
    start('1);

    // the record of window W comes 68 cycles after that of W - 2 while no lane sends a skip word
    for (int j = 0; j < 2 * RACE_SPAN; j++) begin
      window = RACE_FIRST + j;
      offset = RACE_EARLIEST + (j % RACE_SPAN);
      while (!win_seen[window - 2])
        @(posedge core_clk);
      predicted = win_beat0_ns[window - 2] + 68.0 * core_period;
      for (int l = 1; l <= 2; l++) begin
        int target;
        target = (j < RACE_SPAN) ? window : window + 128;
        ensure_window(target);
        e_timed_ns.push_back(predicted + (offset + l - 1) * core_period);
        e_timed_dest.push_back(3'(l));
        e_timed_data.push_back({wire_number(target), win_rows[target][l]});
        race_window.push_back(window);
        race_lane.push_back(l);
        race_later.push_back(j >= RACE_SPAN);
      end
    end
    wait_lane_window(run_windows);
    wait_cycles(200);

    // offsets from the edge that saw the window's first result beat, as the words were taken
    if (e_timed_taken_ns.size() != race_window.size())
      report_error($sformatf("%0d timed expected words taken of %0d", e_timed_taken_ns.size(), race_window.size()));
    for (int i = 0; i < race_window.size() && i < e_timed_taken_ns.size(); i++) begin
      window = race_window[i];
      lane = race_lane[i];
      index = race_later[i] ? window + 128 : window;
      if (!win_seen[window] || !win_seen[index]) begin
        report_error($sformatf("no record for window %0d or %0d of the swept words", window, index));
        continue;
      end
      taken = e_timed_taken_ns[i];
      seen_lane.push_back(lane);
      seen_offset.push_back(int'($floor((taken - win_beat0_ns[window]) / core_period + 0.5)));
      seen_verdict.push_back(win_seen_verdict[index][lane]);
      seen_later.push_back(race_later[i]);
    end

    // a word taken before the read is used, one taken in the read's cycle or later is not, and the
    // word of the later window stays in its slot from that same cycle on
    for (int l = 1; l <= 2; l++) begin
      first_abort[l] = 1000;
      first_kept[l] = 1000;
      for (int i = 0; i < seen_offset.size(); i++) begin
        if (seen_lane[i] != l)
          continue;
        if (!seen_later[i] && seen_verdict[i] == VERDICT_ABORTED && seen_offset[i] < first_abort[l])
          first_abort[l] = seen_offset[i];
        if (seen_later[i] && seen_verdict[i] != VERDICT_ABORTED && seen_offset[i] < first_kept[l])
          first_kept[l] = seen_offset[i];
      end
      order_broken = 1'b0;
      for (int i = 0; i < seen_offset.size(); i++) begin
        if (seen_lane[i] != l)
          continue;
        if (!seen_later[i] && ((seen_offset[i] < first_abort[l]) == (seen_verdict[i] == VERDICT_ABORTED)))
          order_broken = 1'b1;
        if (seen_later[i] && ((seen_offset[i] < first_kept[l]) != (seen_verdict[i] == VERDICT_ABORTED)))
          order_broken = 1'b1;
      end
      if (order_broken)
        report_error($sformatf("lane %0d: verdicts do not change once, at one cycle, over the swept offsets", l));
      if (first_abort[l] == 1000 || first_abort[l] <= RACE_EARLIEST + l - 1)
        report_error($sformatf("lane %0d: the swept offsets did not reach across the read of the slot", l));
      if (first_kept[l] != first_abort[l])
        report_error($sformatf("lane %0d: a word taken at offset %0d missed the read, but the slot kept words from offset %0d only",
                        l, first_abort[l], first_kept[l]));
      $display("lane %0d: the compare reads its slot %0d cycles before the edge that sees the first result beat; a word taken then is missed and kept",
               l, -first_abort[l]);
      for (int i = 0; i < seen_offset.size(); i++)
        if (seen_lane[i] == l)
          $display("lane %0d offset %0d %s verdict %0d", l, seen_offset[i], seen_later[i] ? "later window" : "own window",
                   seen_verdict[i]);
    end
  endtask

  // every domain on scan_clk in test mode, a short shift, then func again from a reset
  bit scan_lanes_running;

  task automatic run_testmode();
    logic [31:0] value;
    bit failed;
    int waits;
    int reads;
    run_windows = 40;
    core_clock_stopped = 1'b1;
    hclk_stopped = 1'b1;
    for (int l = 0; l < LANES; l++)
      lane_clock_stopped[l] = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    ahb_on_scan_clock = 1'b1;
    scan_clock_running = 1'b1;
    repeat (4) @(negedge scan_clk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0)
      report_error($sformatf("test mode, hresetn low: hreadyout %b hresp %b hrdata %h irq %b", hreadyout, hresp, hrdata, irq));

    // the functional clocks stay low, so whatever answers runs on scan_clk
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    @(posedge scan_clk);
    #1 hresetn = 1'b1;
    ahb(1'b0, ID, 32'h0, value, failed, waits);
    if (failed || value !== {16'h5852, 8'(LANES), 8'h01} || waits > 2)
      report_error($sformatf("test mode: ID in the first cycle after hresetn reads %h, error %b, %0d wait states", value, failed, waits));
    write_register(IRQ_ENABLE, 32'h2);
    expect_register(IRQ_ENABLE, 32'h3, 32'h2, "test mode: IRQ_ENABLE");
    reads = 0;
    do begin
      ahb(1'b0, STATUS, 32'h0, value, failed, waits);
      reads++;
    end while ((failed || value[27:26] != 2'b00) && reads < 40);
    if (failed || value[27:26] != 2'b00)
      report_error($sformatf("test mode: STATUS %h, error %b, configuration and status never crossed", value, failed));
    if (xpos_tready !== 1'b1 || esig_tready !== 1'b1)
      report_error("test mode: xpos_tready or esig_tready low after the configuration arrived");

    // frames on scan_clk, a marker, sixteen data words and seventeen skip words, so that the core
    // reads the words as fast as they come
    scan_lanes_running = 1'b1;
    fork
      begin
        int word;
        int number;
        word = 0;
        number = 16;
        while (scan_lanes_running) begin
          @(negedge scan_clk);
          for (int l = 0; l < LANES; l++)
            lane_word[l] = (word == 0) ? {MARKER_PATTERN, 8'(number)} : (word <= 16) ? 16'($urandom) : SKIP_WORD;
          word++;
          if (word == 34) begin
            word = 0;
            number++;
          end
        end
      end
    join_none
    reads = 0;
    do begin
      repeat (34) @(negedge scan_clk);
      read_register(STATUS, value);
      reads++;
    end while (value[LANES-1:0] != ALL_LANES && reads < 12);
    if (value[LANES-1:0] != ALL_LANES || value[23:8] != 0)
      report_error($sformatf("test mode: lanes on scan_clk give STATUS %h", value));
    scan_lanes_running = 1'b0;

    // a few shift cycles with the resets held high
    @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (8) begin
      scan_in = 16'($urandom);
      @(negedge scan_clk);
    end
    scan_en = 1'b0;
    scan_in = '0;

    // func again, every domain reset, since a shift keeps no state
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    test_mode = 1'b0;
    scan_clock_running = 1'b0;
    ahb_on_scan_clock = 1'b0;
    core_clock_stopped = 1'b0;
    hclk_stopped = 1'b0;
    for (int l = 0; l < LANES; l++)
      lane_clock_stopped[l] = 1'b0;
    #200;
    if (scan_out !== 16'h0)
      report_error($sformatf("scan_out %h in func", scan_out));
    start('1);
    wait_lane_window(run_windows);
    wait_cycles(200);
    if (scan_out !== 16'h0)
      report_error($sformatf("scan_out %h in func", scan_out));
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "func after test mode");
  endtask

  // reset cases that need one lane in a given place

  // lane 0 leads the others by six words and is reset in the middle of a frame, so that its frames
  // start at another slot of its deskew buffer after it rejoins
  task automatic run_leadreset();
    run_windows = 50;
    fail_percent = 5;
    for (int l = 1; l < LANES; l++)
      lane_skew[l] = 6;
    start('1);
    wait_lane_window(first_exact + 4);
    while (lane_position[0] != 8)
      @(posedge core_clk);
    lane_reset(0, 25);
    wait_lane_window(run_windows);
    wait_cycles(200);
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "lane 0 back after its reset while leading");
  endtask

  // Lane 0 sends two frames back to back at twice the line rate while the core is held in reset.
  // The rx side writes nothing until the reset has ended, so the lane keeps its alignment and is
  // judged with the others from the second window after the reset.
  task automatic run_coreburst();
    int first;
    run_windows = 50;
    fail_percent = 5;
    start('1);
    wait_lane_window(first_exact + 4);
    while (lane_position[0] != 8)
      @(posedge core_clk);

    // core reset, then the burst from lane 0's next frame boundary
    first = lane_next[0] + 2;
    #1;
    away_from_edges();
    core_rst_n = 1'b0;
    mark(-1, first - 6, first, MAY_ABORT);
    mark_gap(first - 6, first - 1);
    forget_fail_records();
    fail_optional_until = first;
    sequence_restart = 1'b1;
    toggles = 0;
    while (lane_position[0] != 0)
      @(posedge core_clk);
    lane_period[0] = WORD_NS / 2.0;
    lane_burst[0] = 2;
    while (lane_burst[0] > 0 || lane_position[0] != 0)
      @(posedge core_clk);
    lane_period[0] = WORD_NS;

    // released as the other lanes start the second of those frames, with no lists or words sent
    // for the windows that the reset covered
    while (lane_window[LANES - 1] < first - 1 || lane_position[LANES - 1] < 1)
      @(posedge core_clk);
    for (int l = 0; l < LANES; l++) begin
      x_next[l] = first;
      e_next[l] = first;
    end
    #1;
    away_from_edges();
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    wait_lane_window(run_windows);
    wait_cycles(200);
    expect_register(STATUS, 32'h01FF_FF7F, ALL_LANES, "lane 0 aligned through the core reset, no elastic overflow");
  endtask

  // every lane clock moved to one phase, rising 7 ns after a rising edge of core_clk, while the
  // lanes are in reset
  task automatic align_lane_clocks();
    real target;
    real shift;
    @(posedge core_clk);
    target = $realtime + 7.0;
    for (int l = 0; l < LANES; l++) begin
      @(posedge rx_clk[l]);
      shift = target - $realtime;
      while (shift < 0.0)
        shift = shift + lane_period[l];
      while (shift >= lane_period[l])
        shift = shift - lane_period[l];
      #1 lane_phase_shift[l] = shift;
    end
    #(3.0 * WORD_NS);
  endtask

  // The lanes run on one phase and bit offset, and every lane but lane 0 is reset at one instant
  // around the closing marker of window W, which comes after a skip word. Each trial resets them
  // one core cycle later. Lanes reset alike must get the same kind of verdict for W, aborted while
  // the reset catches W or its closing status, and judged after that.
  localparam int CLOSE_TRIALS = 10;
  localparam int CLOSE_FIRST_CYCLE = 8;

  task automatic run_closerace();
    int window;
    int aborted;
    int judged;
    int first_judged;
    bit order_broken;
    real at;
    logic [LANES-1:0] reset_lanes;
    run_windows = 20 + 8 * CLOSE_TRIALS + 4;
    fail_percent = 5;
    reset_lanes = lanes_except(1);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = 0;
    align_lane_clocks();
    start('1);

    for (int trial = 0; trial < CLOSE_TRIALS; trial++) begin
      window = 20 + 8 * trial;
      mark(reset_lanes, window, window + REJOIN_WINDOWS, MAY_ABORT);
      for (int l = 0; l < LANES; l++)
        skips_before(l, window + 1, 1);
      while (win_last_ns[window] == 0.0)
        @(posedge core_clk);
      // the last word is sampled 7 ns after a rising core edge, so the reset falls 2.5 ns after one
      at = win_last_ns[window] + 5.5 + (CLOSE_FIRST_CYCLE + trial) * core_period;
      #(at - $realtime);
      for (int l = 0; l < LANES; l++)
        if (reset_lanes[l])
          rx_rst_n[l] = 1'b0;
      repeat (15) @(posedge rx_clk[1]);
      @(negedge rx_clk[1]);
      for (int l = 0; l < LANES; l++)
        rx_rst_n[l] = 1'b1;
    end
    wait_lane_window(run_windows);
    wait_cycles(200);

    first_judged = -1;
    order_broken = 1'b0;
    for (int trial = 0; trial < CLOSE_TRIALS; trial++) begin
      window = 20 + 8 * trial;
      if (!win_seen[window]) begin
        report_error($sformatf("no record for window %0d, although lane 0 stayed in the active set", window));
        continue;
      end
      aborted = 0;
      judged = 0;
      for (int l = 0; l < LANES; l++) begin
        if (reset_lanes[l] && win_seen_verdict[window][l] == VERDICT_ABORTED)
          aborted++;
        else if (reset_lanes[l])
          judged++;
      end
      $display("lanes reset %0d cycles after the last word of window %0d: %0d aborted, %0d judged", CLOSE_FIRST_CYCLE + trial, window,
               aborted, judged);
      if (aborted != 0 && judged != 0)
        report_error($sformatf("window %0d: lanes reset alike got different kinds of verdict", window));
      if (judged != 0 && first_judged < 0)
        first_judged = trial;
      if (aborted != 0 && first_judged >= 0)
        order_broken = 1'b1;
    end
    if (first_judged <= 0 || order_broken)
      report_error($sformatf("the trials did not go from aborted to judged once (first judged %0d)", first_judged));
  endtask

  // every lane reset at once

  // Window that the active set has started and not finished when every lane is reset at reset_ns,
  // or -1 when the reset falls too near a release to tell. A word's slices leave the deskew buffers
  // 10 to 13 core cycles after the edge that samples it at the latest lane's pins, and a lane reset
  // takes the lane out of the set within 3 cycles. The last word of the window itself has not been
  // sent yet, so its time is taken from the first.
  function automatic int window_emptied(int window, real reset_ns);
    real first_ns;
    real last_ns;
    for (int a = window; a >= window - 1 && a >= 0; a--) begin
      first_ns = win_first_ns[a] + 12.0 * core_period;
      last_ns = ((a == window) ? win_first_ns[a] + 15.0 * WORD_NS : win_last_ns[a]) + 11.0 * core_period;
      if (reset_ns - core_period > first_ns && reset_ns + 4.0 * core_period < last_ns)
        return a;
    end
    return -1;
  endfunction

  // Waits until every lane has put its first data word of the window on its pins, then until the
  // given time after the edge that samples the latest of them. A word is driven half a lane cycle
  // before it is sampled, so the core edge that sees it comes no later than that edge.
  task automatic wait_first_word(int window, real after_ns);
    bit sent;
    do begin
      @(posedge core_clk);
      sent = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (lane_window[l] < window || (lane_window[l] == window && lane_position[l] == 1))
          sent = 1'b0;
    end while (!sent);
    if (win_first_ns[window] + after_ns > $realtime)
      #(win_first_ns[window] + after_ns - $realtime);
  endtask

  // the latest window whose first data word every lane has sent
  function automatic int first_word_window();
    int low;
    int window;
    low = MAX_WINDOWS;
    for (int l = 0; l < LANES; l++) begin
      window = (lane_position[l] == 1) ? lane_window[l] - 1 : lane_window[l];
      if (window < low)
        low = window;
    end
    return low;
  endfunction

  // every lane reset at once, giving the window left unfinished
  task automatic reset_every_lane(input int window, output int emptied, output longint reset_cycle);
    away_from_edges();
    emptied = window_emptied(window, $realtime);
    if (emptied < 0) begin
      report_error($sformatf("reset %.1f ns after the first word of window %0d is too near a release to predict",
                      $realtime - win_first_ns[window], window));
      emptied = window;
    end
    win_emptied[emptied] = 1'b1;
    mark(ALL_LANES, emptied, emptied, MUST_ABORT);
    rx_rst_n = '0;
    reset_cycle = core_cycle;
  endtask

  // The record of the unfinished window takes the next sequence number after eight records in a
  // row, and leaves a few cycles after the set empties, or right after the record of the window
  // before it when that one is still on its way. Returns whether it was.
  function automatic bit check_emptied(int emptied, longint reset_cycle);
    longint latest;
    bit behind;
    string note;
    if (!win_seen[emptied]) begin
      report_error($sformatf("window %0d: no record, although the active set released its first slice and emptied before its last",
                      emptied));
      return 1'b0;
    end
    for (int k = 1; k <= 8; k++)
      if (!win_seen[emptied - k] || win_sequence[emptied - k] != win_sequence[emptied] - 8'(k))
        report_error($sformatf("window %0d: record %0d before the unfinished window %0d missing or out of sequence",
                        emptied - k, k, emptied));
    behind = win_seen[emptied - 1] && win_beat0_cycle[emptied - 1] > reset_cycle + 3;
    latest = behind ? win_beat0_cycle[emptied - 1] + RECORD_BEATS + 3 : reset_cycle + 10;
    if (win_beat0_cycle[emptied] > latest)
      report_error($sformatf("window %0d: record of the unfinished window %0d cycles after the lanes were reset",
                      emptied, win_beat0_cycle[emptied] - reset_cycle));
    note = behind ? ", which was still on its way" : "";
    $display("window %0d left unfinished: sequence number %0d after %0d, record %0d cycles after the reset, %0d after the record before it%s",
             emptied, win_sequence[emptied], win_sequence[emptied - 1], win_beat0_cycle[emptied] - reset_cycle,
             win_beat0_cycle[emptied] - win_beat0_cycle[emptied - 1], note);
    return behind;
  endfunction

  // Every lane is reset while a window is in progress, at points from a few ns to 350 ns after the
  // latest lane's first data word, held 3 us and released. The unfinished window gets a record in
  // which every lane is aborted, and the lanes form a new active set.
  localparam int EMPTY_TRIALS = 6;
  localparam int EMPTY_SPACING = 24;

  task automatic run_emptyset();
    int offsets [EMPTY_TRIALS] = '{318, 150, 5, 200, 250, 350};
    int window;
    int emptied;
    int released;
    int behind;
    longint reset_cycle;
    run_windows = EMPTY_SPACING * (EMPTY_TRIALS + 1) + 4;
    spread_lanes(3);
    // the new sets start with a backlog, so no latency is taken from the lane pins
    latency_from = MAX_WINDOWS;
    start('1);
    behind = 0;
    for (int trial = 0; trial < EMPTY_TRIALS; trial++) begin
      window = EMPTY_SPACING * (trial + 1);
      wait_first_word(window, offsets[trial]);
      reset_every_lane(window, emptied, reset_cycle);
      if (emptied == window - 1)
        mark_gap(window, window);
      #3000;
      away_from_edges();
      rx_rst_n = '1;
      released = lane_frontier_high();
      mark(ALL_LANES, emptied + 1, released + REJOIN_WINDOWS, MAY_ABORT);
      mark_gap(emptied + 1, released + REJOIN_WINDOWS);
      wait_lane_window(released + REJOIN_WINDOWS + 2);
      $display("lanes reset %0d ns after the first word of window %0d", offsets[trial], window);
      behind += check_emptied(emptied, reset_cycle);
      if (emptied == window - 1 && win_seen[window])
        report_error($sformatf("record for window %0d, whose first slice was never released", window));
    end
    wait_lane_window(run_windows);
    wait_cycles(200);
    if (behind == 0)
      report_error("no trial emptied the set while the record of the window before was on its way");
    expect_register(STATUS, 32'h0100_0000, 32'h0, "no record dropped");
    expect_register(DROPPED, 32'hFFFF, 32'h0, "no record dropped");
  endtask

  // Every lane is held in reset for 150 windows while the X lists, paced on the result records,
  // stand 24 windows ahead in the rings, and the lanes go on sending frames. The rings drain while
  // no set runs, so the lists sent after the lanes return go in at once and each lane is judged
  // with its own list.
  localparam int DOWN_LAST_KEPT = 40;
  localparam int DOWN_WINDOWS = 150;
  localparam int DOWN_CATCH_UP = 6;
  // a beat waits only for its lane's staging buffer while every ring has room
  localparam int DOWN_READY_LOW = 8;

  // Dense records take 5 beats a lane, 30 of the 34 beats of a frame with six lanes, so the sender
  // gains little on the lanes. The first windows carry no X, which lets it reach 24 windows ahead
  // before the lanes go down, and the windows made after that carry few, which lets it catch up
  // within a few windows of the new set.
  localparam int DOWN_DENSE_FROM = 30;

  task automatic run_alldown();
    int window;
    int emptied;
    int at;
    int released;
    int first_new;
    int judged_from;
    int last;
    int own;
    longint reset_cycle;
    run_windows = DOWN_LAST_KEPT + 256 + 14;
    spread_lanes(4);
    latency_from = MAX_WINDOWS;
    x_density = 2;
    gap_percent = 0;
    fail_percent = 0;
    x_pace_records = 1'b1;
    ring_model_on = 1'b1;
    for (int l = 0; l < LANES; l++)
      x_lead[l] = 24;
    for (int a = 0; a < DOWN_DENSE_FROM; a++)
      win_no_x[a] = 1'b1;
    start('1);

    // the lanes go down as the record of the last window kept leaves
    while (!(beat0_seen && beat0_number == wire_number(DOWN_LAST_KEPT)))
      @(posedge core_clk);
    #1;
    window = first_word_window();
    at = lane_frontier_low();
    reset_every_lane(window, emptied, reset_cycle);
    ring_set_down = 1'b1;
    x_low_longest = 0;
    x_density = 1;
    $display("every lane reset at window %0d with X lists up to window %0d sent", emptied, x_next[0] - 1);
    wait_lane_window(at + DOWN_WINDOWS);
    away_from_edges();
    rx_rst_n = '1;
    released = lane_frontier_high();
    mark(ALL_LANES, emptied + 1, released + REJOIN_WINDOWS, MAY_ABORT);
    mark_gap(emptied + 1, released + REJOIN_WINDOWS);

    while (last_record_window <= emptied)
      @(posedge core_clk);
    first_new = last_record_window;
    ring_set_down = 1'b0;
    wait_lane_window(run_windows);
    wait_cycles(200);
    void'(check_emptied(emptied, reset_cycle));

    // xpos_tready
    $display("xpos_tready low for at most %0d cycles in a row after the lanes went down, model rings up to %0d records",
             x_low_longest, ring_model_records);
    if (ring_model_records > RING_SLOTS - 1)
      report_error($sformatf("model: a ring holds %0d records, which leaves no slot for the next", ring_model_records));
    if (x_low_longest > DOWN_READY_LOW)
      report_error($sformatf("xpos_tready low for %0d cycles in a row after every lane was down", x_low_longest));

    // verdicts and X lists of the new set
    last = last_record_window;
    judged_from = last + 1;
    own = 0;
    for (int a = last; a >= first_new; a--) begin
      bit judged;
      judged = win_seen[a];
      for (int l = 0; l < LANES && judged; l++)
        if (win_seen_verdict[a][l] != VERDICT_PASS)
          judged = 1'b0;
      if (!judged)
        break;
      judged_from = a;
    end
    for (int a = first_new; a <= last; a++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!win_seen[a] || win_seen_verdict[a][l] == VERDICT_ABORTED)
          continue;
        if (win_seen_verdict[a][l] != VERDICT_PASS)
          report_error($sformatf("window %0d lane %0d: verdict %0d on data that match", a, l, win_seen_verdict[a][l]));
        if (win_fields[a][l][47:24] == win_free[a][l] && win_fields[a][l][55:48] == win_mask[a][l] &&
            (win_fields[a][l][23:0] & win_free[a][l]) == (win_signature[a][l] & win_free[a][l]))
          own++;
        else
          report_error($sformatf("window %0d lane %0d: judged with an X list other than its own", a, l));
      end
    end
    $display("new set from window %0d (%0d after the reset), every lane judged from window %0d, %0d lane windows with their own lists",
             first_new, first_new - emptied, judged_from, own);
    if (judged_from > first_new + DOWN_CATCH_UP)
      report_error($sformatf("lanes judged again from window %0d only, %0d windows into the new set", judged_from,
                      judged_from - first_new));
  endtask

  // long outages of every lane

  // The X lists go on with the lanes' frames while every lane is down, so the rings must let go of
  // the records of the windows that pass. A new set is then judged from its first window, each lane
  // with its own list.
  localparam int OUTAGE_JUDGED = 35;

  // every lane of the first windows of a new set judged, with the verdict, X-free rows and mask of
  // its own window
  function automatic void check_new_set(int first, string what);
    int aborted;
    int aborted_first;
    int other;
    int judged;
    aborted = 0;
    aborted_first = 0;
    other = 0;
    judged = 0;
    for (int a = first; a < first + OUTAGE_JUDGED; a++) begin
      if (!win_seen[a]) begin
        report_error($sformatf("%s: no record for window %0d of the new set", what, a));
        continue;
      end
      for (int l = 0; l < LANES; l++) begin
        if (win_seen_verdict[a][l] == VERDICT_ABORTED) begin
          aborted++;
          if (a == first)
            aborted_first++;
          report_error($sformatf("%s: window %0d lane %0d aborted, %0d windows into the new set", what, a, l, a - first));
        end else if (win_fields[a][l][47:24] != win_free[a][l] || win_fields[a][l][55:48] != win_mask[a][l] ||
                     (win_fields[a][l][23:0] & win_free[a][l]) != (win_signature[a][l] & win_free[a][l])) begin
          other++;
          report_error($sformatf("%s: window %0d lane %0d judged with an X list other than its own", what, a, l));
        end else if (win_seen_verdict[a][l] != win_verdict[a][l]) begin
          report_error($sformatf("%s: window %0d lane %0d verdict %0d, expected %0d", what, a, l, win_seen_verdict[a][l],
                          win_verdict[a][l]));
        end else begin
          judged++;
        end
      end
    end
    $display("%s: new set from window %0d, of %0d lane windows %0d judged with their own lists, %0d aborted (%0d in the first window), %0d with another list",
             what, first, OUTAGE_JUDGED * LANES, judged, aborted, aborted_first, other);
  endfunction

  // The sender's own rule, each record of the new set accepted before the window ahead of it starts,
  // which is taken as the tenth core edge after the latest lane's first data word. A record sent late
  // would excuse an aborted window. The windows before ruled are held to the latest lane's first data
  // word of their own, because the window before them never starts.
  function automatic void check_list_deadline(int first, int ruled);
    int late;
    real margin;
    real least;
    late = 0;
    least = 1.0e9;
    for (int a = first; a < first + OUTAGE_JUDGED; a++) begin
      for (int l = 0; l < LANES; l++) begin
        if (a < ruled)
          margin = win_first_ns[a] - x_taken_ns[a][l];
        else
          margin = win_first_ns[a - 1] + 10.0 * core_period - x_taken_ns[a][l];
        if (x_taken_ns[a][l] == 0.0 || margin <= 0.0) begin
          late++;
          report_error($sformatf("window %0d lane %0d: X-list record taken %.1f ns after %s", a, l, -margin,
                          (a < ruled) ? "the window's own first data word" : "the window before it started"));
        end else if (margin < least) begin
          least = margin;
        end
      end
    end
    $display("X-list records of the new set taken at least %.1f ns before the window ahead of them started, %0d late", least, late);
  endfunction

  // a beat waits only for its lane's staging buffer while every ring has room
  function automatic void check_ready_while_down(string what);
    $display("%s: xpos_tready low for at most %0d cycles in a row while every lane was down, model rings up to %0d records",
             what, x_low_longest, ring_model_records);
    if (x_low_longest > DOWN_READY_LOW)
      report_error($sformatf("%s: xpos_tready low for %0d cycles in a row while every lane was down", what, x_low_longest));
  endfunction

  // Every lane is released inside one frame, clear of every lane's markers, so that all lanes see
  // the same markers. A lane released between the earliest and the latest lane's marker locks a
  // window late. So does a lane whose first frame after the reset carries a data word with the
  // marker pattern, since that word replaces a candidate that has seen one marker, so the release
  // waits for a frame after which no lane sends one.
  function automatic bit false_marker(int window, int lane);
    for (int k = 0; k < 16; k++)
      if (win_slices[window][lane][16*k + 8 +: 8] == MARKER_PATTERN)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_mid_frame();
    bit clear;
    do begin
      @(posedge core_clk);
      clear = 1'b1;
      ensure_window(lane_window[0] + 1);
      for (int l = 0; l < LANES; l++)
        if (lane_window[l] != lane_window[0] || lane_position[l] < 4 || lane_position[l] > 12 ||
            false_marker(lane_window[0] + 1, l))
          clear = 1'b0;
    end while (!clear);
  endtask

  // the lanes come back, and the new set's first window once it has a record
  task automatic release_every_lane(input int emptied, output int first_new);
    int released;
    wait_mid_frame();
    #1;
    away_from_edges();
    rx_rst_n = '1;
    released = lane_frontier_high();
    mark(ALL_LANES, emptied + 1, released + REJOIN_WINDOWS, MAY_ABORT);
    mark_gap(emptied + 1, released + REJOIN_WINDOWS);
    while (last_record_window <= emptied)
      @(posedge core_clk);
    first_new = last_record_window;
    ring_set_down = 1'b0;
  endtask

  // core reset of 150 to 450 ns while the lanes are down, and the configuration sent again
  task automatic short_core_reset(real length_ns);
    #1;
    away_from_edges();
    core_rst_n = 1'b0;
    forget_fail_records();
    sequence_restart = 1'b1;
    toggles = 0;
    #(length_ns - 10.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    write_register(CONTROL, CONTROL_RESET);
  endtask

  // Steady traffic with the X lists 20 to 24 windows ahead of the lanes. Every lane is reset at once,
  // the core 2 to 6 windows later, and the lanes stay in reset for 150 to 250 windows more while
  // both stream senders go on with the windows after the one being delivered.
  localparam int CORE_TRIALS = 3;

  task automatic run_downcore();
    int outage [CORE_TRIALS] = '{157, 226, 249};
    int offsets [3] = '{150, 200, 250};
    int window;
    int emptied;
    int first_new;
    int lead;
    int at;
    longint reset_cycle;
    run_windows = 40;
    for (int trial = 0; trial < CORE_TRIALS; trial++)
      run_windows += outage[trial] + 80;
    spread_lanes(5);
    latency_from = MAX_WINDOWS;
    ring_model_on = 1'b1;
    start('1);
    window = first_exact + 12;
    for (int trial = 0; trial < CORE_TRIALS; trial++) begin
      lead = 20 + random_below(5);
      for (int l = 0; l < LANES; l++)
        x_lead[l] = lead;
      wait_first_word(window, offsets[random_below(3)]);
      reset_every_lane(window, emptied, reset_cycle);
      ring_set_down = 1'b1;
      x_low_longest = 0;
      at = lane_frontier_low();

      wait_lane_window(at + 2 + random_below(5));
      short_core_reset(160.0 + random_below(291));
      wait_lane_window(lane_frontier_low() + outage[trial]);
      check_ready_while_down($sformatf("outage of %0d windows across a core reset", outage[trial]));
      release_every_lane(emptied, first_new);
      wait_lane_window(first_new + OUTAGE_JUDGED + 2);
      wait_cycles(200);
      void'(check_emptied(emptied, reset_cycle));
      check_new_set(first_new, $sformatf("lists %0d ahead, core reset, %0d windows down", lead, outage[trial]));
      window = first_new + OUTAGE_JUDGED + 12;
    end
    wait_lane_window(run_windows);
    wait_cycles(200);
  endtask

  // a trial of a test from a reset of every domain, with its own seed, window numbers and bit offsets
  task automatic restart_trial(int trial_seed);
    finish_test();
    restart_bench();
    configure();
    void'($urandom(trial_seed));
    window_base = 200 + random_below(56);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = random_below(16);
  endtask

  // From power-up every lane stays in reset for 150 to 250 windows while the X lists go on up to 24
  // windows ahead of the lanes' frames, each trial from its own power-up.
  localparam int START_TRIALS = 3;

  task automatic run_downstart();
    int outage [START_TRIALS] = '{152, 221, 246};
    int first_new;
    int first_seed;
    first_seed = seed;
    for (int trial = 0; trial < START_TRIALS; trial++) begin
      if (trial > 0)
        restart_trial(first_seed + trial);
      run_windows = outage[trial] + OUTAGE_JUDGED + 30;
      spread_lanes(5);
      latency_from = MAX_WINDOWS;
      ring_model_on = 1'b1;
      ring_set_down = 1'b1;
      for (int l = 0; l < LANES; l++)
        x_lead[l] = 24;
      start('0);
      x_low_longest = 0;
      wait_lane_window(outage[trial]);
      check_ready_while_down($sformatf("outage of %0d windows from power-up", outage[trial]));
      release_every_lane(-1, first_new);
      wait_lane_window(first_new + OUTAGE_JUDGED + 2);
      wait_cycles(200);
      check_new_set(first_new, $sformatf("%0d windows down from power-up", outage[trial]));
    end
  endtask

  // every lane's clock at one rate, frames back to back, and skew under 3 words
  task automatic even_lanes(real ppm);
    for (int l = 0; l < LANES; l++) begin
      lane_period[l] = WORD_NS / (1.0 + ppm * 1.0e-6);
      lane_skew[l] = random_below(3);
    end
    frame_ns = 17.0 * lane_period[0] - 0.05;
  endtask

  // outages of the slow and the fast lane run, in windows (2.0 and 1.0 ms)
  localparam int SLOW_OUTAGE = 6000;
  localparam int FAST_OUTAGE = 3000;

  // Every lane 200 ppm slow (+lane_ppm sets another rate), the X-list records of a window sent as the
  // latest lane starts the window before it, and expected words 2 to 20 windows ahead. Records of one
  // beat let all lanes' records meet that deadline. Every lane is reset 140 ns after the latest lane's
  // first data word of window 14, held for the long outage and released.
  task automatic run_downslow();
    real ppm;
    string what;
    int outage;
    int emptied;
    int first_new;
    longint reset_cycle;
    outage = SLOW_OUTAGE;
    void'($value$plusargs("down_windows=%d", outage));
    ppm = -200.0;
    void'($value$plusargs("lane_ppm=%f", ppm));
    what = $sformatf("%0d windows down, lanes at %0.0f ppm", outage, ppm);
    run_windows = 14 + outage + OUTAGE_JUDGED + 30;
    even_lanes(ppm);
    latency_from = MAX_WINDOWS;
    x_density = 3;
    gap_percent = 0;
    ring_model_on = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      x_lead[l] = 1;
      e_lead[l] = 2 + random_below(19);
    end
    start('1);
    wait_first_word(14, 140.0);
    reset_every_lane(14, emptied, reset_cycle);
    ring_set_down = 1'b1;
    x_low_longest = 0;
    wait_lane_window(14 + outage);
    check_ready_while_down(what);
    release_every_lane(emptied, first_new);
    wait_lane_window(first_new + OUTAGE_JUDGED + 2);
    wait_cycles(200);
    void'(check_emptied(emptied, reset_cycle));
    check_list_deadline(first_new, first_new);
    check_new_set(first_new, what);
  endtask

  // Every lane 200 ppm fast, with records of 9 words sent 24 windows ahead, so that 25 of a ring's 28
  // slots are taken and each record is the longest to read. The first windows carry no X, which lets the
  // sender reach 24 windows ahead before the lanes go down.
  task automatic run_downfast();
    int outage;
    int window;
    int emptied;
    int first_new;
    longint reset_cycle;
    outage = FAST_OUTAGE;
    void'($value$plusargs("down_windows=%d", outage));
    window = DOWN_DENSE_FROM + 10;
    run_windows = window + outage + OUTAGE_JUDGED + 30;
    even_lanes(200.0);
    latency_from = MAX_WINDOWS;
    x_density = 2;
    gap_percent = 0;
    ring_model_on = 1'b1;
    for (int l = 0; l < LANES; l++)
      x_lead[l] = 24;
    for (int a = 0; a < DOWN_DENSE_FROM; a++)
      win_no_x[a] = 1'b1;
    start('1);
    wait_first_word(window, 200.0);
    reset_every_lane(window, emptied, reset_cycle);
    ring_set_down = 1'b1;
    x_low_longest = 0;
    wait_lane_window(window + outage);
    check_ready_while_down($sformatf("%0d windows down, lanes 200 ppm fast", outage));
    release_every_lane(emptied, first_new);
    wait_lane_window(first_new + OUTAGE_JUDGED + 2);
    wait_cycles(200);
    void'(check_emptied(emptied, reset_cycle));
    check_new_set(first_new, $sformatf("%0d windows down, lanes 200 ppm fast", outage));
  endtask

  // X-list sender a fixed few windows ahead

  // The X-list sender keeps one lead of 1 to 11 windows for a whole trial, well inside its 24, so
  // while every lane is down each ring holds records of windows that the lanes have already passed.
  // At a lead of one window only records of one beat meet the deadline; the other trials carry X on
  // many chains. The new set's first window has X on every chain of every lane, since its record
  // must be read and expanded within the settle time.
  localparam int LEAD_TRIALS = 3;
  localparam int LEAD_DOWN_AT = 14;

  // lanes, X lists and expected words of a trial; a rate of 0 ppm gives each lane its own
  task automatic lead_trial(int lead, real ppm, int density);
    if (ppm == 0.0)
      spread_lanes(2);
    else
      even_lanes(ppm);
    latency_from = MAX_WINDOWS;
    x_density = density;
    gap_percent = 0;
    ring_model_on = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      x_lead[l] = lead;
      e_lead[l] = 2 + random_below(19);
    end
  endtask

  // The window in which the lanes will be released, from the earliest one on, such that no lane's
  // next frame carries a word with the marker pattern. The lanes then lock three windows on, and
  // that window gets the X density given. It must not be made yet.
  function automatic int plan_release(int earliest, int density);
    int window;
    bit clear;
    window = earliest;
    do begin
      ensure_window(window + 1);
      clear = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (false_marker(window + 1, l))
          clear = 1'b0;
      if (!clear)
        window++;
    end while (!clear);
    if (win_made[window + 3])
      report_error($sformatf("bench: window %0d made before its X density could be set", window + 3));
    win_density[window + 3] = density;
    return window;
  endfunction

  // Every lane reset at once 20 cycles after the record of the window two before leaves, which puts
  // the reset about ten slices into the window. The start of the first set can leave a backlog of
  // up to a frame in the deskew buffers, which frames back to back drain by two slices a frame
  // only, so the time of the reset is taken from the records rather than from the lanes' words.
  task automatic reset_every_lane_in(input int window, output int emptied, output longint reset_cycle);
    while (!(beat0_seen && beat0_number == wire_number(window - 2)))
      @(posedge core_clk);
    while (core_cycle < beat0_cycle + 20)
      @(posedge core_clk);
    #1;
    away_from_edges();
    emptied = window;
    win_emptied[emptied] = 1'b1;
    mark(ALL_LANES, emptied, emptied, MUST_ABORT);
    rx_rst_n = '0;
    reset_cycle = core_cycle;
  endtask

  // Every lane released mid-frame of the planned window, one by one in a random order within 40 ns,
  // and the new set's first window once it has a record.
  task automatic release_lanes_apart(input int emptied, input int planned, output int first_new);
    int order [LANES];
    int pick;
    int held;
    int released;
    int fewest;
    int most;
    int least_masked;
    int most_masked;
    logic [31:0] words [9];
    real first_ns;
    real spread_ns;
    wait_mid_frame();
    if (lane_window[0] != planned)
      report_error($sformatf("bench: lanes released in window %0d, not in window %0d as planned", lane_window[0], planned));
    for (int l = 0; l < LANES; l++)
      order[l] = l;
    for (int l = LANES - 1; l > 0; l--) begin
      pick = random_below(l + 1);
      held = order[l];
      order[l] = order[pick];
      order[pick] = held;
    end
    #1;
    first_ns = $realtime;
    for (int l = 0; l < LANES; l++) begin
      if (l > 0)
        #(0.5 + random_below(30000 / LANES) * 0.001);
      away_from_edges();
      rx_rst_n[order[l]] = 1'b1;
    end
    spread_ns = $realtime - first_ns;
    if (spread_ns >= 40.0)
      report_error($sformatf("bench: lanes released over %.2f ns", spread_ns));
    released = lane_frontier_high();
    mark(ALL_LANES, emptied + 1, released + REJOIN_WINDOWS, MAY_ABORT);
    mark_gap(emptied + 1, released + REJOIN_WINDOWS);
    while (last_record_window <= emptied)
      @(posedge core_clk);
    first_new = last_record_window;
    ring_set_down = 1'b0;
    if (first_new != planned + 3)
      report_error($sformatf("bench: new set from window %0d, not from window %0d as planned", first_new, planned + 3));

    fewest = 9;
    most = 0;
    least_masked = CHAINS;
    most_masked = 0;
    for (int l = 0; l < LANES; l++) begin
      held = xlist_words(wire_number(first_new), win_x_map[first_new][l], words);
      fewest = (held < fewest) ? held : fewest;
      most = (held > most) ? held : most;
      held = $countones(win_mask[first_new][l]);
      least_masked = (held < least_masked) ? held : least_masked;
      most_masked = (held > most_masked) ? held : most_masked;
    end
    $display("lanes released over %.2f ns in window %0d, new set from window %0d, whose records have %0d to %0d words and mask %0d to %0d chains",
             spread_ns, planned, first_new, fewest, most, least_masked, most_masked);
  endtask

  // Steady traffic with the X lists 1, 6 and 11 windows ahead. Every lane is reset at window 14, the
  // core 2 to 6 windows later for 150 to 450 ns, and the lanes stay in reset for 30 to 250 windows
  // more while both stream senders go on with the windows after the one being delivered.
  task automatic run_leadcore();
    int leads [LEAD_TRIALS] = '{1, 6, 11};
    real rates [LEAD_TRIALS] = '{0.0, -200.0, 200.0};
    int densities [LEAD_TRIALS] = '{3, 1, 2};
    int first_densities [LEAD_TRIALS] = '{5, 4, 4};
    int outage [LEAD_TRIALS] = '{41, 133, 242};
    string what;
    int first_seed;
    int emptied;
    int planned;
    int first_new;
    longint reset_cycle;
    first_seed = seed;
    for (int trial = 0; trial < LEAD_TRIALS; trial++) begin
      if (trial > 0)
        restart_trial(first_seed + trial);
      what = $sformatf("lists %0d ahead, core reset, %0d windows down", leads[trial], outage[trial]);
      run_windows = LEAD_DOWN_AT + 6 + outage[trial] + OUTAGE_JUDGED + 40;
      lead_trial(leads[trial], rates[trial], densities[trial]);
      start('1);
      reset_every_lane_in(LEAD_DOWN_AT, emptied, reset_cycle);
      ring_set_down = 1'b1;
      x_low_longest = 0;

      wait_lane_window(lane_frontier_low() + 2 + random_below(5));
      planned = plan_release(lane_frontier_low() + outage[trial], first_densities[trial]);
      short_core_reset(160.0 + random_below(291));
      wait_lane_window(planned);
      check_ready_while_down(what);
      release_lanes_apart(emptied, planned, first_new);
      wait_lane_window(first_new + OUTAGE_JUDGED + 2);
      wait_cycles(200);
      void'(check_emptied(emptied, reset_cycle));
      check_list_deadline(first_new, first_new + 1);
      check_new_set(first_new, what);
    end
  endtask

  // From power-up every lane stays in reset for 30 to 250 windows while the X lists go on 1, 4 and
  // 11 windows ahead of the lanes' frames, each trial from its own power-up.
  task automatic run_leadstart();
    int leads [LEAD_TRIALS] = '{1, 4, 11};
    real rates [LEAD_TRIALS] = '{200.0, 0.0, -200.0};
    int densities [LEAD_TRIALS] = '{3, 1, 2};
    int first_densities [LEAD_TRIALS] = '{4, 5, 4};
    int outage [LEAD_TRIALS] = '{34, 118, 247};
    string what;
    int first_seed;
    int planned;
    int first_new;
    first_seed = seed;
    for (int trial = 0; trial < LEAD_TRIALS; trial++) begin
      if (trial > 0)
        restart_trial(first_seed + trial);
      what = $sformatf("lists %0d ahead, %0d windows down from power-up", leads[trial], outage[trial]);
      run_windows = outage[trial] + OUTAGE_JUDGED + 40;
      lead_trial(leads[trial], rates[trial], densities[trial]);
      ring_set_down = 1'b1;
      planned = plan_release(outage[trial], first_densities[trial]);
      start('0);
      x_low_longest = 0;
      wait_lane_window(planned);
      check_ready_while_down(what);
      release_lanes_apart(-1, planned, first_new);
      wait_lane_window(first_new + OUTAGE_JUDGED + 2);
      wait_cycles(200);
      check_list_deadline(first_new, first_new + 1);
      check_new_set(first_new, what);
    end
  endtask

  // Every lane 200 ppm fast with the X lists 1 and 8 windows ahead. Every lane is reset at window 14,
  // without a core reset, and held for 30,000 windows or more (over 10 ms) while the lanes go on with
  // their frames, so that a count of passing windows on the core clock falls behind them.
  localparam int LONG_TRIALS = 2;

  task automatic run_longfast();
    int leads [LONG_TRIALS] = '{1, 8};
    int densities [LONG_TRIALS] = '{3, 2};
    int first_densities [LONG_TRIALS] = '{4, 5};
    int outage [LONG_TRIALS] = '{30211, 31406};
    string what;
    int first_seed;
    int emptied;
    int planned;
    int first_new;
    longint reset_cycle;
    first_seed = seed;
    for (int trial = 0; trial < LONG_TRIALS; trial++) begin
      if (trial > 0)
        restart_trial(first_seed + trial);
      what = $sformatf("lists %0d ahead, %0d windows down, lanes 200 ppm fast", leads[trial], outage[trial]);
      run_windows = LEAD_DOWN_AT + outage[trial] + OUTAGE_JUDGED + 40;
      lead_trial(leads[trial], 200.0, densities[trial]);
      start('1);
      reset_every_lane_in(LEAD_DOWN_AT, emptied, reset_cycle);
      ring_set_down = 1'b1;
      x_low_longest = 0;
      planned = plan_release(lane_frontier_low() + outage[trial], first_densities[trial]);
      wait_lane_window(planned);
      check_ready_while_down(what);
      release_lanes_apart(emptied, planned, first_new);
      wait_lane_window(first_new + OUTAGE_JUDGED + 2);
      wait_cycles(200);
      void'(check_emptied(emptied, reset_cycle));
      check_list_deadline(first_new, first_new + 1);
      check_new_set(first_new, what);
    end
  endtask

endmodule
