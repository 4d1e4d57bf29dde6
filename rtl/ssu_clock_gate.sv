// Integrated clock gate with scan test enable
module ssu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate so that gated registers still take their reset
  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
