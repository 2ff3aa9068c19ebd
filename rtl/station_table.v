// Station contexts: configuration and accumulated noise, groups and stream powers.
module station_table #(
  parameter STATIONS = 14
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        st_wr_en,
  input  wire [4:0]  st_wr_index,
  input  wire [7:0]  st_wr_target,
  input  wire [2:0]  st_wr_nss,
  input  wire        ctx_clear,
  input  wire        upd_valid,
  input  wire        upd_kind,
  input  wire [4:0]  upd_station,
  input  wire [26:0] upd_noise,
  input  wire [9:0]  upd_groups,
  input  wire [41:0] upd_power0,
  input  wire [41:0] upd_power1,
  input  wire [41:0] upd_power2,
  input  wire [41:0] upd_power3,
  input  wire        rd_valid,
  input  wire [4:0]  rd_station,
  output wire        rd_data_valid,
  output wire [7:0]  rd_target,
  output wire [2:0]  rd_nss,
  output wire [9:0]  rd_groups,
  output wire [26:0] rd_noise,
  output wire [41:0] rd_power0,
  output wire [41:0] rd_power1,
  output wire [41:0] rd_power2,
  output wire [41:0] rd_power3
);

  localparam LAT_RD = 2;                // rd_valid to rd_data_valid, cycles
  localparam WIDTH = 216;               // one context word

  // Context word layout
  //   [7:0] target, [10:8] nss, [20:11] groups, [47:21] noise,
  //   [89:48] power 0, [131:90] power 1, [173:132] power 2, [215:174] power 3

  // REQUEST
  // An update reads its context on the same path as the correction engine.
  // The two never meet because the engine reads only after the last update.
  wire       request = upd_valid | rd_valid;
  wire [4:0] request_station = upd_valid ? upd_station : rd_station;

  reg  [STATIONS-1:0] select;
  reg                 request_1;
  reg                 read_1;
  reg                 read_2;
  reg                 update_1;
  reg                 update_2;
  reg                 update_3;
  reg                 clear_1;
  reg                 clear_2;
  reg                 clear_3;

  integer k;

  always @(posedge clk) begin
    for (k = 0; k < STATIONS; k = k + 1)
      select[k] <= request & (request_station == k[4:0]);
  end

  always @(posedge clk) begin
    if (rst) begin
      request_1 <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      update_1 <= 1'b0;
      update_2 <= 1'b0;
      update_3 <= 1'b0;
      clear_1 <= 1'b0;
      clear_2 <= 1'b0;
      clear_3 <= 1'b0;
    end else begin
      request_1 <= request;
      read_1 <= rd_valid;
      read_2 <= read_1;
      update_1 <= upd_valid;
      update_2 <= update_1;
      update_3 <= update_2;
      clear_1 <= ctx_clear;
      clear_2 <= clear_1;
      clear_3 <= clear_2;
    end
  end

  // UPDATE OPERANDS
  // At most one update in 5 cycles, so these registers and the read register
  // hold their values through both adder stages.
  wire update_clk;

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  reg        update_kind;
  reg [4:0]  update_station;
  reg [26:0] update_noise;
  reg [9:0]  update_groups;
  reg [41:0] update_power [0:3];

  always @(posedge update_clk) begin
    update_kind <= upd_kind;
    update_station <= upd_station;
    update_noise <= upd_noise;
    update_groups <= upd_groups;
    update_power[0] <= upd_power0;
    update_power[1] <= upd_power1;
    update_power[2] <= upd_power2;
    update_power[3] <= upd_power3;
  end

  // CONTEXT READ
  // Each slice ORs its own contexts first, then the slices are combined.
  wire [WIDTH*STATIONS-1:0] contexts;
  reg  [WIDTH-1:0]          slice_data [0:3];
  reg  [WIDTH-1:0]          read_data;
  integer s;
  integer member;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      slice_data[s] = {WIDTH{1'b0}};
      for (member = s; member < STATIONS; member = member + 4)
        slice_data[s] = slice_data[s] | ({WIDTH{select[member]}} & contexts[WIDTH*member +: WIDTH]);
    end
  end

  wire read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request_1),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk)
    read_data <= slice_data[0] | slice_data[1] | slice_data[2] | slice_data[3];

  assign rd_data_valid = read_2;
  assign rd_target = read_data[7:0];
  assign rd_nss = read_data[10:8];
  assign rd_groups = read_data[20:11];
  assign rd_noise = read_data[47:21];
  assign rd_power0 = read_data[89:48];
  assign rd_power1 = read_data[131:90];
  assign rd_power2 = read_data[173:132];
  assign rd_power3 = read_data[215:174];

  // ACCUMULATE
  // The 42-bit and 27-bit sums take two stages, with the carry between them.
  wire add_clk;

  clock_gate u_add_gate (
    .clk       (clk),
    .enable    (update_2 | update_3 | clear_3),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  reg [21:0] power_low [0:3];
  reg [14:0] noise_low;
  reg [9:0]  groups_sum;
  reg [41:0] write_power [0:3];
  reg [26:0] write_noise;
  reg [9:0]  write_groups;
  integer q;
  integer r;

  always @(posedge add_clk) begin
    for (q = 0; q < 4; q = q + 1)
      power_low[q] <= {1'b0, read_data[48+42*q +: 21]} + {1'b0, update_power[q][20:0]};
    noise_low <= {1'b0, read_data[21 +: 14]} + {1'b0, update_noise[13:0]};
    groups_sum <= read_data[20:11] + update_groups;
  end

  always @(posedge add_clk) begin
    for (r = 0; r < 4; r = r + 1) begin
      if (clear_3)
        write_power[r] <= 42'd0;
      else
        write_power[r] <= {read_data[69+42*r +: 21] + update_power[r][41:21] + {20'd0, power_low[r][21]}, power_low[r][20:0]};
    end
    if (clear_3) begin
      write_noise <= 27'd0;
      write_groups <= 10'd0;
    end else begin
      write_noise <= {read_data[35 +: 13] + update_noise[26:14] + {12'd0, noise_low[14]}, noise_low[13:0]};
      write_groups <= groups_sum;
    end
  end

  // CONTEXT WRITE ENABLES
  reg [STATIONS-1:0] noise_write;
  reg [STATIONS-1:0] power_write;

  integer target_index;

  always @(posedge clk) begin
    for (target_index = 0; target_index < STATIONS; target_index = target_index + 1) begin
      if (rst) begin
        noise_write[target_index] <= 1'b0;
        power_write[target_index] <= 1'b0;
      end else begin
        noise_write[target_index] <= clear_3 | (update_3 & ~update_kind & (update_station == target_index[4:0]));
        power_write[target_index] <= clear_3 | (update_3 & update_kind & (update_station == target_index[4:0]));
      end
    end
  end

  // CONTEXTS
  // Context k is placed in slice k mod 4. Its three register groups have
  // their own clock gates and take the shared write buses directly.
  genvar c;
  generate
    for (c = 0; c < STATIONS; c = c + 1) begin : station_context
      wire config_clk;
      wire noise_clk;
      wire power_clk;

      clock_gate u_config_gate (
        .clk       (clk),
        .enable    (st_wr_en & (st_wr_index == c)),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
      );

      clock_gate u_noise_gate (
        .clk       (clk),
        .enable    (noise_write[c]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (noise_clk)
      );

      clock_gate u_power_gate (
        .clk       (clk),
        .enable    (power_write[c]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
      );

      reg [7:0]  target;
      reg [2:0]  nss;
      reg [26:0] noise;
      reg [9:0]  groups;
      reg [41:0] power0;
      reg [41:0] power1;
      reg [41:0] power2;
      reg [41:0] power3;

      always @(posedge config_clk) begin
        target <= st_wr_target;
        nss <= st_wr_nss;
      end

      always @(posedge noise_clk)
        noise <= write_noise;

      always @(posedge power_clk) begin
        groups <= write_groups;
        power0 <= write_power[0];
        power1 <= write_power[1];
        power2 <= write_power[2];
        power3 <= write_power[3];
      end

      assign contexts[WIDTH*c +: WIDTH] = {power3, power2, power1, power0, noise, groups, nss, target};
    end
  endgenerate

endmodule
