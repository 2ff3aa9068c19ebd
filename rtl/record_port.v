// Record output register on clk_mac.
module record_port (
  input  wire        clk_mac,
  input  wire        mac_rst,
  input  wire        fifo_valid,
  input  wire [31:0] fifo_data,
  output wire        fifo_ready,
  output wire        rec_valid,
  output reg  [31:0] rec_data,
  input  wire        rec_ready
);

  reg held;

  // rec_valid falls with the synchronized reset itself, one cycle ahead of
  // the register, so that it is low from the third clk_mac edge of mac_rst_n.
  assign rec_valid = held & ~mac_rst;
  assign fifo_ready = ~mac_rst & (~held | rec_ready);

  always @(posedge clk_mac) begin
    if (mac_rst)
      held <= 1'b0;
    else if (fifo_ready)
      held <= fifo_valid;
  end

  always @(posedge clk_mac) begin
    if (fifo_ready & fifo_valid)
      rec_data <= fifo_data;
  end

endmodule
