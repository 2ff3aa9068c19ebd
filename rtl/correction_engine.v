// Correction engine: SNR, MCS and power correction per station, and the record stream.
module correction_engine #(
  parameter STATIONS = 14
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         sweep_done,
  input  wire         reject_request,
  input  wire         sounding_overrun,
  input  wire         sounding_busy,
  input  wire         mac_reset_start,
  input  wire [4:0]   cfg_stations,
  input  wire [1:0]   cfg_n_ltf,
  input  wire [103:0] thr_flat,
  output reg          rd_valid,
  output reg  [4:0]   rd_station,
  input  wire         rd_data_valid,
  input  wire [7:0]   rd_target,
  input  wire [2:0]   rd_nss,
  input  wire [9:0]   rd_groups,
  input  wire [26:0]  rd_noise,
  input  wire [41:0]  rd_power0,
  input  wire [41:0]  rd_power1,
  input  wire [41:0]  rd_power2,
  input  wire [41:0]  rd_power3,
  output reg          wr_valid,
  output reg  [31:0]  wr_data,
  input  wire         wr_ready,           // room for every record in flight
  output reg          report_done,
  output reg          report_void,
  output reg          reject_done
);

  // LOG DOMAIN FUNCTIONS

  // Leading one of x as a one-hot vector, from a log-depth suffix OR.
  function [43:0] leading_one;
    input [43:0] x;
    reg   [43:0] above;
    integer step;
    begin
      above = x >> 1;
      for (step = 1; step < 44; step = step * 2)
        above = above | (above >> step);
      leading_one = x & ~above;
    end
  endfunction

  function [3:0] mantissa;
    input [3:0] fraction;
    begin
      case (fraction)
        4'd0:    mantissa = 4'd0;
        4'd1:    mantissa = 4'd1;
        4'd2:    mantissa = 4'd3;
        4'd3:    mantissa = 4'd4;
        4'd4:    mantissa = 4'd5;
        4'd5:    mantissa = 4'd6;
        4'd6:    mantissa = 4'd7;
        4'd7:    mantissa = 4'd8;
        4'd8:    mantissa = 4'd9;
        4'd9:    mantissa = 4'd10;
        4'd10:   mantissa = 4'd11;
        4'd11:   mantissa = 4'd12;
        4'd12:   mantissa = 4'd13;
        4'd13:   mantissa = 4'd14;
        default: mantissa = 4'd15;
      endcase
    end
  endfunction

  // L(x) = 16 e + M[f] from x and its one-hot leading one. The one-hot vector
  // selects the exponent and the four bits below the leading one by AND-OR.
  function [9:0] log_value;
    input [43:0] x;
    input [43:0] lead;
    reg   [47:0] padded;
    reg   [5:0]  exponent;
    reg   [3:0]  fraction;
    integer i;
    begin
      padded = {x, 4'b0000};
      exponent = 6'd0;
      fraction = 4'd0;
      for (i = 0; i < 44; i = i + 1) begin
        exponent = exponent | ({6{lead[i]}} & i[5:0]);
        fraction = fraction | ({4{lead[i]}} & padded[i +: 4]);
      end
      log_value = {exponent, mantissa(fraction)};
    end
  endfunction

  // REPORT CONTROL
  reg [2:0]  start_delay;
  reg        reporting;
  reg [4:0]  issue_index;
  reg [4:0]  record_index;
  reg        void_seen;
  reg        reject_pending;
  reg [1:0]  sounding_number;
  reg [8:0]  stage_valid;               // stages 1 to 9

  wire       start = start_delay[2];
  wire       abort = reporting & void_seen;
  wire       issue = reporting & ~void_seen & ~rd_valid & wr_ready & (issue_index != cfg_stations);
  wire       record_out = stage_valid[8] & reporting;
  wire       last_record = record_index == cfg_stations - 5'd1;
  wire       reject_out = reject_pending & wr_ready;

  // The last update of the sweep reaches its context 4 cycles after its
  // upd_valid, which is no later than sweep_done, so the first read waits.
  always @(posedge clk) begin
    if (rst)
      start_delay <= 3'b000;
    else
      start_delay <= {start_delay[1:0], sweep_done};
  end

  always @(posedge clk) begin
    if (rst) begin
      reporting <= 1'b0;
      report_done <= 1'b0;
      report_void <= 1'b0;
    end else begin
      report_done <= abort | (record_out & last_record);
      report_void <= abort;
      if (start)
        reporting <= 1'b1;
      else if (abort | (record_out & last_record))
        reporting <= 1'b0;
    end
  end

  // A clk_mac reset that begins while the sounder is busy voids the sounding,
  // also one still in the sweep.
  always @(posedge clk) begin
    if (rst)
      void_seen <= 1'b0;
    else
      void_seen <= sounding_busy & (mac_reset_start | void_seen);
  end

  always @(posedge clk) begin
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= issue;
  end

  always @(posedge clk) begin
    if (start)
      issue_index <= 5'd0;
    else if (issue)
      issue_index <= issue_index + 5'd1;
  end

  always @(posedge clk) begin
    if (issue)
      rd_station <= issue_index;
  end

  always @(posedge clk) begin
    if (start)
      record_index <= 5'd0;
    else if (record_out)
      record_index <= record_index + 5'd1;
  end

  always @(posedge clk) begin
    if (rst)
      stage_valid <= 9'd0;
    else
      stage_valid <= {stage_valid[7:0], rd_data_valid} & {9{reporting}};
  end

  // MALFORMED RECORD
  always @(posedge clk) begin
    if (rst)
      reject_pending <= 1'b0;
    else if (reject_request)
      reject_pending <= 1'b1;
    else if (reject_out)
      reject_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      reject_done <= 1'b0;
    end else begin
      wr_valid <= record_out | reject_out;
      reject_done <= reject_out;
    end
  end

  // SOUNDING NUMBER
  always @(posedge clk) begin
    if (rst)
      sounding_number <= 2'd0;
    else if (report_done | reject_done)
      sounding_number <= sounding_number + 2'd1;
  end

  // DATAPATH CLOCK GATE
  wire gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (rd_data_valid | (|stage_valid) | reject_pending),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // STAGE 1: STREAM SUM COMPRESSION, L(G), LEADING ONE OF A
  wire [43:0] power0 = {2'b00, rd_power0};
  wire [43:0] power1 = (rd_nss >= 3'd2) ? {2'b00, rd_power1} : 44'd0;
  wire [43:0] power2 = (rd_nss >= 3'd3) ? {2'b00, rd_power2} : 44'd0;
  wire [43:0] power3 = (rd_nss >= 3'd4) ? {2'b00, rd_power3} : 44'd0;
  wire [43:0] partial_sum = power0 ^ power1 ^ power2;
  wire [43:0] partial_carry = ((power0 & power1) | (power0 & power2) | (power1 & power2)) << 1;

  wire [43:0] groups_wide = {34'd0, rd_groups};
  wire [43:0] noise_wide = {17'd0, rd_noise};
  wire [43:0] noise_lead = leading_one(noise_wide);
  wire [9:0]  groups_log = log_value(groups_wide, leading_one(groups_wide));

  reg  [5:0]  nss_log;

  always @(*) begin
    case (rd_nss)
      3'd1:    nss_log = 6'd0;
      3'd2:    nss_log = 6'd16;
      3'd3:    nss_log = 6'd25;
      default: nss_log = 6'd32;
    endcase
  end

  reg [43:0] signal_sum_1;
  reg [43:0] signal_carry_1;
  reg [26:0] noise_1;
  reg [26:0] noise_lead_1;
  reg [7:0]  groups_log_1;
  reg        groups_zero_1;
  reg [5:0]  nss_log_1;
  reg [7:0]  target_1;

  always @(posedge gated_clk) begin
    signal_sum_1 <= partial_sum ^ partial_carry ^ power3;
    signal_carry_1 <= ((partial_sum & partial_carry) | (partial_sum & power3) | (partial_carry & power3)) << 1;
    noise_1 <= rd_noise;
    noise_lead_1 <= noise_lead[26:0];
    groups_log_1 <= groups_log[7:0];
    groups_zero_1 <= rd_groups == 10'd0;
    nss_log_1 <= nss_log;
    target_1 <= rd_target;
  end

  // STAGE 2: LOW HALF OF S, L(A), OFFSETS
  reg [21:0] signal_low_2;
  reg        signal_carry_2;
  reg [21:0] signal_sum_high_2;
  reg [21:0] signal_carry_high_2;
  reg [8:0]  noise_log_2;
  reg        noise_zero_2;
  reg [8:0]  snr_offset_2;              // L(G) - L(N_SS) + 6
  reg [9:0]  rssi_offset_2;             // -L(G) - L(N_SS) - 2 L(N_LTF) - 96
  reg        groups_zero_2;
  reg [7:0]  target_2;

  wire [9:0] noise_log = log_value({17'd0, noise_1}, {17'd0, noise_lead_1});
  wire [7:0] ltf_offset = 8'd96 + {1'b0, cfg_n_ltf, 5'd0};

  always @(posedge gated_clk) begin
    {signal_carry_2, signal_low_2} <= {1'b0, signal_sum_1[21:0]} + {1'b0, signal_carry_1[21:0]};
    signal_sum_high_2 <= signal_sum_1[43:22];
    signal_carry_high_2 <= signal_carry_1[43:22];
    noise_log_2 <= noise_log[8:0];
    noise_zero_2 <= noise_1 == 27'd0;
    snr_offset_2 <= {1'b0, groups_log_1} - {3'b000, nss_log_1} + 9'd6;
    rssi_offset_2 <= 10'd0 - {2'b00, groups_log_1} - {4'b0000, nss_log_1} - {2'b00, ltf_offset};
    groups_zero_2 <= groups_zero_1;
    target_2 <= target_1;
  end

  // STAGE 3: HIGH HALF OF S, NOISE TERM
  reg [43:0] signal_3;
  reg [11:0] snr_part_3;                // L(G) - 2 L(A) - L(N_SS) + 6
  reg [11:0] rssi_part_3;
  reg        noise_zero_3;
  reg        groups_zero_3;
  reg [7:0]  target_3;

  always @(posedge gated_clk) begin
    signal_3 <= {signal_sum_high_2 + signal_carry_high_2 + {21'd0, signal_carry_2}, signal_low_2};
    snr_part_3 <= {{3{snr_offset_2[8]}}, snr_offset_2} - {2'b00, noise_log_2, 1'b0};
    rssi_part_3 <= {{2{rssi_offset_2[9]}}, rssi_offset_2};
    noise_zero_3 <= noise_zero_2;
    groups_zero_3 <= groups_zero_2;
    target_3 <= target_2;
  end

  // STAGE 4: LEADING ONE OF S
  reg [43:0] signal_4;
  reg [43:0] signal_lead_4;
  reg        signal_zero_4;
  reg [11:0] snr_part_4;
  reg [11:0] rssi_part_4;
  reg        noise_zero_4;
  reg        groups_zero_4;
  reg [7:0]  target_4;

  always @(posedge gated_clk) begin
    signal_4 <= signal_3;
    signal_lead_4 <= leading_one(signal_3);
    signal_zero_4 <= signal_3 == 44'd0;
    snr_part_4 <= snr_part_3;
    rssi_part_4 <= rssi_part_3;
    noise_zero_4 <= noise_zero_3;
    groups_zero_4 <= groups_zero_3;
    target_4 <= target_3;
  end

  // STAGE 5: L(S)
  reg [9:0]  signal_log_5;
  reg        signal_zero_5;
  reg [11:0] snr_part_5;
  reg [11:0] rssi_part_5;
  reg        noise_zero_5;
  reg        groups_zero_5;
  reg [7:0]  target_5;

  always @(posedge gated_clk) begin
    signal_log_5 <= log_value(signal_4, signal_lead_4);
    signal_zero_5 <= signal_zero_4;
    snr_part_5 <= snr_part_4;
    rssi_part_5 <= rssi_part_4;
    noise_zero_5 <= noise_zero_4;
    groups_zero_5 <= groups_zero_4;
    target_5 <= target_4;
  end

  // STAGE 6: snr_l AND rssi_l
  reg [11:0] snr_l_6;
  reg [11:0] rssi_l_6;
  reg        signal_zero_6;
  reg        noise_zero_6;
  reg        groups_zero_6;
  reg [7:0]  target_6;

  always @(posedge gated_clk) begin
    snr_l_6 <= {2'b00, signal_log_5} + snr_part_5;
    rssi_l_6 <= {2'b00, signal_log_5} + rssi_part_5;
    signal_zero_6 <= signal_zero_5;
    noise_zero_6 <= noise_zero_5;
    groups_zero_6 <= groups_zero_5;
    target_6 <= target_5;
  end

  // STAGES 7 AND 8: TIMES 385, SHIFT BY 10
  // 385 x = 128 (3 x) + x, and the low 7 bits of x cannot carry into bit 10,
  // so (385 x) >> 10 = (3 x + (x >>> 7)) >>> 3.
  reg [13:0] snr_triple_7;
  reg [13:0] rssi_triple_7;
  reg [4:0]  snr_top_7;
  reg [4:0]  rssi_top_7;
  reg        signal_zero_7;
  reg        noise_zero_7;
  reg        groups_zero_7;
  reg [7:0]  target_7;

  always @(posedge gated_clk) begin
    snr_triple_7 <= {{2{snr_l_6[11]}}, snr_l_6} + {snr_l_6[11], snr_l_6, 1'b0};
    rssi_triple_7 <= {{2{rssi_l_6[11]}}, rssi_l_6} + {rssi_l_6[11], rssi_l_6, 1'b0};
    snr_top_7 <= snr_l_6[11:7];
    rssi_top_7 <= rssi_l_6[11:7];
    signal_zero_7 <= signal_zero_6;
    noise_zero_7 <= noise_zero_6;
    groups_zero_7 <= groups_zero_6;
    target_7 <= target_6;
  end

  wire [13:0] snr_scaled = snr_triple_7 + {{9{snr_top_7[4]}}, snr_top_7};
  wire [13:0] rssi_scaled = rssi_triple_7 + {{9{rssi_top_7[4]}}, rssi_top_7};

  reg [10:0] snr_raw_8;
  reg [9:0]  rssi_8;
  reg        signal_zero_8;
  reg        noise_zero_8;
  reg        groups_zero_8;
  reg [7:0]  target_8;

  always @(posedge gated_clk) begin
    snr_raw_8 <= snr_scaled[13:3];
    rssi_8 <= rssi_scaled[12:3];
    signal_zero_8 <= signal_zero_7;
    noise_zero_8 <= noise_zero_7;
    groups_zero_8 <= groups_zero_7;
    target_8 <= target_7;
  end

  // STAGE 9: SNR LIMITS, RAW CORRECTION
  reg [7:0]  snr_9;
  reg [10:0] correction_9;
  reg        signal_zero_9;
  reg        groups_zero_9;

  wire snr_below = snr_raw_8[10];
  wire snr_above = ~snr_raw_8[10] & (|snr_raw_8[9:8]);

  always @(posedge gated_clk) begin
    if (signal_zero_8 | groups_zero_8)
      snr_9 <= 8'd0;
    else if (noise_zero_8 | snr_above)
      snr_9 <= 8'd255;
    else if (snr_below)
      snr_9 <= 8'd0;
    else
      snr_9 <= snr_raw_8[7:0];
    correction_9 <= {3'b000, target_8} - {rssi_8[9], rssi_8};
    signal_zero_9 <= signal_zero_8;
    groups_zero_9 <= groups_zero_8;
  end

  // STAGE 10: MCS, CORRECTION LIMIT, RECORD
  reg [3:0] mcs;
  integer m;

  always @(*) begin
    mcs = 4'd0;
    for (m = 1; m <= 13; m = m + 1)
      if (snr_9 >= thr_flat[8*m-1 -: 8])
        mcs = m[3:0];
  end

  // The correction cannot fall below -228 because rssi is at most 228, so
  // only the upper limit of 255 is built.
  wire       correction_above = ~correction_9[10] & (|correction_9[9:8]);
  reg  [8:0] correction;

  always @(*) begin
    if (groups_zero_9)
      correction = 9'd0;
    else if (signal_zero_9 | correction_above)
      correction = 9'd255;
    else
      correction = correction_9[8:0];
  end

  wire [1:0] status = sounding_overrun ? 2'd3 : (groups_zero_9 ? 2'd1 : 2'd0);
  wire [3:0] record_mcs = groups_zero_9 ? 4'd0 : mcs;

  always @(posedge gated_clk) begin
    if (record_out)
      wr_data <= {last_record, record_index == 5'd0, sounding_number, status, record_index, record_mcs, snr_9, correction};
    else
      wr_data <= {1'b1, 1'b1, sounding_number, 2'd2, 26'd0};
  end

endmodule
