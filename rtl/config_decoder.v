// Configuration packet decoder and checker of the sounder.
module config_decoder #(
  parameter STATIONS = 14
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         cfg_valid,
  input  wire         cfg_start,
  input  wire [47:0]  cfg_word,
  input  wire         cfg_cut,
  output reg          cfg_done,
  output reg          cfg_ok,
  output wire [1:0]   cfg_n_ltf,
  output wire [4:0]   cfg_stations,
  output reg          ru_wr_en,
  output reg  [5:0]   ru_wr_index,
  output reg  [10:0]  ru_wr_first,
  output reg  [10:0]  ru_wr_last,
  output reg  [4:0]   ru_wr_station,
  output wire [5:0]   ru_count,
  output reg          st_wr_en,
  output reg  [4:0]   st_wr_index,
  output reg  [7:0]   st_wr_target,
  output reg  [2:0]   st_wr_nss,
  output wire [103:0] thr_flat
);

  localparam [7:0] PACKET_CODE = 8'h5A;
  localparam [10:0] RU_MIN_SPAN = 11'd25;  // last - first of a 26-tone RU

  // WORD FIELDS
  wire [7:0]  word_code = cfg_word[47:40];
  wire [1:0]  word_n_ltf = cfg_word[39:38];
  wire [4:0]  word_stations = cfg_word[37:33];
  wire [5:0]  word_units = cfg_word[32:27];
  wire [7:0]  word_target = cfg_word[47:40];
  wire [2:0]  word_nss = cfg_word[39:37];
  wire [10:0] word_first = cfg_word[47:37];
  wire [10:0] word_last = cfg_word[36:26];
  wire [4:0]  word_station = cfg_word[25:21];

  // PACKET POSITION
  reg        parsing;
  reg  [6:0] word_index;                // words taken, header included
  reg  [5:0] unit_index;
  reg  [1:0] threshold_index;
  reg  [6:0] units_end;                 // last RU word
  reg  [6:0] thresholds_end;            // last threshold word
  reg  [1:0] n_ltf;
  reg  [4:0] stations;
  reg  [5:0] units;

  wire header = cfg_valid & cfg_start;
  wire body = cfg_valid & ~cfg_start & parsing;
  wire is_station = word_index <= {2'b00, stations};
  wire is_unit = ~is_station & (word_index <= units_end);
  wire is_threshold = ~is_station & ~is_unit & (word_index <= thresholds_end);
  wire is_check = ~is_station & ~is_unit & ~is_threshold;

  always @(posedge clk) begin
    if (rst)
      parsing <= 1'b0;
    else if (header)
      parsing <= 1'b1;
    else if (cfg_cut | (body & is_check))
      parsing <= 1'b0;
  end

  always @(posedge clk) begin
    if (header)
      word_index <= 7'd1;
    else if (body)
      word_index <= word_index + 7'd1;
  end

  always @(posedge clk) begin
    if (header)
      unit_index <= 6'd0;
    else if (body & is_unit)
      unit_index <= unit_index + 6'd1;
  end

  always @(posedge clk) begin
    if (header)
      threshold_index <= 2'd0;
    else if (body & is_threshold)
      threshold_index <= threshold_index + 2'd1;
  end

  // HEADER REGISTERS
  wire header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always @(posedge header_clk) begin
    n_ltf <= word_n_ltf;
    stations <= word_stations;
    units <= word_units;
    units_end <= {2'b00, word_stations} + {1'b0, word_units};
    thresholds_end <= {2'b00, word_stations} + {1'b0, word_units} + 7'd3;
  end

  assign cfg_n_ltf = n_ltf;
  assign cfg_stations = stations;
  assign ru_count = units;

  // CHECKS
  wire header_error = (word_code != PACKET_CODE)
                    | (word_n_ltf == 2'd3)
                    | (word_stations == 5'd0)
                    | (word_stations > STATIONS)
                    | (word_units == 6'd0)
                    | (word_units > 2 * STATIONS);

  reg [2:0] n_ltf_symbols;

  always @(*) begin
    case (n_ltf)
      2'd0:    n_ltf_symbols = 3'd1;
      2'd1:    n_ltf_symbols = 3'd2;
      2'd2:    n_ltf_symbols = 3'd4;
      default: n_ltf_symbols = 3'd0;
    endcase
  end

  reg  [10:0] previous_last;

  wire station_error = (word_nss == 3'd0) | (word_nss > n_ltf_symbols);
  wire unit_error = ({1'b0, word_last} < {1'b0, word_first} + {1'b0, RU_MIN_SPAN})
                  | (word_station >= stations)
                  | ((unit_index != 6'd0) & (word_first <= previous_last));

  reg  [47:0] check_sum;
  reg         failed;

  always @(posedge clk) begin
    if (header)
      check_sum <= cfg_word;
    else if (body)
      check_sum <= check_sum ^ cfg_word;
  end

  always @(posedge clk) begin
    if (header)
      failed <= header_error;
    else if (body & is_station)
      failed <= failed | station_error;
    else if (body & is_unit)
      failed <= failed | unit_error;
  end

  always @(posedge clk) begin
    if (body & is_unit)
      previous_last <= word_last;
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
      cfg_ok <= 1'b0;
    end else begin
      cfg_done <= body & is_check;
      cfg_ok <= body & is_check & ~failed & (check_sum == cfg_word);
    end
  end

  // TABLE WRITES
  always @(posedge clk) begin
    if (rst) begin
      st_wr_en <= 1'b0;
      ru_wr_en <= 1'b0;
    end else begin
      st_wr_en <= body & is_station;
      ru_wr_en <= body & is_unit;
    end
  end

  always @(posedge clk) begin
    st_wr_index <= word_index[4:0] - 5'd1;
    st_wr_target <= word_target;
    st_wr_nss <= word_nss;
    ru_wr_index <= unit_index;
    ru_wr_first <= word_first;
    ru_wr_last <= word_last;
    ru_wr_station <= word_station;
  end

  // THRESHOLDS
  wire [2:0]  threshold_clk;
  reg  [47:0] threshold_low;
  reg  [47:0] threshold_mid;
  reg  [7:0]  threshold_high;

  genvar t;
  generate
    for (t = 0; t < 3; t = t + 1) begin : threshold_word
      clock_gate u_gate (
        .clk       (clk),
        .enable    (body & is_threshold & (threshold_index == t)),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (threshold_clk[t])
      );
    end
  endgenerate

  always @(posedge threshold_clk[0])
    threshold_low <= cfg_word;

  always @(posedge threshold_clk[1])
    threshold_mid <= cfg_word;

  always @(posedge threshold_clk[2])
    threshold_high <= cfg_word[7:0];

  assign thr_flat = {threshold_high, threshold_mid, threshold_low};

endmodule
