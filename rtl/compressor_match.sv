// Match engine of the compressor: candidate walk, window compare and token decision.
// The issue stage sends one probe a cycle into a four-stage pipeline (issue, window read,
// compare, decision). It runs ahead on the guess that each token start is a literal and
// walks the chain of every position through the chain table's read loop. The decision stage
// keeps the token start, picks the best candidate, runs the extension of full-lane matches
// and redirects the issue stage, with a new epoch, whenever the guess was wrong.
module compressor_match #(
  parameter int COMPARE_LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [12:0]      frontier,
  input  logic [7:0][31:0] buffer_words,
  input  logic [7:0][5:0]  buffer_stamps,
  input  logic [3:0][2:0]  tile_depth,
  input  logic [7:0]       queue_valid,
  input  logic [7:0][12:0] queue_pos,
  input  logic [7:0][2:0]  queue_count,
  input  logic [7:0][10:0] queue_head,
  input  logic [7:0]       queue_below,
  input  logic             stage_valid,
  input  logic [12:0]      stage_pos,
  input  logic [2:0]       stage_count,
  input  logic [10:0]      stage_head,
  input  logic             stage_below,
  input  logic [31:0]      chain_dout,
  input  logic [31:0]      window0_a_dout,
  input  logic [31:0]      window1_a_dout,
  input  logic [31:0]      window0_b_dout,
  input  logic [31:0]      window1_b_dout,
  input  logic [10:0]      window_written,
  input  logic             token_room,
  input  logic             insert_need,
  input  logic [12:0]      insert_pos,
  input  logic             window_idle,
  input  logic [12:0]      run_start,
  output logic             chain_walk_low,
  output logic             chain_walk_high,
  output logic             chain_pre_en,
  output logic [9:0]       chain_pre_addr,
  output logic             chain_a_free,
  output logic             window0_a_en,
  output logic [7:0]       window0_a_addr,
  output logic             window1_a_en,
  output logic [7:0]       window1_a_addr,
  output logic [1:0]       window_b_busy,
  output logic [7:0]       window_b_addr,
  output logic             token_valid,
  output logic [37:0]      token_bits,
  output logic [5:0]       token_length,
  output logic             token_literal,
  output logic [5:0]       token_stamp,
  output logic             token_end,
  output logic [12:0]      confirmed,
  output logic [12:0]      decision_pos,
  output logic             want_bytes,
  output logic             want_run
);

  localparam int L = COMPARE_LANES;
  localparam logic [3:0] LANES = 4'(L);

  // Bytes past the issue position before a word is taken. A token start issued in the
  // cycle before a take can turn into an extension, and the literal behind a copy of L
  // bytes is then decided 11 cycles after the start, so the word taken may hold no hash
  // byte past that copy. That needs the first step issued right after the decision, from
  // window words before the step's word. At TAKE_AHEAD = L - 2 (6 lanes) a word is therefore
  // taken that far ahead only with the window's write queue empty.
  localparam int TAKE_AHEAD = (L - 2 < 4) ? L - 2 : 4;

  // Above depth 1 no literal bound applies, and the walk of a position needs the next
  // position's bundle in the queue before it ends, which is two bytes more look-ahead.
  localparam int TAKE_AHEAD_DEEP = 8;
  localparam bit TIGHT = TAKE_AHEAD == L - 2;


  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_EXTEND = 2'd1;
  localparam logic [1:0] MODE_IDLE = 2'd2;

  localparam logic [2:0] KIND_HEAD = 3'd0;
  localparam logic [2:0] KIND_CHAIN = 3'd1;
  localparam logic [2:0] KIND_END = 3'd2;
  localparam logic [2:0] KIND_EXTEND = 3'd4;

  // bytes available from a tile position
  function automatic logic [5:0] available(input logic [12:0] limit, input logic [12:0] from);
    logic [12:0] gap;
    gap = limit - from;
    if (gap[12]) begin
      available = 6'd0;
    end else if (gap > 13'd63) begin
      available = 6'd63;
    end else begin
      available = gap[5:0];
    end
  endfunction

  // every byte before a position is in the window
  function automatic logic window_ready(input logic [10:0] written_word, input logic [12:0] at);
    logic [10:0] gap;
    gap = written_word - {at[12:11], 9'd0};
    if (gap[10]) begin
      window_ready = at[10:0] == 11'd0;
    end else if (gap[9]) begin
      window_ready = 1'b1;
    end else begin
      window_ready = {gap[8:0], 2'b00} >= at[10:0];
    end
  endfunction

  // lanes up to the tile end
  function automatic logic [3:0] lanes_to_end(input logic [10:0] from);
    if (12'd2048 - {1'b0, from} < 12'(L)) begin
      lanes_to_end = 4'(12'd2048 - {1'b0, from});
    end else begin
      lanes_to_end = LANES;
    end
  endfunction

  logic advance;

  // decision-side registers seen by the issue stage
  logic        redirect_valid;
  logic [1:0]  epoch;

  // issue stage state
  logic [1:0]  issue_mode;
  logic [12:0] issue_pos;
  logic [3:0]  issue_k;
  logic [10:0] issue_cand;
  logic [10:0] issue_prev;
  logic        issue_force;
  logic [12:0] extend_pos;
  logic [8:0]  extend_len;
  logic [10:0] step_cand;
  logic [12:0] step_pos;

  // depth of the tile being issued
  logic [2:0] depth_minus1;
  logic [3:0] depth;
  logic       depth_one;

  assign depth_minus1 = tile_depth[issue_pos[12:11]];
  assign depth = {1'b0, depth_minus1} + 4'd1;
  assign depth_one = depth_minus1 == 3'd0;

  // Bundle lookups: the head candidate of the issue position (for its probe) and of the
  // next position (for the chain read under the last probe of a walk). Both share one
  // distance per bundle. Valid bundles never overlap, so the hits are one-hot and the
  // results are ORed.
  logic [8:0]       look_near;
  logic [8:0][2:0]  look_step;
  logic [8:0]       look_at;
  logic [8:0]       look_before;
  logic [8:0][10:0] look_head;
  logic [8:0]       look_below;
  logic [8:0][2:0]  look_count;
  logic [8:0]       look_live;
  logic [1:0]       look_found;
  logic [1:0][10:0] look_cand;
  logic [1:0]       look_valid;
  logic [1:0][8:0]  look_pick;
  logic [1:0]       look_first;

  // Distance of the issue position from each bundle's first position, from equality tests
  // of the word numbers (this word, the next one, the one before) and 2-bit arithmetic
  // instead of a 13-bit subtraction, because the window read enables wait for it.
  logic [10:0] issue_word_next;
  logic [10:0] issue_word_prev;

  assign issue_word_next = issue_pos[12:2] + 11'd1;
  assign issue_word_prev = issue_pos[12:2] - 11'd1;

  always_comb begin
    logic [12:0] first_pos;
    logic        same_word;
    logic        next_word;
    logic        prev_word;
    logic [1:0]  low;
    logic [1:0]  first_low;
    for (int e = 0; e < 9; e++) begin
      first_pos = (e < 8) ? queue_pos[e] : stage_pos;
      same_word = issue_pos[12:2] == first_pos[12:2];
      next_word = issue_word_prev == first_pos[12:2];
      prev_word = issue_word_next == first_pos[12:2];
      low = issue_pos[1:0];
      first_low = first_pos[1:0];
      look_near[e] = (same_word && low >= first_low) || (next_word && low < first_low);
      look_step[e] = {1'b0, low - first_low};
      look_at[e] = same_word && low == first_low;
      look_before[e] = (same_word && {1'b0, low} + 3'd1 == {1'b0, first_low})
                       || (prev_word && low == 2'd3 && first_low == 2'd0);
      look_head[e] = (e < 8) ? queue_head[e] : stage_head;
      look_below[e] = (e < 8) ? queue_below[e] : stage_below;
      look_count[e] = (e < 8) ? queue_count[e] : stage_count;
    end
    look_live = {stage_valid, queue_valid};
    // A bundle still in the link stage is used only at depth 1, where no chain read can
    // meet the link write of the same cycle.
    look_live[8] = depth_one && stage_valid;
  end

  for (genvar n = 0; n < 2; n++) begin : g_look
    logic [8:0]  hit;
    logic [8:0]  first;
    logic [10:0] head;
    logic        head_first;

    always_comb begin
      head = '0;
      for (int e = 0; e < 9; e++) begin
        if (n == 0) begin
          hit[e] = look_near[e] && look_step[e] < look_count[e];
          first[e] = look_at[e];
        end else begin
          hit[e] = look_before[e]
                   || (look_near[e] && {1'b0, look_step[e]} + 4'd1 < {1'b0, look_count[e]});
          first[e] = look_before[e];
        end
        hit[e] = hit[e] && look_live[e];
        head = head | ({11{hit[e] && first[e]}} & look_head[e]);
      end
    end

    assign head_first = |(hit & first);
    assign look_pick[n] = hit & first;
    assign look_first[n] = head_first;
    assign look_found[n] = |hit;
    assign look_cand[n] = head_first ? head : 11'(issue_pos[10:0] + 11'(n) - 11'd1);
    // A head counts when it lies below its bundle's first position, which the link stage
    // has already compared.
    assign look_valid[n] = !head_first || |(hit & first & look_below);
  end

  // bytes at the issue position
  logic [10:0] issue_offset;
  logic [5:0]  issue_avail;
  logic [3:0]  issue_full;
  logic [5:0]  issue_need;
  logic        issue_bytes_ok;

  assign issue_offset = issue_pos[10:0];
  assign issue_avail = available(frontier, issue_pos);
  assign issue_full = lanes_to_end(issue_offset);

  always_comb begin
    if (issue_offset >= 11'd2046) begin
      issue_need = 6'(12'd2048 - {1'b0, issue_offset});
    end else if (issue_force) begin
      issue_need = {2'd0, issue_full};
    end else begin
      issue_need = 6'd3;
    end
  end

  assign issue_bytes_ok = issue_avail >= issue_need && window_ready(window_written, issue_pos);

  // extension step, from the step registers
  logic [8:0]  step_cap;
  logic [5:0]  step_avail;
  logic [3:0]  step_lanes;

  assign step_avail = available(frontier, step_pos);

  always_comb begin
    if (12'd2048 - {1'b0, extend_pos[10:0]} < 12'd257) begin
      step_cap = 9'(12'd2048 - {1'b0, extend_pos[10:0]});
    end else begin
      step_cap = 9'd257;
    end
    step_lanes = LANES;
    if (4'd8 - {2'd0, step_cand[1:0]} < step_lanes) begin
      step_lanes = 4'd8 - {2'd0, step_cand[1:0]};
    end
    if (step_cap - extend_len < 9'(step_lanes)) begin
      step_lanes = 4'(step_cap - extend_len);
    end
    if (step_avail < 6'(step_lanes)) begin
      step_lanes = step_avail[3:0];
    end
    if (!window_ready(window_written, {step_pos[12:2], 2'b00})) begin
      step_lanes = 4'd0;
    end
  end

  // issue decision
  logic        probe_go;
  logic [2:0]  probe_kind;
  logic [12:0] probe_pos;
  logic [10:0] probe_cand;
  logic        probe_cand_valid;
  logic        probe_last;
  logic        probe_extend;
  logic        walk_read;
  logic        walk_step;
  logic        pre_read;
  logic [10:0] pre_cand;

  logic [1:0]  next_mode;
  logic [12:0] next_pos;
  logic [3:0]  next_k;
  logic        next_force;
  logic [10:0] chain_next;
  logic        walk_valid;
  logic        walk_end;

  assign chain_next = issue_cand[0] ? chain_dout[26:16] : chain_dout[10:0];
  assign walk_valid = (issue_k == 4'd1) || (issue_cand < issue_prev);
  assign walk_end = !walk_valid || issue_k == depth;

  always_comb begin
    probe_go = 1'b0;
    probe_kind = KIND_HEAD;
    probe_pos = issue_pos;
    probe_cand = issue_cand;
    probe_cand_valid = 1'b0;
    probe_last = 1'b1;
    probe_extend = 1'b0;
    walk_read = 1'b0;
    walk_step = 1'b0;
    pre_read = 1'b0;
    pre_cand = look_cand[0];
    next_mode = issue_mode;
    next_pos = issue_pos;
    next_k = issue_k;
    next_force = issue_force;
    if (advance) begin
      case (issue_mode)
        MODE_NORMAL: begin
          if (issue_offset >= 11'd2046) begin
            next_mode = MODE_IDLE;
          end else if (issue_k == 4'd0) begin
            if (!look_found[0] || !issue_bytes_ok) begin
              probe_go = 1'b0;
            end else if (depth_one || !look_valid[0]) begin
              probe_go = 1'b1;
              probe_cand = look_cand[0];
              probe_cand_valid = look_valid[0];
              next_pos = issue_pos + 13'd1;
              next_force = 1'b0;
              // a head that does not count: the next position's first link is read here too
              if (!depth_one && issue_offset < 11'd2045 && look_found[1] && look_valid[1]) begin
                pre_read = 1'b1;
                pre_cand = look_cand[1];
                next_k = 4'd1;
              end
            end else begin
              pre_read = 1'b1;
              next_k = 4'd1;
            end
          end else if (issue_k == 4'd1 && !issue_bytes_ok) begin
            probe_go = 1'b0;
          end else begin
            probe_go = 1'b1;
            probe_kind = walk_valid ? ((issue_k == 4'd1) ? KIND_HEAD : KIND_CHAIN) : KIND_END;
            probe_cand_valid = walk_valid;
            probe_last = walk_end;
            if (!walk_end) begin
              walk_read = issue_k + 4'd2 <= depth;
              walk_step = 1'b1;
              next_k = issue_k + 4'd1;
            end else begin
              next_pos = issue_pos + 13'd1;
              next_force = 1'b0;
              next_k = 4'd0;
              // read the next position's first link under the last probe
              if (issue_offset < 11'd2045 && look_found[1] && look_valid[1]) begin
                pre_read = 1'b1;
                pre_cand = look_cand[1];
                next_k = 4'd1;
              end
            end
          end
        end
        MODE_EXTEND: begin
          if (step_lanes != 4'd0) begin
            probe_go = 1'b1;
            probe_kind = KIND_EXTEND;
            probe_extend = 1'b1;
            probe_pos = step_pos;
            probe_cand = step_cand;
            probe_cand_valid = 1'b1;
            probe_last = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Chain port a: the walk address is the half-word select of the read data, and the top
  // level folds it with the other address sources into one AND-OR level.
  assign chain_walk_low = walk_read && !issue_cand[0];
  assign chain_walk_high = walk_read && issue_cand[0];
  assign chain_pre_en = pre_read;
  assign chain_pre_addr = pre_cand[10:1];
  assign chain_a_free = !redirect_valid && (depth_one || issue_mode != MODE_NORMAL);

  // Window reads of the probe. Word w of the candidate is read on port a of bank w mod 2,
  // word w + 1 on port a of the other bank and word w + 2 on port b of the first bank, at
  // row w div 2 or the next.
  //
  // Port a reads in every cycle that can issue a probe, whatever the probe turns out to be,
  // and only skips the word that port b may write in the same cycle. A window byte counts in
  // the compare only below the position, where every word is written, so the extra reads
  // never change a result, and the late head lookup only has to pick the row.
  logic [12:0] window_pos;
  logic [10:0] written_gap;
  logic [9:0]  written;
  logic [3:0]  probe_full;
  logic [3:0]  probe_lanes;
  logic        probing;
  logic        head_turn;
  logic [10:0] window_cand;
  logic [8:0]  cand_word;
  logic        odd_word;
  logic [7:0]  probe_row;
  logic [7:0]  probe_next_row;
  logic [7:0]  write_row;
  logic [7:0]  write_row_before;

  assign probe_full = lanes_to_end(probe_pos[10:0]);
  assign probe_lanes = probe_extend ? step_lanes : probe_full;
  assign probing = advance && ((issue_mode == MODE_NORMAL && issue_offset < 11'd2046)
                               || issue_mode == MODE_EXTEND);
  assign head_turn = issue_mode == MODE_NORMAL && issue_k == 4'd0;
  assign window_cand = head_turn ? look_cand[0]
                       : ((issue_mode == MODE_EXTEND) ? step_cand : issue_cand);
  assign cand_word = window_cand[10:2];
  assign odd_word = window_cand[2];
  assign probe_row = window_cand[10:3];
  assign probe_next_row = window_cand[10:3] + 8'd1;
  assign write_row = window_written[8:1];
  assign write_row_before = window_written[8:1] - 8'd1;

  // Once all 512 words of the probe's tile are written, the next write is the next tile's
  // word 0, which waits until the decision passes byte 2045, so row 0 stays readable.
  assign window0_a_en = probing && !(!written[9] && !window_written[0]
                                     && (odd_word ? probe_row == write_row_before
                                                  : probe_row == write_row));
  assign window0_a_addr = odd_word ? probe_next_row : probe_row;
  assign window1_a_en = probing && !(window_written[0] && probe_row == write_row);
  assign window1_a_addr = probe_row;

  // Port b decides whether the new word can be written, so its read stays exact: only for
  // a probe that needs the third word, and only for a word written in an earlier cycle. An
  // extension step stops at the candidate's next word boundary, so it never needs the third
  // word. The test is made for every bundle head of the lookup, for the fallback candidate
  // and for the walk in parallel, and the lookup's hits only pick the result, one flag per
  // bank, because the write of a new word waits for it.
  function automatic logic [1:0] third_read(input logic [10:0] cand, input logic [3:0] full,
                                            input logic [9:0] limit);
    logic [3:0] span;
    logic       needed;
    span = {2'd0, cand[1:0]} + full;
    needed = span > 4'd8 && {1'b0, cand[10:2]} + 10'd2 < limit && cand[10:2] < 9'd510;
    third_read = {needed && cand[2], needed && !cand[2]};
  endfunction

  logic        normal_issue;
  logic        head_ready;
  logic        walk_go;
  logic [1:0]  head_third;
  logic [1:0]  walk_third;
  logic [1:0]  fallback_third;

  assign window_pos = (issue_mode == MODE_EXTEND) ? step_pos : issue_pos;
  assign written_gap = window_written - {window_pos[12:11], 9'd0};

  always_comb begin
    if (written_gap[10]) begin
      written = 10'd0;
    end else if (written_gap[9]) begin
      written = 10'd512;
    end else begin
      written = {1'b0, written_gap[8:0]};
    end
  end

  assign normal_issue = advance && issue_mode == MODE_NORMAL && issue_offset < 11'd2046;
  assign head_ready = normal_issue && issue_k == 4'd0 && look_found[0] && issue_bytes_ok
                      && depth_one;
  assign walk_go = normal_issue && issue_k != 4'd0 && (issue_k != 4'd1 || issue_bytes_ok)
                   && walk_valid;
  assign walk_third = walk_go ? third_read(issue_cand, issue_full, written) : 2'b00;
  assign fallback_third = third_read(issue_pos[10:0] - 11'd1, issue_full, written);

  // A head probe reads only a valid candidate. The fallback always is one, and a bundle
  // head is one when it lies below its bundle.
  always_comb begin
    logic [1:0] picked;
    picked = '0;
    for (int e = 0; e < 9; e++) begin
      if (look_pick[0][e] && look_below[e]) begin
        picked = picked | third_read(look_head[e], issue_full, written);
      end
    end
    head_third = head_ready ? (look_first[0] ? picked : fallback_third) : 2'b00;
  end

  assign window_b_busy = head_third | walk_third;
  assign window_b_addr = probe_next_row;

  // stamp of the word holding the probe's hash byte
  logic [10:0] stamp_word;

  assign stamp_word = (probe_pos[10:0] >= 11'd2046) ? probe_pos[12:2] : 11'((probe_pos + 13'd2) >> 2);

  // read stage
  logic        read_valid;
  logic [2:0]  read_kind;
  logic [1:0]  read_epoch;
  logic [12:0] read_pos;
  logic [10:0] read_cand;
  logic        read_cand_valid;
  logic        read_last;
  logic [3:0]  read_lanes;
  logic [3:0]  read_full;
  logic [5:0]  read_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= probe_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_kind <= probe_kind;
      read_epoch <= epoch;
      read_pos <= probe_pos;
      read_cand <= probe_cand;
      read_cand_valid <= probe_cand_valid;
      read_last <= probe_last;
      read_lanes <= probe_lanes;
      read_full <= probe_full;
      read_stamp <= buffer_stamps[stamp_word[2:0]];
    end
  end

  // compare stage, window words registered straight from the macros
  logic        cmp_valid_q;
  logic [2:0]  cmp_kind;
  logic [1:0]  cmp_epoch;
  logic [12:0] cmp_pos;
  logic [10:0] cmp_cand;
  logic        cmp_cand_valid;
  logic        cmp_last_q;
  logic [3:0]  cmp_lanes;
  logic [3:0]  cmp_full;
  logic [10:0] cmp_dist;
  logic [5:0]  cmp_stamp;
  logic [31:0] cmp_w0a;
  logic [31:0] cmp_w1a;
  logic [31:0] cmp_w0b;
  logic [31:0] cmp_w1b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid_q <= 1'b0;
    end else if (advance) begin
      cmp_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cmp_kind <= read_kind;
      cmp_epoch <= read_epoch;
      cmp_pos <= read_pos;
      cmp_cand <= read_cand;
      cmp_cand_valid <= read_cand_valid;
      cmp_last_q <= read_last;
      cmp_lanes <= read_lanes;
      cmp_full <= read_full;
      cmp_dist <= read_pos[10:0] - read_cand;
      cmp_stamp <= read_stamp;
      cmp_w0a <= window0_a_dout;
      cmp_w1a <= window1_a_dout;
      cmp_w0b <= window0_b_dout;
      cmp_w1b <= window1_b_dout;
    end
  end

  logic [95:0] cmp_span;
  logic [95:0] own_span;
  logic [7:0]  cmp_byte [L];
  logic [5:0]  own_avail;
  logic [3:0]  lanes_now;
  logic [L-1:0] lane_equal;
  logic [3:0]  match_len;
  logic        match_complete;

  assign cmp_span = cmp_cand[2] ? {cmp_w1a, cmp_w0a, cmp_w1b} : {cmp_w0a, cmp_w1a, cmp_w0b};
  assign own_span = {buffer_words[cmp_pos[4:2]], buffer_words[cmp_pos[4:2] + 3'd1],
                     buffer_words[cmp_pos[4:2] + 3'd2]};
  assign own_avail = available(frontier, cmp_pos);

  for (genvar k = 0; k < L; k++) begin : g_own_byte
    assign cmp_byte[k] = own_span[95 - 8 * (int'(cmp_pos[1:0]) + k) -: 8];
  end

  always_comb begin
    lanes_now = cmp_lanes;
    if (cmp_kind != KIND_EXTEND && own_avail < 6'(lanes_now)) begin
      lanes_now = own_avail[3:0];
    end
  end

  // Candidate bytes from the start of the position's word on are the probe's own bytes,
  // which covers overlapping candidates and window words not yet written.
  for (genvar k = 0; k < L; k++) begin : g_lane
    logic [7:0] window_byte;
    logic [7:0] lane_byte;
    assign window_byte = cmp_span[95 - 8 * (int'(cmp_cand[1:0]) + k) -: 8];
    always_comb begin
      lane_byte = window_byte;
      for (int j = 0; j < k; j++) begin
        if (cmp_dist == 11'(k - j)) begin
          lane_byte = cmp_byte[j];
        end
      end
      for (int j = 1; j <= 3; j++) begin
        if (cmp_dist == 11'(k + j) && int'(cmp_pos[1:0]) >= j) begin
          lane_byte = own_span[95 - 8 * (int'(cmp_pos[1:0]) - j) -: 8];
        end
      end
    end
    assign lane_equal[k] = cmp_cand_valid && lane_byte == cmp_byte[k] && 4'(k) < lanes_now;
  end

  always_comb begin
    match_len = LANES;
    for (int k = L - 1; k >= 0; k--) begin
      if (!lane_equal[k]) begin
        match_len = 4'(k);
      end
    end
  end

  assign match_complete = !cmp_cand_valid || match_len < lanes_now || lanes_now == cmp_full;

  // decision stage
  logic        dec_valid;
  logic [2:0]  dec_kind;
  logic [1:0]  dec_epoch_in;
  logic [12:0] dec_pos_in;
  logic [10:0] dec_cand;
  logic [3:0]  dec_len;
  logic [3:0]  dec_lanes;
  logic        dec_complete;
  logic        dec_last;
  logic [7:0]  dec_byte0;
  logic [5:0]  dec_stamp;
  logic [10:0] dec_dist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (advance) begin
      dec_valid <= cmp_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dec_kind <= cmp_kind;
      dec_epoch_in <= cmp_epoch;
      dec_pos_in <= cmp_pos;
      dec_cand <= cmp_cand;
      dec_len <= match_len;
      dec_lanes <= lanes_now;
      dec_complete <= match_complete;
      dec_last <= cmp_last_q;
      dec_byte0 <= cmp_byte[0];
      dec_stamp <= cmp_stamp;
      dec_dist <= cmp_dist - 11'd1;
    end
  end

  logic [1:0]  dec_mode;
  logic [12:0] dec_pos;
  logic        best_any;
  logic [3:0]  best_len;
  logic [10:0] best_cand;
  logic [10:0] best_dist;
  logic        walk_short;
  logic [10:0] ext_dist;
  logic [8:0]  ext_len;
  logic [8:0]  ext_room;

  logic        take;
  logic        better;
  logic [3:0]  pick_len;
  logic [10:0] pick_cand;
  logic [10:0] pick_dist;
  logic        short_now;
  logic        full_lane;
  logic [8:0]  tile_cap;
  logic        bounded;
  logic        ext_more;
  logic        room_for_full;

  // Results for positions inside a copy just decided are dropped here.
  assign take = advance && dec_valid && dec_epoch_in == epoch
                && (dec_mode == MODE_EXTEND || dec_pos_in == dec_pos);
  assign better = !best_any || dec_len > best_len;
  assign pick_len = better ? dec_len : best_len;
  assign pick_cand = better ? dec_cand : best_cand;
  assign pick_dist = better ? dec_dist : best_dist;
  assign short_now = walk_short || (dec_kind != KIND_END && !dec_complete);
  assign full_lane = dec_complete && dec_len == LANES;
  assign bounded = tile_depth[dec_pos[12:11]] == 3'd0;

  always_comb begin
    if (12'd2048 - {1'b0, dec_pos[10:0]} < 12'd257) begin
      tile_cap = 9'(12'd2048 - {1'b0, dec_pos[10:0]});
    end else begin
      tile_cap = 9'd257;
    end
  end

  // ext_room is the cap less the extension's length, kept in a register, so a step that
  // matched in full only compares its lanes with it.
  assign ext_more = dec_len == dec_lanes && ext_room > 9'(dec_lanes);
  assign room_for_full = tile_cap > 9'(L);

  // sums for the first extension step, ahead of the choice
  logic [10:0] dec_cand_lanes;
  logic [10:0] dec_cand_full;
  logic [10:0] best_cand_full;
  logic [12:0] dec_pos_lanes;
  logic [12:0] dec_pos_full;

  assign dec_cand_lanes = dec_cand + 11'(dec_lanes);
  assign dec_cand_full = dec_cand + 11'(L);
  assign best_cand_full = best_cand + 11'(L);
  assign dec_pos_lanes = dec_pos + 13'(dec_lanes);
  assign dec_pos_full = dec_pos + 13'(L);

  // Ends of the tokens that can leave this cycle, worked out from flops before the choice:
  // a copy that ends an extension, a copy of the walk's best match and a literal. Each
  // gets its tile-end marks (tile done, ends at 2,046, ends at 2,047).
  function automatic logic [2:0] end_marks(input logic [10:0] base, input logic [3:0] length);
    logic [5:0] room;
    logic [5:0] reach;
    room = 6'd32 - {1'b0, base[4:0]};
    reach = {2'd0, length} + 6'd2;
    end_marks[2] = base[10:5] == 6'h3f && reach >= room;
    end_marks[1] = base[10:5] == 6'h3f && reach == room;
    end_marks[0] = base[10:5] == 6'h3f && reach == room + 6'd1;
  endfunction

  logic [12:0] ext_end;
  logic [12:0] dec_end;
  logic [12:0] best_end;
  logic [12:0] literal_end;
  logic [2:0]  ext_marks;
  logic [2:0]  copy_marks;
  logic [2:0]  literal_marks;
  logic [8:0]  ext_code;
  logic [12:0] issue_lead;
  logic        copy_ahead;

  assign ext_end = confirmed + 13'(dec_len);
  assign dec_end = dec_pos + 13'(dec_len);
  assign best_end = dec_pos + 13'(best_len);
  assign literal_end = dec_pos + 13'd1;
  assign ext_marks = end_marks(confirmed[10:0], dec_len);
  assign copy_marks = end_marks(dec_pos[10:0], pick_len);
  assign literal_marks = end_marks(dec_pos[10:0], 4'd1);
  assign ext_code = ext_len + 9'(dec_len) - 9'd3;

  // A short copy whose end the issue stage has already reached needs no redirect, the
  // probes of the next token start are on their way. The test is the sign of
  // dec_pos + pick_len - issue_pos, taken apart around issue_lead = issue_pos - dec_pos.
  assign issue_lead = issue_pos - dec_pos;
  assign copy_ahead = issue_lead[12] ? (issue_lead[11:4] != 8'd0 || issue_lead[3:0] > pick_len)
                                     : (issue_lead[11:4] == 8'd0 && pick_len > issue_lead[3:0]);

  // outcome of this cycle
  logic        ext_copy;
  logic        walk_copy;
  logic        literal;
  logic        emit;
  logic        emit_literal;
  logic        steer;
  logic [1:0]  steer_mode;
  logic [8:0]  steer_len;
  logic [10:0] steer_step_cand;
  logic [12:0] steer_step_pos;
  logic        steer_force;
  logic [1:0]  new_mode;
  logic        new_best_any;
  logic [3:0]  new_best_len;
  logic [10:0] new_best_cand;
  logic [10:0] new_best_dist;
  logic        new_short;
  logic [10:0] new_ext_dist;
  logic [8:0]  new_ext_len;
  logic [8:0]  new_ext_room;

  always_comb begin
    ext_copy = 1'b0;
    walk_copy = 1'b0;
    literal = 1'b0;
    emit_literal = 1'b0;
    steer = 1'b0;
    steer_mode = MODE_NORMAL;
    steer_len = 9'(L);
    steer_step_cand = best_cand_full;
    steer_step_pos = dec_pos_full;
    steer_force = 1'b0;
    new_mode = dec_mode;
    new_best_any = best_any;
    new_best_len = best_len;
    new_best_cand = best_cand;
    new_best_dist = best_dist;
    new_short = walk_short;
    new_ext_dist = ext_dist;
    new_ext_len = ext_len;
    new_ext_room = ext_room;
    if (take) begin
      if (dec_mode == MODE_EXTEND) begin
        if (ext_more) begin
          new_ext_len = ext_len + 9'(dec_lanes);
          new_ext_room = ext_room - 9'(dec_lanes);
        end else begin
          ext_copy = 1'b1;
          new_mode = MODE_NORMAL;
          steer = 1'b1;
        end
      end else begin
        new_best_any = 1'b1;
        new_best_len = pick_len;
        new_best_cand = pick_cand;
        new_best_dist = pick_dist;
        new_short = short_now;
        if (full_lane || dec_last) begin
          new_best_any = 1'b0;
          new_short = 1'b0;
          if (short_now && bounded) begin
            // At depth 1 a head candidate that matched every byte at hand gives a copy of
            // its full match length, so the extension simply carries on from there.
            new_mode = MODE_EXTEND;
            new_ext_dist = dec_dist;
            new_ext_len = 9'(dec_lanes);
            new_ext_room = tile_cap - 9'(dec_lanes);
            steer = 1'b1;
            steer_mode = MODE_EXTEND;
            steer_len = 9'(dec_lanes);
            steer_step_cand = dec_cand_lanes;
            steer_step_pos = dec_pos_lanes;
          end else if (short_now) begin
            // a candidate ran out of bytes with every lane equal: try the position again
            steer = 1'b1;
            steer_force = 1'b1;
          end else if (pick_len == LANES && room_for_full) begin
            new_mode = MODE_EXTEND;
            new_ext_dist = pick_dist;
            new_ext_len = 9'(L);
            new_ext_room = tile_cap - 9'(L);
            steer = 1'b1;
            steer_mode = MODE_EXTEND;
            steer_step_cand = better ? dec_cand_full : best_cand_full;
          end else if (pick_len >= 4'd3) begin
            walk_copy = 1'b1;
            steer = copy_ahead;
          end else begin
            literal = 1'b1;
            emit_literal = bounded;
          end
        end
      end
    end
    emit = ext_copy || walk_copy || literal;
  end

  // Positions 2,046 and 2,047 have no hash and go out as literals with the token before
  // them, taken from the tile's last word, which is always in buffer slot 7.
  logic [12:0] new_pos;
  logic [2:0]  marks;
  logic [19:0] main_bits;
  logic [4:0]  main_length;
  logic [1:0]  tail_count;
  logic [17:0] tail_bits;
  logic [4:0]  tail_length;
  logic        tile_done;
  logic [17:0] tail_left;
  logic [37:0] emit_bits;
  logic [5:0]  emit_length;
  logic [12:0] next_dec_pos;
  logic        next_steer;

  always_comb begin
    new_pos = dec_pos;
    marks = '0;
    main_bits = {11'd0, 1'b0, dec_byte0};
    main_length = 5'd9;
    if (ext_copy) begin
      new_pos = ext_end;
      marks = ext_marks;
      main_bits = {1'b1, ext_code[7:0], ext_dist};
      main_length = 5'd20;
    end
    if (walk_copy) begin
      new_pos = better ? dec_end : best_end;
      marks = copy_marks;
      main_bits = {1'b1, 8'(pick_len) - 8'd3, pick_dist};
      main_length = 5'd20;
    end
    if (literal) begin
      new_pos = literal_end;
      marks = literal_marks;
    end
    tile_done = marks[2];
    tail_count = {marks[1], marks[0]};
    case (tail_count)
      2'd2: begin
        tail_bits = {1'b0, buffer_words[7][15:8], 1'b0, buffer_words[7][7:0]};
        tail_length = 5'd18;
      end
      2'd1: begin
        tail_bits = {9'd0, 1'b0, buffer_words[7][7:0]};
        tail_length = 5'd9;
      end
      default: begin
        tail_bits = '0;
        tail_length = 5'd0;
      end
    endcase
    // tokens leave most significant bit first, left-aligned
    tail_left = (tail_count == 2'd1) ? {tail_bits[8:0], 9'd0} : tail_bits;
    if (main_length == 5'd20) begin
      emit_bits = {main_bits, tail_left};
    end else begin
      emit_bits = {main_bits[8:0], tail_left, 11'd0};
    end
    emit_length = 6'(main_length) + 6'(tail_length);
    next_dec_pos = tile_done ? {dec_pos[12:11] + 2'd1, 11'd0} : new_pos;
    next_steer = steer || tile_done;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_mode <= MODE_NORMAL;
      dec_pos <= '0;
      best_any <= 1'b0;
      walk_short <= 1'b0;
      epoch <= '0;
      redirect_valid <= 1'b0;
    end else if (advance) begin
      dec_mode <= new_mode;
      dec_pos <= next_dec_pos;
      best_any <= new_best_any;
      walk_short <= new_short;
      redirect_valid <= next_steer;
      if (next_steer) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      best_len <= new_best_len;
      best_cand <= new_best_cand;
      best_dist <= new_best_dist;
      ext_dist <= new_ext_dist;
      ext_len <= new_ext_len;
      ext_room <= new_ext_room;
    end
  end

  // Issue state. A redirect loads the issue registers straight from the decision, so the
  // issue stage starts every cycle from its own flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_mode <= MODE_NORMAL;
      issue_pos <= '0;
      issue_k <= '0;
      issue_force <= 1'b0;
    end else if (advance) begin
      if (next_steer) begin
        issue_mode <= steer_mode;
        issue_pos <= next_dec_pos;
        issue_k <= 4'd0;
        issue_force <= steer_force;
      end else begin
        issue_mode <= next_mode;
        issue_pos <= next_pos;
        issue_k <= next_k;
        issue_force <= next_force;
      end
    end
  end

  // The chain read data arrives late from the macro, so it goes in through the last
  // multiplexer only.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (walk_step) begin
        issue_cand <= chain_next;
        issue_prev <= issue_cand;
      end else if (pre_read) begin
        issue_cand <= pre_cand;
      end
      if (next_steer) begin
        extend_pos <= next_dec_pos;
        extend_len <= steer_len;
        step_cand <= steer_step_cand;
        step_pos <= steer_step_pos;
      end else if (probe_extend) begin
        extend_len <= extend_len + 9'(step_lanes);
        step_cand <= step_cand + 11'(step_lanes);
        step_pos <= step_pos + 13'(step_lanes);
      end
    end
  end

  // The decision hands its token straight to the packer, and the pipeline stops as a
  // whole while the packer has no room for the longest token.
  assign token_valid = emit;
  assign token_bits = emit_bits;
  assign token_length = emit_length;
  assign token_literal = emit_literal || (tail_count != 2'd0 && bounded);
  assign token_stamp = (tail_count != 2'd0) ? buffer_stamps[7] : dec_stamp;
  assign token_end = tile_done;
  assign advance = token_room;

  assign decision_pos = dec_pos;

  // End of the bytes confirmed by the decision, kept in its own register so that the take
  // rule starts from a flop.
  logic [12:0] next_confirmed;

  always_comb begin
    if (new_mode != MODE_EXTEND) begin
      next_confirmed = next_dec_pos;
    end else if (dec_mode != MODE_EXTEND) begin
      next_confirmed = (new_ext_len == 9'(L)) ? dec_pos_full : dec_pos_lanes;
    end else if (take) begin
      next_confirmed = confirmed + 13'(dec_lanes);
    end else begin
      next_confirmed = confirmed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirmed <= '0;
    end else if (advance) begin
      confirmed <= next_confirmed;
    end
  end

  // Taking words. A literal must be decided within ten cycles of its hash byte, so in
  // normal mode words are taken just ahead of the issue position (TAKE_AHEAD). An
  // extension takes a word when the insertion needs one, within a reach of each of its
  // steps, so over varied data it moves a byte a cycle with the insertion. The exception is
  // a distance-1 extension inside a run of one byte value, where a word of that same byte
  // can hold no literal's hash byte.
  logic [12:0] issue_ahead;
  logic [12:0] insert_ahead;
  logic [12:0] step_ahead;
  logic [12:0] confirmed_ahead;
  logic [12:0] run_gap;
  logic        run_ahead;

  // The tile's last word also carries positions 2,046 and 2,047, whose literals leave in
  // one burst of up to three words with the token before them. At depth 1 it is taken
  // only once every position up to 2,041 is decided, so that burst starts early enough.
  logic last_word;

  assign last_word = frontier[10:2] == 9'd511;
  assign issue_ahead = frontier - issue_pos;
  assign insert_ahead = frontier - insert_pos;
  assign step_ahead = frontier - step_pos;
  assign confirmed_ahead = frontier - confirmed;
  assign run_gap = confirmed - run_start;
  assign run_ahead = dec_mode == MODE_EXTEND && ext_dist == 11'd0 && !run_gap[12]
                     && run_gap != 13'd0;

  // An extension step that ends at its first byte sends the match engine back to its own
  // position, and the literals from there must still be decided within ten cycles of their
  // hash bytes. Every step in flight can be that step, since a step over fewer bytes than
  // the lanes can match all of them and hand the copy's end to the next one. The further a
  // step has come down the pipeline, the sooner its redirect, so the bytes taken may reach
  // 2 bytes past the position of the next step to issue, and past the position of each step
  // in flight 2 bytes plus one for each stage it has passed. The token start after the
  // redirect can itself turn into an extension, which caps the reach at L - 2 as in normal
  // mode.
  localparam int REACH_ISSUE = 2;
  localparam int REACH_READ = 3;
  localparam int REACH_COMPARE = (L - 2 < 4) ? L - 2 : 4;
  localparam int REACH_DECISION = (L - 2 < 5) ? L - 2 : 5;

  logic [12:0] read_ahead;
  logic [12:0] cmp_ahead;
  logic [12:0] dec_ahead;
  logic        issue_room;
  logic        read_room;
  logic        cmp_room;
  logic        dec_room;
  logic        extend_room;

  assign read_ahead = frontier - read_pos;
  assign cmp_ahead = frontier - cmp_pos;
  assign dec_ahead = frontier - dec_pos_in;
  assign issue_room = step_ahead[12] || step_ahead <= 13'(REACH_ISSUE);
  assign read_room = !(read_valid && read_epoch == epoch && read_kind == KIND_EXTEND)
                     || read_ahead[12] || read_ahead <= 13'(REACH_READ);
  assign cmp_room = !(cmp_valid_q && cmp_epoch == epoch && cmp_kind == KIND_EXTEND)
                    || cmp_ahead[12] || cmp_ahead <= 13'(REACH_COMPARE);
  assign dec_room = !(dec_valid && dec_epoch_in == epoch && dec_kind == KIND_EXTEND)
                    || dec_ahead[12] || dec_ahead <= 13'(REACH_DECISION);
  assign extend_room = confirmed_ahead[12]
                       || (last_word ? confirmed_ahead == 13'd0
                                     : (confirmed_ahead <= 13'(REACH_ISSUE)
                                        || (issue_room && read_room && cmp_room && dec_room)));

  // After a redirect the issue stage waits for the bundle of its position, which the
  // lookup sees two cycles after the insertion passes it. At depth 1 a word is then taken
  // only while the insertion is within 4 bytes of the frontier, so the word's last literal
  // still starts within seven cycles of the take.
  logic insert_close;

  assign insert_close = !depth_one || insert_ahead <= 13'd4 || insert_need;

  // The offered word's contents arrive late, so the run case is handed out on its own
  // (want_run) and the top level ANDs it with the word's run test last.
  always_comb begin
    want_run = 1'b0;
    case (issue_mode)
      MODE_NORMAL: want_bytes = (issue_force && !issue_bytes_ok)
                                || ((issue_ahead[12]
                                     || (issue_ahead <= 13'(TAKE_AHEAD) && insert_close
                                         && (window_idle || !TIGHT || issue_ahead < 13'(TAKE_AHEAD)))
                                     || (!depth_one && issue_ahead <= 13'(TAKE_AHEAD_DEEP))
                                     || !issue_bytes_ok)
                                    && (!last_word || !depth_one || confirmed_ahead <= 13'd2));
      MODE_EXTEND: begin
        want_bytes = insert_need && (step_ahead[12] || step_ahead < 13'd8)
                     && extend_room;
        want_run = insert_need && (step_ahead[12] || step_ahead < 13'd8) && run_ahead && !last_word;
      end
      default:     want_bytes = insert_need;
    endcase
  end

  // Checks start one edge after reset. Clocks can run before the first reset, and the
  // flag would then be set from any start state, so reset also loads a key that nothing
  // else writes. A random start matches it once in 65,536, and rst_n covers the edges
  // while reset is on.
  localparam logic [15:0] CHECK_KEY = 16'h5a3c;

  logic        checking;
  logic [15:0] check_key;
  logic        check_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      check_key <= CHECK_KEY;
    end else begin
      checking <= 1'b1;
    end
  end

  assign check_on = checking && check_key == CHECK_KEY && rst_n;

  // results must belong to the token start
  always_ff @(posedge clk) begin
    if (check_on && advance && dec_valid && dec_epoch_in == epoch && dec_mode == MODE_NORMAL) begin
      assert (!(dec_pos_in > dec_pos && dec_pos_in[12:11] == dec_pos[12:11]))
        else $error("compressor: probe for position %0d ahead of token start %0d", dec_pos_in, dec_pos);
    end
    if (check_on && take && dec_mode == MODE_EXTEND) begin
      assert (dec_kind == KIND_EXTEND && dec_pos_in == dec_pos + 13'(ext_len))
        else $error("compressor: extension step out of order at %0d", dec_pos_in);
    end
  end

endmodule
