// Multi-flop synchronizer, one independent chain per bit.
module sync_bits #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH*STAGES-1:0] stages;

  always @(posedge clk) begin
    if (rst)
      stages <= {WIDTH*STAGES{1'b0}};
    else
      stages <= {stages[WIDTH*(STAGES-1)-1:0], d};
  end

  assign q = stages[WIDTH*STAGES-1:WIDTH*(STAGES-1)];

endmodule
