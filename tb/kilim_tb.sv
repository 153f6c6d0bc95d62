`timescale 1ns/1ps
// Self-checking top-level testbench of the kilim chip
module kilim_tb;
  import kilim_tb_pkg::*;
  import kilim_tb_compressor_pkg::*;

  // Pins
  logic core_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic in_clk;
  logic [15:0] in_data;
  logic in_valid;
  logic in_ready;
  logic out_clk;
  logic [15:0] out_data;
  logic out_valid;
  logic out_ready;
  logic ring_clk;
  logic ring_din;
  logic ring_latch;
  logic ring_dout;
  logic status_busy;
  logic status_error;
  logic status_tile_in;
  logic status_tile_out;

  kilim dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .in_clk(in_clk),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_latch(ring_latch),
    .ring_dout(ring_dout),
    .status_busy(status_busy),
    .status_error(status_error),
    .status_tile_in(status_tile_in),
    .status_tile_out(status_tile_out)
  );

  // The memory models fail on an enable while the chains shift. Verilator does not pass
  // an always_comb write of a package variable on to its readers, so this block has an
  // event control.
  always @(test_mode, scan_en) macro_check_pkg::shift_mode = test_mode === 1'b1 && scan_en === 1'b1;

  // Limits from the specification and interface
  localparam int SETTING_CYCLES = 6;
  localparam int LITERAL_LATENCY = 12;
  localparam int DRAIN_CYCLES = 2600;
  localparam int NOISE_TARGET = 2100;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_MINIMUM = 30.0;

  // Margins of the bench for pins that are registered after the event they report
  localparam int PIN_LAG = 3;
  localparam int BUSY_LAG = 16;
  localparam int DEPTH_TOLERANCE = 8;

  // The chip's COMPARE_LANES, at which the latency cases are built
  localparam int CASE_LANES = 6;

  // Scan chain heads: the in_clk domain's flops open chain 0, the ring_clk domain's open chain 6
  localparam int IN_DOMAIN_FLOPS = 297;
  localparam int RING_DOMAIN_FLOPS = 27;
  localparam int RING_BITS = 16;
  localparam int SHIFT_COMPARED = 40;

  // Least distance of a reset release from a rising clock edge
  localparam real EDGE_GUARD = 0.5;

  // Run state. The clock processes wait for started, so that nothing runs on values the
  // simulator may have filled in at time 0.
  string test_name;
  string tests[$];
  realtime test_start_ns;
  real core_period = 10.0;
  real in_period = 10.0;
  real in_phase = 3.7;
  int unsigned seed;
  prng_c random;
  longint core_cycle = 0;
  realtime core_rise_time;
  int failures = 0;
  bit reset_seen = 0;
  bit core_run = 1;
  bit in_run = 1;
  bit started = 0;
  realtime watchdog_ns = 0;

  // Input link
  typedef struct packed {
    logic [15:0] data;
    logic [15:0] tile;
    logic [15:0] word;
  } in_word_t;

  in_word_t in_queue[$];
  int in_gap_percent;
  int in_stop_percent;
  bit in_quiet;
  bit in_transferred;
  int in_idle_edges;
  int in_edges_after_reset;
  realtime in_stop_ns;
  bit in_hold;
  bit in_on_core;
  int in_ready_edge;
  realtime in_rise_time;

  // Output link. out_ready follows a percentage with random stalls, or one of the
  // fixed patterns below.
  typedef enum {READY_PERCENT, READY_TOGGLE, READY_OFFER_DIP, READY_LONG_LOW} ready_pattern_t;
  ready_pattern_t out_ready_pattern;
  int out_ready_percent;
  int out_stall;
  bit out_valid_before;
  bit out_ready_before;
  bit out_hold_pending;
  logic [15:0] out_hold_data;
  bit out_hold_full;
  stream_decoder_c decoder;
  compressor_model_c model;
  bit lanes_possible [4:8];
  int core_edges_after_reset;
  int core_edges_in_reset;

  // In test mode the output is only checked while capture_checks is set
  bit capture_checks;

  // Shift: the bench drives the scan inputs and keeps, for every test-clock edge, the bits
  // driven before it and the pins just after it
  bit scan_drive;
  bit shift_in_data0[$];
  bit shift_in_data6[$];
  bit shift_ring_din[$];
  bit shift_in_ready[$];
  bit shift_ring_dout[$];
  int shift_chains;

  // Tiles since the last reset
  class tile_record_c;
    int index;
    stream_c stream;
    int token_word;
    realtime first_in_time;
    realtime token_time;
    realtime last_in_time;
    realtime decoded_time;
    realtime out_last_time;
    longint out_last_cycle;
    longint out_word_cycles[$];
    int rotation;
    int depth;
    int probes;
    int counted;
    int redirects;
    int flushes;
    bit done;
    int choices;

    function new(int index_in, stream_c stream_in);
      index = index_in;
      stream = stream_in;
      first_in_time = -1;
      token_time = -1;
      last_in_time = -1;
      decoded_time = -1;
      out_last_time = -1;
      out_last_cycle = -1;
      rotation = -1;
      depth = -1;
      probes = 0;
      redirects = 0;
      flushes = 0;
      done = 0;
      token_word = 0;
      if (stream.tokens.size() > 0 && stream.tokens[0].kind == COPY) token_word = 1;
    endfunction
  endclass

  tile_record_c records[$];
  int next_out;
  int tiles_decoded;
  int tiles_out_pin;
  logic last_tile_in;
  logic last_tile_out;
  longint done_cycles[$];

  // Settings log, one entry per latch since reset (entry 0 holds the reset values)
  realtime setting_time[$];
  int setting_rotation[$];
  int setting_depth[$];
  int rotation_now;
  int depth_now;

  // Ring accesses since reset
  realtime access_latch[$];
  bit [15:0] access_written[$];
  bit [15:0] access_read[$];
  bit access_checked[$];
  int ring_lag;
  bit ring_busy;
  bit skip_next_read;
  int reset_count;
  int latch_count;

  // Error flag expectation
  realtime malformed_decoded_time;
  realtime error_clear_time;
  int malformed_inflight;
  bit error_unknown;

  // Pin history for the ring's read fields
  realtime pin_time[$];
  bit pin_busy[$];
  bit pin_error[$];

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL: %s (%0.1f ns, cycle %0d)", message, $realtime, core_cycle);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
    // the caller must not print after the verdict
    forever #1000.0;
  endtask

  // Clocks

  initial begin
    core_clk = 0;
    wait (started);
    forever begin
      #(core_period / 2.0);
      if (!core_run) begin
        wait (core_run);
        #(core_period / 2.0);
      end
      core_cycle++;
      if (in_on_core) on_in_edge();
      on_core_edge();
      core_rise_time = $realtime;
      core_clk = 1;
      #1.0;
      if (out_clk !== 1'b1 && reset_seen) fail("out_clk does not follow core_clk");
      out_ready = next_out_ready();
      if (in_on_core) drive_input();
      #(core_period / 2.0 - 1.0);
      core_clk = 0;
    end
  end

  initial begin
    real launch;
    in_clk = 0;
    wait (started);
    #(in_phase);
    forever begin
      if (!in_run) begin
        wait (in_run);
        #(random.range(1, 900) / 100.0);
      end
      if (!in_on_core) on_in_edge();
      in_rise_time = $realtime;
      in_clk = 1;
      launch = random.range(50, 400) / 100.0;
      #(launch);
      if (!in_on_core) drive_input();
      #(in_period / 2.0 - launch);
      in_clk = 0;
      #(in_period / 2.0);
    end
  end

  // Each test of a run sets its own limit, counted from its start
  initial begin
    wait (started);
    forever begin
      #1000.0;
      if (watchdog_ns > 0 && $realtime > test_start_ns + watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  always @(negedge rst_n) begin
    if (started) reset_seen = 1;
    core_edges_in_reset = 0;
  end

  always @(posedge rst_n) begin
    in_edges_after_reset = 0;
    in_ready_edge = -1;
    core_edges_after_reset = 0;
  end

  // Input link driver: a word is sampled at the edge with valid and ready, and the next
  // one is launched a few ns later, as the controller does.

  function automatic void on_in_edge();
    in_word_t word;
    tile_record_c record;
    int index;
    in_edges_after_reset++;
    if (rst_n && in_ready_edge < 0 && in_ready === 1'b1) in_ready_edge = in_edges_after_reset;
    if (rst_n && in_edges_after_reset <= 3 && in_ready === 1'b1 && reset_seen && !test_mode)
      fail($sformatf("in_ready is 1 before in_clk edge %0d after reset", in_edges_after_reset));
    in_transferred = rst_n && in_valid && in_ready === 1'b1 && in_queue.size() > 0;
    if (in_transferred) begin
      word = in_queue.pop_front();
      index = word.tile;
      record = records[index];
      if (word.word == 0) record.first_in_time = $realtime;
      if (int'(word.word) == record.token_word) begin
        record.token_time = $realtime;
        if (record.stream.malformed) malformed_inflight++;
      end
      if (int'(word.word) == record.stream.words.size() - 1) record.last_in_time = $realtime;
      in_idle_edges = 0;
    end else begin
      in_idle_edges++;
    end
  endfunction

  function automatic void drive_input();
    if (scan_drive) return;
    if (in_valid && !in_transferred) return;
    if (in_stop_percent > 0 && !in_quiet && random.chance(in_stop_percent)) in_quiet = 1;
    if (in_quiet && in_idle_edges >= 4) begin
      in_quiet = 0;
      in_run = 0;
      in_stop_ns = random.range(20, 400);
    end
    if (in_queue.size() == 0 || in_quiet || !in_run
        || (in_gap_percent > 0 && random.chance(in_gap_percent))) begin
      in_valid = 0;
      in_data = 16'(random.next());
    end else begin
      in_valid = 1;
      in_data = in_queue[0].data;
    end
  endfunction

  // Restarts in_clk after a stop that drive_input asked for, unless the run holds it
  always @(negedge in_clk) begin
    if (!in_run) begin
      #(in_stop_ns);
      wait (!in_hold);
      in_stop_ns = 0;
      in_run = 1;
    end
  end

  // Puts a stream on the input link; the caller may put in_valid up at once while in_clk
  // is stopped.
  function automatic tile_record_c send(stream_c stream);
    tile_record_c record;
    in_word_t word;
    record = new(records.size(), stream);
    records.push_back(record);
    foreach (stream.words[i]) begin
      word.data = stream.words[i];
      word.tile = 16'(record.index);
      word.word = 16'(i);
      in_queue.push_back(word);
    end
    if (!in_run && !in_valid) begin
      in_valid = 1;
      in_data = in_queue[0].data;
    end
    return record;
  endfunction

  // Output link: a word moves at the out_clk edge where out_valid and out_ready were 1

  function automatic bit next_out_ready();
    bit offered;
    case (out_ready_pattern)
      READY_TOGGLE: return out_ready !== 1'b1;

      // Ready falls in the cycle a word is first offered and rises one cycle later:
      // always where out_valid rises, on every other word where one follows a transfer.
      READY_OFFER_DIP: begin
        offered = out_valid === 1'b1 && (!out_valid_before || out_ready_before);
        if (offered && (!out_valid_before || random.chance(50))) return 0;
        return 1;
      end

      // Long stalls, so the compressor and the skid buffer back up behind a held word
      READY_LONG_LOW: begin
        if (out_stall > 0) begin
          out_stall--;
          return out_ready === 1'b1;
        end
        out_stall = (out_ready === 1'b1) ? random.range(100, 800) : random.range(10, 300);
        return out_ready !== 1'b1;
      end

      default: ;
    endcase
    if (out_ready_percent >= 100) return 1;
    if (out_ready_percent <= 0) return 0;
    if (out_stall > 0) begin
      out_stall--;
      return 0;
    end
    if (random.chance(3)) out_stall = random.range(5, 60);
    return random.chance(out_ready_percent);
  endfunction

  // The pins in reset are judged from the second edge after rst_n falls, because a
  // simulation that starts with a reset net already low only applies it at a clock edge.
  function automatic void on_core_edge();
    out_valid_before = out_valid === 1'b1;
    out_ready_before = out_ready === 1'b1;
    core_edges_after_reset++;
    if (!rst_n) core_edges_in_reset++;
    if (reset_seen) begin
      if ($isunknown({out_valid, in_ready, ring_dout, status_busy, status_error, status_tile_in,
                      status_tile_out}))
        fail("a control output is unknown after reset");
      if (out_valid === 1'b1 && $isunknown(out_data)) fail("out_data is unknown while out_valid is 1");
    end
    if (!reset_seen || (test_mode && !capture_checks)) return;
    if (!rst_n || core_edges_after_reset <= 2) begin
      if (core_edges_in_reset >= 2 && out_valid !== 1'b0) fail("out_valid is 1 while the core is in reset");
      if (!rst_n && core_edges_in_reset >= 2 && in_ready !== 1'b0) fail("in_ready is 1 while rst_n is low");
      out_hold_pending = 0;
      last_tile_in = status_tile_in;
      last_tile_out = status_tile_out;
      return;
    end

    // hold rule; in test mode out_data[7:0] carry the scan outputs
    if (out_hold_pending && (out_valid !== 1'b1 || out_data[15:8] !== out_hold_data[15:8]
                             || (!test_mode && out_hold_full && out_data[7:0] !== out_hold_data[7:0])))
      fail("out_valid or out_data changed while out_ready was 0");
    out_hold_pending = out_valid === 1'b1 && out_ready === 1'b0;
    out_hold_data = out_data;
    out_hold_full = !test_mode;

    if (out_valid === 1'b1 && out_ready === 1'b1) accept_word(out_data);
    check_status_pins();
  endfunction

  function automatic void accept_word(logic [15:0] word);
    tile_record_c record;
    bit done;
    if (next_out >= records.size() || records[next_out].first_in_time < 0) begin
      fail($sformatf("output word %04x with no tile inside the chip", word));
      return;
    end
    record = records[next_out];
    if (record.out_word_cycles.size() < 8) record.out_word_cycles.push_back(core_cycle);
    done = decoder.push_word(word);
    if (done) begin
      record.out_last_cycle = core_cycle;
      record.out_last_time = $realtime;
      record.done = 1;
      record.flushes = decoder.flushes;
      done_cycles.push_back(core_cycle);
      check_tile(record);
      decoder.restart();
      next_out++;
    end
  endfunction

  // Settings that may apply to a tile, from the times its first token can have been taken
  function automatic void allowed_settings(tile_record_c record, ref int rotations[$], ref int depths[$]);
    realtime low;
    realtime high;
    realtime guard;
    int base;
    bit used_rotation [4];
    bit used_depth [9];
    low = (record.token_time >= 0) ? record.token_time : record.first_in_time;
    high = (record.decoded_time >= 0) ? record.decoded_time : $realtime;
    guard = SETTING_CYCLES * core_period;
    base = 0;
    foreach (used_rotation[i]) used_rotation[i] = 0;
    foreach (used_depth[i]) used_depth[i] = 0;
    foreach (setting_time[j]) if (setting_time[j] + guard < low) base = j;
    foreach (setting_time[j]) begin
      if (j == base || (setting_time[j] + guard >= low && setting_time[j] <= high)) begin
        if (!used_rotation[setting_rotation[j]]) rotations.push_back(setting_rotation[j]);
        if (!used_depth[setting_depth[j]]) depths.push_back(setting_depth[j]);
        used_rotation[setting_rotation[j]] = 1;
        used_depth[setting_depth[j]] = 1;
      end
    end
  endfunction

  function automatic void check_tile(tile_record_c record);
    int rotations[$];
    int depths[$];
    tile_c expected;
    tile_c got;
    int difference;
    bit matched_lanes [4:8];
    bit any;
    string mismatch;
    string label;

    label = $sformatf("tile %0d (%s)", record.index, record.stream.name);
    got = decoder.tile;
    foreach (decoder.errors[i]) fail({label, ": ", decoder.errors[i]});
    if (record.decoded_time < 0) fail({label, ": status_tile_in did not toggle before its last output word"});

    // bytes against the rotated input tile
    allowed_settings(record, rotations, depths);
    record.choices = rotations.size() * depths.size();
    foreach (rotations[i]) begin
      expected = rotate(record.stream.bytes, rotations[i]);
      if (expected.first_difference(got) < 0 && record.rotation < 0) record.rotation = rotations[i];
    end
    if (record.rotation < 0) begin
      expected = rotate(record.stream.bytes, rotations[0]);
      difference = expected.first_difference(got);
      fail($sformatf("%s: byte %0d is %02x, expected %02x at rotation %0d (%0d settings allowed)", label,
                     difference, got.b[difference], expected.b[difference], rotations[0], rotations.size()));
      begin
        int count;
        string where;
        count = 0;
        where = "";
        foreach (got.b[i]) begin
          if (got.b[i] != expected.b[i]) begin
            if (count < 8) where = {where, $sformatf(" %0d", i)};
            count++;
          end
        end
        $display("  %0d bytes differ, first at%s", count, where);
      end
      for (int r = 0; r < 4; r++) begin
        expected = rotate(record.stream.bytes, r);
        if (expected.first_difference(got) < 0) $display("  the tile matches rotation %0d", r);
      end
    end

    // tokens against the compressor model
    any = 0;
    mismatch = "";
    foreach (matched_lanes[l]) matched_lanes[l] = 0;
    foreach (depths[i]) begin
      for (int lanes = 8; lanes >= 4; lanes--) begin
        if (!lanes_possible[lanes]) continue;
        if (model.code_tile(got, depths[i], lanes, decoder.tokens, 1)) begin
          matched_lanes[lanes] = 1;
          if (!any) begin
            record.depth = depths[i];
            record.probes = model.probes;
            record.counted = model.counted;
            record.redirects = model.redirects;
          end
          any = 1;
        end else if (mismatch == "") begin
          mismatch = $sformatf("depth %0d, %0d lanes: %s", depths[i], lanes, model.mismatch);
        end
      end
    end
    if (!any) fail({label, ": compressor output differs from the specification at ", mismatch});
    else foreach (lanes_possible[l]) lanes_possible[l] = lanes_possible[l] && matched_lanes[l];
    model.commit(got);
  endfunction

  // Status pins

  function automatic int count_done_before(longint cycle);
    int count;
    count = 0;
    foreach (done_cycles[i]) if (done_cycles[i] <= cycle) count++;
    return count;
  endfunction

  function automatic void check_status_pins();
    int low;
    int high;
    int received;
    bit occupied;
    bit idle;
    realtime lag;
    tile_record_c record;

    // status_tile_in
    if (status_tile_in !== last_tile_in) begin
      if (tiles_decoded < records.size()) begin
        records[tiles_decoded].decoded_time = $realtime;
        if (records[tiles_decoded].stream.malformed) begin
          malformed_inflight--;
          malformed_decoded_time = $realtime;
        end
      end
      tiles_decoded++;
    end
    last_tile_in = status_tile_in;
    received = 0;
    foreach (records[i]) if (records[i].last_in_time >= 0) received++;
    if (tiles_decoded > received)
      fail($sformatf("status_tile_in toggled %0d times for %0d tiles received", tiles_decoded, received));

    // status_tile_out
    if (status_tile_out !== last_tile_out) tiles_out_pin++;
    last_tile_out = status_tile_out;
    high = count_done_before(core_cycle - 1);
    low = count_done_before(core_cycle - 1 - PIN_LAG);
    if (tiles_out_pin < low || tiles_out_pin > high)
      fail($sformatf("status_tile_out toggled %0d times with %0d to %0d tiles sent", tiles_out_pin, low, high));

    // status_busy
    lag = BUSY_LAG * core_period;
    occupied = 0;
    if (next_out < records.size()) begin
      record = records[next_out];
      occupied = record.token_time >= 0 && record.token_time + lag <= $realtime;
    end
    idle = next_out >= records.size() || records[next_out].first_in_time < 0;
    if (done_cycles.size() > 0 && done_cycles[done_cycles.size() - 1] + PIN_LAG > core_cycle) idle = 0;
    if (occupied && status_busy !== 1'b1) fail("status_busy is 0 while a tile is inside the chip");
    if (idle && status_busy !== 1'b0) fail("status_busy is 1 with no tile inside the chip");

    // status_error
    if (!error_unknown && malformed_inflight == 0
        && $realtime > malformed_decoded_time + PIN_LAG * core_period
        && $realtime > error_clear_time + (SETTING_CYCLES + PIN_LAG) * core_period) begin
      if (status_error !== (malformed_decoded_time > error_clear_time))
        fail($sformatf("status_error is %b", status_error));
    end

    // history for the ring's read fields
    if (pin_time.size() == 0 || pin_busy[pin_busy.size() - 1] != status_busy
        || pin_error[pin_error.size() - 1] != status_error) begin
      pin_time.push_back($realtime);
      pin_busy.push_back(status_busy);
      pin_error.push_back(status_error);
    end
  endfunction

  // Reset

  // Forgets every tile and setting, as the chip does
  function automatic void forget_state();
    in_queue.delete();
    in_valid = 0;
    in_quiet = 0;
    records.delete();
    next_out = 0;
    tiles_decoded = 0;
    tiles_out_pin = 0;
    done_cycles.delete();
    decoder.restart();
    model.clear();
    setting_time.delete();
    setting_rotation.delete();
    setting_depth.delete();
    setting_time.push_back($realtime);
    setting_rotation.push_back(0);
    setting_depth.push_back(1);
    rotation_now = 0;
    depth_now = 1;
    access_latch.delete();
    access_written.delete();
    access_read.delete();
    access_checked.delete();
    malformed_decoded_time = -1;
    error_clear_time = -1;
    malformed_inflight = 0;
    error_unknown = 0;
    out_hold_pending = 0;
  endfunction

  task automatic assert_reset();
    rst_n = 0;
    reset_seen = 1;
    reset_count++;
    forget_state();
  endtask

  task automatic pulse_reset(real length);
    assert_reset();
    #(length);
    rst_n = 1;
  endtask

  function automatic bit edge_close(realtime since_edge, realtime to_edge);
    return since_edge < EDGE_GUARD || (to_edge >= 0 && to_edge < EDGE_GUARD);
  endfunction

  function automatic bit near_rising_edge();
    realtime now;
    now = $realtime;
    if (core_run && edge_close(now - core_rise_time, core_rise_time + core_period - now)) return 1;
    if (in_run && !in_on_core && edge_close(now - in_rise_time, in_rise_time + in_period - now)) return 1;
    return 0;
  endfunction

  // Where a check counts clock edges after reset, rst_n rises clear of every rising edge.
  // Released on an edge, a zero-delay netlist and the RTL may order the two differently.
  task automatic release_reset();
    while (near_rising_edge()) #0.1;
    rst_n = 1;
  endtask

  // In test mode rst_n reaches every flop directly, so it moves only while the test clock is
  // stopped low. The first edge after the restart then clocks shift group 0.
  task automatic test_reset();
    @(negedge core_clk);
    core_run = 0;
    #(core_period / 4.0);
    assert_reset();
    #1.0;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("test mode: in_ready or out_valid is 1 just after rst_n fell");
    #(RESET_MINIMUM);
    rst_n = 1;
    #(core_period / 4.0);
    core_run = 1;
  endtask

  // Register ring

  // One access: 16 bits shifted in (bit 0 first) and a latch edge. The word read is the
  // register as the access found it. first_delay places the first edge after the call.
  // An access cut by a reset is forgotten, as its setting is.
  task automatic ring_access(input bit [15:0] write_word, output bit [15:0] read_word,
                             input real first_delay, input bit extra_latch);
    real launch;
    int edges;
    int resets_before;
    wait (!ring_busy);
    ring_busy = 1;
    resets_before = reset_count;
    edges = extra_latch ? 18 : 17;
    ring_din = write_word[0];
    ring_latch = 0;
    #(first_delay - 1.0);
    for (int i = 0; i < edges; i++) begin
      if (i > 0) #(RING_PERIOD / 2.0 - 1.0);
      if (i < 16) read_word[i] = ring_dout;
      #1.0;
      ring_clk = 1;
      if (i == 16) begin
        latch_count++;
        if (rst_n && reset_count == resets_before) note_latch(write_word, read_word, extra_latch);
      end
      launch = random.range(100, 4000) / 100.0;
      #(launch);
      ring_din = (i + 1 < 16) ? write_word[i + 1] : random.next() % 2;
      ring_latch = (i + 1 >= 16);
      if (i + 1 == edges) ring_latch = 0;
      #(RING_PERIOD / 2.0 - launch);
      ring_clk = 0;
    end
    ring_latch = 0;
    if (rst_n && reset_count == resets_before) check_ring_read();
    ring_busy = 0;
  endtask

  function automatic void note_latch(bit [15:0] write_word, bit [15:0] read_word, bit extra_latch);
    access_latch.push_back($realtime);
    access_written.push_back(write_word);
    access_read.push_back(read_word);
    access_checked.push_back(!skip_next_read);
    skip_next_read = extra_latch;
    setting_time.push_back($realtime);
    setting_rotation.push_back(int'(write_word[1:0]));
    setting_depth.push_back(int'(write_word[4:2]) + 1);
    rotation_now = int'(write_word[1:0]);
    depth_now = int'(write_word[4:2]) + 1;
    if (write_word[5]) begin
      error_clear_time = $realtime;
      error_unknown = malformed_inflight > 0;
    end
  endfunction

  task automatic ring_write(int rotation, int depth, bit error_clear);
    bit [15:0] read_word;
    ring_access({10'b0, error_clear, 3'(depth - 1), 2'(rotation)}, read_word, RING_PERIOD / 2.0, 0);
  endtask

  function automatic int tiles_done_at(realtime t);
    int count;
    count = 0;
    foreach (records[i]) if (records[i].out_last_time >= 0 && records[i].out_last_time <= t) count++;
    return count;
  endfunction

  function automatic bit pin_seen(bit which_error, bit value, realtime from_time, realtime to_time);
    bit earlier;
    bit seen;
    seen = 0;
    earlier = 0;
    foreach (pin_time[i]) begin
      if (pin_time[i] <= from_time) earlier = which_error ? pin_error[i] : pin_busy[i];
      else if (pin_time[i] <= to_time && (which_error ? pin_error[i] : pin_busy[i]) == value) seen = 1;
    end
    return seen || earlier == value;
  endfunction

  // The access n reads what the latch of access n-1 loaded, which the core sampled when it
  // took the settings of access n-2. The sampled settings may be those of access n-2 or,
  // where the core samples in the cycle it copies them, of access n-3.
  function automatic void check_ring_read();
    int n;
    bit [15:0] read_word;
    bit [15:0] settings_new;
    bit [15:0] settings_old;
    realtime sampled;
    realtime guard;
    int low;
    int high;
    n = access_read.size() - 1;
    read_word = access_read[n];
    if (!access_checked[n]) return;
    if (n == 0) begin
      if (read_word != 0) fail($sformatf("first ring access after reset reads %04x, not zero", read_word));
      return;
    end
    if (read_word[7]) fail($sformatf("ring read %04x has the reserved bit 7 set", read_word));
    settings_new = (n >= 2) ? access_written[n - 2] : 16'h0;
    settings_old = (n >= 3) ? access_written[n - 3] : 16'h0;
    if (read_word[4:0] != settings_new[4:0] && read_word[4:0] != settings_old[4:0])
      fail($sformatf("ring read ROTATION and DEPTH %02x, written %02x two accesses before",
                     read_word[4:0], settings_new[4:0]));
    if (read_word[4:0] != settings_new[4:0] && ring_lag == 0) ring_lag = 3;
    if (read_word[4:0] != settings_old[4:0] && ring_lag == 0) ring_lag = 2;
    if (settings_new[4:0] != settings_old[4:0]) begin
      if (ring_lag == 2 && read_word[4:0] != settings_new[4:0]) fail("ring read settings lag changed");
      if (ring_lag == 3 && read_word[4:0] != settings_old[4:0]) fail("ring read settings lag changed");
    end
    if (n < 2) return;

    // status sampled shortly after the latch of access n-2
    sampled = access_latch[n - 2];
    guard = (SETTING_CYCLES + PIN_LAG) * core_period;
    low = tiles_done_at(sampled - PIN_LAG * core_period) % 256;
    high = tiles_done_at(sampled + guard) % 256;
    if (int'(read_word[15:8]) < low || int'(read_word[15:8]) > high)
      fail($sformatf("ring read TILES_OUT %0d, expected %0d to %0d", read_word[15:8], low, high));
    if (!pin_seen(0, read_word[6], sampled - PIN_LAG * core_period, sampled + guard))
      fail($sformatf("ring read BUSY %b differs from status_busy", read_word[6]));
    if (!pin_seen(1, read_word[5], sampled - PIN_LAG * core_period, sampled + guard))
      fail($sformatf("ring read ERROR %b differs from status_error", read_word[5]));
  endfunction

  // Waits

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Until every tile sent has left the chip
  task automatic wait_done(int cycles);
    longint limit;
    limit = core_cycle + cycles;
    while ((next_out < records.size() || in_queue.size() > 0) && core_cycle < limit) @(posedge core_clk);
    if (next_out < records.size() || in_queue.size() > 0) begin
      fail($sformatf("%0d of %0d tiles left the chip within %0d cycles", next_out, records.size(), cycles));
      for (int i = next_out; i < records.size(); i++)
        $display("  tile %0d (%s): first word in at %0.1f ns, last at %0.1f ns, decoded at %0.1f ns, %0d words out",
                 i, records[i].stream.name, records[i].first_in_time, records[i].last_in_time,
                 records[i].decoded_time, (i == next_out) ? decoder.words_in_tile : 0);
      $display("  %0d words wait for the input link; in_ready %b, out_valid %b, status_busy %b", in_queue.size(),
               in_ready, out_valid, status_busy);
      finish_run();
    end
  endtask

  task automatic wait_first_word(tile_record_c record);
    while (record.first_in_time < 0) @(posedge in_clk);
  endtask

  // Power-on reset for the minimum length or a little more. It falls 1 ns after time 0,
  // so that every asynchronous reset sees an edge.
  task automatic power_on();
    test_mode = 0;
    scan_en = 0;
    in_valid = 0;
    in_data = 0;
    ring_clk = 0;
    ring_din = 0;
    ring_latch = 0;
    #1.0;
    assert_reset();
    #(RESET_MINIMUM + random.range(0, 30));
    // a few ring_clk edges inside the reset, for the same reason
    for (int i = 0; i < 3; i++) begin
      #(RING_PERIOD / 2.0);
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
    end
    release_reset();
    #(random.range(30, 80));
  endtask

  // Mean cycles between the last words of tiles first+1 .. last
  function automatic real mean_interval(int first, int last);
    longint total;
    total = records[last].out_last_cycle - records[first].out_last_cycle;
    return real'(total) / real'(last - first);
  endfunction

  function automatic void print_intervals(int first, int last);
    for (int i = first + 1; i <= last; i++)
      $display("  tile %0d (%s): %0d cycles", i, records[i].stream.name,
               records[i].out_last_cycle - records[i - 1].out_last_cycle);
  endfunction

  // Index of the token that starts at the byte, or -1
  function automatic int token_at(token_t tokens[$], int position);
    int p;
    p = 0;
    foreach (tokens[i]) begin
      if (p == position) return i;
      if (p > position) return -1;
      p += (tokens[i].kind == COPY) ? int'(tokens[i].length) : 1;
    end
    return -1;
  endfunction

  // Tiles

  function automatic stream_c latency_stream(int zeros);
    tile_c tile;
    tile = noise_tile(random);
    tile.b[0] = 8'h5a;
    for (int i = 1; i <= zeros; i++) tile.b[i] = 8'h00;
    tile.b[zeros + 1] = 8'h11;
    return coded_stream(tile, random, $sformatf("5a, %0d x 00, 11", zeros), 0, 0);
  endfunction

  // Noise with its last bytes repeating an earlier part, so a match ends at byte 2047
  function automatic stream_c tail_match_stream();
    tile_c tile;
    tile = noise_tile(random);
    for (int i = 1700; i < TILE_BYTES; i++) tile.b[i] = tile.b[i - 1000];
    return coded_stream(tile, random, "match to byte 2047", 0, 0);
  endfunction

  function automatic stream_c run_end_stream(int value);
    tile_c tile;
    tile = noise_tile(random);
    for (int i = 1800; i < TILE_BYTES; i++) tile.b[i] = 8'(value);
    return coded_stream(tile, random, $sformatf("ends in %02x", value), 0, 0);
  endfunction

  function automatic stream_c glyph_stream(int glyphs, int flush_percent);
    return coded_stream(glyph_tile(random, glyphs), random, $sformatf("%0d glyphs", glyphs), 1, flush_percent);
  endfunction

  function automatic stream_c sparse_stream(int pixels);
    return coded_stream(sparse_tile(random, pixels), random, $sformatf("%0d pixels", pixels), 0, 0);
  endfunction

  // Noise broken by repeats of every distance class and of lengths from 3 to 300, some
  // cut by one changed byte so that every match count below the lane count occurs
  function automatic stream_c pattern_stream();
    tile_c tile;
    int p;
    int distance;
    int length;
    tile = noise_tile(random);
    p = random.range(3, 12);
    while (p < TILE_BYTES) begin
      case (random.range(0, 5))
        0: distance = random.range(1, 4);
        1: distance = random.range(5, 12);
        2: distance = random.range(13, 64);
        3: distance = random.range(120, 140);
        default: distance = random.range(1, p);
      endcase
      if (distance > p) distance = p;
      case (random.range(0, 5))
        0, 1: length = random.range(3, 9);
        2: length = random.range(10, 24);
        3: length = random.range(25, 120);
        default: length = random.range(200, 300);
      endcase
      for (int i = 0; i < length && p < TILE_BYTES; i++) begin
        tile.b[p] = tile.b[p - distance];
        p++;
      end
      if (p < TILE_BYTES && random.chance(60)) begin
        tile.b[p] = tile.b[p] ^ 8'(random.range(1, 255));
        p++;
      end
      p += random.range(0, 4);
    end
    return coded_stream(tile, random, "patterns", 1, 0);
  endfunction

  function automatic stream_c any_fast_stream();
    case (random.range(0, 3))
      0: return white_stream(random, random.chance(50) ? 8'h00 : 8'hff, "white");
      1: return sparse_stream(random.range(1, 60));
      2: return mixed_stream(random, "mixed", 0);
      default: return glyph_stream(random.range(2, 5), 0);
    endcase
  endfunction

  // Runs

  task automatic test_workload();
    watchdog_ns = 400_000;
    power_on();
    ring_write(0, 1, 0);
    for (int i = 0; i < 8; i++) void'(send(noise_stream(random, "noise")));
    wait_done(30_000);

    // the decoder and compressor settle into step by the third tile
    print_intervals(0, 7);
    $display("FIGURE noise_tile_cycles %0.1f", mean_interval(2, 7));
    print_power_window();
  endtask

  // All three engines stream while the compressor codes one tile and the decoder the next,
  // from the first word of tile 0 out to the decoding of the last tile. The power window holds
  // the whole tiles in between after tile 2, since the first two intervals are longer.
  function automatic void print_power_window();
    realtime stream_start;
    realtime stream_end;
    longint out_cycles;
    int last;
    last = 2;
    out_cycles = records[0].out_last_cycle - records[0].out_word_cycles[0];
    stream_start = records[0].out_last_time - out_cycles * core_period;
    stream_end = records[records.size() - 1].decoded_time;
    while (last + 1 < records.size() && records[last + 1].out_last_time <= stream_end) last++;
    $display("  streaming: all three engines busy from %0.1f ns (tile 0 out) to %0.1f ns (tile %0d decoded)",
             stream_start, stream_end, records.size() - 1);
    $display("  power window: tiles 3 to %0d out, %0.1f to %0.1f ns", last, records[2].out_last_time,
             records[last].out_last_time);
    if (last < 5) fail($sformatf("the power window holds %0d whole tiles, not at least 3", last - 2));
    $display("FIGURE power_from_ns %0.1f", records[2].out_last_time);
    $display("FIGURE power_to_ns %0.1f", records[last].out_last_time);
  endfunction

  task automatic test_white();
    real noise;
    real white;
    watchdog_ns = 250_000;
    power_on();
    for (int i = 0; i < 4; i++) void'(send(noise_stream(random, "noise")));
    void'(send(white_stream(random, 8'h00, "white 00")));
    void'(send(white_stream(random, 8'h00, "white 00")));
    void'(send(white_stream(random, 8'hff, "white ff")));
    void'(send(white_stream(random, 8'hff, "white ff")));
    void'(send(white_stream(random, 8'h00, "white 00")));
    void'(send(white_stream(random, 8'hff, "white ff")));
    wait_done(20_000);
    print_intervals(0, 9);
    noise = mean_interval(2, 3);
    white = mean_interval(5, 9);
    $display("noise tiles in this run: %0.1f cycles", noise);
    $display("FIGURE white_tile_cycles %0.1f", white);
    if (white > NOISE_TARGET / 3.0) fail($sformatf("white tiles take %0.1f cycles, over a third of %0d", white, NOISE_TARGET));
    if (white > noise / 3.0) fail($sformatf("white tiles take %0.1f cycles, over a third of noise tiles (%0.1f)", white, noise));
  endtask

  // Segments of 300 to 700 bytes, each repeating its own 4 to 40 random bytes. The phases of
  // a segment have distinct hashes and no two neighbouring positions share one, so at depth 1
  // the head is the byte one period back and every position is inserted on its own.
  function automatic tile_c periodic_tile();
    tile_c tile;
    int start;
    int period;
    int length;
    bit clash;
    tile = new();
    start = 0;
    while (start < TILE_BYTES) begin
      period = random.range(4, 40);
      length = random.range(300, 700);
      if (TILE_BYTES - start - length < 300) length = TILE_BYTES - start;
      do begin
        for (int i = 0; i < period; i++) tile.b[start + i] = 8'(random.next());
        for (int i = start + period; i < start + length; i++) tile.b[i] = tile.b[i - period];
        clash = 0;
        for (int q = (start >= 2) ? start - 2 : 0; q + 3 < start + length && q < LAST_HASHED; q++)
          if (compressor_model_c::hash(tile, q) == compressor_model_c::hash(tile, q + 1)) clash = 1;
        for (int i = 0; i < period; i++)
          for (int j = i + 1; j < period; j++)
            if (compressor_model_c::hash(tile, start + i) == compressor_model_c::hash(tile, start + j)) clash = 1;
      end while (clash);
      start += length;
    end
    return tile;
  endfunction

  task automatic test_copies();
    int first;
    int last;
    int tiles;
    int redirects;
    longint total;
    real noise;
    watchdog_ns = 400_000;
    power_on();
    ring_write(0, 1, 0);
    for (int i = 0; i < 6; i++) void'(send(noise_stream(random, "noise")));
    for (int i = 0; i < 4; i++) void'(send(literal_stream(periodic_tile(), random, "periodic")));
    wait_done(40_000);
    print_intervals(0, 5);
    noise = mean_interval(2, 5);
    first = 6;
    last = 9;
    tiles = last - first + 1;
    redirects = 0;
    for (int i = first; i <= last; i++) begin
      $display("  tile %0d (%s): %0d cycles, %0d redirects", i, records[i].stream.name,
               records[i].out_last_cycle - records[i - 1].out_last_cycle, records[i].redirects);
      redirects += records[i].redirects;
    end
    total = records[last].out_last_cycle - records[first - 1].out_last_cycle;
    $display("noise tiles in this run: %0.1f cycles; periodic tiles: %0.1f cycles, %0.1f redirects a tile",
             noise, real'(total) / tiles, real'(redirects) / tiles);

    // Copies over varied data advance a byte a cycle, as literals do, so the periodic tiles
    // together may differ from as many noise tiles only by a cycle for each redirect.
    if (real'(total) > noise * tiles + redirects || real'(total) < noise * tiles - redirects)
      fail($sformatf("periodic tiles take %0.1f cycles a tile and noise tiles %0.1f, %0.1f apart with %0.1f redirects a tile",
                     real'(total) / tiles, noise, real'(total) / tiles - noise, real'(redirects) / tiles));
  endtask

  task automatic test_rotations();
    int order [4] = '{1, 2, 3, 0};
    watchdog_ns = 1_500_000;
    power_on();
    foreach (order[i]) begin
      ring_write(order[i], 1, 0);
      void'(send(sparse_stream(40)));
      void'(send(glyph_stream(4, 0)));
      void'(send(sweep_stream(random, i % 3, "distance sweep")));
      wait_done(15_000);
      foreach (records[k]) begin
        if (records[k].done && records[k].rotation != order[i] && k >= 3 * i)
          fail($sformatf("tile %0d left at rotation %0d, set to %0d", k, records[k].rotation, order[i]));
      end
    end
    void'(send(mixed_stream(random, "mixed", 0)));
    wait_done(8000);

    // glyph tiles, whose tokens change with depth, at every rotation and depth 1 to 4, each
    // behind a random fast tile
    for (int i = 0; i < 16; i++) begin
      int rotation;
      int depth;
      int first;
      rotation = i % 4;
      depth = 1 + (i / 4);
      ring_write(rotation, depth, 0);
      wait_cycles(SETTING_CYCLES + 2);
      first = records.size();
      void'(send(any_fast_stream()));
      void'(send(glyph_stream(random.range(2, 6), 0)));
      wait_done(20_000);
      for (int k = first; k < records.size(); k++) begin
        if (records[k].rotation != rotation || records[k].depth != depth)
          fail($sformatf("tile %0d left at rotation %0d and depth %0d, set to %0d and %0d", k,
                         records[k].rotation, records[k].depth, rotation, depth));
      end
    end
  endtask

  // Noise whose bytes 2044 to 2047 repeat bytes 0 to 3, with no other position up to 2043
  // sharing the hash of position 0, so the head candidate of 2044 is 0 and its probe reads
  // window row 0 after the tile's last word is written
  function automatic stream_c start_repeat_stream();
    tile_c tile;
    int h;
    bit changed;
    tile = noise_tile(random);
    for (int i = 0; i < 4; i++) tile.b[2044 + i] = tile.b[i];
    do begin
      changed = 0;
      h = compressor_model_c::hash(tile, 0);
      for (int q = 1; q < 2042; q++) begin
        if (compressor_model_c::hash(tile, q) == h) begin
          tile.b[q + 2] = tile.b[q + 2] ^ 8'h5c;
          changed = 1;
        end
      end
    end while (changed);
    return coded_stream(tile, random, "tile start repeated at 2044", 0, 0);
  endfunction

  task automatic test_repeat();
    stream_c glyphs;
    stream_c noise;
    stream_c changed;
    tile_c tile;
    watchdog_ns = 800_000;
    power_on();
    glyphs = glyph_stream(4, 0);
    noise = noise_stream(random, "noise");
    tile = glyphs.bytes.clone();
    for (int i = 1024; i < TILE_BYTES; i += 97) tile.b[i] = tile.b[i] ^ 8'h24;
    changed = coded_stream(tile, random, "glyphs changed", 0, 0);
    void'(send(glyphs));
    void'(send(glyphs));
    void'(send(glyphs));
    void'(send(changed));
    void'(send(noise));
    void'(send(noise));
    void'(send(white_stream(random, 8'h00, "white 00")));
    void'(send(white_stream(random, 8'h00, "white 00")));
    wait_done(25_000);
    ring_write(2, 1, 0);
    void'(send(glyphs));
    void'(send(glyphs));
    wait_done(10_000);

    // tile end against row 0, at depth 1 and 8
    for (int depth = 1; depth <= 8; depth += 7) begin
      ring_write(0, depth, 0);
      wait_cycles(SETTING_CYCLES + 2);
      for (int i = 0; i < 3; i++) void'(send(start_repeat_stream()));
      wait_done(30_000);
    end
  endtask

  task automatic check_drain(tile_record_c record);
    real cycles;
    cycles = (record.out_last_time - record.last_in_time) / core_period;
    $display("  %s: last word out %0.1f cycles after the last word in", record.stream.name, cycles);
    if (cycles > DRAIN_CYCLES)
      fail($sformatf("%s left %0.1f cycles after its last input word, over %0d", record.stream.name, cycles, DRAIN_CYCLES));
  endtask

  task automatic test_drain();
    tile_record_c record;
    watchdog_ns = 400_000;
    power_on();
    record = send(noise_stream(random, "noise"));
    wait_done(8000);
    check_drain(record);
    record = send(tail_match_stream());
    wait_done(8000);
    check_drain(record);
    record = send(run_end_stream(8'hff));
    wait_done(8000);
    check_drain(record);

    // matches that would run on into the next tile if the lanes past byte 2047 counted
    void'(send(run_end_stream(8'hff)));
    void'(send(white_stream(random, 8'hff, "white ff")));
    void'(send(run_end_stream(8'h00)));
    void'(send(white_stream(random, 8'h00, "white 00")));
    wait_done(12_000);
  endtask

  // Noise whose bytes 103 to 359 repeat the bytes 12 before them, so that a copy cut at 257
  // bytes ends on the word boundary at 360 and literals follow
  function automatic stream_c capped_copy_stream();
    tile_c tile;
    token_t unchecked[$];
    int index;
    do begin
      tile = noise_tile(random);
      for (int p = 103; p < 360; p++) tile.b[p] = tile.b[p - 12];
      if (tile.b[360] == tile.b[348]) tile.b[360] = ~tile.b[360];
      void'(model.code_tile(tile, 1, CASE_LANES, unchecked, 0));
      index = token_at(model.predicted, 103);
    end while (index != 103 || model.predicted[index] != copy_token(257, 12)
               || model.predicted[index + 1].kind != LITERAL);
    return literal_stream(tile, random, "copy of 257 ending at 360");
  endfunction

  // Noise around a window in which a copy of 3 at byte 528 is followed by a full-lane match
  // at 531 whose first extension step differs, then by literals from 537
  function automatic stream_c short_extension_stream();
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
    tile_c tile;
    token_t unchecked[$];
    int index;
    do begin
      tile = noise_tile(random);
      foreach (window[i]) tile.b[400 + i] = window[i];
      void'(model.code_tile(tile, 1, CASE_LANES, unchecked, 0));
      index = token_at(model.predicted, 528);
    end while (index < 0 || model.predicted[index] != copy_token(3, 32) || model.predicted[index + 1] != copy_token(6, 128)
               || model.predicted[index + 2].kind != LITERAL);
    return literal_stream(tile, random, "copy of 6 at 531");
  endfunction

  // Noise around a window of runs of one byte: a run copy of 31 at byte 661, a literal, a
  // run copy of 6 at 693 (a full-lane match at 6 lanes), a literal, a run copy of 5 at 700
  // and literals from 705, whose hash byte 707 ends a word. The extension step in the read
  // stage bounds the take there.
  function automatic stream_c run_steps_stream();
    byte unsigned window [76] = '{
      8'h22, 8'h12, 8'heb, 8'h51, 8'h2e, 8'heb, 8'hfb, 8'h63, 8'hd1, 8'h9a, 8'h63, 8'hd1, 8'h9a, 8'h63, 8'hd1, 8'h9a,
      8'h63, 8'hd1, 8'h9a, 8'h63, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef,
      8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef, 8'hef,
      8'hef, 8'hef, 8'hef, 8'hef, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h0f, 8'h82, 8'h82, 8'h82, 8'h82, 8'h82,
      8'h82, 8'hbe, 8'h6e, 8'h3a, 8'hb6, 8'ha5, 8'hef, 8'h3c, 8'he9, 8'hdd, 8'hef, 8'h3c};
    tile_c tile;
    token_t unchecked[$];
    int index;
    do begin
      tile = noise_tile(random);
      foreach (window[i]) tile.b[640 + i] = window[i];
      void'(model.code_tile(tile, 1, CASE_LANES, unchecked, 0));
      index = token_at(model.predicted, 693);
    end while (index < 0 || model.predicted[index] != copy_token(6, 1) || model.predicted[index + 1].kind != LITERAL
               || model.predicted[index + 2] != copy_token(5, 1) || model.predicted[index + 3].kind != LITERAL);
    return literal_stream(tile, random, "runs of 6 and 5 at 693 and 700");
  endfunction

  // The latency tiles go out with the output link always ready, and the compressor part fixes
  // when each word is taken and when a flush is due, so each tile's flush count is fixed too:
  // 2, 2 and 4 at the chip's 6 lanes with this run's tiles. A word taken earlier than the take
  // rule allows makes a literal wait longer and shows as a further flush.
  task automatic test_latency();
    tile_record_c record;
    int expected_flushes [3] = '{2, 2, 4};
    tile_record_c latency_records [3];
    watchdog_ns = 200_000;
    power_on();
    ring_write(0, 1, 0);
    latency_records[0] = send(capped_copy_stream());
    wait_done(8000);
    latency_records[1] = send(short_extension_stream());
    wait_done(8000);
    latency_records[2] = send(run_steps_stream());
    wait_done(8000);
    foreach (latency_records[i]) begin
      record = latency_records[i];
      $display("  %s: %0d flush tokens", record.stream.name, record.flushes);
      if (record.flushes != expected_flushes[i])
        fail($sformatf("%s: %0d flush tokens, %0d expected", record.stream.name, record.flushes, expected_flushes[i]));
    end
  endtask

  task automatic test_depth8();
    real base;
    int first;
    real measured;
    real predicted;
    watchdog_ns = 1_500_000;
    power_on();
    for (int i = 0; i < 5; i++) void'(send(noise_stream(random, "noise")));
    wait_done(20_000);
    print_intervals(0, 4);
    base = mean_interval(2, 4);
    $display("depth 1: %0.1f cycles a tile", base);
    ring_write(0, 8, 0);
    first = records.size();
    for (int i = 0; i < 4; i++) void'(send(noise_stream(random, "noise")));
    wait_done(60_000);
    for (int i = first + 1; i < records.size(); i++) begin
      measured = records[i].out_last_cycle - records[i - 1].out_last_cycle;
      predicted = base + records[i].probes;
      $display("  tile %0d: %0.0f cycles, depth %0d, %0d chain reads (%0d links taken), predicted %0.1f", i,
               measured, records[i].depth, records[i].probes, records[i].counted, predicted);
      if (records[i].depth != 8) fail($sformatf("tile %0d coded at depth %0d", i, records[i].depth));
      if (measured > predicted + DEPTH_TOLERANCE || measured < predicted - DEPTH_TOLERANCE)
        fail($sformatf("tile %0d took %0.0f cycles at depth 8, predicted %0.1f", i, measured, predicted));
    end
    $display("FIGURE depth8_tile_cycles %0.1f", mean_interval(first + 1, records.size() - 1));

    // repeats at every alignment and length, so that candidates end at every lane of a
    // window word and long matches are extended from every offset
    for (int i = 0; i < 8; i++) begin
      int depth;
      depth = (i < 4) ? 8 : 1 + 2 * (i - 4);
      ring_write(i % 4, depth, 0);
      wait_cycles(SETTING_CYCLES + 2);
      first = records.size();
      void'(send(pattern_stream()));
      wait_done(12_000);
      if (records[first].depth != depth)
        fail($sformatf("tile %0d coded at depth %0d, set to %0d", first, records[first].depth, depth));
    end
  endtask

  task automatic test_settings();
    tile_record_c record;
    int definite;
    watchdog_ns = 900_000;
    power_on();

    // latches at random times while tiles stream; a tile whose first token may have been
    // taken near a latch can take either setting
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          void'(send(any_fast_stream()));
          wait_cycles(random.range(0, 1500));
        end
      end
      begin
        for (int i = 0; i < 7; i++) begin
          wait_cycles(random.range(100, 1500));
          ring_write(random.range(0, 3), random.range(1, 8), 0);
        end
      end
    join

    // latches just after a tile is decoded and before the next arrives, while earlier
    // tiles are still in the rotator and compressor
    for (int i = 0; i < 6; i++) begin
      record = send(any_fast_stream());
      while (record.decoded_time < 0) @(posedge core_clk);
      ring_write(random.range(0, 3), random.range(1, 8), 0);
      wait_cycles(SETTING_CYCLES + 2);
    end
    wait_done(60_000);
    ring_write(rotation_now, depth_now, 0);
    ring_write(rotation_now, depth_now, 0);
    ring_write(rotation_now, depth_now, 0);
    definite = 0;
    foreach (records[i]) begin
      $display("  tile %0d (%s): rotation %0d, depth %0d, %0d settings allowed", i, records[i].stream.name,
               records[i].rotation, records[i].depth, records[i].choices);
      if (records[i].choices == 1) definite++;
    end
    $display("%0d of %0d tiles had one setting allowed; ring reads show the settings of the access %0d before",
             definite, records.size(), ring_lag);
    if (definite < 6) fail("too few tiles with one setting allowed");
  endtask

  task automatic test_backpressure();
    tile_record_c record;
    longint gap;
    watchdog_ns = 1_000_000;
    power_on();
    out_ready_percent = 100;
    for (int zeros = 64; zeros <= 240; zeros += 176) begin
      record = send(latency_stream(zeros));
      wait_done(8000);
      gap = record.out_word_cycles[1] - record.out_word_cycles[0];
      $display("  %s: second word %0d cycles after the first, %0d flush tokens", record.stream.name, gap, record.flushes);
      if (gap > LITERAL_LATENCY)
        fail($sformatf("%s: the word ending the second literal left %0d cycles after the first", record.stream.name, gap));
    end
    out_ready_percent = 55;
    in_gap_percent = 30;
    in_stop_percent = 4;
    begin
      stream_c stream;
      stream = mixed_stream(random, "mixed with flush", 6);
      stream.junk_padding = 1;
      pack(stream, random);
      void'(send(stream));
      stream = glyph_stream(3, 4);
      stream.junk_padding = 1;
      pack(stream, random);
      void'(send(stream));
    end
    void'(send(noise_stream(random, "noise")));
    void'(send(white_stream(random, 8'hff, "white ff")));
    void'(send(sweep_stream(random, 0, "distance sweep")));
    void'(send(sparse_stream(25)));
    wait_done(60_000);
    in_gap_percent = 0;
    in_stop_percent = 0;
    out_ready_percent = 100;

    // fixed out_ready patterns over a noise tile, which fills the skid buffer when
    // ready falls, and a pattern tile with bursts of short copies
    for (int p = READY_TOGGLE; p <= READY_LONG_LOW; p++) begin
      out_ready_pattern = ready_pattern_t'(p);
      out_stall = 0;
      void'(send(noise_stream(random, "noise")));
      void'(send(pattern_stream()));
      wait_done(40_000);
    end
    out_ready_pattern = READY_PERCENT;
  endtask

  task automatic test_malformed();
    stream_c stream;
    tile_record_c record;
    watchdog_ns = 1_000_000;
    power_on();
    void'(send(glyph_stream(4, 0)));
    wait_done(8000);

    // distance reaching before the tile start, first token included
    stream = noise_stream(random, "reaches before the start");
    stream.tokens[0] = copy_token(5, 1);
    stream.tokens[300] = copy_token(40, 400);
    for (int i = 0; i < 43; i++) stream.tokens.delete(301);
    pack(stream, random);
    if (!stream.malformed) fail("bench: malformed tile is well formed");
    void'(send(stream));
    wait_done(8000);
    wait_cycles(10);
    if (status_error !== 1'b1) fail("status_error did not rise after a copy reaching before the tile start");
    ring_write(0, 1, 1);
    wait_cycles(20);
    if (status_error !== 1'b0) fail("ERROR_CLEAR did not clear status_error");
    ring_write(0, 1, 0);
    ring_write(0, 1, 0);

    // copy running past byte 2047, then a tile right behind it
    stream = noise_stream(random, "runs past the end");
    for (int i = 0; i < 50; i++) void'(stream.tokens.pop_back());
    stream.tokens.push_back(copy_token(200, 7));
    stream.junk_padding = 1;
    pack(stream, random);
    if (!stream.malformed) fail("bench: cut tile is well formed");
    void'(send(stream));
    void'(send(glyph_stream(3, 0)));
    wait_done(10_000);
    if (status_error !== 1'b1) fail("status_error did not rise after a copy past the tile end");
    ring_write(1, 1, 1);
    wait_cycles(20);
    if (status_error !== 1'b0) fail("ERROR_CLEAR did not clear status_error");
    void'(send(noise_stream(random, "noise")));
    wait_done(8000);
    ring_write(1, 1, 0);
    ring_write(1, 1, 0);
  endtask

  // One reset in the middle of a transfer from in_clk to core_clk
  task automatic reset_in_transfer(real offset);
    tile_record_c record;
    record = send(white_stream(random, 8'h00, "white 00"));
    wait_first_word(record);
    #(offset);
    assert_reset();
    void'(send(white_stream(random, 8'hff, "white ff")));
    #(RESET_MINIMUM);
    rst_n = 1;
    wait_done(3000);
  endtask

  task automatic test_resets();
    bit [15:0] read_word;
    tile_record_c record;
    int latches;
    watchdog_ns = 1_500_000;

    // random start: clocks and inputs run before any reset
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    ring_clk = 0;
    ring_latch = 0;
    ring_din = 0;
    for (int i = 0; i < 40; i++) begin
      in_valid = random.next() % 2;
      in_data = 16'(random.next());
      out_ready = random.next() % 2;
      #(random.range(3, 17));
    end
    in_valid = 0;

    // all domains together at the minimum length; a word waits for in_ready, and a ring
    // access starts 20 ns after the release
    assert_reset();
    void'(send(sparse_stream(30)));
    #(RESET_MINIMUM);
    rst_n = 1;
    ring_access({11'b0, 3'd2, 2'd3}, read_word, 20.0, 0);
    record = send(sparse_stream(30));
    wait_done(8000);
    if (record.rotation != 3) fail("the ring access right after reset was lost");

    // reset in mid-traffic
    void'(send(noise_stream(random, "noise")));
    void'(send(noise_stream(random, "noise")));
    wait_cycles(random.range(500, 3000));
    assert_reset();
    void'(send(white_stream(random, 8'hff, "white ff")));
    #(RESET_MINIMUM);
    rst_n = 1;
    wait_done(4000);

    // the in_clk domain alone: in_clk held stopped through and after the reset
    in_hold = 1;
    in_quiet = 1;
    wait (!in_run);
    pulse_reset(RESET_MINIMUM);
    void'(send(sparse_stream(20)));
    ring_write(2, 1, 0);
    wait_cycles(400);
    if (in_ready !== 1'b0) fail("in_ready is 1 while the in_clk domain is in reset");
    if (records[0].first_in_time >= 0) fail("a word moved while the in_clk domain was in reset");
    in_hold = 0;
    wait_done(5000);
    if (records[0].rotation != 2) fail("the setting made while in_clk was stopped did not apply");

    // the core domain alone: core_clk held stopped while in_clk runs
    core_run = 0;
    #(random.range(10, 30));
    pulse_reset(RESET_MINIMUM);
    void'(send(white_stream(random, 8'h00, "white 00")));
    #2000.0;
    if (out_valid !== 1'b0) fail("out_valid is 1 while the core domain is in reset");
    core_run = 1;
    wait_done(4000);

    // every domain with no clock running, longer than the minimum
    in_hold = 1;
    in_quiet = 1;
    wait (!in_run);
    core_run = 0;
    #(random.range(5, 20));
    assert_reset();
    void'(send(sparse_stream(15)));
    #1000.0;
    rst_n = 1;
    #(random.range(5, 50));
    core_run = 1;
    in_hold = 0;
    wait_done(4000);

    // reset while a word waits for out_ready
    out_ready_percent = 0;
    void'(send(noise_stream(random, "noise")));
    while (out_valid !== 1'b1) @(posedge core_clk);
    wait_cycles(random.range(5, 50));
    assert_reset();
    #1.0;
    if (out_valid !== 1'b0) fail("out_valid stays 1 in reset");
    out_ready_percent = 100;
    void'(send(white_stream(random, 8'h00, "white 00")));
    #(RESET_MINIMUM);
    rst_n = 1;
    wait_done(4000);

    // reset edge swept across a transfer from in_clk to core_clk
    for (int k = 0; k < 8; k++) reset_in_transfer(k * core_period * 0.55 + random.range(0, 99) / 100.0);

    // reset edge swept across a setting transfer from ring_clk to core_clk
    for (int k = 0; k < 4; k++) begin
      latches = latch_count;
      fork
        ring_write(1, 1, 0);
      join_none
      wait (latch_count != latches);
      #(k * core_period * 1.5 + 0.3);
      pulse_reset(RESET_MINIMUM);
      wait (!ring_busy);
      record = send(sparse_stream(20));
      wait_done(3000);
      if (record.rotation != 0) fail($sformatf("a setting latched before reset survived it (step %0d)", k));
    end
  endtask

  // Shift workload. Each group first shifts SHIFT_FILL times, more than any chain holds (the
  // longest has 879 flops), and then SHIFT_WINDOW times with every chain full of the alternating
  // pattern. The power window covers the second stretch, and the chain-end check fails if a
  // chain outgrows the fill.
  localparam int SHIFT_FILL = 900;
  localparam int SHIFT_WINDOW = 1800;

  task automatic test_shift();
    bit [7:0] scan_out[$];
    realtime window_start;
    realtime window_end;
    watchdog_ns = 300_000;
    rst_n = 1;
    test_mode = 1;
    scan_en = 0;
    in_valid = 0;
    in_data = 0;
    ring_clk = 0;
    ring_din = 0;
    ring_latch = 0;
    out_ready = 0;
    out_ready_percent = 0;
    in_hold = 1;
    in_run = 0;
    core_period = 20.0;
    #1.0;
    assert_reset();
    #(RESET_MINIMUM + random.range(20, 60));
    rst_n = 1;
    wait_cycles(4);
    @(negedge core_clk);
    scan_en = 1;
    for (int i = 0; i < 4 * (SHIFT_FILL + SHIFT_WINDOW); i++) begin
      @(posedge core_clk);
      if (i == 4 * SHIFT_FILL) window_start = $realtime - core_period / 2.0;
      #2.0;
      scan_out.push_back(out_data[7:0]);
      in_data = {8'h00, ((i / 4) % 2 == 0) ? 8'h55 : 8'haa};
    end
    @(negedge core_clk);
    window_end = $realtime;
    @(posedge core_clk);
    #2.0;
    scan_en = 0;
    wait_cycles(4);

    check_chain_ends(scan_out);
    $display("  shift: power window %0.1f to %0.1f ns, %0d shifts of each group", window_start, window_end,
             SHIFT_WINDOW);
    $display("FIGURE power_from_ns %0.1f", window_start);
    $display("FIGURE power_to_ns %0.1f", window_end);
  endtask

  // Through the window every scan output toggles at each shift of its chain's group and at no
  // other edge, the groups in the order 0 to 3. Without chains the scan outputs stay at 0.
  function automatic void check_chain_ends(bit [7:0] scan_out[$]);
    int changes [4];
    int phase [8];
    int quiet;
    for (int k = 0; k < 8; k++) begin
      foreach (changes[r]) changes[r] = 0;
      for (int i = 4 * SHIFT_FILL; i < scan_out.size(); i++)
        if (scan_out[i][k] != scan_out[i - 1][k]) changes[i % 4]++;
      phase[k] = -1;
      foreach (changes[r]) if (changes[r] > 0) phase[k] = r;
      note_chains($sformatf("out_data[%0d]", k), phase[k] >= 0);
      if (phase[k] < 0) continue;
      if (changes[phase[k]] != SHIFT_WINDOW || changes.sum() != SHIFT_WINDOW) begin
        fail($sformatf("shift: out_data[%0d] toggled %0d times in the window, at %0d of its group's %0d shifts",
                       k, changes.sum(), changes[phase[k]], SHIFT_WINDOW));
        continue;
      end
      if (phase[k] != (phase[0] + k / 2) % 4)
        fail($sformatf("shift: out_data[%0d] moves on edges %0d mod 4, out_data[0] on %0d mod 4", k, phase[k],
                       phase[0]));

      quiet = 0;
      for (int i = phase[k] + 4; i < scan_out.size(); i += 4)
        if (scan_out[i][k] == scan_out[i - 4][k]) quiet = i / 4 + 1;
      $display("  shift: out_data[%0d] toggles at every shift of its group after shift %0d", k, quiet);
    end
    if (shift_chains == 0) $display("  shift: the scan outputs stay at 0, as on a netlist without chains");
  endfunction

  task automatic test_status();
    watchdog_ns = 500_000;
    power_on();
    status_checks();
  endtask

  task automatic status_checks();
    bit [15:0] read_word;
    bit out_bits [32];
    tile_record_c record;
    ring_write(1, 4, 0);
    ring_write(1, 4, 0);

    // daisy chain: 32 edges with no latch, and the last 16 bits out are the first 16 in
    begin
      bit [15:0] pattern;
      bit [15:0] through;
      real launch;
      pattern = 16'h3c5a;
      ring_din = pattern[0];
      for (int i = 0; i < 32; i++) begin
        #(RING_PERIOD / 2.0 - 1.0);
        out_bits[i] = ring_dout;
        #1.0;
        ring_clk = 1;
        launch = random.range(100, 4000) / 100.0;
        #(launch);
        ring_din = (i + 1 < 16) ? pattern[i + 1] : 1'b0;
        #(RING_PERIOD / 2.0 - launch);
        ring_clk = 0;
      end
      for (int i = 0; i < 16; i++) through[i] = out_bits[16 + i];
      if (through != pattern) fail($sformatf("ring passes %04x through 32 edges, %04x sent", through, pattern));
      skip_next_read = 1;
    end

    // tiles, with reads between them
    for (int i = 0; i < 5; i++) begin
      record = send(any_fast_stream());
      if (i == 2) begin
        wait_first_word(record);
        wait_cycles(30);
        if (status_busy !== 1'b1) fail("status_busy is 0 with a tile inside");
      end
      ring_write(1, 4, 0);
    end
    wait_done(60_000);
    ring_write(1, 4, 0);
    ring_write(1, 4, 0);
    ring_write(1, 4, 0);
    read_word = access_read[access_read.size() - 1];
    if (read_word[15:8] != 8'(records.size())) fail($sformatf("TILES_OUT reads %0d after %0d tiles", read_word[15:8], records.size()));
    if (read_word[6] != 0) fail("BUSY reads 1 when idle");
    if (tiles_out_pin != records.size()) fail("status_tile_out toggles differ from the tiles sent");
    if (tiles_decoded != records.size()) fail("status_tile_in toggles differ from the tiles sent");

    // a second latch before the acknowledge is ignored
    ring_access({11'b0, 3'd0, 2'd2}, read_word, RING_PERIOD / 2.0, 1);
    record = send(sparse_stream(35));
    wait_done(5000);
    if (record.rotation != 2) fail($sformatf("a second latch right after the first took effect (rotation %0d)", record.rotation));
    ring_write(2, 1, 0);
    ring_write(2, 1, 0);
    ring_write(2, 1, 0);
  endtask

  // Ring accesses on the test clock, with ring_clk held at 0. In test mode the ring domain
  // takes the test clock, so the register shifts at every edge without a latch. The accesses
  // therefore follow each other with no gap, and ring_din is 0 in between.
  task automatic ring_access_core(int rotation, int depth, int accesses);
    bit [15:0] write_word;
    bit [15:0] read_word;
    write_word = {11'b0, 3'(depth - 1), 2'(rotation)};
    wait (!ring_busy);
    ring_busy = 1;
    for (int a = 0; a < accesses; a++) begin
      skip_next_read = a == 0 && access_read.size() > 0;
      for (int i = 0; i < 17; i++) begin
        @(negedge core_clk);
        if (i < 16) read_word[i] = ring_dout;
        ring_din = (i < 16) ? write_word[i] : 1'b0;
        ring_latch = (i == 16);
        @(posedge core_clk);
        if (i == 16) begin
          latch_count++;
          note_latch(write_word, read_word, 0);
          check_ring_read();
        end
      end
    end
    @(negedge core_clk);
    ring_latch = 0;
    ring_din = 0;
    ring_busy = 0;
  endtask

  function automatic void drive_scan_inputs();
    in_valid = 0;
    in_data = {8'h00, 8'(random.next())};
    ring_din = 1'(random.next());
    ring_latch = 0;
  endfunction

  // Shift with the bench as the tester: random bits on the scan inputs and on ring_din
  task automatic shift_cycles(int cycles);
    shift_in_data0.delete();
    shift_in_data6.delete();
    shift_ring_din.delete();
    shift_in_ready.delete();
    shift_ring_dout.delete();
    scan_drive = 1;
    drive_scan_inputs();
    for (int i = 0; i < cycles; i++) begin
      shift_in_data0.push_back(in_data[0]);
      shift_in_data6.push_back(in_data[6]);
      shift_ring_din.push_back(ring_din);
      @(posedge core_clk);
      #2.0;
      shift_in_ready.push_back(in_ready);
      shift_ring_dout.push_back(ring_dout);
      drive_scan_inputs();
    end
  endtask

  // A pin on one shift group moves on one test-clock edge in four. expected is the phase
  // that the stagger order gives, or -1 where the counter's phase is not known.
  function automatic int shift_phase(string pin, bit values[$], bit start, int expected);
    int phase;
    bit previous;
    phase = expected;
    previous = start;
    foreach (values[i]) begin
      if (values[i] != previous) begin
        if (phase < 0) phase = i % 4;
        if (i % 4 != phase) begin
          fail($sformatf("shift: %s changed at test-clock edge %0d, off its group's edges (%0d mod 4)", pin, i, phase));
          return phase;
        end
      end
      previous = values[i];
    end
    return phase;
  endfunction

  function automatic int shift_changes(bit values[$], bit start);
    int changes;
    bit previous;
    changes = 0;
    previous = start;
    foreach (values[i]) begin
      if (values[i] != previous) changes++;
      previous = values[i];
    end
    return changes;
  endfunction

  // Whether the pin, on its group's edges, repeats the input taken lag group edges before
  function automatic bit lag_fits(bit pin[$], bit source[$], int phase, int lag);
    for (int i = phase + 4 * lag; i < pin.size(); i += 4) begin
      if (pin[i] != source[i - 4 * lag]) return 0;
    end
    return 1;
  endfunction

  // The smallest lag up to last at which the pin repeats the input, or -1
  function automatic int find_lag(bit pin[$], bit source[$], int phase, int last);
    for (int lag = 0; lag <= last; lag++) begin
      if (lag_fits(pin, source, phase, lag)) return lag;
    end
    return -1;
  endfunction

  // A netlist either has its scan chains or not, so every pin must agree
  function automatic void note_chains(string pin, bit stitched);
    if (shift_chains < 0) shift_chains = stitched;
    else if (shift_chains != int'(stitched))
      fail($sformatf("shift: %s shifts %s scan chains, unlike the pins before", pin, stitched ? "on" : "without"));
  endfunction

  // ring_dout in shift with ring_latch at 0. Without scan chains the ring register shifts as in
  // func on group 3's edges, so a bit of ring_din comes out 16 of those edges later. With the
  // chains stitched its flops take their scan inputs instead, and ring_dout repeats in_data[6]
  // from a fixed cell among the ring_clk flops at the head of chain 6.
  function automatic int check_ring_shift(bit start, int expected);
    int phase;
    int changes;
    int position;
    bit functional;
    int cycles;
    cycles = shift_ring_dout.size();
    phase = shift_phase("ring_dout", shift_ring_dout, start, expected);
    changes = shift_changes(shift_ring_dout, start);
    if (changes < cycles / 32) fail($sformatf("shift: ring_dout changed %0d times in %0d cycles", changes, cycles));
    if (phase < 0) return phase;
    functional = lag_fits(shift_ring_dout, shift_ring_din, phase, RING_BITS - 1);
    position = find_lag(shift_ring_dout, shift_in_data6, phase, RING_DOMAIN_FLOPS - 1);
    if (functional) begin
      $display("  shift: ring_dout repeats ring_din 16 group edges later, as without scan chains");
      note_chains("ring_dout", 0);
    end else if (position >= 0) begin
      $display("  shift: ring_dout repeats in_data[6] from cell %0d of chain 6", position);
      note_chains("ring_dout", 1);
    end else begin
      fail("shift: ring_dout follows neither ring_din through the ring register nor in_data[6] through chain 6");
    end
    return phase;
  endfunction

  // Capture: the chip runs as one synchronous design on the 50 MHz test clock. in_clk
  // toggles at its own period and ring_clk stays at 0, so traffic only moves if both domains
  // take the test clock. Resets come straight from rst_n, so in_ready rises two edges
  // earlier than through the synchronizers in func. Only out_data[15:8] carry data in test
  // mode, so the tiles wait at the output with out_ready at 0 and are read in func.
  task automatic capture_tiles(int rotation, int depth);
    tile_record_c first;
    tile_record_c second;
    ring_access_core(rotation, depth, 3);
    out_ready_percent = 0;
    in_gap_percent = 20;
    first = send(glyph_stream(3, 0));
    second = send(mixed_stream(random, "mixed", 0));
    while (second.decoded_time < 0) @(posedge core_clk);
    wait_cycles(random.range(20, 200));
    if (out_valid !== 1'b1) fail("capture: no word waits at the output");
    to_func();
    if (first.rotation != rotation || second.rotation != rotation)
      fail($sformatf("capture: tiles left at rotations %0d and %0d, set to %0d", first.rotation, second.rotation,
                     rotation));
  endtask

  task automatic to_capture();
    @(negedge core_clk);
    core_period = 20.0;
    in_period = 13.3;
    in_on_core = 1;
    test_mode = 1;
    scan_en = 0;
    capture_checks = 1;
  endtask

  task automatic to_func();
    @(negedge core_clk);
    core_period = 10.0;
    in_period = 10.0;
    in_on_core = 0;
    test_mode = 0;
    capture_checks = 0;
    out_ready_percent = 55;
    in_gap_percent = 0;
    wait_done(20_000);
    out_ready_percent = 100;
  endtask

  task automatic test_capture();
    int func_edge;
    int capture_edge;
    tile_record_c record;
    watchdog_ns = 2_000_000;
    power_on();
    wait_cycles(10);
    func_edge = in_ready_edge;
    $display("  func: in_ready first seen 1 before in_clk edge %0d after reset", func_edge);
    if (func_edge < 0) fail("in_ready did not rise after reset in func");

    to_capture();
    wait_cycles(4);
    test_reset();
    wait_cycles(10);
    capture_edge = in_ready_edge;
    $display("  capture: in_ready first seen 1 before test-clock edge %0d after reset", in_ready_edge);
    if (in_ready_edge != func_edge - 2)
      fail($sformatf("capture: in_ready rose before edge %0d, expected %0d with the synchronizers bypassed",
                     in_ready_edge, func_edge - 2));
    capture_tiles(2, 2);
    to_capture();
    capture_tiles(1, 1);

    // a shift burst while the compressor codes the first of two tiles and the second
    // streams in, then capture again after a reset
    to_capture();
    out_ready_percent = 0;
    record = send(noise_stream(random, "noise"));
    void'(send(noise_stream(random, "noise")));
    while (record.decoded_time < 0) @(posedge core_clk);
    wait_cycles(random.range(20, 100));
    capture_checks = 0;
    @(negedge core_clk);
    // out_ready at 1 keeps the compressor and its window reads going through the burst
    out_ready_percent = 100;
    scan_en = 1;
    shift_chains = -1;
    begin
      bit ring_start;
      bit ready_start;
      int ring_phase;
      int ready_phase;
      ring_start = ring_dout;
      ready_start = in_ready;
      shift_cycles(4 * (RING_DOMAIN_FLOPS + SHIFT_COMPARED));
      ring_phase = check_ring_shift(ring_start, -1);
      ready_phase = shift_phase("in_ready", shift_in_ready, ready_start, -1);
      if (ring_phase >= 0 && ready_phase >= 0 && ready_phase != (ring_phase + 1) % 4)
        fail($sformatf("shift: in_ready moves on edges %0d mod 4 and ring_dout on %0d mod 4, not group 0 after group 3",
                       ready_phase, ring_phase));
    end

    // a reset in shift, so group 0 takes the first edge. Without scan chains the in_clk domain
    // runs as in func on one edge in four, so in_ready takes at least four times as many
    // test-clock edges to rise as in capture. With the chains stitched in_ready is a cell
    // among the in_clk flops at the head of chain 0 and repeats in_data[0].
    test_reset();
    if (in_ready !== 1'b0 || ring_dout !== 1'b0) fail("shift: in_ready or ring_dout is 1 after a reset");
    shift_cycles(4 * (IN_DOMAIN_FLOPS + SHIFT_COMPARED));
    void'(shift_phase("in_ready", shift_in_ready, 0, 0));
    void'(check_ring_shift(0, 3));
    if (shift_chains == 1) begin
      int position;
      position = find_lag(shift_in_ready, shift_in_data0, 0, IN_DOMAIN_FLOPS - 1);
      if (position < 0) fail("shift: in_ready does not follow in_data[0] through chain 0");
      else $display("  shift: in_ready repeats in_data[0] from cell %0d of chain 0", position);
    end else begin
      $display("  shift: in_ready first seen 1 before test-clock edge %0d after reset", in_ready_edge);
      if (in_ready_edge < 0 || in_ready_edge < 4 * (capture_edge - 2) + 2)
        fail($sformatf("shift: in_ready rose before test-clock edge %0d, %0d in capture", in_ready_edge, capture_edge));
    end
    @(negedge core_clk);
    scan_en = 0;
    scan_drive = 0;
    ring_din = 0;
    wait_cycles(2);
    test_reset();
    capture_checks = 1;
    wait_cycles(4);
    capture_tiles(3, 1);
  endtask

  // A run may name several tests, such as +test=drain,latency, which follow each other
  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        tests.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "white": test_white();
      "rotations": test_rotations();
      "repeat": test_repeat();
      "drain": test_drain();
      "depth8": test_depth8();
      "settings": test_settings();
      "backpressure": test_backpressure();
      "malformed": begin
        test_malformed();
        status_checks();
      end
      "capture": test_capture();
      "resets": test_resets();
      "shift": test_shift();
      "status": test_status();
      "latency": test_latency();
      "copies": test_copies();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Main

  initial begin
    string period_text;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    core_period = 10.0;
    if ($value$plusargs("period_ns=%s", period_text)) core_period = period_text.atoreal();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed ^ 32'h9e37_79b9);
    decoder = new();
    model = new();
    foreach (lanes_possible[l]) lanes_possible[l] = 1;
    failures = 0;
    core_cycle = 0;
    reset_seen = 0;
    core_edges_in_reset = 0;
    started = 0;
    core_run = 1;
    in_run = 1;
    in_stop_ns = 0;
    in_period = 10.0;
    in_phase = 3.7;
    in_gap_percent = 0;
    in_stop_percent = 0;
    in_quiet = 0;
    in_idle_edges = 0;
    in_edges_after_reset = 0;
    core_edges_after_reset = 0;
    out_ready_pattern = READY_PERCENT;
    out_ready_percent = 100;
    out_stall = 0;
    out_ready = 1;
    out_valid_before = 0;
    out_ready_before = 1;
    ring_lag = 0;
    ring_busy = 0;
    skip_next_read = 0;
    reset_count = 0;
    latch_count = 0;
    in_hold = 0;
    in_on_core = 0;
    in_ready_edge = -1;
    capture_checks = 0;
    core_rise_time = -1000.0;
    in_rise_time = -1000.0;
    scan_drive = 0;
    shift_chains = -1;
    watchdog_ns = 0;
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    in_valid = 0;
    in_data = 0;
    ring_clk = 0;
    ring_din = 0;
    ring_latch = 0;
    forget_state();

    // in_clk is asynchronous: its own phase, and within 1% of 10 ns in some runs
    case (tests[0])
      "settings", "backpressure": in_period = 9.93;
      "resets", "malformed": in_period = 10.07;
      default: in_period = 10.0;
    endcase
    in_phase = 1.0 + (seed % 7) * 1.13;
    $display("run %s: core_clk %0.2f ns, in_clk %0.2f ns, seed %0d", test_name, core_period, in_period, seed);
    started = 1;

    foreach (tests[i]) begin
      watchdog_ns = 0;
      test_start_ns = $realtime;
      run_test(tests[i]);

      // nothing more may leave
      if (tests[i] != "shift") begin
        wait_cycles(200);
        if (next_out != records.size()) fail("tiles are missing at the end of the run");
      end
    end
    begin
      bit lanes_left;
      lanes_left = 0;
      foreach (lanes_possible[l]) lanes_left |= lanes_possible[l];
      if (!lanes_left) fail("no COMPARE_LANES value from 4 to 8 fits every tile");
      $write("COMPARE_LANES values that fit every tile:");
      foreach (lanes_possible[l]) if (lanes_possible[l]) $write(" %0d", l);
      $write("\n");
    end
    $display("run %s: %0d tiles, %0d cycles", test_name, records.size(), core_cycle);
    finish_run();
  end

endmodule
