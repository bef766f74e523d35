// Clock gate for formal

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

  // Pass the clock, since link_abort.sh turns each gated register into an enabled one
  assign gated_clk = clk;

endmodule
