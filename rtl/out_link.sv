// Output link: pad register with a skid buffer on the compressor side.
// The pad register drives out_data and out_valid straight from flops and
// advances on the edge where out_ready is 1. out_ready reaches each of its
// registers through one multiplexer, and cmp_ready comes from the skid flag,
// which keeps out_ready off the path back into the compressor. In test mode
// bits 7:0 of out_data carry the scan outputs through kit multiplexers.
module out_link #(
  parameter int READY_DELAY_STAGES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] cmp_word,
  input  logic        cmp_valid,
  output logic        cmp_ready,
  input  logic        cmp_last,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        tile_sent
);

  logic        ready_delayed;
  logic        ready;
  logic [15:0] pad_word;
  logic        pad_last;
  logic        pad_full;
  logic [15:0] skid_word;
  logic        skid_last;
  logic        skid_full;
  logic        accept;

  // out_ready with a hold branch for test mode
  delay_line #(.STAGES(READY_DELAY_STAGES)) u_ready_delay (
    .a(out_ready),
    .x(ready_delayed)
  );

  // The test-mode pin budget counts from the test clock's pin and needs hold
  // delay that the functional budget cannot carry, so the delay sits on its
  // own branch.
  (* keep *) sg13g2_mux2_2 u_ready_mux (
    .A0(out_ready),
    .A1(ready_delayed),
    .S(test_mode),
    .X(ready)
  );

  // Each register that out_ready controls takes its next value through one
  // kit multiplexer selected by ready. Both inputs come from registered state
  // and the compressor, so they settle long before out_ready arrives, which
  // reaches the pads only 1.5 ns before the capturing edge.
  logic        load;
  logic [15:0] next_word;
  logic        next_last;
  logic [19:0] stay;
  logic [19:0] advance;
  logic [19:0] state;

  assign load = skid_full | cmp_valid;
  assign next_word = skid_full ? skid_word : cmp_word;
  assign next_last = skid_full ? skid_last : cmp_last;
  assign accept = cmp_valid & ~skid_full;
  assign cmp_ready = ~skid_full;

  // ready = 1: the pad register is free, so it takes the skid word or the new
  // word and the skid buffer empties
  assign advance[15:0] = load ? next_word : pad_word;
  assign advance[16] = load ? next_last : pad_last;
  assign advance[17] = load;
  assign advance[18] = 1'b0;
  assign advance[19] = pad_full & pad_last;

  // ready = 0: a full pad register holds and a new word goes to the skid buffer
  assign stay[15:0] = (!pad_full && load) ? next_word : pad_word;
  assign stay[16] = (!pad_full && load) ? next_last : pad_last;
  assign stay[17] = pad_full | load;
  assign stay[18] = pad_full & (skid_full | accept);
  assign stay[19] = 1'b0;

  for (genvar k = 0; k < 20; k++) begin : g_select
    (* keep *) sg13g2_mux2_1 u_select (
      .A0(stay[k]),
      .A1(advance[k]),
      .S(ready),
      .X(state[k])
    );
  end

  // control and pad register, reset so the pins are defined in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_word <= '0;
      pad_last <= 1'b0;
      pad_full <= 1'b0;
      skid_full <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      pad_word <= state[15:0];
      pad_last <= state[16];
      pad_full <= state[17];
      skid_full <= state[18];
      tile_sent <= state[19];
    end
  end

  // The skid register may load whenever a word is accepted behind a full pad
  // register. With ready at 1 the word goes to the pad register as well, and
  // the skid copy is never read because skid_full stays 0.
  always_ff @(posedge clk) begin
    if (pad_full && accept) begin
      skid_word <= cmp_word;
      skid_last <= cmp_last;
    end
  end

  assign out_valid = pad_full;
  assign out_data[15:8] = pad_word[15:8];

  // scan-out multiplexers
  for (genvar k = 0; k < 8; k++) begin : g_scan_out
    logic scan_out;

    // The DFT stage reconnects this tie to the last flop of chain k.
    (* keep *) sg13g2_tielo u_scan_tie (
      .L_LO(scan_out)
    );

    (* keep *) sg13g2_mux2_2 u_scan_mux (
      .A0(pad_word[k]),
      .A1(scan_out),
      .S(test_mode),
      .X(out_data[k])
    );
  end

endmodule
