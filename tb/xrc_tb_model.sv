`timescale 1ns/1ps

package xrc_tb_model;

  localparam int SHIFTS = 32;
  localparam int CHAINS = 8;
  localparam int MAX_X = 16;
  localparam logic [7:0] MARKER_PATTERN = 8'hB8;
  localparam logic [15:0] SKIP_WORD = 16'h4747;

  localparam logic [1:0] VERDICT_PASS = 2'd0;
  localparam logic [1:0] VERDICT_FAIL = 2'd1;
  localparam logic [1:0] VERDICT_ABORTED = 2'd2;
  localparam logic [1:0] VERDICT_ABSENT = 2'd3;

  // a ring of slots of 9 words, one record to a slot
  localparam int RING_SLOTS = 28;
  // with no active set a lane's target is this far behind the newest record taken, or later
  localparam int RING_BEHIND = 24;
  // a record is kept for a later target when its tag is this far ahead at most
  localparam int RING_AHEAD = 31;
  // the sequencer looks this many slots on at most for the record of its target
  localparam int RING_JUMP = 27;

  localparam int RECORD_USED = 0;
  localparam int RECORD_KEPT = 1;
  localparam int RECORD_DISCARDED = 2;

  // loop bounds are variables so that Verilator keeps the loops instead of unrolling them
  int shift_count = SHIFTS;
  int chain_count = CHAINS;
  int column_count = MAX_X;
  int row_count = 24;

  // misr taps at 17, 22 and 23, feedback into bit 0
  function automatic logic [23:0] misr_step(logic [23:0] state, logic [7:0] data);
    logic [23:0] following;
    following = {state[22:0], 1'b0};
    if (state[23])
      following = following ^ 24'hC20001;
    for (int c = 0; c < CHAINS; c++)
      following[3*c] = following[3*c] ^ data[c];
    return following;
  endfunction

  function automatic logic [7:0] x_vector(logic [255:0] x_map, int shift);
    logic [7:0] vector;
    for (int c = 0; c < chain_count; c++)
      vector[c] = x_map[32*c + shift];
    return vector;
  endfunction

  function automatic logic [7:0] select_mask(logic [255:0] x_map);
    int count [CHAINS];
    int total;
    int worst;
    logic [7:0] mask;
    mask = 8'h00;
    for (int c = 0; c < chain_count; c++)
      count[c] = $countones(x_map[32*c +: 32]);
    for (int round = 0; round < chain_count; round++) begin
      total = 0;
      worst = -1;
      for (int c = 0; c < chain_count; c++) begin
        if (!mask[c]) begin
          total = total + count[c];
          if (worst < 0 || count[c] > count[worst])
            worst = c;
        end
      end
      if (total > MAX_X)
        mask[worst] = 1'b1;
    end
    return mask;
  endfunction

  // signature, x-free rows and masked chains of one lane window
  function automatic void window_result(input logic [255:0] slices, input logic [255:0] x_map,
                                        output logic [23:0] signature, output logic [23:0] free,
                                        output logic [7:0] mask, output logic overflow);
    logic [23:0] misr;
    logic [23:0] column [MAX_X];
    logic [39:0] row [24];
    logic [23:0] used;
    logic [7:0] unknown;
    int count;
    int pivot;

    mask = select_mask(x_map);
    misr = '0;
    count = 0;
    overflow = 1'b0;
    for (int k = 0; k < column_count; k++)
      column[k] = '0;

    for (int s = 0; s < shift_count; s++) begin
      unknown = x_vector(x_map, s) & ~mask;
      misr = misr_step(misr, slices[8*s +: 8] | mask);
      for (int k = 0; k < column_count; k++)
        column[k] = misr_step(column[k], 8'h00);
      for (int c = 0; c < chain_count; c++) begin
        if (unknown[c]) begin
          if (count == MAX_X) begin
            overflow = 1'b1;
          end else begin
            column[count][3*c] = ~column[count][3*c];
            count++;
          end
        end
      end
    end

    for (int r = 0; r < row_count; r++) begin
      row[r] = '0;
      row[r][16 + r] = 1'b1;
      for (int k = 0; k < column_count; k++)
        row[r][k] = column[k][r];
    end
    used = '0;
    for (int step = 0; step < column_count; step++) begin
      pivot = -1;
      for (int r = 0; r < row_count; r++)
        if (pivot < 0 && row[r][0] && !used[r])
          pivot = r;
      if (pivot >= 0) begin
        used[pivot] = 1'b1;
        for (int r = 0; r < row_count; r++)
          if (r != pivot && row[r][0])
            row[r] = row[r] ^ row[pivot];
      end
      for (int r = 0; r < row_count; r++)
        row[r][15:0] = row[r][15:0] >> 1;
    end

    for (int r = 0; r < row_count; r++)
      signature[r] = ^(row[r][39:16] & misr);
    free = ~used;
  endfunction

  function automatic logic [31:0] xlist_header(logic [7:0] tag, logic [255:0] x_map);
    logic [7:0] chains;
    for (int c = 0; c < chain_count; c++)
      chains[c] = |x_map[32*c +: 32];
    return {16'h0000, chains, tag};
  endfunction

  // record words: header, then the map of each chain with X in chain order
  function automatic int xlist_words(logic [7:0] tag, logic [255:0] x_map, output logic [31:0] words [9]);
    int count;
    words[0] = xlist_header(tag, x_map);
    count = 1;
    for (int i = 1; i < chain_count + 1; i++)
      words[i] = '0;
    for (int c = 0; c < chain_count; c++) begin
      if (|x_map[32*c +: 32]) begin
        words[count] = x_map[32*c +: 32];
        count++;
      end
    end
    return count;
  endfunction

  // what the sequencer does with the record at the head of the ring for target window T
  function automatic int record_action(logic [7:0] tag, logic [7:0] target);
    logic [7:0] distance;
    distance = tag - target;
    if (distance == 8'd0)
      return RECORD_USED;
    if (int'(distance) <= RING_AHEAD)
      return RECORD_KEPT;
    return RECORD_DISCARDED;
  endfunction

  // X-list ring of one lane, a record to a slot, with the window each record was sent for
  class xlist_ring;
    int window [$];
    logic [7:0] tag [$];

    function void push(int record_window, logic [7:0] record_tag);
      window.push_back(record_window);
      tag.push_back(record_tag);
    endfunction

    function int occupancy();
      return tag.size();
    endfunction

    function void clear();
      window.delete();
      tag.delete();
    endfunction

    function void drop(int count);
      for (int i = 0; i < count; i++) begin
        void'(window.pop_front());
        void'(tag.pop_front());
      end
    endfunction

    // Handles the head for target T and returns the window of the record used for T, else -1. A
    // head d windows behind T, with d from 2 to RING_JUMP and more than d records in the ring, has
    // the record d slots on looked at first: at T or behind it, every record before it goes at once.
    function int settle(logic [7:0] target);
      logic [7:0] behind;
      logic [7:0] looked;
      int used;
      while (tag.size() > 0) begin
        case (record_action(tag[0], target))
          RECORD_USED: begin
            used = window[0];
            drop(1);
            return used;
          end
          RECORD_KEPT:
            return -1;
          default: begin
            behind = target - tag[0];
            if (behind >= 2 && behind <= RING_JUMP && tag.size() > behind) begin
              looked = target - tag[behind];
              if (looked == 8'd0)
                drop(behind);
              else if (looked < 8'd128)
                drop(behind + 1);
              else
                drop(1);
            end else begin
              drop(1);
            end
          end
        endcase
      end
      return -1;
    endfunction
  endclass

endpackage
