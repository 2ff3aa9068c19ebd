// Noise totals per station from the chains' alternating-sign group sums.
module noise_accum #(
  parameter TAG_LATENCY = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire [10:0] tone_index,
  input  wire [1:0]  tone_symbol,
  input  wire        tag_valid,
  input  wire [4:0]  tag_station,
  input  wire        tag_hit,
  input  wire [55:0] chain_noise,
  output reg         upd_valid,
  output reg  [4:0]  upd_station,
  output reg  [26:0] upd_noise,
  output reg         ctx_clear
);

  // The noise total of a group is ready 8 cycles after its last tone leaves
  // tone_ingress (lane repeater, group result, magnitude 2, gather 2, sums 2),
  // and the group decision TAG_LATENCY + 1 cycles after it.
  localparam TOTAL_DELAY = 8 - TAG_LATENCY;

  // GROUP TAGS
  reg  [5*TAG_LATENCY-1:0] marker_delay;
  reg                      whole_run;
  reg  [4:0]               run_station;
  reg                      decision_whole;
  reg  [4:0]               decision_station;
  reg                      decision_first;
  reg                      decision_last;
  reg                      decision_opening;
  reg  [TOTAL_DELAY-1:0]   strobe_delay;
  wire [4:0]               marker;
  wire [4:0]               tag_marker;
  wire                     group_whole;
  wire                     decision_strobe;

  // Tone marker: {first group of symbol 0, first group, last group, group start, group end}
  assign marker = {(tone_index[10:2] == 9'd0) & (tone_symbol == 2'd0),
                   tone_index[10:2] == 9'd0,
                   tone_index[10:2] == 9'd511,
                   tone_index[1:0] == 2'd0,
                   tone_index[1:0] == 2'd3};

  always @(posedge clk)
    marker_delay <= {marker_delay[5*TAG_LATENCY-6:0], marker};

  assign tag_marker = marker_delay[5*TAG_LATENCY-1:5*TAG_LATENCY-5];
  assign group_whole = whole_run & tag_hit & (tag_station == run_station);
  assign decision_strobe = tag_valid & tag_marker[0];

  always @(posedge clk) begin
    if (tag_valid) begin
      if (tag_marker[1]) begin
        whole_run <= tag_hit;
        run_station <= tag_station;
      end else begin
        whole_run <= group_whole;
      end
    end
  end

  always @(posedge clk) begin
    if (decision_strobe) begin
      decision_whole <= group_whole;
      decision_station <= run_station;
      decision_last <= tag_marker[2];
      decision_first <= tag_marker[3];
      decision_opening <= tag_marker[4];
    end
  end

  always @(posedge clk)
    strobe_delay <= {strobe_delay[TOTAL_DELAY-2:0], decision_strobe};

  // NOISE TOTAL
  reg [55:0] gather_near;
  reg [55:0] gather_centre;
  reg [14:0] pair_noise [0:1];
  reg [15:0] total_noise;

  always @(posedge clk) begin
    gather_near <= chain_noise;
    gather_centre <= gather_near;
    pair_noise[0] <= gather_centre[13:0] + gather_centre[27:14];
    pair_noise[1] <= gather_centre[41:28] + gather_centre[55:42];
    total_noise <= pair_noise[0] + pair_noise[1];
  end

  // RANGE IN PROGRESS
  // A range is the run of whole groups of one station within a symbol. It is
  // sent when a whole group of another station arrives and when the symbol ends.
  reg         range_active;
  reg  [4:0]  range_station;
  reg  [25:0] range_noise;
  wire        apply;
  wire        same_range;
  wire        next_active;
  wire [4:0]  next_station;
  wire [25:0] next_noise;
  wire        change_flush;

  assign apply = strobe_delay[TOTAL_DELAY-1];
  assign same_range = range_active & ~decision_first & (decision_station == range_station);
  assign next_active = decision_whole | (range_active & ~decision_first);
  assign next_station = decision_whole ? decision_station : range_station;
  assign next_noise = decision_whole ? (same_range ? range_noise : 26'd0) + {10'd0, total_noise} : range_noise;
  assign change_flush = decision_whole & range_active & ~decision_first & ~same_range;

  always @(posedge clk) begin
    if (rst)
      range_active <= 1'b0;
    else if (apply)
      range_active <= next_active & ~decision_last;
  end

  always @(posedge clk) begin
    if (apply) begin
      range_station <= next_station;
      range_noise <= next_noise;
    end
  end

  always @(posedge clk) begin
    upd_valid <= apply & (change_flush | (decision_last & next_active));
    ctx_clear <= apply & decision_opening;
  end

  always @(posedge clk) begin
    if (apply & decision_last) begin
      upd_station <= next_station;
      upd_noise <= {1'b0, next_noise};
    end else if (apply & change_flush) begin
      upd_station <= range_station;
      upd_noise <= {1'b0, range_noise};
    end
  end

endmodule
