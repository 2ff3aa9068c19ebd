// Sweep of the estimate memory for received power per station and stream.
module power_sweep #(
  parameter TAG_LATENCY = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         sweep_start,
  input  wire         sweep_abort,
  output reg  [3:0]   request_valid,
  output reg  [35:0]  request_group,
  output reg  [7:0]   request_stream,
  input  wire [127:0] chain_data,
  output wire         tag_valid,
  output wire         tag_first,
  output wire [10:0]  tag_index,
  input  wire         tag_out_valid,
  input  wire [4:0]   tag_station,
  input  wire         tag_hit,
  output reg          upd_valid,
  output reg  [4:0]   upd_station,
  output reg  [9:0]   upd_groups,
  output wire [41:0]  upd_power0,
  output wire [41:0]  upd_power1,
  output wire [41:0]  upd_power2,
  output wire [41:0]  upd_power3,
  output reg          sweep_done
);

  // Cycles from a sequencer position to its sum of squares at the running sums:
  // request repeater 1, despreader 4, gather 2, squares 2, sum across chains 3.
  localparam DATA_LATENCY = 12;
  localparam DECISION_DELAY = DATA_LATENCY - TAG_LATENCY - 4;

  // SEQUENCER
  reg        running;
  reg [10:0] position;                  // {group, stream}
  reg        sweep_live;

  always @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (sweep_start)
      running <= 1'b1;
    else if (sweep_abort | (position == 11'd2047))
      running <= 1'b0;
  end

  always @(posedge clk) begin
    if (sweep_start)
      position <= 11'd0;
    else if (running)
      position <= position + 11'd1;
  end

  // REQUEST REPEATERS
  // Kept apart per chain: flat synthesis would otherwise merge the equal
  // repeaters of the four slices into one.
  genvar chain;
  generate
    for (chain = 0; chain < 4; chain = chain + 1) begin : repeater
      (* keep *)
      always @(posedge clk)
        request_valid[chain] <= running;

      (* keep *)
      always @(posedge clk) begin
        request_group[9*chain+8:9*chain] <= position[10:2];
        request_stream[2*chain+1:2*chain] <= position[1:0];
      end
    end
  endgenerate

  // GROUP TAGS
  reg  [3*TAG_LATENCY-1:0] marker_delay;
  reg                      whole_run;
  reg  [4:0]               run_station;
  reg                      decision_whole;
  reg  [4:0]               decision_station;
  reg                      decision_last;
  wire [1:0]               tag_stream;
  wire                     tag_last;
  wire                     decision_strobe;
  wire                     group_whole;

  assign tag_valid = running;
  assign tag_first = running & (position == 11'd0);
  assign tag_index = position;

  always @(posedge clk)
    marker_delay <= {marker_delay[3*TAG_LATENCY-4:0], position[10:2] == 9'd511, position[1:0]};

  assign tag_stream = marker_delay[3*TAG_LATENCY-2:3*TAG_LATENCY-3];
  assign tag_last = marker_delay[3*TAG_LATENCY-1];

  assign group_whole = whole_run & tag_hit & (tag_station == run_station);
  assign decision_strobe = tag_out_valid & (tag_stream == 2'd3);

  always @(posedge clk) begin
    if (tag_out_valid) begin
      if (tag_stream == 2'd0) begin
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
      decision_last <= tag_last;
    end
  end

  // RANGE CONTROL
  // A window is the four cycles in which one group's streams reach the running
  // sums. A window that opens a new range first shifts the old sums out.
  reg [DECISION_DELAY-1:0] strobe_delay;
  reg                      window_add;
  reg                      window_restart;
  reg                      window_flush;
  reg                      window_final;
  reg [1:0]                window_phase;
  reg                      final_pending;
  reg                      finish;
  reg                      range_active;
  reg [4:0]                range_station;
  reg [9:0]                range_groups;
  wire                     group_load;
  wire                     final_load;
  wire                     window_end;
  wire                     same_range;
  wire                     open_range;

  always @(posedge clk)
    strobe_delay <= {strobe_delay[DECISION_DELAY-2:0], decision_strobe};

  assign group_load = strobe_delay[DECISION_DELAY-1];
  assign window_end = window_phase == 2'd3;
  assign final_load = final_pending & window_end;
  assign same_range = range_active & (decision_station == range_station);
  assign open_range = decision_whole & ~same_range;

  always @(posedge clk) begin
    if (rst | sweep_start) begin
      window_add <= 1'b0;
      window_restart <= 1'b0;
      window_flush <= 1'b0;
      window_final <= 1'b0;
    end else if (group_load) begin
      window_add <= decision_whole;
      window_restart <= open_range;
      window_flush <= open_range & range_active;
      window_final <= 1'b0;
    end else if (final_load) begin
      window_add <= 1'b0;
      window_restart <= 1'b1;
      window_flush <= range_active;
      window_final <= 1'b1;
    end else if (window_final & window_end) begin
      window_add <= 1'b0;
      window_restart <= 1'b0;
      window_flush <= 1'b0;
      window_final <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst | group_load | final_load)
      window_phase <= 2'd0;
    else
      window_phase <= window_phase + 2'd1;
  end

  always @(posedge clk) begin
    if (rst | sweep_start) begin
      range_active <= 1'b0;
      final_pending <= 1'b0;
    end else if (group_load) begin
      range_active <= range_active | decision_whole;
      final_pending <= decision_last;
    end else if (final_load) begin
      range_active <= 1'b0;
      final_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (group_load & open_range) begin
      range_station <= decision_station;
      range_groups <= 10'd1;
    end else if (group_load & decision_whole) begin
      range_groups <= range_groups + 10'd1;
    end
  end

  always @(posedge clk) begin
    if ((group_load & open_range) | final_load) begin
      upd_station <= range_station;
      upd_groups <= range_groups;
    end
  end

  // OUTPUT EVENTS
  always @(posedge clk) begin
    if (rst)
      finish <= 1'b0;
    else
      finish <= window_final & window_end;
  end

  always @(posedge clk) begin
    if (rst)
      sweep_live <= 1'b0;
    else if (sweep_start)
      sweep_live <= 1'b1;
    else if (finish | sweep_abort)
      sweep_live <= 1'b0;
  end

  always @(posedge clk) begin
    upd_valid <= sweep_live & ~sweep_abort & window_flush & window_end;
    sweep_done <= sweep_live & (finish | sweep_abort);
  end

  // ARRAY CLOCK GATE
  wire array_clk;

  clock_gate u_array_gate (
    .clk       (clk),
    .enable    (sweep_live),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  // GATHER
  // One stage at each slice boundary on the way to the centre, matched on the
  // nearer chains. The first stage keeps magnitudes, which fit 15 bits
  // because an estimate lies between -32,764 and +32,756.
  reg [119:0] gather_near;
  reg [119:0] gather_centre;

  genvar value;
  generate
    for (value = 0; value < 8; value = value + 1) begin : magnitude
      wire [15:0] estimate;

      assign estimate = chain_data[16*value+15:16*value];

      always @(posedge array_clk)
        gather_near[15*value+14:15*value] <= estimate[15] ? 15'd0 - estimate[14:0] : estimate[14:0];
    end
  endgenerate

  always @(posedge array_clk)
    gather_centre <= gather_near;

  // SQUARES
  // a^2 = H^2 * 2^16 + H * L * 2^9 + L^2 with H the upper 7 bits and L the
  // lower byte. The byte squares add each cross product once, doubled.
  function [15:0] square_byte;
    input [7:0] operand;
    integer i;
    integer j;
    reg [15:0] total;
    begin
      total = 16'd0;
      for (i = 0; i < 8; i = i + 1) begin
        total = total + ({15'd0, operand[i]} << (2 * i));
        for (j = i + 1; j < 8; j = j + 1)
          total = total + ({15'd0, operand[i] & operand[j]} << (i + j + 1));
      end
      square_byte = total;
    end
  endfunction

  reg  [13:0] high_square [0:7];
  reg  [14:0] cross_term [0:7];
  reg  [15:0] low_square [0:7];
  reg  [29:0] square [0:7];

  generate
    for (value = 0; value < 8; value = value + 1) begin : squarer
      wire [6:0]  high;
      wire [7:0]  low;
      wire [15:0] high_full;

      assign high = gather_centre[15*value+14:15*value+8];
      assign low = gather_centre[15*value+7:15*value];
      assign high_full = square_byte({1'b0, high});

      always @(posedge array_clk) begin
        high_square[value] <= high_full[13:0];
        cross_term[value] <= high * low;
        low_square[value] <= square_byte(low);
      end

      always @(posedge array_clk)
        square[value] <= {high_square[value], low_square[value]} + {6'd0, cross_term[value], 9'd0};
    end
  endgenerate

  // SUM ACROSS CHAINS
  reg [30:0] chain_power [0:3];
  reg [31:0] pair_power [0:1];
  reg [32:0] total_power;

  generate
    for (chain = 0; chain < 4; chain = chain + 1) begin : chain_sum
      always @(posedge array_clk)
        chain_power[chain] <= square[2*chain] + square[2*chain+1];
    end
  endgenerate

  always @(posedge array_clk) begin
    pair_power[0] <= chain_power[0] + chain_power[1];
    pair_power[1] <= chain_power[2] + chain_power[3];
    total_power <= pair_power[0] + pair_power[1];
  end

  // RUNNING SUMS
  // The four streams' sums circulate in a ring of four registers, so each is
  // back at the adder when its next stream value arrives. The 42-bit add is
  // split over the first two registers, the upper half taking the carry.
  reg  [21:0] ring_low;
  reg  [20:0] ring_high_base;
  reg  [11:0] ring_high_add;
  reg  [41:0] ring [1:3];
  reg  [41:0] flush [0:3];
  wire [21:0] high_sum;

  always @(posedge array_clk) begin
    ring_low <= {1'b0, window_restart ? 21'd0 : ring[3][20:0]} + {1'b0, window_add ? total_power[20:0] : 21'd0};
    ring_high_base <= window_restart ? 21'd0 : ring[3][41:21];
    ring_high_add <= window_add ? total_power[32:21] : 12'd0;
  end

  assign high_sum = {ring_high_base, 1'b1} + {9'd0, ring_high_add, ring_low[21]};

  always @(posedge array_clk) begin
    ring[1] <= {high_sum[21:1], ring_low[20:0]};
    ring[2] <= ring[1];
    ring[3] <= ring[2];
  end

  always @(posedge array_clk) begin
    if (window_restart) begin
      flush[3] <= ring[3];
      flush[2] <= flush[3];
      flush[1] <= flush[2];
      flush[0] <= flush[1];
    end
  end

  assign upd_power0 = flush[0];
  assign upd_power1 = flush[1];
  assign upd_power2 = flush[2];
  assign upd_power3 = flush[3];

endmodule
