// Unit testbench of the compressor: reference coder, stream decoder and cycle counts
module compressor_tb;

  parameter int LANES = 8;

  localparam int MAX_TILES = 96;
  localparam int MAX_TOKENS = 2100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] rot_word = '0;
  logic        rot_valid = 1'b0;
  logic        rot_ready;
  logic        rot_first = 1'b0;
  logic        rot_last = 1'b0;
  logic [2:0]  rot_depth = '0;
  logic [15:0] cmp_word;
  logic        cmp_valid;
  logic        cmp_ready = 1'b1;
  logic        cmp_last;

  always #5 clk = ~clk;

  compressor #(.COMPARE_LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift_mode (1'b0),
    .rot_word   (rot_word),
    .rot_valid  (rot_valid),
    .rot_ready  (rot_ready),
    .rot_first  (rot_first),
    .rot_last   (rot_last),
    .rot_depth  (rot_depth),
    .cmp_word   (cmp_word),
    .cmp_valid  (cmp_valid),
    .cmp_ready  (cmp_ready),
    .cmp_last   (cmp_last)
  );

  // tiles and expected tokens
  byte unsigned tiles [MAX_TILES][2048];
  int           tile_depth [MAX_TILES];
  bit           tile_timed [MAX_TILES];
  int           exp_count [MAX_TILES];
  int           link_reads [MAX_TILES];
  int           tile_flushes [MAX_TILES];
  int           exp_kind [MAX_TILES][MAX_TOKENS];
  int           exp_len [MAX_TILES][MAX_TOKENS];
  int           exp_dist [MAX_TILES][MAX_TOKENS];
  int           planned = 0;
  int           errors = 0;

  // reference coder state, kept across tiles like the hardware tables
  int model_head [512];
  int model_chain [2048];

  function automatic int hash_at(int t, int p);
    int b0;
    int b1;
    int b2;
    b0 = tiles[t][p];
    b1 = tiles[t][p + 1];
    b2 = tiles[t][p + 2];
    return ((b0 << 1) ^ ((b1 & 15) << 5) ^ (b1 >> 4) ^ b2) & 511;
  endfunction

  function automatic void model_insert(int t, int q);
    int h;
    if (q > 2045) return;
    h = hash_at(t, q);
    model_chain[q] = model_head[h];
    model_head[h] = q;
  endfunction

  function automatic void model_tile(int t);
    int p;
    int n;
    int c;
    int prev;
    int m;
    int best_m;
    int best_c;
    int len;
    int counted;
    p = 0;
    n = 0;
    link_reads[t] = 0;
    while (p < 2048) begin
      best_m = -1;
      best_c = 0;
      if (p <= 2045) begin
        // chain-link reads of this token start: one per candidate that counts, at most depth - 1
        c = model_head[hash_at(t, p)];
        prev = p;
        counted = 0;
        while (counted < tile_depth[t] && c < prev) begin
          counted++;
          prev = c;
          c = model_chain[c];
        end
        link_reads[t] += (counted < tile_depth[t] - 1) ? counted : tile_depth[t] - 1;
        c = model_head[hash_at(t, p)];
        prev = p;
        for (int k = 0; k < tile_depth[t]; k++) begin
          if (!(c < prev)) break;
          m = 0;
          while (m < LANES && p + m < 2048 && tiles[t][c + m] == tiles[t][p + m]) m++;
          if (m > best_m) begin
            best_m = m;
            best_c = c;
          end
          if (m == LANES) break;
          prev = c;
          c = model_chain[c];
        end
      end
      len = best_m;
      if (best_m == LANES) begin
        while (len < 257 && p + len < 2048 && tiles[t][best_c + len] == tiles[t][p + len]) len++;
      end
      if (len >= 3) begin
        exp_kind[t][n] = 1;
        exp_len[t][n] = len;
        exp_dist[t][n] = p - best_c;
        for (int j = 0; j < len; j++) model_insert(t, p + j);
        p += len;
      end else begin
        exp_kind[t][n] = 0;
        exp_len[t][n] = tiles[t][p];
        exp_dist[t][n] = 0;
        model_insert(t, p);
        p++;
      end
      n++;
    end
    exp_count[t] = n;
  endfunction

  // tile generators
  function automatic void make_noise(int t);
    for (int i = 0; i < 2048; i++) tiles[t][i] = 8'($urandom);
  endfunction

  function automatic void make_white(int t, byte unsigned value);
    for (int i = 0; i < 2048; i++) tiles[t][i] = value;
  endfunction

  // literals, copies from earlier bytes (some long, some overlapping) and byte runs
  function automatic void make_repeats(int t);
    int i;
    int len;
    int distance;
    int kind;
    byte unsigned value;
    i = 0;
    while (i < 2048) begin
      kind = $urandom_range(0, 9);
      if (kind < 3 || i < 8) begin
        tiles[t][i] = 8'($urandom);
        i++;
      end else if (kind < 8) begin
        distance = $urandom_range(1, (i < 2047) ? i : 2047);
        len = (kind == 7) ? $urandom_range(200, 400) : $urandom_range(3, 24);
        for (int j = 0; j < len && i < 2048; j++) begin
          tiles[t][i] = tiles[t][i - distance];
          i++;
        end
      end else begin
        value = 8'($urandom);
        len = $urandom_range(2, 300);
        for (int j = 0; j < len && i < 2048; j++) begin
          tiles[t][i] = value;
          i++;
        end
      end
    end
  endfunction

  // four symbols, many short matches
  function automatic void make_symbols(int t);
    byte unsigned symbol [4] = '{8'h00, 8'hff, 8'h55, 8'haa};
    for (int i = 0; i < 2048; i++) tiles[t][i] = symbol[$urandom_range(0, 3)];
  endfunction

  // halftone rows: a short pattern per row with rare flipped bytes
  function automatic void make_halftone(int t);
    int period;
    byte unsigned pattern [8];
    for (int row = 0; row < 128; row++) begin
      if (row % 8 == 0) begin
        period = $urandom_range(1, 8);
        for (int j = 0; j < 8; j++) pattern[j] = 8'($urandom);
      end
      for (int x = 0; x < 16; x++) begin
        tiles[t][row * 16 + x] = pattern[(row * 16 + x) % period];
        if ($urandom_range(0, 63) == 0) tiles[t][row * 16 + x] = 8'($urandom);
      end
    end
  endfunction

  function automatic void copy_tile(int t, int from);
    for (int i = 0; i < 2048; i++) tiles[t][i] = tiles[from][i];
  endfunction

  // noise whose bytes 103 to 359 repeat the bytes 12 before them
  function automatic void make_capped_copy(int t);
    make_noise(t);
    for (int p = 103; p < 360; p++) tiles[t][p] = tiles[t][p - 12];
    if (tiles[t][360] == tiles[t][348]) tiles[t][360] = ~tiles[t][360];
  endfunction

  // noise around a window that ends in a copy of 3 at byte 528 and a copy of 6 at 531
  function automatic void make_short_extension(int t);
    byte unsigned window [137] = '{
      8'h01, 8'hff, 8'hf0, 8'h80, 8'h80, 8'h00, 8'h00, 8'h00, 8'h01, 8'h40, 8'h08, 8'h00, 8'h27, 8'h78, 8'ha1, 8'h46,
      8'h01, 8'hff, 8'hf5, 8'h55, 8'h55, 8'h54, 8'h60, 8'h00, 8'h00, 8'h96, 8'he0, 8'hb5, 8'hef, 8'h8f, 8'hf2, 8'h06,
      8'h01, 8'hff, 8'hf0, 8'h00, 8'h00, 8'h00, 8'h6f, 8'hff, 8'hfe, 8'h09, 8'h43, 8'h4a, 8'h58, 8'h9a, 8'hdb, 8'h65,
      8'h01, 8'hff, 8'hf5, 8'h55, 8'h54, 8'h54, 8'h8f, 8'hff, 8'hfe, 8'had, 8'h88, 8'h6b, 8'h6f, 8'he5, 8'hab, 8'h37,
      8'h01, 8'hff, 8'hf8, 8'h80, 8'h00, 8'h00, 8'h8f, 8'hff, 8'hfe, 8'h6d, 8'hb0, 8'h6b, 8'h61, 8'h77, 8'h10, 8'h06,
      8'h01, 8'hff, 8'hf5, 8'h55, 8'h55, 8'h55, 8'h6f, 8'hff, 8'hfe, 8'h49, 8'h59, 8'h4a, 8'h49, 8'h6b, 8'h70, 8'h57,
      8'h01, 8'hff, 8'hf0, 8'h00, 8'h00, 8'h01, 8'hb0, 8'h00, 8'h01, 8'h16, 8'hf0, 8'hb5, 8'h9d, 8'h8f, 8'h3f, 8'h6e,
      8'h01, 8'hff, 8'hf5, 8'h55, 8'h55, 8'h45, 8'h7f, 8'hff, 8'hfe, 8'h72, 8'h4c, 8'h94, 8'h8d, 8'h9e, 8'h51, 8'hec,
      8'h01, 8'hff, 8'hf0, 8'h80, 8'h80, 8'h00, 8'h00, 8'h00, 8'h01};
    make_noise(t);
    foreach (window[i]) tiles[t][400 + i] = window[i];
  endfunction

  // Noise around a window whose bytes 60 to 68 repeat its bytes 12 to 20 (distance 48) and
  // whose byte 69 differs: with the window at 3 mod 4 the copy's full-lane probe at 8 lanes
  // leaves one byte for the first extension step, and the step after it ends the copy.
  function automatic void make_short_step(int t, int at);
    byte unsigned window [90] = '{
      8'heb, 8'he9, 8'h9b, 8'hc9, 8'h51, 8'h65, 8'h6b, 8'h92, 8'hc4, 8'h01, 8'hda, 8'h5e, 8'h2b, 8'h04, 8'h7b, 8'hfa,
      8'h0f, 8'h4a, 8'hb9, 8'h52, 8'h53, 8'hf4, 8'h8a, 8'h68, 8'h6a, 8'h6d, 8'h02, 8'h2f, 8'ha3, 8'h3c, 8'h58, 8'h15,
      8'hd7, 8'hbc, 8'h21, 8'h9e, 8'h93, 8'h69, 8'h96, 8'h36, 8'hc3, 8'hd8, 8'hdb, 8'h74, 8'haa, 8'h58, 8'hfe, 8'ha3,
      8'h9d, 8'hdb, 8'h12, 8'h3e, 8'he7, 8'h7f, 8'h12, 8'hc2, 8'ha3, 8'hdd, 8'hbe, 8'h0f, 8'h2b, 8'h04, 8'h7b, 8'hfa,
      8'h0f, 8'h4a, 8'hb9, 8'h52, 8'h53, 8'hae, 8'h90, 8'ha9, 8'h7c, 8'h30, 8'hc5, 8'h39, 8'hae, 8'h98, 8'h54, 8'h36,
      8'h3a, 8'hf1, 8'h00, 8'hbb, 8'he6, 8'h91, 8'h96, 8'h3a, 8'h90, 8'h5f};
    make_noise(t);
    foreach (window[i]) tiles[t][at + i] = window[i];
  endfunction

  // Noise around a window of byte runs: run copies of 6 and 5 at its bytes 53 and 60, a
  // literal between them and literals from byte 65, whose hash byte ends a word with the
  // window at 0 mod 4. At 6 lanes the extension step in the read stage bounds the take.
  function automatic void make_run_steps(int t, int at);
    byte unsigned window [76] = '{
      8'h22, 8'h12, 8'heb, 8'h51, 8'h2e, 8'heb, 8'hfb, 8'h63, 8'hd1, 8'h9a, 8'h63, 8'hd1, 8'h9a, 8'h63, 8'hd1, 8'h9a,
      8'h63, 8'hd1, 8'h9a, 8'h63, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef,
      8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef,
      8'hef, 8'hef, 8'hef, 8'hef, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h82, 8'h82, 8'h82, 8'h82, 8'h82,
      8'h82, 8'hbe, 8'h6e, 8'h3a, 8'hb6, 8'ha5, 8'hef, 8'h3c, 8'he9, 8'hdd, 8'hef, 8'h3c};
    make_noise(t);
    foreach (window[i]) tiles[t][at + i] = window[i];
  endfunction

  // Segments of 300 to 700 bytes, each repeating its own 4 to 40 random bytes, with distinct
  // hashes for the phases of a segment and none shared by neighbouring positions
  function automatic void make_periodic(int t);
    int start;
    int period;
    int length;
    bit clash;
    start = 0;
    while (start < 2048) begin
      period = $urandom_range(4, 40);
      length = $urandom_range(300, 700);
      if (2048 - start - length < 300) length = 2048 - start;
      do begin
        for (int i = 0; i < period; i++) tiles[t][start + i] = 8'($urandom);
        for (int i = start + period; i < start + length; i++) tiles[t][i] = tiles[t][i - period];
        clash = 0;
        for (int q = (start >= 2) ? start - 2 : 0; q + 3 < start + length && q < 2045; q++)
          if (hash_at(t, q) == hash_at(t, q + 1)) clash = 1;
        for (int i = 0; i < period; i++)
          for (int j = i + 1; j < period; j++)
            if (hash_at(t, start + i) == hash_at(t, start + j)) clash = 1;
      end while (clash);
      start += length;
    end
  endfunction

  function automatic void plan(int t, int depth);
    tile_depth[t] = depth;
    model_tile(t);
  endfunction

  // index of the expected token that starts at the byte, or -1
  function automatic int token_at(int t, int position);
    int p;
    p = 0;
    for (int n = 0; n < exp_count[t]; n++) begin
      if (p == position) return n;
      if (p > position) return -1;
      p += (exp_kind[t][n] == 1) ? exp_len[t][n] : 1;
    end
    return -1;
  endfunction

  function automatic bit is_copy(int t, int n, int length, int distance);
    return n >= 0 && n < exp_count[t] && exp_kind[t][n] == 1 && exp_len[t][n] == length && exp_dist[t][n] == distance;
  endfunction

  function automatic bit is_literal(int t, int n);
    return n >= 0 && n < exp_count[t] && exp_kind[t][n] == 0;
  endfunction

  // At depth 1 an extended copy redirects the issue stage where it starts, and any copy
  // where it ends, unless it ends the tile, whose redirect every tile has.
  function automatic int redirects(int t);
    int p;
    int count;
    p = 0;
    count = 0;
    for (int n = 0; n < exp_count[t]; n++) begin
      if (exp_kind[t][n] == 1) begin
        if (exp_len[t][n] >= LANES) count++;
        if (p + exp_len[t][n] < 2046) count++;
        p += exp_len[t][n];
      end else begin
        p++;
      end
    end
    return count;
  endfunction

  // Plans a tile of the latency cases at depth 1, drawing its random bytes again until the
  // reference coder sends the tokens of the case: 0 a capped copy, 1 a short extension, 2 a
  // one-byte extension step with the window at byte `at`, 3 byte runs with the window at `at`
  function automatic void add_latency_case(int kind, int at = 0);
    int head_saved [512];
    int chain_saved [2048];
    int t;
    int n;
    bit fits;
    t = planned;
    head_saved = model_head;
    chain_saved = model_chain;
    do begin
      model_head = head_saved;
      model_chain = chain_saved;
      if (kind == 3) begin
        make_run_steps(t, at);
        plan(t, 1);
        n = token_at(t, at + 53);
        fits = is_copy(t, n, 6, 1) && is_literal(t, n + 1) && is_copy(t, n + 2, 5, 1) && is_literal(t, n + 3);
      end else if (kind == 2) begin
        make_short_step(t, at);
        plan(t, 1);
        n = token_at(t, at + 60);
        fits = is_literal(t, token_at(t, at + 59)) && is_copy(t, n, 9, 48) && is_literal(t, n + 1);
      end else if (kind == 1) begin
        make_short_extension(t);
        plan(t, 1);
        n = token_at(t, 528);
        fits = is_copy(t, n, 3, 32) && is_copy(t, n + 1, 6, 128) && is_literal(t, n + 2);
      end else begin
        make_capped_copy(t);
        plan(t, 1);
        n = token_at(t, 103);
        fits = n == 103 && is_copy(t, n, 257, 12) && is_literal(t, n + 1);
      end
    end while (!fits);
    tile_timed[t] = 1'b1;
    planned++;
  endfunction

  // stimulus
  int  sent_words = 0;
  int  gap_pct = 0;
  int  ready_pct = 100;
  bit  hold = 1'b0;
  longint cycle = 0;
  longint take_cycle [MAX_TILES * 512];

  // Tokens handed from the match engine to the packer, for the flush check: cycle and
  // length of each hand-over (a tile's last one may carry up to two tail literals).
  longint      handoff_cycle [$];
  int          handoff_length [$];

  // outputs count from the first reset on, since the start state is random
  bit          started = 1'b0;

  // output words
  logic [15:0] out_word [$];
  longint      out_cycle [$];
  bit          out_last [$];
  bit          out_timed [$];
  int          last_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (started && rst_n && dut.token_valid && dut.token_room) begin
      handoff_cycle.push_back(cycle);
      handoff_length.push_back(int'(dut.token_length));
    end
  end

  always @(posedge clk) begin
    if (!started) begin
    end else if (rst_n && ((^{rot_ready, cmp_valid}) === 1'bx || (cmp_valid === 1'b1 && (^{cmp_word, cmp_last}) === 1'bx))) begin
      $error("unknown value on a control output");
      errors++;
    end
    if (!rst_n && rot_ready) begin
      $error("rot_ready during reset");
      errors++;
    end
    if (started && rst_n && rot_valid && rot_ready) begin
      take_cycle[sent_words] = cycle;
      sent_words++;
    end
    hold <= rot_valid && !rot_ready;
    if (started && !rst_n && cmp_valid) begin
      $error("cmp_valid during reset");
      errors++;
    end
    if (started && rst_n && cmp_valid && cmp_ready) begin
      out_word.push_back(cmp_word);
      out_cycle.push_back(cycle);
      out_last.push_back(cmp_last);
      out_timed.push_back(ready_pct == 100);
      if (cmp_last) last_seen++;
    end
  end

  always @(negedge clk) begin
    int t;
    int w;
    cmp_ready = ($urandom_range(0, 99) < ready_pct);
    if (!rst_n) begin
      rot_valid = 1'b0;
    end else if (!hold) begin
      if (sent_words < planned * 512 && $urandom_range(0, 99) >= gap_pct) begin
        t = sent_words / 512;
        w = sent_words % 512;
        rot_word = {tiles[t][4 * w], tiles[t][4 * w + 1], tiles[t][4 * w + 2], tiles[t][4 * w + 3]};
        rot_first = w == 0;
        rot_last = w == 511;
        rot_depth = 3'(tile_depth[t] - 1);
        rot_valid = 1'b1;
      end else begin
        rot_valid = 1'b0;
        rot_word = 32'($urandom);
        rot_first = 1'($urandom);
        rot_last = 1'($urandom);
        rot_depth = 3'($urandom);
      end
    end
  end

  // decoder model
  int decoded_tiles = 0;
  int word_index = 0;
  int bit_index = 0;
  int flushes = 0;

  int last_word;
  longint worst_literal = 0;
  longint worst_last = 0;

  // Flush check. The oldest literal whose last bit lies in a still open word is the waiting
  // one. A flush is unneeded when the token after it, put in its place, would have closed
  // that word, and the word would then have left the packer within the bound: the packer
  // hands a word over at the edge that it takes the closing token and the output link takes
  // it one cycle later.
  int     handoff_index = 0;
  int     handoff_left = 0;
  int     waiting_word = -1;
  longint waiting_take = 0;
  bit     flush_open = 1'b0;
  int     flush_bits = 0;
  longint flush_take = 0;
  int     needless_flushes = 0;

  // hand-over of the next decoded token
  longint handoff_at;
  int     handoff_bits;

  function automatic void next_handoff();
    if (handoff_left == 0) begin
      if (handoff_index >= handoff_cycle.size()) begin
        $error("more tokens decoded than handed to the packer");
        errors++;
        handoff_at = 0;
        handoff_bits = 0;
        return;
      end
      case (handoff_length[handoff_index])
        18, 29: handoff_left = 2;
        27, 38: handoff_left = 3;
        default: handoff_left = 1;
      endcase
      handoff_index++;
    end
    handoff_left--;
    handoff_at = handoff_cycle[handoff_index - 1];
    handoff_bits = handoff_length[handoff_index - 1];
  endfunction

  function automatic void check_flush(int t, int produced);
    next_handoff();
    if (flush_open && flush_bits + handoff_bits >= 16 && handoff_at + 1 - flush_take <= 12) begin
      if (needless_flushes < 10)
        $error("tile %0d: flush before byte %0d is needless, the next token closes the word %0d cycles after the literal's byte",
               t, produced, handoff_at + 1 - flush_take);
      needless_flushes++;
      errors++;
    end
    flush_open = 1'b0;
  endfunction

  function automatic int take_bits(int count);
    int value;
    logic [15:0] word;
    value = 0;
    for (int i = 0; i < count; i++) begin
      if (word_index >= out_word.size()) begin
        $error("decoder ran out of words");
        errors++;
        return 0;
      end
      word = out_word[word_index];
      value = (value << 1) | int'(word[15 - bit_index]);
      last_word = word_index;
      bit_index++;
      if (bit_index == 16) begin
        bit_index = 0;
        word_index++;
      end
    end
    return value;
  endfunction

  function automatic void skip_word();
    if (bit_index != 0) begin
      bit_index = 0;
      word_index++;
    end
  endfunction

  function automatic void decode_tile(int t);
    byte unsigned tile_out [2048];
    int produced;
    int n;
    int kind;
    int code;
    int distance;
    int len;
    int value;
    int hash_pos;
    int start_word;
    int start_bit;
    longint latency;
    produced = 0;
    tile_flushes[t] = 0;
    n = 0;
    if (bit_index != 0) begin
      $error("tile %0d does not start at a word boundary", t);
      errors++;
    end
    while (produced < 2048) begin
      start_word = word_index;
      start_bit = bit_index;
      kind = take_bits(1);
      if (kind == 0) begin
        value = take_bits(8);
        check_flush(t, produced);
        if (n < MAX_TOKENS && (exp_kind[t][n] != 0 || exp_len[t][n] != value)) begin
          if (errors < 20) $error("tile %0d token %0d: literal %02x, expected kind %0d len %0d distance %0d",
                                  t, n, value, exp_kind[t][n], exp_len[t][n], exp_dist[t][n]);
          errors++;
        end
        if (tile_depth[t] == 1 && tile_timed[t] && out_timed[last_word]) begin
          hash_pos = (produced <= 2045) ? produced + 2 : 2047;
          latency = out_cycle[last_word] - take_cycle[t * 512 + hash_pos / 4];
          if (latency > worst_literal) worst_literal = latency;
          if (latency > 12) begin
            $error("tile %0d literal at %0d leaves after %0d cycles", t, produced, latency);
            errors++;
          end
        end
        hash_pos = (produced <= 2045) ? produced + 2 : 2047;
        if (last_word != waiting_word) begin
          waiting_word = last_word;
          waiting_take = take_cycle[t * 512 + hash_pos / 4];
        end
        if (bit_index == 0) waiting_word = -1;
        tile_out[produced] = 8'(value);
        produced++;
        n++;
      end else begin
        code = take_bits(8);
        if (code == 255) begin
          flushes++;
          tile_flushes[t]++;
          if (tile_depth[t] == 1 && tile_timed[t] && out_timed[start_word] && waiting_word == start_word) begin
            flush_open = 1'b1;
            flush_bits = start_bit;
            flush_take = waiting_take;
          end
          waiting_word = -1;
          skip_word();
        end else begin
          distance = take_bits(11) + 1;
          check_flush(t, produced);
          waiting_word = -1;
          len = code + 3;
          if (n < MAX_TOKENS && (exp_kind[t][n] != 1 || exp_len[t][n] != len || exp_dist[t][n] != distance)) begin
            if (errors < 20) $error("tile %0d token %0d at %0d: copy %0d/%0d, expected kind %0d len %0d distance %0d",
                                    t, n, produced, len, distance, exp_kind[t][n], exp_len[t][n], exp_dist[t][n]);
            errors++;
          end
          if (distance > produced || produced + len > 2048) begin
            $error("tile %0d: copy at %0d reaches outside the tile (length %0d, distance %0d)",
                   t, produced, len, distance);
            errors++;
            return;
          end
          for (int j = 0; j < len; j++) begin
            tile_out[produced] = tile_out[produced - distance];
            produced++;
          end
          n++;
        end
      end
    end
    if (n != exp_count[t]) begin
      $error("tile %0d: %0d tokens, expected %0d", t, n, exp_count[t]);
      errors++;
    end
    if (!out_last[last_word]) begin
      $error("tile %0d: last word not marked", t);
      errors++;
    end
    for (int w = word_index; w < last_word; w++) begin
      if (out_last[w]) begin
        $error("tile %0d: word %0d marked last too early", t, w);
        errors++;
      end
    end
    if (bit_index != 0 && (out_word[last_word] & 16'((1 << (16 - bit_index)) - 1)) != 0) begin
      $error("tile %0d: padding is not zero", t);
      errors++;
    end
    skip_word();
    waiting_word = -1;
    for (int i = 0; i < 2048; i++) begin
      if (tile_out[i] != tiles[t][i]) begin
        $error("tile %0d: byte %0d is %02x, expected %02x", t, i, tile_out[i], tiles[t][i]);
        errors++;
        break;
      end
    end
    if (tile_depth[t] == 1 && tile_timed[t] && out_timed[last_word]) begin
      latency = out_cycle[last_word] - take_cycle[t * 512 + 511];
      if (latency > worst_last) worst_last = latency;
      if (latency > 64) begin
        $error("tile %0d: last word leaves %0d cycles after the last rotated word", t, latency);
        errors++;
      end
    end
  endfunction

  task automatic run_until_done(int limit);
    int waited;
    waited = 0;
    while (last_seen < planned && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (last_seen < planned) begin
      $error("timeout: %0d of %0d tiles out", last_seen, planned);
      errors++;
      $finish;
    end
    repeat (4) @(posedge clk);
    while (decoded_tiles < planned) begin
      decode_tile(decoded_tiles);
      decoded_tiles++;
    end
  endtask

  // reset is asserted asynchronously, between clock edges
  task automatic do_reset();
    #2 rst_n = 1'b0;
    started = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int h = 0; h < 512; h++) model_head[h] = 0;
    repeat (2) @(posedge clk);
  endtask

  function automatic void add(int kind, int depth, bit timed);
    int t;
    t = planned;
    case (kind)
      0: make_noise(t);
      1: make_white(t, 8'h00);
      2: make_white(t, 8'hff);
      3: make_repeats(t);
      4: make_symbols(t);
      5: make_halftone(t);
      7: make_periodic(t);
      default: copy_tile(t, t - 1);
    endcase
    tile_timed[t] = timed;
    plan(t, depth);
    planned++;
  endfunction

  function automatic real mean_cycles(int first, int count);
    longint total;
    total = take_cycle[(first + count) * 512] - take_cycle[first * 512];
    return real'(total) / real'(count);
  endfunction

  // Depth 8 against depth 1 over noise: every tile of the series costs the depth-1 figure
  // plus one cycle for each chain-link read of the model, within DEPTH_TOLERANCE. A noise
  // tile at depth 1 itself varies by about 3 cycles from tile to tile.
  localparam real DEPTH_TOLERANCE = 6.0;

  function automatic void check_depth(int first, int count, real base);
    real measured;
    real excess;
    for (int t = first; t < first + count; t++) begin
      measured = real'(take_cycle[(t + 1) * 512] - take_cycle[t * 512]);
      excess = measured - real'(link_reads[t]) - base;
      $display("CYCLES depth 8 tile %0d: %0.0f, %0d link reads, %0.1f over depth 1 and reads",
               t, measured, link_reads[t], excess);
      if (excess > DEPTH_TOLERANCE || excess < -DEPTH_TOLERANCE) begin
        $error("tile %0d: %0.0f cycles at depth 8, expected %0.1f", t, measured, base + real'(link_reads[t]));
        errors++;
      end
    end
  endfunction

  // Copies over varied data advance a byte a cycle, as literals do, so the periodic tiles
  // together may differ from as many noise tiles only by a cycle for each redirect.
  function automatic void check_periodic(int noise_first, int first, int count);
    real noise;
    real total;
    int allowed;
    noise = mean_cycles(noise_first, 4);
    total = mean_cycles(first, count) * count;
    allowed = 0;
    for (int t = first; t < first + count; t++) begin
      $display("CYCLES periodic tile %0d: %0d, %0d redirects", t, take_cycle[(t + 1) * 512] - take_cycle[t * 512],
               redirects(t));
      allowed += redirects(t);
    end
    $display("CYCLES noise depth 1: %0.1f per tile, periodic: %0.1f per tile with %0.1f redirects",
             noise, total / count, real'(allowed) / count);
    if (total > noise * count + allowed || total < noise * count - allowed) begin
      $error("periodic tiles take %0.1f cycles a tile and noise tiles %0.1f, %0.1f apart with %0.1f redirects a tile",
             total / count, noise, total / count - noise, real'(allowed) / count);
      errors++;
    end
  endfunction

  function automatic void report_flushes(string name, int first, int count);
    string line;
    line = "";
    for (int t = first; t < first + count; t++) line = {line, $sformatf(" %0d", tile_flushes[t])};
    $display("FLUSHES %s:%s", name, line);
  endfunction

  int series;
  real base_depth1;

  initial begin
    for (int i = 0; i < 2048; i++) model_chain[i] = $urandom_range(0, 2047);
    // clocks run from the start state before the first reset, and no check may fire
    repeat (3) @(posedge clk);
    do_reset();

    // First tiles after reset at depth 8, then throughput series with no back-pressure.
    add(3, 8, 1'b1);
    add(6, 8, 1'b1);
    series = planned;
    for (int i = 0; i < 6; i++) add(0, 1, 1'b1);
    add(1, 1, 1'b1);
    run_until_done(200000);
    base_depth1 = mean_cycles(series + 1, 4);
    $display("CYCLES noise depth 1: %0.1f per tile (mean of tiles %0d to %0d)",
             base_depth1, series + 1, series + 4);
    report_flushes("noise depth 1", series, 6);

    series = planned;
    for (int i = 0; i < 3; i++) add(1, 1, 1'b1);
    for (int i = 0; i < 3; i++) add(2, 1, 1'b1);
    add(0, 1, 1'b1);
    run_until_done(200000);
    $display("CYCLES white depth 1: %0.1f per tile (mean of tiles %0d to %0d)",
             mean_cycles(series + 1, 5), series + 1, series + 5);

    series = planned;
    for (int i = 0; i < 4; i++) add(0, 8, 1'b1);
    add(1, 8, 1'b1);
    add(1, 8, 1'b1);
    add(0, 8, 1'b1);
    run_until_done(400000);
    $display("CYCLES noise depth 8: %0.1f per tile (mean of tiles %0d to %0d)",
             mean_cycles(series + 1, 3), series + 1, series + 3);
    $display("CYCLES white depth 8: %0.1f per tile (tile %0d)", mean_cycles(series + 4, 1), series + 4);
    check_depth(series + 1, 3, base_depth1);

    // matching data at both depths, identical tiles back to back
    series = planned;
    for (int i = 0; i < 3; i++) begin
      add(3, 1, 1'b1);
      add(6, 1, 1'b1);
      add(5, 1, 1'b1);
      add(4, 1, 1'b1);
      add(5, 8, 1'b1);
      add(4, 8, 1'b1);
      add(3, 8, 1'b1);
    end
    run_until_done(800000);
    report_flushes("repeats, copy, halftone, symbols at depth 1, then depth 8", series, 21);

    // random gaps and back-pressure, random depths
    gap_pct = 30;
    ready_pct = 70;
    series = planned;
    for (int i = 0; i < 12; i++) add($urandom_range(0, 6), $urandom_range(1, 8), 1'b0);
    run_until_done(800000);
    report_flushes("gaps and back-pressure", series, 12);
    ready_pct = 100;
    series = planned;
    for (int i = 0; i < 2; i++) add(0, 1, 1'b0);
    run_until_done(200000);
    gap_pct = 0;
    ready_pct = 70;
    series = planned;
    for (int i = 0; i < 2; i++) add(0, 1, 1'b0);
    run_until_done(200000);
    report_flushes("noise with input gaps, then with back-pressure", series - 2, 4);

    // reset with garbage left in the tables, first tile at depth 1
    gap_pct = 0;
    ready_pct = 100;
    do_reset();
    add(1, 1, 1'b1);
    add(3, 1, 1'b1);
    add(3, 3, 1'b1);
    add(0, 1, 1'b1);
    run_until_done(200000);

    // Latency cases: a copy of 257 that ends on a word boundary, and a copy of 6 that is a
    // full-lane match at 6 lanes, each followed by literals
    add_latency_case(0);
    add_latency_case(1);
    run_until_done(20000);

    // Latency case: a copy of 9 whose full-lane probe leaves a one-byte extension step, at
    // byte 1747 and at three other starts of 3 mod 4
    add_latency_case(2, 1687);
    add_latency_case(2, 99);
    add_latency_case(2, 735);
    add_latency_case(2, 1271);
    run_until_done(20000);

    // Latency case: byte runs in which the extension step in the read stage bounds the take
    add_latency_case(3, 640);
    add_latency_case(3, 1200);
    run_until_done(20000);

    // periodic tiles between noise tiles, back to back
    series = planned;
    for (int i = 0; i < 6; i++) add(0, 1, 1'b1);
    for (int i = 0; i < 4; i++) add(7, 1, 1'b1);
    add(0, 1, 1'b1);
    run_until_done(200000);
    check_periodic(series + 1, series + 6, 4);

    if (handoff_index != handoff_cycle.size()) begin
      $error("%0d tokens handed to the packer, %0d decoded", handoff_cycle.size(), handoff_index);
      errors++;
    end
    $display("flush tokens seen: %0d, needless: %0d", flushes, needless_flushes);
    $display("LATENCY literal %0d cycles (bound 12), last word %0d cycles (bound 64)", worst_literal, worst_last);
    if (errors == 0) begin
      $display("PASS compressor lanes %0d, %0d tiles", LANES, planned);
    end else begin
      $display("FAIL compressor lanes %0d, %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
