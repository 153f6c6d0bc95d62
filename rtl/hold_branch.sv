// Test-mode hold branch for an input pin. In test mode the pin's budget
// counts from the test clock's pin, and the flops behind it hang on the full
// core tree, so the pin needs hold delay that its functional budget cannot
// carry. The delay sits on its own branch, which a kit multiplexer selects
// with test_mode, so each mode's paths keep to their own branch.
module hold_branch #(
  parameter int STAGES = 8
) (
  input  logic a,
  input  logic test_mode,
  output logic x
);

  logic delayed;

  delay_line #(.STAGES(STAGES)) u_delay (
    .a(a),
    .x(delayed)
  );

  (* keep *) sg13g2_mux2_2 u_mux (
    .A0(a),
    .A1(delayed),
    .S(test_mode),
    .X(x)
  );

endmodule
