// kilim-HRE chip top: pad ring, test clocking, reset synchronizers and units
module kilim #(
  parameter int COMPARE_LANES = 6
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        in_clk,
  input  wire [15:0] in_data,
  input  wire        in_valid,
  output wire        in_ready,
  output wire        out_clk,
  output wire [15:0] out_data,
  output wire        out_valid,
  input  wire        out_ready,
  input  wire        ring_clk,
  input  wire        ring_din,
  input  wire        ring_latch,
  output wire        ring_dout,
  output wire        status_busy,
  output wire        status_error,
  output wire        status_tile_in,
  output wire        status_tile_out
);

  // pad nets
  logic        core_clk_pad;
  logic        rst_n_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        in_clk_pad;
  logic [15:0] in_data_pad;
  logic        in_valid_pad;
  logic [15:0] in_data_link;
  logic        in_valid_link;
  logic        in_ready_core;
  logic [15:0] out_data_core;
  logic        out_valid_core;
  logic        out_ready_pad;
  logic        ring_clk_pad;
  logic        ring_din_pad;
  logic        ring_latch_pad;
  logic        ring_dout_core;
  logic        status_busy_core;
  logic        status_error_core;
  logic        status_tile_in_core;
  logic        status_tile_out_core;

  // clocks and resets
  logic [3:0]  group_clk;
  logic        in_clk_muxed;
  logic        ring_clk_muxed;
  logic        shift_mode;
  logic        core_rst_n;
  logic        in_rst_n;
  logic        ring_rst_n;

  // unit streams
  logic [15:0] link_word;
  logic        link_valid;
  logic        link_ready;
  logic [31:0] tile_word;
  logic        tile_valid;
  logic        tile_ready;
  logic        tile_first;
  logic        tile_last;
  logic [1:0]  tile_rotation;
  logic [2:0]  tile_depth;
  logic [31:0] rot_word;
  logic        rot_valid;
  logic        rot_ready;
  logic        rot_first;
  logic        rot_last;
  logic [2:0]  rot_depth;
  logic [15:0] cmp_word;
  logic        cmp_valid;
  logic        cmp_ready;
  logic        cmp_last;

  // settings and events
  logic [1:0]  cfg_rotation;
  logic [2:0]  cfg_depth;
  logic        tile_started;
  logic        tile_decoded;
  logic        token_error;
  logic        tile_sent;

  // west pads, south to north

  sg13g2_IOPadIn u_pad_in_data_0 (
    .pad(in_data[0]),
    .p2c(in_data_pad[0])
  );

  sg13g2_IOPadIn u_pad_in_data_1 (
    .pad(in_data[1]),
    .p2c(in_data_pad[1])
  );

  sg13g2_IOPadIn u_pad_in_data_2 (
    .pad(in_data[2]),
    .p2c(in_data_pad[2])
  );

  sg13g2_IOPadIn u_pad_in_data_3 (
    .pad(in_data[3]),
    .p2c(in_data_pad[3])
  );

  sg13g2_IOPadIn u_pad_in_data_4 (
    .pad(in_data[4]),
    .p2c(in_data_pad[4])
  );

  sg13g2_IOPadIn u_pad_in_data_5 (
    .pad(in_data[5]),
    .p2c(in_data_pad[5])
  );

  sg13g2_IOPadIn u_pad_in_data_6 (
    .pad(in_data[6]),
    .p2c(in_data_pad[6])
  );

  sg13g2_IOPadIn u_pad_in_data_7 (
    .pad(in_data[7]),
    .p2c(in_data_pad[7])
  );

  sg13g2_IOPadIn u_pad_in_valid (
    .pad(in_valid),
    .p2c(in_valid_pad)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  sg13g2_IOPadIn u_pad_in_clk (
    .pad(in_clk),
    .p2c(in_clk_pad)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();

  sg13g2_IOPadOut30mA u_pad_in_ready (
    .pad(in_ready),
    .c2p(in_ready_core)
  );

  sg13g2_IOPadIn u_pad_in_data_8 (
    .pad(in_data[8]),
    .p2c(in_data_pad[8])
  );

  sg13g2_IOPadIn u_pad_in_data_9 (
    .pad(in_data[9]),
    .p2c(in_data_pad[9])
  );

  sg13g2_IOPadIn u_pad_in_data_10 (
    .pad(in_data[10]),
    .p2c(in_data_pad[10])
  );

  sg13g2_IOPadIn u_pad_in_data_11 (
    .pad(in_data[11]),
    .p2c(in_data_pad[11])
  );

  sg13g2_IOPadIn u_pad_in_data_12 (
    .pad(in_data[12]),
    .p2c(in_data_pad[12])
  );

  sg13g2_IOPadIn u_pad_in_data_13 (
    .pad(in_data[13]),
    .p2c(in_data_pad[13])
  );

  sg13g2_IOPadIn u_pad_in_data_14 (
    .pad(in_data[14]),
    .p2c(in_data_pad[14])
  );

  sg13g2_IOPadIn u_pad_in_data_15 (
    .pad(in_data[15]),
    .p2c(in_data_pad[15])
  );

  // east pads, south to north

  sg13g2_IOPadOut30mA u_pad_out_data_0 (
    .pad(out_data[0]),
    .c2p(out_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_1 (
    .pad(out_data[1]),
    .c2p(out_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_2 (
    .pad(out_data[2]),
    .c2p(out_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_3 (
    .pad(out_data[3]),
    .c2p(out_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_4 (
    .pad(out_data[4]),
    .c2p(out_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_5 (
    .pad(out_data[5]),
    .c2p(out_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_6 (
    .pad(out_data[6]),
    .c2p(out_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_7 (
    .pad(out_data[7]),
    .c2p(out_data_core[7])
  );

  sg13g2_IOPadOut30mA u_pad_out_valid (
    .pad(out_valid),
    .c2p(out_valid_core)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

  // out_clk is forwarded from the core_clk pad, ahead of the core tree

  sg13g2_IOPadOut30mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(core_clk_pad)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();

  sg13g2_IOPadIn u_pad_out_ready (
    .pad(out_ready),
    .p2c(out_ready_pad)
  );

  sg13g2_IOPadOut30mA u_pad_out_data_8 (
    .pad(out_data[8]),
    .c2p(out_data_core[8])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_9 (
    .pad(out_data[9]),
    .c2p(out_data_core[9])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_10 (
    .pad(out_data[10]),
    .c2p(out_data_core[10])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_11 (
    .pad(out_data[11]),
    .c2p(out_data_core[11])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_12 (
    .pad(out_data[12]),
    .c2p(out_data_core[12])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_13 (
    .pad(out_data[13]),
    .c2p(out_data_core[13])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_14 (
    .pad(out_data[14]),
    .c2p(out_data_core[14])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_15 (
    .pad(out_data[15]),
    .c2p(out_data_core[15])
  );

  // north pads, west to east

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_pad)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad(ring_din),
    .p2c(ring_din_pad)
  );

  sg13g2_IOPadIn u_pad_ring_latch (
    .pad(ring_latch),
    .p2c(ring_latch_pad)
  );

  sg13g2_IOPadOut30mA u_pad_ring_dout (
    .pad(ring_dout),
    .c2p(ring_dout_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_pad)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_pad)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_pad)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_pad)
  );

  sg13g2_IOPadOut30mA u_pad_status_busy (
    .pad(status_busy),
    .c2p(status_busy_core)
  );

  sg13g2_IOPadOut30mA u_pad_status_error (
    .pad(status_error),
    .c2p(status_error_core)
  );

  sg13g2_IOPadOut30mA u_pad_status_tile_in (
    .pad(status_tile_in),
    .c2p(status_tile_in_core)
  );

  sg13g2_IOPadOut30mA u_pad_status_tile_out (
    .pad(status_tile_out),
    .c2p(status_tile_out_core)
  );

  // south pads, west to east

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_2 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_2 ();

  // test clocking
  test_clock_ctrl u_test_clock_ctrl (
    .core_clk(core_clk_pad),
    .in_clk_pad(in_clk_pad),
    .ring_clk_pad(ring_clk_pad),
    .test_mode(test_mode_pad),
    .scan_en(scan_en_pad),
    .rst_n(core_rst_n),
    .group_clk(group_clk),
    .in_clk(in_clk_muxed),
    .ring_clk(ring_clk_muxed),
    .shift_mode(shift_mode)
  );

  // The core reset is released on group 0, whose gate is open in func and
  // capture. In shift every reset bypasses its synchronizer anyway.
  reset_sync u_core_reset_sync (
    .clk(group_clk[0]),
    .rst_n_pad(rst_n_pad),
    .test_mode(test_mode_pad),
    .rst_n(core_rst_n)
  );

  reset_sync u_in_reset_sync (
    .clk(in_clk_muxed),
    .rst_n_pad(rst_n_pad),
    .test_mode(test_mode_pad),
    .rst_n(in_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk_muxed),
    .rst_n_pad(rst_n_pad),
    .test_mode(test_mode_pad),
    .rst_n(ring_rst_n)
  );

  // Input link pins with their test-mode hold branches. In test mode the
  // pins count from the test clock's pin, and the input register hangs on
  // the in_clk domain's tree behind the group 0 test clock, as do the scan
  // chains, whose first flops take in_data[7:0] from these branches too.
  for (genvar k = 0; k < 16; k++) begin : g_in_data_hold
    hold_branch u_hold (
      .a(in_data_pad[k]),
      .test_mode(test_mode_pad),
      .x(in_data_link[k])
    );
  end

  hold_branch u_in_valid_hold (
    .a(in_valid_pad),
    .test_mode(test_mode_pad),
    .x(in_valid_link)
  );

  // units
  in_link u_in_link (
    .in_clk(in_clk_muxed),
    .in_rst_n(in_rst_n),
    .in_data(in_data_link),
    .in_valid(in_valid_link),
    .in_ready(in_ready_core),
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .link_word(link_word),
    .link_valid(link_valid),
    .link_ready(link_ready)
  );

  decoder u_decoder (
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .shift_mode(shift_mode),
    .link_word(link_word),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .cfg_rotation(cfg_rotation),
    .cfg_depth(cfg_depth),
    .tile_word(tile_word),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_first(tile_first),
    .tile_last(tile_last),
    .tile_rotation(tile_rotation),
    .tile_depth(tile_depth),
    .tile_started(tile_started),
    .tile_decoded(tile_decoded),
    .token_error(token_error)
  );

  rotator u_rotator (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .shift_mode(shift_mode),
    .tile_word(tile_word),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_first(tile_first),
    .tile_last(tile_last),
    .tile_rotation(tile_rotation),
    .tile_depth(tile_depth),
    .rot_word(rot_word),
    .rot_valid(rot_valid),
    .rot_ready(rot_ready),
    .rot_first(rot_first),
    .rot_last(rot_last),
    .rot_depth(rot_depth)
  );

  compressor #(
    .COMPARE_LANES(COMPARE_LANES)
  ) u_compressor (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .shift_mode(shift_mode),
    .rot_word(rot_word),
    .rot_valid(rot_valid),
    .rot_ready(rot_ready),
    .rot_first(rot_first),
    .rot_last(rot_last),
    .rot_depth(rot_depth),
    .cmp_word(cmp_word),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_last(cmp_last)
  );

  out_link u_out_link (
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .test_mode(test_mode_pad),
    .cmp_word(cmp_word),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_last(cmp_last),
    .out_data(out_data_core),
    .out_valid(out_valid_core),
    .out_ready(out_ready_pad),
    .tile_sent(tile_sent)
  );

  reg_ring u_reg_ring (
    .ring_clk(ring_clk_muxed),
    .ring_rst_n(ring_rst_n),
    .shift_rst_n(rst_n_pad),
    .ring_din(ring_din_pad),
    .ring_latch(ring_latch_pad),
    .ring_dout(ring_dout_core),
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .cfg_rotation(cfg_rotation),
    .cfg_depth(cfg_depth),
    .tile_started(tile_started),
    .tile_decoded(tile_decoded),
    .token_error(token_error),
    .tile_sent(tile_sent),
    .status_busy(status_busy_core),
    .status_error(status_error_core),
    .status_tile_in(status_tile_in_core),
    .status_tile_out(status_tile_out_core)
  );

endmodule
