// Single-port macro model, as the kit's functional model

`ifndef MACRO_CHECK_PKG
`define MACRO_CHECK_PKG
// Scan shift flag that a testbench sets from test_mode and scan_en. The chip
// must hold every memory enable low in shift, so a model clocked with an
// enable high while it is set fails.
package macro_check_pkg;
  bit shift_mode = 1'b0;
endpackage
`endif

module sram_1p_model #(
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 8
) (
  input                   a_clk,
  input                   a_men,
  input                   a_wen,
  input                   a_ren,
  input  [ADDR_WIDTH-1:0] a_addr,
  input  [DATA_WIDTH-1:0] a_din,
  input  [DATA_WIDTH-1:0] a_bm,
  output [DATA_WIDTH-1:0] a_dout,
  input                   a_bist_clk,
  input                   a_bist_en,
  input                   a_bist_men,
  input                   a_bist_wen,
  input                   a_bist_ren,
  input  [ADDR_WIDTH-1:0] a_bist_addr,
  input  [DATA_WIDTH-1:0] a_bist_din,
  input  [DATA_WIDTH-1:0] a_bist_bm
);

  reg [DATA_WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];
  reg [DATA_WIDTH-1:0] a_data;

  // BIST multiplexers
  wire                  a_clk_mux  = a_bist_en ? a_bist_clk  : a_clk;
  wire                  a_men_mux  = a_bist_en ? a_bist_men  : a_men;
  wire                  a_wen_mux  = a_bist_en ? a_bist_wen  : a_wen;
  wire                  a_ren_mux  = a_bist_en ? a_bist_ren  : a_ren;
  wire [ADDR_WIDTH-1:0] a_addr_mux = a_bist_en ? a_bist_addr : a_addr;
  wire [DATA_WIDTH-1:0] a_din_mux  = a_bist_en ? a_bist_din  : a_din;
  wire [DATA_WIDTH-1:0] a_bm_mux   = a_bist_en ? a_bist_bm   : a_bm;

  always @(posedge a_clk_mux) begin
    if (macro_check_pkg::shift_mode && a_men_mux) begin
      $error("%m: port a enabled in scan shift");
    end
    if (a_men_mux && a_wen_mux) begin
      memory[a_addr_mux] <= (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux);
      if (a_ren_mux) begin
        a_data <= (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux);
      end
    end else if (a_men_mux && a_ren_mux) begin
      a_data <= memory[a_addr_mux];
    end
  end

  assign a_dout = a_data;

endmodule
