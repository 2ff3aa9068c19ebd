// Reset synchronizer giving an active-high reset that is released on the clock.
module reset_sync #(
  parameter STAGES = 3
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_en,
  output wire rst_out
);

  reg [STAGES-1:0] stages;

  always @(posedge clk)
    stages <= {stages[STAGES-2:0], rst_n_in};

  // Scan shift holds the reset inactive so that it cannot disturb the chains.
  assign rst_out = ~stages[STAGES-1] & ~scan_en;

endmodule
