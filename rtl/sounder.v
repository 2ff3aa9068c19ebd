// Uplink OFDMA trigger-based sounding analyzer of one 160 MHz radio.
module sounder #(
  parameter STATIONS = 14
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clk_mac,
  input  wire        mac_rst_n,
  input  wire        tone_valid,
  input  wire        tone_first,
  input  wire        tone_config,
  input  wire [95:0] tone_data,
  output wire        rec_valid,
  output wire [31:0] rec_data,
  input  wire        rec_ready,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Must equal the tag latency of ru_map's walkers.
  localparam TAG_LATENCY = 4;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 8'd0;

  // RESETS
  wire rst;
  wire mac_rst;

  reset_sync #(
    .STAGES (3)
  ) u_clk_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_en  (scan_en),
    .rst_out  (rst)
  );

  // Two stages, so that rec_valid is low from the third clk_mac edge of a reset.
  reset_sync #(
    .STAGES (2)
  ) u_mac_reset (
    .clk      (clk_mac),
    .rst_n_in (mac_rst_n),
    .scan_en  (scan_en),
    .rst_out  (mac_rst)
  );

  // TONE INGRESS
  wire        cfg_valid;
  wire        cfg_start;
  wire        cfg_cut;
  wire [47:0] cfg_word;
  wire        cfg_done;
  wire        cfg_ok;
  wire [1:0]  cfg_n_ltf;
  wire [4:0]  cfg_stations;
  wire        stream_valid;
  wire [10:0] stream_index;
  wire [1:0]  stream_symbol;
  wire [3:0]  lane_valid;
  wire [43:0] lane_index;
  wire [7:0]  lane_symbol;
  wire [95:0] lane_data;
  wire        reject_request;
  wire        sweep_start;
  wire        sweep_abort;
  wire        mac_reset_start;
  wire        sounding_busy;
  wire        sounding_overrun;
  wire        report_done;
  wire        report_void;
  wire        reject_done;

  tone_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .tone_valid       (tone_valid),
    .tone_first       (tone_first),
    .tone_config      (tone_config),
    .tone_data        (tone_data),
    .cfg_valid        (cfg_valid),
    .cfg_start        (cfg_start),
    .cfg_cut          (cfg_cut),
    .cfg_word         (cfg_word),
    .cfg_done         (cfg_done),
    .cfg_ok           (cfg_ok),
    .cfg_n_ltf        (cfg_n_ltf),
    .stream_valid     (stream_valid),
    .stream_index     (stream_index),
    .stream_symbol    (stream_symbol),
    .lane_valid       (lane_valid),
    .lane_index       (lane_index),
    .lane_symbol      (lane_symbol),
    .lane_data        (lane_data),
    .reject_request   (reject_request),
    .sweep_start      (sweep_start),
    .sweep_abort      (sweep_abort),
    .sounding_busy    (sounding_busy),
    .sounding_overrun (sounding_overrun),
    .report_done      (report_done),
    .report_void      (report_void),
    .reject_done      (reject_done),
    .mac_reset_start  (mac_reset_start)
  );

  // CONFIGURATION
  wire         ru_wr_en;
  wire [5:0]   ru_wr_index;
  wire [10:0]  ru_wr_first;
  wire [10:0]  ru_wr_last;
  wire [4:0]   ru_wr_station;
  wire [5:0]   ru_count;
  wire         st_wr_en;
  wire [4:0]   st_wr_index;
  wire [7:0]   st_wr_target;
  wire [2:0]   st_wr_nss;
  wire [103:0] thr_flat;

  config_decoder #(
    .STATIONS (STATIONS)
  ) u_decoder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_start     (cfg_start),
    .cfg_word      (cfg_word),
    .cfg_cut       (cfg_cut),
    .cfg_done      (cfg_done),
    .cfg_ok        (cfg_ok),
    .cfg_n_ltf     (cfg_n_ltf),
    .cfg_stations  (cfg_stations),
    .ru_wr_en      (ru_wr_en),
    .ru_wr_index   (ru_wr_index),
    .ru_wr_first   (ru_wr_first),
    .ru_wr_last    (ru_wr_last),
    .ru_wr_station (ru_wr_station),
    .ru_count      (ru_count),
    .st_wr_en      (st_wr_en),
    .st_wr_index   (st_wr_index),
    .st_wr_target  (st_wr_target),
    .st_wr_nss     (st_wr_nss),
    .thr_flat      (thr_flat)
  );

  // RU MAP
  wire        tag_valid;
  wire [4:0]  tag_station;
  wire        tag_hit;
  wire        sweep_tag_in_valid;
  wire        sweep_tag_in_first;
  wire [10:0] sweep_tag_in_n;
  wire        sweep_tag_valid;
  wire [4:0]  sweep_tag_station;
  wire        sweep_tag_hit;

  ru_map #(
    .STATIONS (STATIONS)
  ) u_ru_map (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .ru_wr_en              (ru_wr_en),
    .ru_wr_index           (ru_wr_index),
    .ru_wr_first           (ru_wr_first),
    .ru_wr_last            (ru_wr_last),
    .ru_wr_station         (ru_wr_station),
    .ru_count              (ru_count),
    .tag_in_valid          (stream_valid),
    .tag_in_first          (stream_index == 11'd0),
    .tag_in_n              (stream_index),
    .tag_out_valid         (tag_valid),
    .tag_out_station       (tag_station),
    .tag_out_hit           (tag_hit),
    .sweep_tag_in_valid    (sweep_tag_in_valid),
    .sweep_tag_in_first    (sweep_tag_in_first),
    .sweep_tag_in_n        (sweep_tag_in_n),
    .sweep_tag_out_valid   (sweep_tag_valid),
    .sweep_tag_out_station (sweep_tag_station),
    .sweep_tag_out_hit     (sweep_tag_hit)
  );

  // CHAINS
  wire [3:0]   request_valid;
  wire [35:0]  request_group;
  wire [7:0]   request_stream;
  wire [127:0] chain_data;
  wire [55:0]  chain_noise;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : chain
      wire         group_valid;
      wire [8:0]   group_index;
      wire [1:0]   group_symbol;
      wire [13:0]  sum_i;
      wire [13:0]  sum_q;
      wire [1:0]   ram_ce;
      wire [1:0]   ram_we;
      wire [15:0]  ram_addr;
      wire [255:0] ram_wd;
      wire [255:0] ram_rd;

      group_sum u_group_sum (
        .clk          (clk),
        .tone_valid   (lane_valid[c]),
        .tone_index   (lane_index[11*c+10:11*c]),
        .tone_symbol  (lane_symbol[2*c+1:2*c]),
        .tone_i       (lane_data[24*c+11:24*c]),
        .tone_q       (lane_data[24*c+23:24*c+12]),
        .group_valid  (group_valid),
        .group_index  (group_index),
        .group_symbol (group_symbol),
        .sum_i        (sum_i),
        .sum_q        (sum_q),
        .noise        (chain_noise[14*c+13:14*c])
      );

      despreader u_despreader (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .group_valid  (group_valid),
        .group_index  (group_index),
        .group_symbol (group_symbol),
        .sum_i        (sum_i),
        .sum_q        (sum_q),
        .sweep_valid  (request_valid[c]),
        .sweep_group  (request_group[9*c+8:9*c]),
        .sweep_stream (request_stream[2*c+1:2*c]),
        .sweep_data   (chain_data[32*c+31:32*c]),
        .ram_ce       (ram_ce),
        .ram_we       (ram_we),
        .ram_addr     (ram_addr),
        .ram_wd       (ram_wd),
        .ram_rd       (ram_rd)
      );

      // Stream pair p and bank h (group parity): word {Q(2p+1), I(2p+1), Q(2p), I(2p)}.
      estimate_ram u_ram_p0_h0 (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ram_ce[0]),
        .we      (ram_we[0]),
        .addr    (ram_addr[7:0]),
        .wd      (ram_wd[63:0]),
        .rd      (ram_rd[63:0])
      );

      estimate_ram u_ram_p1_h0 (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ram_ce[0]),
        .we      (ram_we[0]),
        .addr    (ram_addr[7:0]),
        .wd      (ram_wd[127:64]),
        .rd      (ram_rd[127:64])
      );

      estimate_ram u_ram_p0_h1 (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ram_ce[1]),
        .we      (ram_we[1]),
        .addr    (ram_addr[15:8]),
        .wd      (ram_wd[191:128]),
        .rd      (ram_rd[191:128])
      );

      estimate_ram u_ram_p1_h1 (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ram_ce[1]),
        .we      (ram_we[1]),
        .addr    (ram_addr[15:8]),
        .wd      (ram_wd[255:192]),
        .rd      (ram_rd[255:192])
      );
    end
  endgenerate

  // NOISE TOTALS
  wire        noise_upd_valid;
  wire [4:0]  noise_upd_station;
  wire [26:0] noise_upd_noise;
  wire        ctx_clear;

  noise_accum #(
    .TAG_LATENCY (TAG_LATENCY)
  ) u_noise (
    .clk         (clk),
    .rst         (rst),
    .tone_index  (stream_index),
    .tone_symbol (stream_symbol),
    .tag_valid   (tag_valid),
    .tag_station (tag_station),
    .tag_hit     (tag_hit),
    .chain_noise (chain_noise),
    .upd_valid   (noise_upd_valid),
    .upd_station (noise_upd_station),
    .upd_noise   (noise_upd_noise),
    .ctx_clear   (ctx_clear)
  );

  // POWER SWEEP
  wire        sweep_upd_valid;
  wire [4:0]  sweep_upd_station;
  wire [9:0]  upd_groups;
  wire [41:0] upd_power0;
  wire [41:0] upd_power1;
  wire [41:0] upd_power2;
  wire [41:0] upd_power3;
  wire        sweep_done;

  power_sweep #(
    .TAG_LATENCY (TAG_LATENCY)
  ) u_sweep (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sweep_start    (sweep_start),
    .sweep_abort    (sweep_abort),
    .request_valid  (request_valid),
    .request_group  (request_group),
    .request_stream (request_stream),
    .chain_data     (chain_data),
    .tag_valid      (sweep_tag_in_valid),
    .tag_first      (sweep_tag_in_first),
    .tag_index      (sweep_tag_in_n),
    .tag_out_valid  (sweep_tag_valid),
    .tag_station    (sweep_tag_station),
    .tag_hit        (sweep_tag_hit),
    .upd_valid      (sweep_upd_valid),
    .upd_station    (sweep_upd_station),
    .upd_groups     (upd_groups),
    .upd_power0     (upd_power0),
    .upd_power1     (upd_power1),
    .upd_power2     (upd_power2),
    .upd_power3     (upd_power3),
    .sweep_done     (sweep_done)
  );

  // STATION CONTEXTS
  // Noise updates come during the symbols and power updates during the sweep, so they share one bus.
  wire        upd_valid;
  wire        upd_kind;
  wire [4:0]  upd_station;
  wire        rd_valid;
  wire [4:0]  rd_station;
  wire        rd_data_valid;
  wire [7:0]  rd_target;
  wire [2:0]  rd_nss;
  wire [9:0]  rd_groups;
  wire [26:0] rd_noise;
  wire [41:0] rd_power0;
  wire [41:0] rd_power1;
  wire [41:0] rd_power2;
  wire [41:0] rd_power3;

  assign upd_valid = noise_upd_valid | sweep_upd_valid;
  assign upd_kind = sweep_upd_valid;
  assign upd_station = sweep_upd_valid ? sweep_upd_station : noise_upd_station;

  station_table #(
    .STATIONS (STATIONS)
  ) u_stations (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .st_wr_en      (st_wr_en),
    .st_wr_index   (st_wr_index),
    .st_wr_target  (st_wr_target),
    .st_wr_nss     (st_wr_nss),
    .ctx_clear     (ctx_clear),
    .upd_valid     (upd_valid),
    .upd_kind      (upd_kind),
    .upd_station   (upd_station),
    .upd_noise     (noise_upd_noise),
    .upd_groups    (upd_groups),
    .upd_power0    (upd_power0),
    .upd_power1    (upd_power1),
    .upd_power2    (upd_power2),
    .upd_power3    (upd_power3),
    .rd_valid      (rd_valid),
    .rd_station    (rd_station),
    .rd_data_valid (rd_data_valid),
    .rd_target     (rd_target),
    .rd_nss        (rd_nss),
    .rd_groups     (rd_groups),
    .rd_noise      (rd_noise),
    .rd_power0     (rd_power0),
    .rd_power1     (rd_power1),
    .rd_power2     (rd_power2),
    .rd_power3     (rd_power3)
  );

  // CORRECTION AND RECORDS
  wire        wr_valid;
  wire [31:0] wr_data;
  wire        wr_ready;
  wire        fifo_valid;
  wire [31:0] fifo_data;
  wire        fifo_ready;

  correction_engine #(
    .STATIONS (STATIONS)
  ) u_correction (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .reject_request   (reject_request),
    .sounding_overrun (sounding_overrun),
    .sounding_busy    (sounding_busy),
    .mac_reset_start  (mac_reset_start),
    .cfg_stations     (cfg_stations),
    .cfg_n_ltf        (cfg_n_ltf),
    .thr_flat         (thr_flat),
    .rd_valid         (rd_valid),
    .rd_station       (rd_station),
    .rd_data_valid    (rd_data_valid),
    .rd_target        (rd_target),
    .rd_nss           (rd_nss),
    .rd_groups        (rd_groups),
    .rd_noise         (rd_noise),
    .rd_power0        (rd_power0),
    .rd_power1        (rd_power1),
    .rd_power2        (rd_power2),
    .rd_power3        (rd_power3),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .report_done      (report_done),
    .report_void      (report_void),
    .reject_done      (reject_done)
  );

  record_fifo u_fifo (
    .clk              (clk),
    .rst              (rst),
    .clk_mac          (clk_mac),
    .mac_rst          (mac_rst),
    .scan_en          (scan_en),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .mac_reset_start  (mac_reset_start),
    .rd_valid         (fifo_valid),
    .rd_data          (fifo_data),
    .rd_ready         (fifo_ready)
  );

  record_port u_port (
    .clk_mac    (clk_mac),
    .mac_rst    (mac_rst),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

endmodule
