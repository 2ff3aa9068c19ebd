// Integrated clock gate that also opens for reset and scan shift.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire rst,
  input  wire scan_en,
  output wire gated_clk
);

  wire open_gate;

  // Reset opens the gate so that registers behind it see their synchronous reset.
  assign open_gate = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
