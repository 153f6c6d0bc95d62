// Tile compressor: codes each rotated tile on its own into literal and copy tokens.
// Rotated words enter an eight-word input buffer and the tile window. The insertion
// pipeline hashes and links every position, the match engine walks the candidates,
// compares them against the window and decides the tokens, and the packer builds the
// output words. Words are taken just before the match engine needs them, which keeps a
// literal within 12 cycles of its hash byte.
module compressor #(parameter int COMPARE_LANES = 8) (
  input  logic        clk, rst_n, shift_mode,
  input  logic [31:0] rot_word, input logic rot_valid, output logic rot_ready,
  input  logic        rot_first, input logic rot_last, input logic [2:0] rot_depth,
  output logic [15:0] cmp_word, output logic cmp_valid, input logic cmp_ready,
  output logic        cmp_last      // with the last (padded) word of a tile
);

  // Cycle stamp for the latency bound. It counts only cycles with the output link ready,
  // because the bound holds only then, and a stall must not make a literal look late.
  logic [5:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else if (cmp_ready) begin
      now <= now + 6'd1;
    end
  end

  // input buffer
  logic [7:0][31:0] buffer_words;
  logic [7:0][5:0]  buffer_stamps;
  logic [10:0]      in_word;
  logic [12:0]      frontier;
  logic [3:0][2:0]  tile_depth;
  logic             take;

  assign frontier = {in_word, 2'b00};
  assign take = rot_valid && rot_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
      tile_depth <= '0;
    end else if (take) begin
      in_word <= in_word + 11'd1;
      if (in_word[8:0] == 9'd0) begin
        tile_depth[in_word[10:9]] <= rot_depth;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      buffer_words[in_word[2:0]] <= rot_word;
      buffer_stamps[in_word[2:0]] <= now;
    end
  end

  // units
  logic             clearing;
  logic [12:0]      insert_pos;
  logic             insert_need;
  logic             run_word;
  logic [12:0]      run_start;
  logic             ins_a_en;
  logic [9:0]       ins_a_addr;
  logic [31:0]      ins_a_din;
  logic [31:0]      ins_a_mask;
  logic             ins_b_en;
  logic [9:0]       ins_b_addr;
  logic [31:0]      ins_b_din;
  logic [31:0]      ins_b_mask;
  logic [7:0]       queue_valid;
  logic [7:0][12:0] queue_pos;
  logic [7:0][2:0]  queue_count;
  logic [7:0][10:0] queue_head;
  logic [7:0]       queue_below;
  logic             stage_valid;
  logic [12:0]      stage_pos;
  logic [2:0]       stage_count;
  logic [10:0]      stage_head;
  logic             stage_below;
  logic [12:0]      confirmed;
  logic [12:0]      decision_pos;
  logic             want_bytes;
  logic             want_run;
  logic             chain_a_free;
  logic             chain_walk_low;
  logic             chain_walk_high;
  logic             chain_pre_en;
  logic [9:0]       chain_pre_addr;
  logic [31:0]      chain_a_dout;
  logic [31:0]      chain_b_dout;
  logic             window0_a_en;
  logic [7:0]       window0_a_addr;
  logic             window1_a_en;
  logic [7:0]       window1_a_addr;
  logic [1:0]       window_b_busy;
  logic [7:0]       window_b_addr;
  logic [31:0]      window0_a_dout;
  logic [31:0]      window1_a_dout;
  logic [31:0]      window0_b_dout;
  logic [31:0]      window1_b_dout;
  logic             token_valid;
  logic [37:0]      token_bits;
  logic [5:0]       token_length;
  logic             token_literal;
  logic [5:0]       token_stamp;
  logic             token_end;
  logic             token_room;
  logic [10:0]      window_word;
  logic             write_full;

  // Run of one byte value: where the current run started, and whether the offered word
  // continues it.
  logic [7:0] run_byte;

  assign run_word = rot_word[31:24] == run_byte && rot_word[23:16] == run_byte
                    && rot_word[15:8] == run_byte && rot_word[7:0] == run_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_byte <= '0;
      run_start <= '0;
    end else if (take) begin
      run_byte <= rot_word[7:0];
      if (!run_word || in_word[8:0] == 9'd0) begin
        if (rot_word[31:24] == rot_word[7:0] && rot_word[23:16] == rot_word[7:0]
            && rot_word[15:8] == rot_word[7:0]) begin
          run_start <= frontier;
        end else if (rot_word[23:16] == rot_word[7:0] && rot_word[15:8] == rot_word[7:0]) begin
          run_start <= frontier + 13'd1;
        end else if (rot_word[15:8] == rot_word[7:0]) begin
          run_start <= frontier + 13'd2;
        end else begin
          run_start <= frontier + 13'd3;
        end
      end
    end
  end

  compressor_insert u_insert (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift_mode   (shift_mode),
    .frontier     (frontier),
    .buffer_words (buffer_words),
    .offered      (rot_valid),
    .take         (take),
    .take_word    (rot_word),
    .pop_limit    (confirmed),
    .chain_a_free (chain_a_free),
    .clearing     (clearing),
    .insert_pos   (insert_pos),
    .insert_need  (insert_need),
    .chain_a_en   (ins_a_en),
    .chain_a_addr (ins_a_addr),
    .chain_a_din  (ins_a_din),
    .chain_a_mask (ins_a_mask),
    .chain_b_en   (ins_b_en),
    .chain_b_addr (ins_b_addr),
    .chain_b_din  (ins_b_din),
    .chain_b_mask (ins_b_mask),
    .queue_valid  (queue_valid),
    .queue_pos    (queue_pos),
    .queue_count  (queue_count),
    .queue_head   (queue_head),
    .queue_below  (queue_below),
    .stage_valid  (stage_valid),
    .stage_pos    (stage_pos),
    .stage_count  (stage_count),
    .stage_head   (stage_head),
    .stage_below  (stage_below)
  );

  compressor_match #(.COMPARE_LANES(COMPARE_LANES)) u_match (
    .clk               (clk),
    .rst_n             (rst_n),
    .frontier          (frontier),
    .buffer_words      (buffer_words),
    .buffer_stamps     (buffer_stamps),
    .tile_depth        (tile_depth),
    .queue_valid       (queue_valid),
    .queue_pos         (queue_pos),
    .queue_count       (queue_count),
    .queue_head        (queue_head),
    .queue_below       (queue_below),
    .stage_valid       (stage_valid),
    .stage_pos         (stage_pos),
    .stage_count       (stage_count),
    .stage_head        (stage_head),
    .stage_below       (stage_below),
    .chain_dout        (chain_a_dout),
    .window0_a_dout    (window0_a_dout),
    .window1_a_dout    (window1_a_dout),
    .window0_b_dout    (window0_b_dout),
    .window1_b_dout    (window1_b_dout),
    .window_written    (window_word),
    .token_room        (token_room),
    .insert_need       (insert_need),
    .insert_pos        (insert_pos),
    .window_idle       (pend_count == 2'd0),
    .run_start         (run_start),
    .chain_walk_low    (chain_walk_low),
    .chain_walk_high   (chain_walk_high),
    .chain_pre_en      (chain_pre_en),
    .chain_pre_addr    (chain_pre_addr),
    .chain_a_free      (chain_a_free),
    .window0_a_en      (window0_a_en),
    .window0_a_addr    (window0_a_addr),
    .window1_a_en      (window1_a_en),
    .window1_a_addr    (window1_a_addr),
    .window_b_busy     (window_b_busy),
    .window_b_addr     (window_b_addr),
    .token_valid       (token_valid),
    .token_bits        (token_bits),
    .token_length      (token_length),
    .token_literal     (token_literal),
    .token_stamp       (token_stamp),
    .token_end         (token_end),
    .confirmed         (confirmed),
    .decision_pos      (decision_pos),
    .want_bytes        (want_bytes),
    .want_run          (want_run)
  );

  compressor_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .now           (now),
    .token_valid   (token_valid),
    .token_bits    (token_bits),
    .token_length  (token_length),
    .token_literal (token_literal),
    .token_stamp   (token_stamp),
    .token_end     (token_end),
    .token_room    (token_room),
    .cmp_word      (cmp_word),
    .cmp_valid     (cmp_valid),
    .cmp_ready     (cmp_ready),
    .cmp_last      (cmp_last)
  );

  // taking words
  logic [10:0] insert_used;
  logic [10:0] decision_used;
  logic        tile_open;
  logic        buffer_space;
  logic [1:0]  decision_tile;

  // words still needed by the insertion and by the decision
  assign insert_used = in_word - insert_pos[12:2];
  assign decision_used = in_word - confirmed[12:2];
  assign decision_tile = decision_pos[12:11];

  // The next tile's first word waits until the match engine has left the window of the
  // current tile, because it overwrites window word 0.
  assign tile_open = in_word[8:0] != 9'd0
                     || decision_tile == in_word[10:9]
                     || (decision_tile + 2'd1 == in_word[10:9] && decision_pos[10:0] >= 11'd2046);

  // The run test of the offered word comes last, since the word arrives late.
  assign buffer_space = !clearing && insert_used < 11'd8 && decision_used < 11'd8 && tile_open
                        && !write_full;
  assign rot_ready = buffer_space && (want_bytes || (want_run && run_word));

  // chain table: links written by the insertion, port a read by the walk
  logic        chain_a_en;
  logic        chain_a_we;
  logic [9:0]  chain_a_addr;
  logic [31:0] chain_a_din;
  logic [31:0] chain_a_mask;

  assign chain_a_en = chain_walk_low || chain_walk_high || chain_pre_en || ins_a_en;
  assign chain_a_we = ins_a_en;
  assign chain_a_din = ins_a_din;
  assign chain_a_mask = ins_a_mask;

  // The walk address is the read data itself, so its half-word select and the other
  // address sources share one AND-OR level behind the macro output.
  assign chain_a_addr = ({10{chain_walk_low}} & chain_a_dout[10:1])
                      | ({10{chain_walk_high}} & chain_a_dout[26:17])
                      | ({10{chain_pre_en}} & chain_pre_addr)
                      | ({10{ins_a_en}} & ins_a_addr);

  sram_2p #(.WORDS(1024), .BITS(32)) u_chain (
    .clk        (clk),
    .shift_mode (shift_mode),
    .a_en       (chain_a_en),
    .a_we       (chain_a_we),
    .a_addr     (chain_a_addr),
    .a_din      (chain_a_din),
    .a_mask     (chain_a_mask),
    .a_dout     (chain_a_dout),
    .b_en       (ins_b_en),
    .b_we       (1'b1),
    .b_addr     (ins_b_addr),
    .b_din      (ins_b_din),
    .b_mask     (ins_b_mask),
    .b_dout     (chain_b_dout)
  );

  // Window banks: even words in bank 0, odd words in bank 1, written through port b.
  // A probe's third word takes port b of its bank, so a new word that meets it waits in a
  // two-entry write queue and goes in a cycle later, in order. Every word taken is also
  // copied into the queue's tail entry, which counts only when the word could not go in.
  logic [1:0][31:0] pend_data;
  logic [1:0]       pend_count;
  logic             pend_head;
  logic             bank_busy0;
  logic             bank_busy1;
  logic             write_en;
  logic             write_bank;
  logic [7:0]       write_row;
  logic [31:0]      write_data;
  logic             write_from_queue;
  logic             pend_push;
  logic             pend_pop;
  logic             window0_b_en;
  logic             window0_b_we;
  logic [7:0]       window0_b_addr;
  logic             window1_b_en;
  logic             window1_b_we;
  logic [7:0]       window1_b_addr;

  assign bank_busy0 = window_b_busy[0];
  assign bank_busy1 = window_b_busy[1];
  assign write_full = pend_count[1];
  assign write_from_queue = pend_count != 2'd0;
  assign write_bank = window_word[0];
  assign write_row = window_word[8:1];
  assign write_data = write_from_queue ? pend_data[pend_head] : rot_word;
  assign write_en = (write_from_queue || take) && !(write_bank ? bank_busy1 : bank_busy0);
  assign pend_push = take && (write_from_queue || !write_en);
  assign pend_pop = write_en && write_from_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_word <= '0;
      pend_count <= '0;
      pend_head <= 1'b0;
    end else begin
      if (write_en) begin
        window_word <= window_word + 11'd1;
      end
      pend_count <= pend_count + 2'(pend_push) - 2'(pend_pop);
      if (pend_pop) begin
        pend_head <= !pend_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pend_data[pend_head ^ pend_count[0]] <= rot_word;
    end
  end

  // Port b of a bank reads for the probe when busy and can only write otherwise, so its
  // address and write enable follow the busy flag, and the late take reaches the enable alone.
  assign window0_b_en = bank_busy0 || (!write_bank && (write_from_queue || take));
  assign window0_b_we = !bank_busy0;
  assign window0_b_addr = bank_busy0 ? window_b_addr : write_row;
  assign window1_b_en = bank_busy1 || (write_bank && (write_from_queue || take));
  assign window1_b_we = !bank_busy1;
  assign window1_b_addr = bank_busy1 ? window_b_addr : write_row;

  sram_2p #(.WORDS(256), .BITS(32)) u_window0 (
    .clk        (clk),
    .shift_mode (shift_mode),
    .a_en       (window0_a_en),
    .a_we       (1'b0),
    .a_addr     (window0_a_addr),
    .a_din      (32'd0),
    .a_mask     (32'd0),
    .a_dout     (window0_a_dout),
    .b_en       (window0_b_en),
    .b_we       (window0_b_we),
    .b_addr     (window0_b_addr),
    .b_din      (write_data),
    .b_mask     (32'hffff_ffff),
    .b_dout     (window0_b_dout)
  );

  sram_2p #(.WORDS(256), .BITS(32)) u_window1 (
    .clk        (clk),
    .shift_mode (shift_mode),
    .a_en       (window1_a_en),
    .a_we       (1'b0),
    .a_addr     (window1_a_addr),
    .a_din      (32'd0),
    .a_mask     (32'd0),
    .a_dout     (window1_a_dout),
    .b_en       (window1_b_en),
    .b_we       (window1_b_we),
    .b_addr     (window1_b_addr),
    .b_din      (write_data),
    .b_mask     (32'hffff_ffff),
    .b_dout     (window1_b_dout)
  );

  // checks
  logic [6:0] last_timer;
  logic       last_pending;
  logic       last_ready;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      last_timer <= '0;
      last_ready <= 1'b0;
    end else if (take && in_word[8:0] == 9'd511 && tile_depth[in_word[10:9]] == 3'd0) begin
      last_pending <= 1'b1;
      last_timer <= 7'd1;
      last_ready <= 1'b1;
    end else if (last_pending) begin
      if (cmp_valid && cmp_ready && cmp_last) begin
        last_pending <= 1'b0;
      end
      if (last_timer != 7'd127) begin
        last_timer <= last_timer + 7'd1;
      end
      if (!cmp_ready) begin
        last_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_on && take) begin
      assert (rot_first == (in_word[8:0] == 9'd0) && rot_last == (in_word[8:0] == 9'd511))
        else $error("compressor: tile marks out of step at word %0d", in_word[8:0]);
    end
    if (check_on && last_pending && last_ready) begin
      assert (last_timer < 7'd64 || (last_timer == 7'd64 && cmp_valid && cmp_ready && cmp_last))
        else $error("compressor: last word of a tile not out after 64 cycles");
    end
    if (check_on) begin
      assert (!(ins_a_en && (chain_walk_low || chain_walk_high || chain_pre_en)))
        else $error("compressor: chain port a claimed twice");
    end
  end

endmodule
