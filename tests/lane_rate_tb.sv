`timescale 1ns/1ps

`ifndef XRC_NUM_LANES
`define XRC_NUM_LANES 4
`endif

module lane_rate_tb;
  import xrc_tb_model::*;

  localparam int LANES = `XRC_NUM_LANES;
  localparam int RECORD_BEATS = LANES + 1;
  localparam int MAX_WINDOWS = 1900;
  localparam real CORE_NS = 10.0;
  localparam real HCLK_NS = 20.0;
  localparam real WORD_NS = 20.0;
  localparam int ELASTIC_WORDS = 16;
  localparam int DESKEW_SLICES = 32;
  localparam int RING_SLOTS = 28;
  localparam int SLOT_WORDS = 9;
  localparam int MAX_SKEW = 12;
  localparam int X_LEAD = 24;
  localparam int EXPECTED_LEAD = 120;

  // Every record has 5 beats, so the X-list stream gains 34 - 5 * LANES beats a frame on the lanes,
  // and it takes 34 frames with four lanes and 180 with six to put the lists X_LEAD windows ahead.
  // The lanes must be active and the lists at their lead within this time.
  localparam int LIST_BEATS = 5 * LANES;
  localparam int JOIN_CYCLES = 2000 + 34 * X_LEAD * LIST_BEATS / (34 - LIST_BEATS);
  localparam int RECORD_GAP_CYCLES = 200;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] DROPPED = 12'h010;

  // one frame every 340.1 ns, a little slower than 17 words of the slow lanes (340.068 ns), so
  // that every lane sends a skip word between two frames now and then
  localparam real FRAME_NS = 340.1;

  // a record whose first beat comes this long after every lane was active is for a window
  // that every lane took from its first slice
  localparam int SETTLED_CYCLES = 100;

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
  int seed;
  int run_cycles;
  int fast_lane;
  int errors;
  int printed_errors;
  real lane_period [LANES];
  real lane_ppm [LANES];
  int lane_skew [LANES];
  int lane_offset [LANES];
  real lane_start_ns;
  int window_base;

  // windows as sent
  logic [255:0] win_slices [MAX_WINDOWS][LANES];
  logic [255:0] win_x_map [MAX_WINDOWS][LANES];
  logic [23:0] win_rows [MAX_WINDOWS][LANES];
  logic [23:0] win_signature [MAX_WINDOWS][LANES];
  logic [23:0] win_free [MAX_WINDOWS][LANES];
  logic [7:0] win_mask [MAX_WINDOWS][LANES];
  bit win_made [MAX_WINDOWS];
  real marker_ns [MAX_WINDOWS][LANES];

  // lane senders
  int lane_window [LANES];
  int lane_next [LANES];
  int lane_position [LANES];
  logic [63:0] lane_bits [LANES];
  int lane_bit_count [LANES];
  int lane_skips [LANES];
  int lane_skip_run [LANES];
  int lane_skip_run_max [LANES];
  int skew_window;
  real skew_min;
  real skew_max;

  // stream senders
  longint core_cycle;
  bit x_busy;
  int x_lane;
  int x_window;
  int x_beat;
  int x_beat_count;
  logic [63:0] x_beats [5];
  int x_next [LANES];
  int e_next [LANES];
  longint x_valid_cycles;
  longint x_ready_cycles;

  // result sink
  logic [63:0] record_beats [RECORD_BEATS];
  int record_beat;
  int records;
  int last_window;
  int first_good_window;
  int last_sequence;
  bit sequence_known;
  longint last_record_cycle;
  bit gap_reported;
  int verdict_count [LANES][4];

  // buffers
  bit watching;
  bit finished;
  bit steady;
  longint steady_cycle;
  longint end_cycle;
  int steady_window_first;
  wire [4:0] elastic_write_gray [LANES];
  wire [4:0] elastic_read_gray [LANES];
  wire elastic_toggle [LANES];
  wire [5:0] deskew_count [LANES];
  wire deskew_slice [LANES];
  wire deskew_release [LANES];
  wire [5:0] ring_commit_slot [LANES];
  wire [5:0] ring_free_slot [LANES];
  wire [7:0] ring_write_address [LANES];
  wire ring_write [LANES];
  wire ring_read [LANES];
  wire [7:0] ring_read_address [LANES];
  int elastic_min [LANES];
  int elastic_max [LANES];
  int deskew_min [LANES];
  int deskew_max [LANES];
  int ring_min [LANES];
  int ring_max [LANES];
  int startup_elastic_max [LANES];
  int startup_deskew_max [LANES];
  int startup_ring_max [LANES];
  int startup_discards [LANES];
  int elastic_last [LANES];
  int deskew_last [LANES];
  int ring_last [LANES];
  int committed_last [LANES];
  logic [5:0] commit_slot_last [LANES];
  bit ring_filling [LANES];
  logic toggle_last [LANES];
  logic slice_last [LANES];
  logic active_last [LANES];
  int overflow_events;
  int underflow_events;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_probe
    assign elastic_write_gray[lane] = dut.gen_lane[lane].write_pointer_gray;
    assign elastic_read_gray[lane] = dut.gen_lane[lane].read_pointer_gray;
    assign elastic_toggle[lane] = dut.gen_lane[lane].overflow_toggle;
    assign deskew_count[lane] = dut.gen_lane[lane].u_deskew_lane.count;
    assign deskew_slice[lane] = dut.gen_lane[lane].slice_valid;
    assign deskew_release[lane] = dut.gen_lane[lane].rel_valid;
    assign ring_commit_slot[lane] = dut.gen_lane[lane].u_lane.u_xmap.commit_slot;
    assign ring_free_slot[lane] = dut.gen_lane[lane].u_lane.u_xmap.free_slot;
    assign ring_write_address[lane] = dut.gen_lane[lane].u_lane.u_xmap.ring_write_address;
    assign ring_write[lane] = dut.gen_lane[lane].u_lane.u_xmap.ring_write;
    assign ring_read[lane] = dut.gen_lane[lane].u_lane.u_xmap.ring_read;
    assign ring_read_address[lane] = dut.gen_lane[lane].u_lane.u_xmap.ring_read_address;
  end

  function automatic void report_error(string message);
    errors++;
    if (printed_errors < 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    printed_errors++;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  function automatic logic [7:0] wire_number(int window);
    return 8'((window + window_base) & 255);
  endfunction

  function automatic int gray_to_binary(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int b = 3; b >= 0; b--)
      binary[b] = binary[b + 1] ^ gray[b];
    return int'(binary);
  endfunction

  function automatic int lane_frontier_low();
    int low;
    low = lane_window[0];
    for (int l = 1; l < LANES; l++)
      if (lane_window[l] < low)
        low = lane_window[l];
    return low;
  endfunction

  function automatic int lane_frontier_high();
    int high;
    high = lane_window[0];
    for (int l = 1; l < LANES; l++)
      if (lane_window[l] > high)
        high = lane_window[l];
    return high;
  endfunction

  function automatic bit x_at_lead();
    for (int l = 0; l < LANES; l++)
      if (x_next[l] <= lane_frontier_low() + X_LEAD)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int window_of(logic [7:0] number);
    int high;
    high = lane_frontier_high();
    return high - ((high + window_base - int'(number)) & 255);
  endfunction

  // sixteen shifts with X on every lane, two a chain, and an all-X chain in every other window
  function automatic logic [255:0] make_x_map(int window, int lane);
    logic [255:0] x_map;
    int shifts [SHIFTS];
    int pick;
    int held;
    x_map = '0;
    for (int s = 0; s < SHIFTS; s++)
      shifts[s] = s;
    for (int s = SHIFTS - 1; s > 0; s--) begin
      pick = random_below(s + 1);
      held = shifts[s];
      shifts[s] = shifts[pick];
      shifts[pick] = held;
    end
    for (int i = 0; i < 16; i++)
      x_map[32*(i % CHAINS) + shifts[i]] = 1'b1;
    if ((window + lane) % 2 == 1)
      x_map[32*((window + 3*lane) % CHAINS) +: 32] = 32'hFFFF_FFFF;
    return x_map;
  endfunction

  function automatic void make_window(int window);
    logic [255:0] golden;
    logic [255:0] sent;
    logic [255:0] x_map;
    logic [23:0] signature;
    logic [23:0] free;
    logic [23:0] free_sent;
    logic [7:0] mask;
    logic [7:0] mask_sent;
    logic overflow;
    for (int l = 0; l < LANES; l++) begin
      x_map = make_x_map(window, l);
      for (int k = 0; k < 8; k++) begin
        golden[32*k +: 32] = $urandom;
        sent[32*k +: 32] = $urandom;
      end
      // X positions carry other values on the line than in the golden data
      for (int s = 0; s < shift_count; s++)
        for (int c = 0; c < chain_count; c++)
          if (!x_map[32*c + s])
            sent[8*s + c] = golden[8*s + c];
      window_result(golden, x_map, signature, free, mask, overflow);
      window_result(sent, x_map, win_signature[window][l], free_sent, mask_sent, overflow);
      if (free_sent != free || mask_sent != mask || overflow || ((win_signature[window][l] ^ signature) & free) != 0)
        report_error($sformatf("model: window %0d lane %0d depends on its X values", window, l));
      win_slices[window][l] = sent;
      win_x_map[window][l] = x_map;
      win_rows[window][l] = (signature & free) | (24'($urandom) & ~free);
      win_free[window][l] = free;
      win_mask[window][l] = mask;
    end
    win_made[window] = 1'b1;
  endfunction

  function automatic void ensure_window(int window);
    if (window >= 0 && window < MAX_WINDOWS && !win_made[window])
      make_window(window);
  endfunction

  // lane senders: a marker once the lane's frame is due, a skip word before that
  function automatic logic [15:0] lane_tick(int lane);
    logic [15:0] word;
    int window;
    real due;
    if (lane_position[lane] == 0) begin
      window = lane_next[lane];
      due = lane_start_ns + window * FRAME_NS + lane_skew[lane] * WORD_NS;
      if ((lane == fast_lane || $realtime >= due) && window < MAX_WINDOWS) begin
        ensure_window(window);
        word = {MARKER_PATTERN, wire_number(window)};
        marker_ns[window][lane] = $realtime + lane_offset[lane] * lane_period[lane] / 16.0;
        if (window > 3 && lane_skip_run[lane] > lane_skip_run_max[lane])
          lane_skip_run_max[lane] = lane_skip_run[lane];
        lane_skip_run[lane] = 0;
        lane_window[lane] = window;
        lane_next[lane] = window + 1;
        lane_position[lane] = 1;
      end else begin
        word = SKIP_WORD;
        lane_skips[lane]++;
        lane_skip_run[lane]++;
      end
    end else begin
      word = win_slices[lane_window[lane]][lane][16*(lane_position[lane] - 1) +: 16];
      lane_position[lane] = (lane_position[lane] == 16) ? 0 : lane_position[lane] + 1;
    end

    // the lane's bit offset delays every word by that many bits
    lane_bits[lane] = lane_bits[lane] | (64'(word) << lane_bit_count[lane]);
    word = lane_bits[lane][15:0];
    lane_bits[lane] = lane_bits[lane] >> 16;
    return word;
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    #0.5;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic clock;
    assign rx_clk[lane] = clock;
    initial begin
      clock = 1'b0;
      #(2.3 * lane + 0.9);
      forever #(lane_period[lane] / 2.0) clock = ~clock;
    end
    assign lane_data[16*lane +: 16] = lane_word[lane];
    always @(negedge clock)
      lane_word[lane] <= lane_tick(lane);
  end

  // skew between the frame starts on the lines, once every lane has sent a window
  always @(posedge core_clk) begin
    real early;
    real late;
    while (skew_window <= lane_frontier_low() && skew_window < MAX_WINDOWS) begin
      if (skew_window >= 3) begin
        early = marker_ns[skew_window][0];
        late = early;
        for (int l = 1; l < LANES; l++) begin
          if (marker_ns[skew_window][l] < early)
            early = marker_ns[skew_window][l];
          if (marker_ns[skew_window][l] > late)
            late = marker_ns[skew_window][l];
        end
        if ((late - early) / WORD_NS < skew_min)
          skew_min = (late - early) / WORD_NS;
        if ((late - early) / WORD_NS > skew_max)
          skew_max = (late - early) / WORD_NS;
      end
      skew_window++;
    end
  end

  // buffer occupancy and its limits
  // A pointer moves by a few places a cycle at most, so each pointer difference is followed
  // from its last value. That tells a buffer read past empty from one written past full.
  function automatic int follow(int last, int difference, int modulus);
    int step;
    step = (difference - last) % modulus;
    if (step < 0)
      step += modulus;
    if (step >= modulus / 2)
      step -= modulus;
    return last + step;
  endfunction

  // a slot counter is a wrap bit over a slot index, so it counts 0 to 55
  function automatic int slot_number(logic [5:0] slot);
    return (slot[5] ? RING_SLOTS : 0) + int'(slot[4:0]);
  endfunction

  always @(posedge core_clk) begin
    int elastic;
    int deskew;
    int ring;
    int committed;
    int offset;
    int free_index;
    if (watching) begin
      if (!steady && dut.lane_active === {LANES{1'b1}} && x_at_lead()) begin
        steady = 1'b1;
        steady_cycle = core_cycle;
        steady_window_first = lane_frontier_low();
      end

      for (int l = 0; l < LANES; l++) begin
        if ($isunknown({elastic_write_gray[l], elastic_read_gray[l], elastic_toggle[l], deskew_count[l], deskew_slice[l],
                        deskew_release[l], dut.lane_active[l], ring_commit_slot[l], ring_free_slot[l], ring_write[l],
                        ring_read[l]}) ||
            (ring_write[l] === 1'b1 && $isunknown(ring_write_address[l])) ||
            (ring_read[l] === 1'b1 && $isunknown(ring_read_address[l]))) begin
          report_error($sformatf("lane %0d: a buffer pointer or control is unknown", l));
          continue;
        end
        elastic = follow(elastic_last[l], gray_to_binary(elastic_write_gray[l]) - gray_to_binary(elastic_read_gray[l]), 32);
        deskew = int'(deskew_count[l]);
        // A record takes its slot from its first word on and is counted with the slot counters once
        // its last word is written.
        committed = follow(committed_last[l], slot_number(ring_commit_slot[l]) - slot_number(ring_free_slot[l]),
                           2 * RING_SLOTS);
        if (ring_commit_slot[l] !== commit_slot_last[l])
          ring_filling[l] = 1'b0;
        if (ring_write[l] === 1'b1)
          ring_filling[l] = 1'b1;
        ring = committed + int'(ring_filling[l]);
        free_index = int'(ring_free_slot[l][4:0]);
        offset = (int'(ring_read_address[l]) / SLOT_WORDS - free_index + RING_SLOTS) % RING_SLOTS;

        // elastic buffer
        if (elastic > ELASTIC_WORDS && elastic_last[l] <= ELASTIC_WORDS) begin
          overflow_events++;
          report_error($sformatf("elastic lane %0d written when full (%0d words)", l, elastic));
        end
        if (elastic < 0 && elastic_last[l] >= 0) begin
          underflow_events++;
          report_error($sformatf("elastic lane %0d read when empty (%0d words)", l, elastic));
        end
        if (elastic_toggle[l] !== toggle_last[l]) begin
          overflow_events++;
          report_error($sformatf("elastic lane %0d overflow reported by the rx side", l));
        end
        if (dut.elastic_overflow[l] === 1'b1)
          report_error($sformatf("elastic lane %0d overflow reported to STATUS", l));

        // deskew buffer, whose release shows as rel_valid a cycle later
        if (deskew > DESKEW_SLICES) begin
          overflow_events++;
          report_error($sformatf("deskew lane %0d holds %0d slices", l, deskew));
        end
        if (deskew_release[l] === 1'b1 && deskew_last[l] == 0) begin
          underflow_events++;
          report_error($sformatf("deskew lane %0d released a slice while empty", l));
        end
        if (slice_last[l] && deskew_last[l] == DESKEW_SLICES && deskew_release[l] !== 1'b1) begin
          if (active_last[l]) begin
            overflow_events++;
            report_error($sformatf("deskew lane %0d took a slice when full", l));
          end else if (steady) begin
            report_error($sformatf("deskew lane %0d discarded a frame while waiting", l));
          end else begin
            startup_discards[l]++;
          end
        end
        if (dut.deskew_overflow[l] === 1'b1)
          report_error($sformatf("deskew lane %0d overflow reported to STATUS", l));
        if (steady && active_last[l] && dut.lane_active[l] !== 1'b1)
          report_error($sformatf("lane %0d left the active set", l));

        // x-list ring
        if (ring_commit_slot[l][4:0] >= RING_SLOTS || ring_free_slot[l][4:0] >= RING_SLOTS)
          report_error($sformatf("x-list ring lane %0d: slot counters %h and %h out of range", l, ring_commit_slot[l], ring_free_slot[l]));
        if (ring > RING_SLOTS && ring_last[l] <= RING_SLOTS) begin
          overflow_events++;
          report_error($sformatf("x-list ring lane %0d holds %0d records", l, ring));
        end
        if (committed < 0 && committed_last[l] >= 0) begin
          underflow_events++;
          report_error($sformatf("x-list ring lane %0d freed past its commit slot (%0d records)", l, committed));
        end
        if (ring_write[l] === 1'b1 && committed >= RING_SLOTS) begin
          overflow_events++;
          report_error($sformatf("x-list ring lane %0d written with every slot taken", l));
        end
        if (ring_write[l] === 1'b1 && (ring_write_address[l] >= RING_SLOTS * SLOT_WORDS ||
                                       int'(ring_write_address[l]) / SLOT_WORDS != int'(ring_commit_slot[l][4:0])))
          report_error($sformatf("x-list ring lane %0d written at word %0d, outside slot %0d", l, ring_write_address[l],
                          ring_commit_slot[l][4:0]));
        if (ring_read[l] === 1'b1 && (ring_read_address[l] >= RING_SLOTS * SLOT_WORDS || offset >= committed)) begin
          underflow_events++;
          report_error($sformatf("x-list ring lane %0d read word %0d, %0d slots past its free slot with %0d records committed",
                          l, ring_read_address[l], offset, committed));
        end
        if (ring_read[l] === 1'b1 && ring_write[l] === 1'b1 && ring_read_address[l] == ring_write_address[l])
          report_error($sformatf("x-list ring lane %0d read and written at word %0d in one cycle", l, ring_read_address[l]));

        if (steady) begin
          if (elastic < elastic_min[l]) elastic_min[l] = elastic;
          if (elastic > elastic_max[l]) elastic_max[l] = elastic;
          if (deskew < deskew_min[l]) deskew_min[l] = deskew;
          if (deskew > deskew_max[l]) deskew_max[l] = deskew;
          if (ring < ring_min[l]) ring_min[l] = ring;
          if (ring > ring_max[l]) ring_max[l] = ring;
        end else begin
          if (elastic > startup_elastic_max[l]) startup_elastic_max[l] = elastic;
          if (deskew > startup_deskew_max[l]) startup_deskew_max[l] = deskew;
          if (ring > startup_ring_max[l]) startup_ring_max[l] = ring;
        end

        elastic_last[l] = elastic;
        deskew_last[l] = deskew;
        ring_last[l] = ring;
        committed_last[l] = committed;
        commit_slot_last[l] = ring_commit_slot[l];
        toggle_last[l] = elastic_toggle[l];
        slice_last[l] = (deskew_slice[l] === 1'b1);
        active_last[l] = (dut.lane_active[l] === 1'b1);
      end
    end
  end

  // result stream sink
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n === 1'b1) begin
      if ($isunknown(res_tvalid) || $isunknown(xpos_tready) || $isunknown(esig_tready))
        report_error("stream control output unknown after reset");
      if (res_tvalid === 1'b1 && $isunknown({res_tdata, res_tlast}))
        report_error("result beat unknown");
      if (res_tvalid === 1'b1 && res_tready) begin
        record_beats[record_beat] = res_tdata;
        if (res_tlast !== (record_beat == RECORD_BEATS - 1))
          report_error($sformatf("res_tlast is %b on beat %0d", res_tlast, record_beat));
        record_beat++;
        if (record_beat == RECORD_BEATS || res_tlast) begin
          check_record();
          record_beat = 0;
        end
      end
      if (steady && !gap_reported && core_cycle > last_record_cycle + RECORD_GAP_CYCLES &&
          core_cycle > steady_cycle + RECORD_GAP_CYCLES) begin
        report_error($sformatf("no record for %0d core cycles", RECORD_GAP_CYCLES));
        gap_reported = 1'b1;
      end
    end
  end

  function automatic void check_record();
    int window;
    int verdict;
    bit all_pass;
    bit settled;
    logic [7:0] number;
    logic [7:0] sequence_number;
    logic [63:0] beat;

    records++;
    last_record_cycle = core_cycle;
    number = record_beats[0][7:0];
    sequence_number = record_beats[0][31:24];
    window = window_of(number);
    if (window < 0 || window >= MAX_WINDOWS || !win_made[window]) begin
      report_error($sformatf("record for window number %0d that was never sent", number));
      return;
    end
    if (window <= last_window)
      report_error($sformatf("record for window %0d after window %0d", window, last_window));
    else if (first_good_window >= 0 && window != last_window + 1)
      report_error($sformatf("windows %0d to %0d have no record", last_window + 1, window - 1));
    last_window = window;
    if (sequence_known && sequence_number != 8'(last_sequence + 1))
      report_error($sformatf("window %0d: sequence number %0d after %0d", window, sequence_number, last_sequence));
    last_sequence = sequence_number;
    sequence_known = 1'b1;

    all_pass = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      verdict = record_beats[0][8 + 2*l +: 2];
      beat = record_beats[1 + l];
      verdict_count[l][verdict]++;
      if (verdict != VERDICT_PASS)
        all_pass = 1'b0;
      if (verdict == VERDICT_FAIL || verdict == VERDICT_ABSENT)
        report_error($sformatf("window %0d lane %0d: verdict %0d on good data", window, l, verdict));
      if (verdict == VERDICT_PASS) begin
        if (beat[47:24] != win_free[window][l])
          report_error($sformatf("window %0d lane %0d: X-free rows %h, expected %h", window, l, beat[47:24], win_free[window][l]));
        if ((beat[23:0] & win_free[window][l]) != (win_signature[window][l] & win_free[window][l]))
          report_error($sformatf("window %0d lane %0d: signature %h, expected %h under %h", window, l,
                                 beat[23:0], win_signature[window][l], win_free[window][l]));
        if (beat[55:48] != win_mask[window][l])
          report_error($sformatf("window %0d lane %0d: masked chains %h, expected %h", window, l, beat[55:48], win_mask[window][l]));
      end
    end
    for (int l = LANES; l < 7; l++)
      if (record_beats[0][8 + 2*l +: 2] != VERDICT_ABSENT)
        report_error($sformatf("window %0d: absent lane %0d not coded 3", window, l));

    settled = steady && core_cycle > steady_cycle + SETTLED_CYCLES;
    if (all_pass && first_good_window < 0)
      first_good_window = window;
    if (!all_pass && (first_good_window >= 0 || settled))
      report_error($sformatf("window %0d aborted after start-up (verdicts %b)", window, record_beats[0][8 +: 2*LANES]));
  endfunction

  // x-list sender: lowest window first, lanes in order, at most X_LEAD windows ahead of the lanes
  task automatic x_pick();
    int best;
    int limit;
    int words_count;
    logic [31:0] words [9];
    logic [31:0] filler;
    x_busy = 1'b0;
    best = -1;
    limit = lane_frontier_low();
    for (int l = 0; l < LANES; l++)
      if (x_next[l] < MAX_WINDOWS && x_next[l] <= limit + X_LEAD)
        if (best < 0 || x_next[l] < x_next[best])
          best = l;
    if (best < 0)
      return;
    x_lane = best;
    x_window = x_next[best];
    x_next[best]++;
    ensure_window(x_window);
    words_count = xlist_words(wire_number(x_window), win_x_map[x_window][x_lane], words);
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
    if (core_rst_n === 1'b1) begin
      if (xpos_tvalid && xpos_tready) begin
        x_beat++;
        if (x_beat == x_beat_count)
          x_busy = 1'b0;
      end
      if (!(xpos_tvalid && !xpos_tready)) begin
        if (!x_busy)
          x_pick();
        if (x_busy) begin
          xpos_tvalid <= 1'b1;
          xpos_tdata <= x_beats[x_beat];
          xpos_tlast <= (x_beat == x_beat_count - 1);
          xpos_tdest <= 3'(x_lane);
        end else begin
          xpos_tvalid <= 1'b0;
        end
      end

      // expected words, lowest window first
      if (esig_tvalid && esig_tready || !esig_tvalid) begin
        int best;
        int limit;
        best = -1;
        limit = lane_frontier_low();
        for (int l = 0; l < LANES; l++)
          if (e_next[l] < MAX_WINDOWS && e_next[l] <= limit + EXPECTED_LEAD)
            if (best < 0 || e_next[l] < e_next[best])
              best = l;
        if (best >= 0) begin
          ensure_window(e_next[best]);
          esig_tvalid <= 1'b1;
          esig_tdata <= {wire_number(e_next[best]), win_rows[e_next[best]][best]};
          esig_tlast <= 1'b1;
          esig_tdest <= 3'(best);
          e_next[best]++;
        end else begin
          esig_tvalid <= 1'b0;
        end
      end
    end
  end

  // ahb-lite master, driven and sampled at the falling edge of hclk
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data_in);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= 200 || hresp !== 1'b0)
      report_error($sformatf("read of %h: %0d wait states, hresp %b", address, waits, hresp));
    data_in = hrdata;
  endtask

  task automatic start();
    lane_start_ns = 40.0;
    for (int l = 0; l < LANES; l++) begin
      lane_bits[l] = 64'($urandom);
      lane_bit_count[l] = lane_offset[l];
    end
    #100;
    @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    res_tready = 1'b1;
    watching = 1'b1;
  endtask

  task automatic finish_run();
    logic [31:0] status;
    logic [31:0] dropped;
    int total [4];
    int limit_window;
    string sign;
    string note;

    if (finished)
      return;
    finished = 1'b1;
    end_cycle = core_cycle;
    ahb_read(STATUS, status);
    ahb_read(DROPPED, dropped);
    if (status[22:8] != 0)
      report_error($sformatf("STATUS %h: sticky overflow bits set (elastic %b, deskew %b)", status, status[8 +: LANES], status[16 +: LANES]));
    if (status[25:24] != 0 || dropped[15:0] != 0)
      report_error($sformatf("STATUS %h, DROPPED %0d: records dropped or fail log overflow", status, dropped[15:0]));
    if (status[LANES-1:0] != {LANES{1'b1}})
      report_error($sformatf("STATUS %h: lanes active %b at the end", status, status[LANES-1:0]));
    if (!steady)
      report_error("the lanes never were all active");
    if (first_good_window < 0)
      report_error("no window passed on every lane");
    limit_window = lane_frontier_low() - 3;
    if (last_window < limit_window)
      report_error($sformatf("last record is for window %0d, the lanes have sent window %0d", last_window, lane_frontier_low()));

    $display("RUN %0d core cycles of %.1f ns from cycle %0d (every lane active, X lists at their lead) to %0d, lane windows %0d to %0d",
             end_cycle - steady_cycle, CORE_NS, steady_cycle, end_cycle, steady_window_first, lane_frontier_low());
    for (int l = 0; l < LANES; l++) begin
      sign = (lane_ppm[l] > 0.0) ? "+" : "";
      note = (l == fast_lane) ? ", sent without skip words" : "";
      $display("LANE %0d %s%.0f ppm (%.3f ns), skew %0d words, bit offset %0d, %0d skip words, at most %0d between frames%s",
               l, sign, lane_ppm[l], lane_period[l], lane_skew[l], lane_offset[l], lane_skips[l], lane_skip_run_max[l], note);
    end
    $display("SKEW between frame starts on the lines: min %.2f max %.2f words", skew_min, skew_max);
    for (int l = 0; l < LANES; l++)
      $display("OCCUPANCY elastic lane %0d min %0d max %0d of %0d", l, elastic_min[l], elastic_max[l], ELASTIC_WORDS);
    for (int l = 0; l < LANES; l++)
      $display("OCCUPANCY deskew lane %0d min %0d max %0d of %0d", l, deskew_min[l], deskew_max[l], DESKEW_SLICES);
    for (int l = 0; l < LANES; l++)
      $display("OCCUPANCY xlist lane %0d min %0d max %0d of %0d", l, ring_min[l], ring_max[l], RING_SLOTS);
    for (int l = 0; l < LANES; l++)
      $display("STARTUP lane %0d before the sustained run: elastic max %0d, deskew max %0d, xlist max %0d, frames discarded while waiting %0d",
               l, startup_elastic_max[l], startup_deskew_max[l], startup_ring_max[l], startup_discards[l]);
    $display("XPOS %0d beats in %0d valid cycles, tready duty %.4f", x_ready_cycles, x_valid_cycles,
             (x_valid_cycles > 0) ? real'(x_ready_cycles) / real'(x_valid_cycles) : 0.0);
    $display("STATUS %h, DROPPED %0d, overflow events %0d, underflow events %0d", status, dropped[15:0],
             overflow_events, underflow_events);
    for (int v = 0; v < 4; v++)
      total[v] = 0;
    for (int l = 0; l < LANES; l++) begin
      $display("VERDICTS lane %0d pass %0d fail %0d aborted %0d", l, verdict_count[l][0], verdict_count[l][1], verdict_count[l][2]);
      for (int v = 0; v < 4; v++)
        total[v] += verdict_count[l][v];
    end
    $display("VERDICTS all pass %0d fail %0d aborted %0d, %0d records, first window passed on every lane %0d",
             total[0], total[1], total[2], records, first_good_window);
    if (errors == 0)
      $display("LANE RATE PASS");
    else
      $display("LANE RATE FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #((run_cycles + JOIN_CYCLES + 2000) * CORE_NS);
    report_error("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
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
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_cycles = 50000;
    void'($value$plusargs("cycles=%d", run_cycles));
    if (run_cycles > 52000)
      run_cycles = 52000;
    fast_lane = -1;
    void'($value$plusargs("fast_lane=%d", fast_lane));
    window_base = random_below(256);

    // Lanes alternate between +200 and -200 ppm, and each rate has a lane at either end of the
    // skew. The later lanes take the smaller bit offsets, so that the skew on the lines stays
    // within 12 words and the drift of one skip word.
    for (int l = 0; l < LANES; l++) begin
      lane_ppm[l] = (l % 2 == 0) ? 200.0 : -200.0;
      lane_skew[l] = (l % 4 == 1 || l % 4 == 2) ? MAX_SKEW : 0;
      lane_offset[l] = (lane_skew[l] == 0) ? 8 + random_below(8) : 1 + random_below(8);
      if (l == fast_lane)
        lane_ppm[l] = 2000.0;
      lane_period[l] = WORD_NS / (1.0 + lane_ppm[l] * 1.0e-6);
      lane_window[l] = -1;
      lane_next[l] = 0;
      lane_position[l] = 0;
      lane_skips[l] = 0;
      lane_skip_run[l] = 0;
      lane_skip_run_max[l] = 0;
      x_next[l] = 0;
      e_next[l] = 0;
      elastic_min[l] = ELASTIC_WORDS + 1;
      elastic_max[l] = -1;
      deskew_min[l] = DESKEW_SLICES + 1;
      deskew_max[l] = -1;
      ring_min[l] = RING_SLOTS + 1;
      ring_max[l] = -1;
      startup_elastic_max[l] = 0;
      startup_deskew_max[l] = 0;
      startup_ring_max[l] = 0;
      startup_discards[l] = 0;
      elastic_last[l] = 0;
      deskew_last[l] = 0;
      ring_last[l] = 0;
      committed_last[l] = 0;
      commit_slot_last[l] = '0;
      ring_filling[l] = 1'b0;
      toggle_last[l] = 1'b0;
      slice_last[l] = 1'b0;
      active_last[l] = 1'b0;
      for (int v = 0; v < 4; v++)
        verdict_count[l][v] = 0;
    end
    for (int a = 0; a < MAX_WINDOWS; a++) begin
      win_made[a] = 1'b0;
      for (int l = 0; l < LANES; l++)
        marker_ns[a][l] = 0.0;
    end
    skew_window = 0;
    skew_min = 1.0e9;
    skew_max = 0.0;
    errors = 0;
    printed_errors = 0;
    core_cycle = 0;
    x_busy = 1'b0;
    x_valid_cycles = 0;
    x_ready_cycles = 0;
    record_beat = 0;
    records = 0;
    last_window = -1;
    first_good_window = -1;
    sequence_known = 1'b0;
    last_record_cycle = 0;
    gap_reported = 1'b0;
    watching = 1'b0;
    finished = 1'b0;
    steady = 1'b0;
    steady_cycle = 0;
    steady_window_first = -1;
    overflow_events = 0;
    underflow_events = 0;

    start();
    while (!steady && core_cycle < JOIN_CYCLES)
      @(posedge core_clk);
    if (!steady) begin
      report_error($sformatf("the lanes were not all active %0d cycles after reset", JOIN_CYCLES));
      steady = 1'b1;
      steady_cycle = core_cycle;
    end
    while (core_cycle < steady_cycle + run_cycles)
      @(posedge core_clk);
    finish_run();
  end

endmodule
