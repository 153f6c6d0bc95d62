`timescale 1ns / 1ps

// reg_ring: shifting, latch, setting transfer, status readback, ignored latch
module reg_ring_tb;

  logic       clk = 1'b0;
  logic       core_run = 1'b1;
  logic       ring_clk = 1'b0;
  logic       rst_n_pin;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic       ring_din;
  logic       ring_latch;
  logic       ring_dout;
  logic [1:0] cfg_rotation;
  logic [2:0] cfg_depth;
  logic       tile_started;
  logic       tile_decoded;
  logic       token_error;
  logic       tile_sent;
  logic       status_busy;
  logic       status_error;
  logic       status_tile_in;
  logic       status_tile_out;

  always #5 clk = ~clk & core_run;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pad(rst_n_pin),
    .test_mode(1'b0),
    .rst_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_pad(rst_n_pin),
    .test_mode(1'b0),
    .rst_n(ring_rst_n)
  );

  reg_ring dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .shift_rst_n(rst_n_pin),
    .ring_din(ring_din),
    .ring_latch(ring_latch),
    .ring_dout(ring_dout),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_rotation(cfg_rotation),
    .cfg_depth(cfg_depth),
    .tile_started(tile_started),
    .tile_decoded(tile_decoded),
    .token_error(token_error),
    .tile_sent(tile_sent),
    .status_busy(status_busy),
    .status_error(status_error),
    .status_tile_in(status_tile_in),
    .status_tile_out(status_tile_out)
  );

  int errors;

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  // core-side model
  int          model_inside;
  logic        model_error;
  logic [7:0]  model_tiles_out;
  logic        model_tile_in;
  logic        model_tile_out;
  logic [15:0] model_snapshot;
  logic [5:0]  written;
  int          transfers;
  int          event_rate;
  logic        events_on;

  // random events, driven just after each core edge
  always @(posedge clk) begin
    #1;
    if (events_on) begin
      tile_started = (model_inside < 12) && ($urandom_range(1, 100) <= event_rate);
      tile_decoded = ($urandom_range(1, 100) <= event_rate);
      token_error = ($urandom_range(1, 100) <= event_rate / 4);
      tile_sent = (model_inside > 0) && ($urandom_range(1, 100) <= event_rate);
    end else begin
      tile_started = 1'b0;
      tile_decoded = 1'b0;
      token_error = 1'b0;
      tile_sent = 1'b0;
    end
  end

  // The model takes the transfer edge from the design, and the checks below
  // bound when that edge may come.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_inside = 0;
      model_error = 1'b0;
      model_tiles_out = '0;
      model_tile_in = 1'b0;
      model_tile_out = 1'b0;
      model_snapshot = '0;
    end else begin
      logic transfer;
      logic busy_before;
      logic [7:0] tiles_before;
      transfer = dut.transfer;
      busy_before = (model_inside != 0);
      tiles_before = model_tiles_out;
      model_inside = model_inside + int'(tile_started) - int'(tile_sent);
      model_error = (model_error & ~(transfer & written[5])) | token_error;
      model_tiles_out = model_tiles_out + 8'(tile_sent);
      model_tile_in = model_tile_in ^ tile_decoded;
      model_tile_out = model_tile_out ^ tile_sent;
      if (transfer) begin
        model_snapshot = {tiles_before, 1'b0, busy_before, model_error, written[4:0]};
        transfers++;
      end
    end
  end

  // status pins against the model, between edges
  always @(negedge clk) begin
    if (core_rst_n) begin
      if (status_busy !== (model_inside != 0) || status_error !== model_error
          || status_tile_in !== model_tile_in || status_tile_out !== model_tile_out) begin
        fail($sformatf("status pins %b%b%b%b, model %b%b%b%b", status_busy, status_error,
                       status_tile_in, status_tile_out, model_inside != 0, model_error,
                       model_tile_in, model_tile_out));
      end
    end
  end

  // one ring_clk period, 100 ns; inputs change 20 ns after the edge
  task automatic ring_cycle(input logic din, input logic latch);
    ring_clk = 1'b1;
    #20;
    ring_din = din;
    ring_latch = latch;
    #30;
    ring_clk = 1'b0;
    #50;
  endtask

  // What the next access will read: the snapshot that the last accepted latch loaded.
  logic [15:0] expected_read;

  // An access: 16 shift edges, then the latch edge. A shift edge moves bit
  // i + 1 onto ring_dout, so bit i is read just before it. The first edge
  // comes lead ns after the call. With next_latch set, the edge after the
  // latch edge is a latch edge too.
  task automatic access(input logic [15:0] value, input int lead, input logic next_latch,
                        output logic [15:0] status);
    ring_din = value[0];
    ring_latch = 1'b0;
    #(lead);
    for (int i = 0; i < 16; i++) begin
      status[i] = ring_dout;
      ring_cycle((i < 15) ? value[i+1] : 1'b0, i == 15);
    end
    expected_read = model_snapshot;
    written = value[5:0];
    ring_cycle(1'b0, next_latch);
  endtask

  // An accepted access with its checks. The settings must not move before
  // the latch edge and must be in force 60 ns after it.
  task automatic checked_access(input logic [15:0] value, input int lead);
    logic [15:0] status;
    logic [15:0] read_expected;
    int          transfers_before;
    logic [4:0]  settings_before;
    settings_before = {cfg_depth, cfg_rotation};
    transfers_before = transfers;
    read_expected = expected_read;
    fork
      access(value, lead, 1'b0, status);
      begin
        #(lead + 1600 - 1);
        if ({cfg_depth, cfg_rotation} !== settings_before) begin
          fail("settings changed before the latch edge");
        end
        #(1 + 60);
        if ({cfg_depth, cfg_rotation} !== value[4:0]) begin
          fail($sformatf("setting %h not in force 60 ns after the latch", value[4:0]));
        end
      end
    join
    if (status !== read_expected) begin
      fail($sformatf("ring read %h, expected %h", status, read_expected));
    end
    #400;
    if (transfers != transfers_before + 1) begin
      fail($sformatf("%0d transfers for one latch", transfers - transfers_before));
    end
  endtask

  logic [15:0] status;
  logic [15:0] value;
  int          transfers_before;

  initial begin
    errors = 0;
    transfers = 0;
    events_on = 1'b0;
    event_rate = 10;
    written = '0;
    ring_din = 1'b0;
    ring_latch = 1'b0;
    tile_started = 1'b0;
    tile_decoded = 1'b0;
    token_error = 1'b0;
    tile_sent = 1'b0;
    rst_n_pin = 1'b0;
    expected_read = '0;

    // first access right after reset: the first ring edge follows rst_n by 20 ns
    #33;
    rst_n_pin = 1'b1;
    checked_access(16'h0005, 20);
    if (cfg_rotation !== 2'd1 || cfg_depth !== 3'd1) begin
      fail($sformatf("first access set rotation %0d depth %0d", cfg_rotation, cfg_depth));
    end

    // The snapshot of the first transfer comes out on the access after next.
    checked_access(16'h0005, 50);
    if (expected_read !== 16'h0005) begin
      fail($sformatf("snapshot of the first transfer %h", expected_read));
    end
    checked_access(16'h0000, 50);

    // random settings and error clears while events run on the core side
    events_on = 1'b1;
    for (int n = 0; n < 60; n++) begin
      value = 16'($urandom_range(0, 63));
      checked_access(value, 50 + $urandom_range(0, 997));
    end

    // A latch one ring edge after an accepted one is ignored: the settings,
    // the request and the loaded snapshot stay.
    checked_access(16'h0012, 50);
    transfers_before = transfers;
    access(16'h0003, 50, 1'b1, status);
    ring_cycle(1'b0, 1'b0);
    #1000;
    if ({cfg_depth, cfg_rotation} !== 5'h03 || transfers != transfers_before + 1) begin
      fail("latch right after an accepted one was not ignored");
    end
    checked_access(16'h001c, 50);

    // A latch two ring edges after an accepted one is ignored too, so the
    // shift register keeps the one bit that the edge between shifted in.
    transfers_before = transfers;
    access(16'h000e, 50, 1'b0, status);
    ring_cycle(1'b0, 1'b1);
    ring_cycle(1'b0, 1'b0);
    #1000;
    if ({cfg_depth, cfg_rotation} !== 5'h0e || transfers != transfers_before + 1) begin
      fail($sformatf("latch two edges after an accepted one was not ignored (%0d transfers)",
                     transfers - transfers_before));
    end
    expected_read = expected_read >> 1;
    checked_access(16'h0015, 50);

    // A latch three or four ring edges after an accepted one is taken, with
    // whatever the shift register holds then.
    for (int gap = 3; gap <= 4; gap++) begin
      access(16'h0001, 50, 1'b0, status);
      transfers_before = transfers;
      for (int i = 1; i < gap - 1; i++) begin
        ring_cycle(1'b0, 1'b0);
      end
      ring_cycle(1'b0, 1'b1);
      written = 6'(expected_read >> (gap - 1));
      expected_read = model_snapshot;
      ring_cycle(1'b0, 1'b0);
      ring_latch = 1'b0;
      #1000;
      if (transfers != transfers_before + 1 || {cfg_depth, cfg_rotation} !== written[4:0]) begin
        fail($sformatf("latch %0d edges after an accepted one was not taken (%0d transfers)",
                       gap, transfers - transfers_before));
      end
    end
    checked_access(16'h0007, 50);

    // With the core clock stopped no acknowledge comes back, so a second full
    // access is ignored however late it comes.
    events_on = 1'b0;
    #100;
    @(negedge clk);
    core_run = 1'b0;
    transfers_before = transfers;
    access(16'h0009, 50, 1'b0, status);
    #3000;
    value = expected_read;
    access(16'h000a, 50, 1'b0, status);
    if (status !== value) begin
      fail($sformatf("ring read %h, expected %h", status, value));
    end

    // the shift register keeps the ignored access's bits
    expected_read = 16'h000a;
    written = 6'h09;
    core_run = 1'b1;
    #1000;
    if ({cfg_depth, cfg_rotation} !== 5'h09 || transfers != transfers_before + 1) begin
      fail("access while unacknowledged was not ignored");
    end
    checked_access(16'h0011, 50);
    events_on = 1'b1;

    // reset in mid-access, then a clean access at once
    #500;
    ring_cycle(1'b1, 1'b0);
    ring_cycle(1'b1, 1'b0);
    rst_n_pin = 1'b0;
    #1;
    events_on = 1'b0;
    #39;
    if (ring_dout !== 1'b0 || status_busy !== 1'b0 || status_error !== 1'b0
        || status_tile_out !== 1'b0 || cfg_rotation !== 2'd0 || cfg_depth !== 3'd0) begin
      fail("reset did not clear the ring, settings and status");
    end
    rst_n_pin = 1'b1;
    expected_read = '0;
    written = '0;
    checked_access(16'h0016, 20);
    checked_access(16'h0000, 50);
    if (expected_read[4:0] !== 5'h16) begin
      fail("snapshot after reset");
    end

    if (errors == 0) begin
      $display("PASS reg_ring: %0d transfers, end at %0t", transfers, $realtime);
    end else begin
      $display("FAIL reg_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
