// Our macro models: clean accesses pass, a same-word access or an enable in scan shift fails
module macro_model_tb;
  import macro_check_pkg::*;

  localparam int MACROS = 5;

  // 512x32, 512x16, 1024x32, 256x32 two-port, then the 256x32 single-port
  function automatic int width_of(input int m);
    return (m == 1) ? 16 : 32;
  endfunction

  function automatic int depth_of(input int m);
    case (m)
      0, 1: return 512;
      2: return 1024;
      default: return 256;
    endcase
  endfunction

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [MACROS-1:0] a_men;
  logic [MACROS-1:0] a_wen;
  logic [MACROS-1:0] a_ren;
  logic [MACROS-1:0] b_men;
  logic [MACROS-1:0] b_wen;
  logic [MACROS-1:0] b_ren;
  logic [9:0]        a_addr;
  logic [9:0]        b_addr;
  logic [31:0]       a_din;
  logic [31:0]       b_din;
  logic [31:0]       a_bm;
  logic [31:0]       b_bm;
  logic [31:0]       a_dout [MACROS];
  logic [31:0]       b_dout [MACROS];

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro_0 (
    .A_CLK(clk), .A_MEN(a_men[0]), .A_WEN(a_wen[0]), .A_REN(a_ren[0]), .A_ADDR(a_addr[8:0]),
    .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout[0]), .A_BM(a_bm),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(clk), .B_MEN(b_men[0]), .B_WEN(b_wen[0]), .B_REN(b_ren[0]), .B_ADDR(b_addr[8:0]),
    .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(b_dout[0]), .B_BM(b_bm),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro_1 (
    .A_CLK(clk), .A_MEN(a_men[1]), .A_WEN(a_wen[1]), .A_REN(a_ren[1]), .A_ADDR(a_addr[8:0]),
    .A_DIN(a_din[15:0]), .A_DLY(1'b1), .A_DOUT(a_dout[1][15:0]), .A_BM(a_bm[15:0]),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(clk), .B_MEN(b_men[1]), .B_WEN(b_wen[1]), .B_REN(b_ren[1]), .B_ADDR(b_addr[8:0]),
    .B_DIN(b_din[15:0]), .B_DLY(1'b1), .B_DOUT(b_dout[1][15:0]), .B_BM(b_bm[15:0]),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  assign a_dout[1][31:16] = '0;
  assign b_dout[1][31:16] = '0;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro_2 (
    .A_CLK(clk), .A_MEN(a_men[2]), .A_WEN(a_wen[2]), .A_REN(a_ren[2]), .A_ADDR(a_addr),
    .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout[2]), .A_BM(a_bm),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(clk), .B_MEN(b_men[2]), .B_WEN(b_wen[2]), .B_REN(b_ren[2]), .B_ADDR(b_addr),
    .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(b_dout[2]), .B_BM(b_bm),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro_3 (
    .A_CLK(clk), .A_MEN(a_men[3]), .A_WEN(a_wen[3]), .A_REN(a_ren[3]), .A_ADDR(a_addr[7:0]),
    .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout[3]), .A_BM(a_bm),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(clk), .B_MEN(b_men[3]), .B_WEN(b_wen[3]), .B_REN(b_ren[3]), .B_ADDR(b_addr[7:0]),
    .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(b_dout[3]), .B_BM(b_bm),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro_4 (
    .A_CLK(clk), .A_MEN(a_men[4]), .A_WEN(a_wen[4]), .A_REN(a_ren[4]), .A_ADDR(a_addr[7:0]),
    .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout[4]), .A_BM(a_bm),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
  );

  assign b_dout[4] = '0;

  // reference contents
  logic [31:0] expected [MACROS][1024];
  logic [31:0] a_expected [MACROS];
  logic [31:0] b_expected [MACROS];
  int          checks;

  // one access on each port; op is 0 idle, 1 read, 2 write
  task automatic cycle(input int m, input int a_op, input int a_word, input logic [31:0] a_data,
                       input logic [31:0] a_mask, input int b_op, input int b_word,
                       input logic [31:0] b_data, input logic [31:0] b_mask);
    logic [31:0] width_mask;
    width_mask = (width_of(m) == 32) ? 32'hffffffff : 32'h0000ffff;
    @(negedge clk);
    a_men = '0;
    a_wen = '0;
    a_ren = '0;
    b_men = '0;
    b_wen = '0;
    b_ren = '0;
    a_men[m] = (a_op != 0);
    a_wen[m] = (a_op == 2);
    a_ren[m] = (a_op == 1);
    b_men[m] = (b_op != 0);
    b_wen[m] = (b_op == 2);
    b_ren[m] = (b_op == 1);
    a_addr = 10'(a_word);
    b_addr = 10'(b_word);
    a_din = a_data;
    b_din = b_data;
    a_bm = a_mask;
    b_bm = b_mask;
    @(posedge clk);
    if (a_op == 1) begin
      a_expected[m] = expected[m][a_word];
    end
    if (b_op == 1) begin
      b_expected[m] = expected[m][b_word];
    end
    if (a_op == 2) begin
      expected[m][a_word] = ((expected[m][a_word] & ~a_mask) | (a_data & a_mask)) & width_mask;
    end
    if (b_op == 2) begin
      expected[m][b_word] = ((expected[m][b_word] & ~b_mask) | (b_data & b_mask)) & width_mask;
    end
    #1;
    if (a_dout[m] !== a_expected[m]) begin
      $fatal(1, "macro %0d port a: read %h, expected %h", m, a_dout[m], a_expected[m]);
    end
    if (m < 4 && b_dout[m] !== b_expected[m]) begin
      $fatal(1, "macro %0d port b: read %h, expected %h", m, b_dout[m], b_expected[m]);
    end
    checks++;
  endtask

  task automatic clean_run(input int m);
    int depth;
    int a_word;
    int b_word;
    int a_op;
    int b_op;
    depth = depth_of(m);

    // idle cycles in scan shift pass
    shift_mode = 1'b1;
    repeat (3) cycle(m, 0, 0, '0, '0, 0, 0, '0, '0);
    shift_mode = 1'b0;

    // fill every word, two at a time on the two-port macros
    for (int w = 0; w < depth; w += 2) begin
      if (m < 4) begin
        cycle(m, 2, w, $urandom(), '1, 2, w + 1, $urandom(), '1);
      end else begin
        cycle(m, 2, w, $urandom(), '1, 0, 0, '0, '0);
        cycle(m, 2, w + 1, $urandom(), '1, 0, 0, '0, '0);
      end
    end

    // read back, then check the word holds through idle cycles and writes
    cycle(m, 1, 5, '0, '0, (m < 4) ? 1 : 0, 6, '0, '0);
    cycle(m, 0, 0, '0, '0, 0, 0, '0, '0);
    cycle(m, 2, 9, 32'h1234_5678, '1, 0, 0, '0, '0);
    cycle(m, 1, 9, '0, '0, 0, 0, '0, '0);

    // bit mask
    cycle(m, 2, 9, 32'hffff_ffff, 32'h0f0f_00f0, 0, 0, '0, '0);
    cycle(m, 1, 9, '0, '0, 0, 0, '0, '0);

    // both ports reading one word is allowed
    if (m < 4) begin
      cycle(m, 1, 9, '0, '0, 1, 9, '0, '0);
    end

    // random traffic that never meets on one word with a write
    for (int i = 0; i < 2000; i++) begin
      a_op = $urandom_range(0, 2);
      b_op = (m < 4) ? $urandom_range(0, 2) : 0;
      a_word = $urandom_range(0, depth - 1);
      b_word = $urandom_range(0, depth - 1);
      if (b_word == a_word && (a_op == 2 || b_op == 2)) begin
        b_word = (a_word + 1) % depth;
      end
      cycle(m, a_op, a_word, $urandom(), $urandom(), b_op, b_word, $urandom(), $urandom());
    end
  endtask

  // same-word access on one two-port macro; kind 0 a writes and b reads,
  // 1 both write, 2 a reads and b writes
  task automatic bad_run(input int m, input int kind);
    cycle(m, 2, 17, 32'h5555_5555, '1, 2, 18, 32'haaaa_aaaa, '1);
    @(negedge clk);
    a_men = '0;
    b_men = '0;
    a_wen = '0;
    b_wen = '0;
    a_ren = '0;
    b_ren = '0;
    a_men[m] = 1'b1;
    b_men[m] = 1'b1;
    a_wen[m] = (kind != 2);
    a_ren[m] = (kind == 2);
    b_wen[m] = (kind != 0);
    b_ren[m] = (kind == 0);
    a_addr = 10'd17;
    b_addr = 10'd17;
    a_din = 32'h1111_1111;
    b_din = 32'h2222_2222;
    a_bm = '1;
    b_bm = '1;
    @(posedge clk);
    #1;

    // only a four-state simulator gets here, because $error ends a Verilator run
    if (kind == 0 && !$isunknown(b_dout[m])) begin
      $fatal(1, "read data after a same-word write is known: %h", b_dout[m]);
    end
    if (kind == 2 && !$isunknown(a_dout[m])) begin
      $fatal(1, "read data after a same-word write is known: %h", a_dout[m]);
    end
    if (kind == 1) begin
      cycle(m, 0, 0, '0, '0, 0, 0, '0, '0);
      @(negedge clk);
      a_men = '0;
      a_wen = '0;
      a_ren = '0;
      b_men = '0;
      a_men[m] = 1'b1;
      a_ren[m] = 1'b1;
      a_addr = 10'd17;
      @(posedge clk);
      #1;
      if (!$isunknown(a_dout[m])) begin
        $fatal(1, "word written by both ports reads known: %h", a_dout[m]);
      end
    end
    $display("CONFLICT DATA UNKNOWN macro %0d kind %0d", m, kind);
  endtask

  // one read enable on port a (0) or b (1) while the chains shift
  task automatic shift_run(input int m, input int port);
    shift_mode = 1'b1;
    cycle(m, 0, 0, '0, '0, 0, 0, '0, '0);
    @(negedge clk);
    a_men = '0;
    a_ren = '0;
    b_men = '0;
    b_ren = '0;
    if (port == 0) begin
      a_men[m] = 1'b1;
      a_ren[m] = 1'b1;
    end else begin
      b_men[m] = 1'b1;
      b_ren[m] = 1'b1;
    end
    @(posedge clk);
    #1;
    $display("ENABLE IN SHIFT REACHED macro %0d port %0d", m, port);
  endtask

  int bad_macro;
  int bad_kind;
  int shift_macro;
  int shift_port;

  initial begin
    a_men = '0;
    a_wen = '0;
    a_ren = '0;
    b_men = '0;
    b_wen = '0;
    b_ren = '0;
    a_addr = '0;
    b_addr = '0;
    a_din = '0;
    b_din = '0;
    a_bm = '0;
    b_bm = '0;
    checks = 0;
    for (int m = 0; m < MACROS; m++) begin
      a_expected[m] = (width_of(m) == 32) ? 32'hxxxx_xxxx : 32'h0000_xxxx;
      b_expected[m] = (m == 4) ? 32'h0 : a_expected[m];
      for (int w = 0; w < 1024; w++) begin
        expected[m][w] = '0;
      end
    end

    if ($value$plusargs("shift_macro=%d", shift_macro)) begin
      if (!$value$plusargs("shift_port=%d", shift_port)) begin
        shift_port = 0;
      end
      shift_run(shift_macro, shift_port);
    end else if ($value$plusargs("bad_macro=%d", bad_macro)) begin
      if (!$value$plusargs("bad_kind=%d", bad_kind)) begin
        bad_kind = 0;
      end
      bad_run(bad_macro, bad_kind);
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        clean_run(m);
      end
      $display("PASS macro models, %0d checked cycles", checks);
    end
    $finish;
  end

endmodule
