// Two-port macro model that fails on a same-word access from both ports

`ifndef MACRO_CHECK_PKG
`define MACRO_CHECK_PKG
// Scan shift flag that a testbench sets from test_mode and scan_en. The chip
// must hold every memory enable low in shift, so a model clocked with an
// enable high while it is set fails.
package macro_check_pkg;
  bit shift_mode = 1'b0;
endpackage
`endif

module sram_2p_model #(
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 9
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
  input  [DATA_WIDTH-1:0] a_bist_bm,
  input                   b_clk,
  input                   b_men,
  input                   b_wen,
  input                   b_ren,
  input  [ADDR_WIDTH-1:0] b_addr,
  input  [DATA_WIDTH-1:0] b_din,
  input  [DATA_WIDTH-1:0] b_bm,
  output [DATA_WIDTH-1:0] b_dout,
  input                   b_bist_clk,
  input                   b_bist_en,
  input                   b_bist_men,
  input                   b_bist_wen,
  input                   b_bist_ren,
  input  [ADDR_WIDTH-1:0] b_bist_addr,
  input  [DATA_WIDTH-1:0] b_bist_din,
  input  [DATA_WIDTH-1:0] b_bist_bm
);

  reg [DATA_WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];
  reg [DATA_WIDTH-1:0] a_data;
  reg [DATA_WIDTH-1:0] b_data;

  // last access of each port, for the conflict check
  time                 a_time;
  time                 b_time;
  reg                  a_access;
  reg                  b_access;
  reg                  a_write;
  reg                  b_write;
  reg                  a_read;
  reg                  b_read;
  reg [ADDR_WIDTH-1:0] a_word;
  reg [ADDR_WIDTH-1:0] b_word;

  // BIST multiplexers, as in the kit's model
  wire                  a_clk_mux  = a_bist_en ? a_bist_clk  : a_clk;
  wire                  a_men_mux  = a_bist_en ? a_bist_men  : a_men;
  wire                  a_wen_mux  = a_bist_en ? a_bist_wen  : a_wen;
  wire                  a_ren_mux  = a_bist_en ? a_bist_ren  : a_ren;
  wire [ADDR_WIDTH-1:0] a_addr_mux = a_bist_en ? a_bist_addr : a_addr;
  wire [DATA_WIDTH-1:0] a_din_mux  = a_bist_en ? a_bist_din  : a_din;
  wire [DATA_WIDTH-1:0] a_bm_mux   = a_bist_en ? a_bist_bm   : a_bm;
  wire                  b_clk_mux  = b_bist_en ? b_bist_clk  : b_clk;
  wire                  b_men_mux  = b_bist_en ? b_bist_men  : b_men;
  wire                  b_wen_mux  = b_bist_en ? b_bist_wen  : b_wen;
  wire                  b_ren_mux  = b_bist_en ? b_bist_ren  : b_ren;
  wire [ADDR_WIDTH-1:0] b_addr_mux = b_bist_en ? b_bist_addr : b_addr;
  wire [DATA_WIDTH-1:0] b_din_mux  = b_bist_en ? b_bist_din  : b_din;
  wire [DATA_WIDTH-1:0] b_bm_mux   = b_bist_en ? b_bist_bm   : b_bm;

  initial begin
    a_time = {64{1'b1}};
    b_time = {64{1'b1}} - 64'd1;
  end

  // instance path of the macro that holds this model
  string  macro_path;
  string  model_path;
  integer path_cut;

  initial begin
    model_path = $sformatf("%m");
    path_cut = 0;
    for (integer i = 0; i < model_path.len(); i = i + 1) begin
      if (model_path[i] == ".") begin
        path_cut = i;
      end
    end
    macro_path = model_path.substr(0, path_cut - 1);
  end

  // The conflict is found by whichever port's edge runs second in the time
  // step. Its assignments come after the first port's in the same region, so
  // the X values below win over the word that the first port stored or read.
  task check_conflict;
    begin
      if (a_time == b_time && a_access && b_access && (a_write || b_write) && a_word == b_word) begin
        $error("%s: same-word access on both ports at address %0d", macro_path, a_word);
        if (a_read) begin
          a_data <= {DATA_WIDTH{1'bx}};
        end
        if (b_read) begin
          b_data <= {DATA_WIDTH{1'bx}};
        end
        if (a_write && b_write) begin
          memory[a_word] <= {DATA_WIDTH{1'bx}};
        end
      end
    end
  endtask

  // port a
  always @(posedge a_clk_mux) begin
    a_time = $time;
    a_access = a_men_mux && (a_wen_mux || a_ren_mux);
    a_write = a_men_mux && a_wen_mux;
    a_read = a_men_mux && a_ren_mux;
    a_word = a_addr_mux;
    if (macro_check_pkg::shift_mode && a_men_mux) begin
      $error("%s: port a enabled in scan shift", macro_path);
    end
    if (a_men_mux && a_wen_mux) begin
      memory[a_addr_mux] <= (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux);
      if (a_ren_mux) begin
        a_data <= (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux);
      end
    end else if (a_men_mux && a_ren_mux) begin
      a_data <= memory[a_addr_mux];
    end
    check_conflict;
  end

  // port b
  always @(posedge b_clk_mux) begin
    b_time = $time;
    b_access = b_men_mux && (b_wen_mux || b_ren_mux);
    b_write = b_men_mux && b_wen_mux;
    b_read = b_men_mux && b_ren_mux;
    b_word = b_addr_mux;
    if (macro_check_pkg::shift_mode && b_men_mux) begin
      $error("%s: port b enabled in scan shift", macro_path);
    end
    if (b_men_mux && b_wen_mux) begin
      memory[b_addr_mux] <= (memory[b_addr_mux] & ~b_bm_mux) | (b_din_mux & b_bm_mux);
      if (b_ren_mux) begin
        b_data <= (memory[b_addr_mux] & ~b_bm_mux) | (b_din_mux & b_bm_mux);
      end
    end else if (b_men_mux && b_ren_mux) begin
      b_data <= memory[b_addr_mux];
    end
    check_conflict;
  end

  assign a_dout = a_data;
  assign b_dout = b_data;

endmodule
