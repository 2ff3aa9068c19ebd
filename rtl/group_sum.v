// Four-tone group sum and alternating-sign noise magnitude of one receive chain.
module group_sum (
  input  wire        clk,
  input  wire        tone_valid,
  input  wire [10:0] tone_index,
  input  wire [1:0]  tone_symbol,
  input  wire [11:0] tone_i,
  input  wire [11:0] tone_q,
  output reg         group_valid,
  output reg  [8:0]  group_index,
  output reg  [1:0]  group_symbol,
  output reg  [13:0] sum_i,
  output reg  [13:0] sum_q,
  output reg  [13:0] noise
);

  wire [1:0]  phase;
  wire        group_end;
  wire [13:0] tone_i_wide;
  wire [13:0] tone_q_wide;
  wire [13:0] base_i;
  wire [13:0] base_q;
  wire [13:0] alt_base_i;
  wire [13:0] alt_base_q;
  wire [13:0] alt_step_i;
  wire [13:0] alt_step_q;

  reg  [13:0] partial_i;                // tones 0 to 2 of the group
  reg  [13:0] partial_q;
  reg  [13:0] alt_partial_i;
  reg  [13:0] alt_partial_q;
  reg  [13:0] alt_i;                    // t0 - t1 + t2 - t3
  reg  [13:0] alt_q;
  reg  [12:0] magnitude_i;
  reg  [12:0] magnitude_q;

  assign phase = tone_index[1:0];
  assign group_end = tone_valid & (phase == 2'd3);
  assign tone_i_wide = {{2{tone_i[11]}}, tone_i};
  assign tone_q_wide = {{2{tone_q[11]}}, tone_q};

  // PARTIAL SUMS
  assign base_i = (phase == 2'd0) ? 14'd0 : partial_i;
  assign base_q = (phase == 2'd0) ? 14'd0 : partial_q;
  assign alt_base_i = (phase == 2'd0) ? 14'd0 : alt_partial_i;
  assign alt_base_q = (phase == 2'd0) ? 14'd0 : alt_partial_q;
  assign alt_step_i = phase[0] ? alt_base_i - tone_i_wide : alt_base_i + tone_i_wide;
  assign alt_step_q = phase[0] ? alt_base_q - tone_q_wide : alt_base_q + tone_q_wide;

  always @(posedge clk) begin
    if (tone_valid) begin
      partial_i <= base_i + tone_i_wide;
      partial_q <= base_q + tone_q_wide;
      alt_partial_i <= alt_step_i;
      alt_partial_q <= alt_step_q;
    end
  end

  // GROUP RESULT
  always @(posedge clk) begin
    if (group_end) begin
      sum_i <= partial_i + tone_i_wide;
      sum_q <= partial_q + tone_q_wide;
      alt_i <= alt_partial_i - tone_i_wide;
      alt_q <= alt_partial_q - tone_q_wide;
    end
  end

  // Kept apart per chain: flat synthesis would otherwise merge the equal
  // control registers of the four slices into one far from three of them.
  (* keep *)
  always @(posedge clk)
    group_valid <= group_end;

  (* keep *)
  always @(posedge clk) begin
    if (group_end) begin
      group_index <= tone_index[10:2];
      group_symbol <= tone_symbol;
    end
  end

  // NOISE MAGNITUDE
  always @(posedge clk) begin
    magnitude_i <= alt_i[13] ? 13'd0 - alt_i[12:0] : alt_i[12:0];
    magnitude_q <= alt_q[13] ? 13'd0 - alt_q[12:0] : alt_q[12:0];
    noise <= magnitude_i + magnitude_q;
  end

endmodule
