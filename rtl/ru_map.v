// RU allocation table and the two tone walkers that tag tones with their station.
module ru_map #(
  parameter STATIONS = 14
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        ru_wr_en,
  input  wire [5:0]  ru_wr_index,
  input  wire [10:0] ru_wr_first,
  input  wire [10:0] ru_wr_last,
  input  wire [4:0]  ru_wr_station,
  input  wire [5:0]  ru_count,
  input  wire        tag_in_valid,
  input  wire        tag_in_first,
  input  wire [10:0] tag_in_n,
  output wire        tag_out_valid,
  output wire [4:0]  tag_out_station,
  output wire        tag_out_hit,
  input  wire        sweep_tag_in_valid,
  input  wire        sweep_tag_in_first,
  input  wire [10:0] sweep_tag_in_n,
  output wire        sweep_tag_out_valid,
  output wire [4:0]  sweep_tag_out_station,
  output wire        sweep_tag_out_hit
);

  localparam ENTRIES = 2 * STATIONS;
  localparam LAT_TAG = 4;               // tag_in to tag_out, cycles

  // RU TABLE
  // Every entry has its own clock gate, opened by its write, so the entry
  // registers take the write bus with no hold multiplexer.
  wire [11*ENTRIES-1:0] table_first;
  wire [11*ENTRIES-1:0] table_last;
  wire [5*ENTRIES-1:0]  table_station;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : entry
      wire       entry_clk;
      reg [10:0] first;
      reg [10:0] last;
      reg [4:0]  station;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (ru_wr_en & (ru_wr_index == e)),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        first <= ru_wr_first;
        last <= ru_wr_last;
        station <= ru_wr_station;
      end

      assign table_first[11*e +: 11] = first;
      assign table_last[11*e +: 11] = last;
      assign table_station[5*e +: 5] = station;
    end
  endgenerate

  // TONE WALKERS
  // Walker 0 tags the incoming tones, walker 1 the tones of the sweep.
  wire [1:0]  in_valid = {sweep_tag_in_valid, tag_in_valid};
  wire [1:0]  in_first = {sweep_tag_in_first, tag_in_first};
  wire [21:0] in_n = {sweep_tag_in_n, tag_in_n};
  wire [1:0]  out_valid;
  wire [1:0]  out_hit;
  wire [9:0]  out_station;

  assign tag_out_valid = out_valid[0];
  assign tag_out_hit = out_hit[0];
  assign tag_out_station = out_station[4:0];
  assign sweep_tag_out_valid = out_valid[1];
  assign sweep_tag_out_hit = out_hit[1];
  assign sweep_tag_out_station = out_station[9:5];

  genvar w;
  generate
    for (w = 0; w < 2; w = w + 1) begin : walker
      // input registers
      reg        valid_1;
      reg        first_1;
      reg [10:0] n_1;

      always @(posedge clk) begin
        if (rst)
          valid_1 <= 1'b0;
        else
          valid_1 <= in_valid[w];
        first_1 <= in_first[w];
        n_1 <= in_n[11*w +: 11];
      end

      // The walker holds the entry in progress and the one after it. The
      // following entry is fetched through the table multiplexer in the
      // background, which has at least 25 tones to finish because every RU
      // spans 26 tones or more.
      reg        current_live;
      reg [10:0] current_first;
      reg [10:0] current_last;
      reg [4:0]  current_station;
      reg        next_live;
      reg [10:0] next_first;
      reg [10:0] next_last;
      reg [4:0]  next_station;
      reg [5:0]  next_index;
      reg        fetch_live;

      wire        restart = valid_1 & first_1;
      wire        live = restart ? (ru_count != 6'd0) : current_live;
      wire [10:0] first = restart ? table_first[10:0] : current_first;
      wire [10:0] last = restart ? table_last[10:0] : current_last;
      wire [4:0]  station = restart ? table_station[4:0] : current_station;
      wire        hit = valid_1 & live & (n_1 >= first) & (n_1 <= last);
      wire        advance = valid_1 & live & (n_1 >= last);

      // A walk stops on the first entry past ru_count, and a restart takes
      // entry 0 straight from the table.
      always @(posedge clk) begin
        if (rst)
          current_live <= 1'b0;
        else if (restart)
          current_live <= live;
        else if (advance)
          current_live <= next_live;
      end

      always @(posedge clk) begin
        if (restart | advance) begin
          current_first <= restart ? first : next_first;
          current_last <= restart ? last : next_last;
          current_station <= restart ? station : next_station;
        end
      end

      always @(posedge clk) begin
        if (restart)
          next_index <= 6'd1;
        else if (advance)
          next_index <= next_index + 6'd1;
      end

      // The fetch select is registered one-hot so that each select bit
      // drives only its own entry.
      reg [ENTRIES-1:0] fetch_select;
      reg [10:0]        fetch_first;
      reg [10:0]        fetch_last;
      reg [4:0]         fetch_station;
      integer select_index;
      integer entry_index;

      always @(posedge clk) begin
        for (select_index = 0; select_index < ENTRIES; select_index = select_index + 1)
          fetch_select[select_index] <= next_index == select_index[5:0];
        fetch_live <= next_index < ru_count;
      end

      always @(*) begin
        fetch_first = 11'd0;
        fetch_last = 11'd0;
        fetch_station = 5'd0;
        for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin
          fetch_first = fetch_first | ({11{fetch_select[entry_index]}} & table_first[11*entry_index +: 11]);
          fetch_last = fetch_last | ({11{fetch_select[entry_index]}} & table_last[11*entry_index +: 11]);
          fetch_station = fetch_station | ({5{fetch_select[entry_index]}} & table_station[5*entry_index +: 5]);
        end
      end

      always @(posedge clk) begin
        next_live <= fetch_live;
        next_first <= fetch_first;
        next_last <= fetch_last;
        next_station <= fetch_station;
      end

      // output alignment to LAT_TAG
      reg [LAT_TAG-2:0] valid_delay;
      reg [LAT_TAG-2:0] hit_delay;
      reg [5*LAT_TAG-6:0] station_delay;

      always @(posedge clk) begin
        if (rst)
          valid_delay <= {(LAT_TAG-1){1'b0}};
        else
          valid_delay <= {valid_delay[LAT_TAG-3:0], valid_1};
        hit_delay <= {hit_delay[LAT_TAG-3:0], hit};
        station_delay <= {station_delay[5*LAT_TAG-11:0], station};
      end

      assign out_valid[w] = valid_delay[LAT_TAG-2];
      assign out_hit[w] = hit_delay[LAT_TAG-2];
      assign out_station[5*w +: 5] = station_delay[5*LAT_TAG-6 -: 5];
    end
  endgenerate

endmodule
