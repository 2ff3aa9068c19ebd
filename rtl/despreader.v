// Cover-code despreader of one receive chain, with the read-modify-write of its estimate words.
module despreader (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         group_valid,
  input  wire [8:0]   group_index,
  input  wire [1:0]   group_symbol,
  input  wire [13:0]  sum_i,
  input  wire [13:0]  sum_q,
  input  wire         sweep_valid,
  input  wire [8:0]   sweep_group,
  input  wire [1:0]   sweep_stream,
  output reg  [31:0]  sweep_data,
  output reg  [1:0]   ram_ce,
  output reg  [1:0]   ram_we,
  output wire [15:0]  ram_addr,
  output wire [255:0] ram_wd,
  input  wire [255:0] ram_rd
);

  wire        channel_clk;
  wire        channel_active;
  wire [15:0] step_i [0:3];
  wire [15:0] step_q [0:3];
  wire [3:0]  negate;
  wire [1:0]  group_read;
  wire [1:0]  group_open;
  wire [1:0]  sweep_read;
  wire [1:0]  write_back;

  reg  [7:0]   address [0:1];
  reg  [127:0] write_data [0:1];
  reg  [127:0] read_data [0:1];
  reg  [3:1]   group_stage;            // read-modify-write in flight, by cycle
  reg  [3:1]   group_bank;
  reg  [1:0]   group_symbol_stage [1:3];
  reg  [3:1]   sweep_stage;
  reg  [3:1]   sweep_bank;
  reg  [1:0]   sweep_stream_stage [1:3];

  // CHANNEL CLOCK GATE
  assign channel_active = group_valid | (|group_stage) | sweep_valid | (|sweep_stage) | (|ram_ce);

  clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (channel_active),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  // SRAM REQUESTS
  // Symbol 0 writes without reading, so the estimate memory needs no clearing.
  assign group_read[0] = group_valid & ~group_index[0] & (group_symbol != 2'd0);
  assign group_read[1] = group_valid & group_index[0] & (group_symbol != 2'd0);
  assign group_open[0] = group_valid & ~group_index[0];
  assign group_open[1] = group_valid & group_index[0];
  assign sweep_read[0] = sweep_valid & (sweep_stream == 2'd0) & ~sweep_group[0];
  assign sweep_read[1] = sweep_valid & (sweep_stream == 2'd0) & sweep_group[0];
  assign write_back[0] = group_stage[3] & ~group_bank[3];
  assign write_back[1] = group_stage[3] & group_bank[3];

  // Kept apart per chain: flat synthesis would otherwise merge the equal
  // control registers of the four slices into one far from three of them.
  (* keep *)
  always @(posedge channel_clk) begin
    ram_ce <= group_read | sweep_read | write_back;
    ram_we <= write_back;
  end

  (* keep *)
  always @(posedge channel_clk) begin
    if (group_open[0])
      address[0] <= group_index[8:1];
    else if (sweep_read[0])
      address[0] <= sweep_group[8:1];
    if (group_open[1])
      address[1] <= group_index[8:1];
    else if (sweep_read[1])
      address[1] <= sweep_group[8:1];
  end

  assign ram_addr = {address[1], address[0]};

  // PIPELINE CONTROL
  (* keep *)
  always @(posedge channel_clk) begin
    group_stage <= {group_stage[2:1], group_valid};
    sweep_stage <= {sweep_stage[2:1], sweep_valid};
  end

  (* keep *)
  always @(posedge channel_clk) begin
    group_bank <= {group_bank[2:1], group_index[0]};
    group_symbol_stage[1] <= group_symbol;
    group_symbol_stage[2] <= group_symbol_stage[1];
    group_symbol_stage[3] <= group_symbol_stage[2];
    sweep_bank <= {sweep_bank[2:1], sweep_group[0]};
    sweep_stream_stage[1] <= sweep_stream;
    sweep_stream_stage[2] <= sweep_stream_stage[1];
    sweep_stream_stage[3] <= sweep_stream_stage[2];
  end

  // READ DATA
  always @(posedge channel_clk) begin
    read_data[0] <= ram_rd[127:0];
    read_data[1] <= ram_rd[255:128];
  end

  // ADD OR SUBTRACT BY THE P-MATRIX SIGN
  // Stream q takes the minus sign in symbol q + 1 (mod 4).
  assign negate[0] = group_symbol_stage[3] == 2'd1;
  assign negate[1] = group_symbol_stage[3] == 2'd2;
  assign negate[2] = group_symbol_stage[3] == 2'd3;
  assign negate[3] = group_symbol_stage[3] == 2'd0;

  // A subtraction adds the inverted sum with a carry in, so each field takes one adder.
  genvar stream;
  genvar bank;
  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : sign
      assign step_i[stream] = {{2{sum_i[13]}}, sum_i} ^ {16{negate[stream]}};
      assign step_q[stream] = {{2{sum_q[13]}}, sum_q} ^ {16{negate[stream]}};
    end

    for (bank = 0; bank < 2; bank = bank + 1) begin : accumulate
      wire [127:0] old_words;
      wire [127:0] new_words;

      assign old_words = (group_symbol_stage[3] == 2'd0) ? 128'd0 : read_data[bank];

      for (stream = 0; stream < 4; stream = stream + 1) begin : field
        wire [16:0] field_i;
        wire [16:0] field_q;

        assign field_i = {old_words[32*stream+15:32*stream], 1'b1} + {step_i[stream], negate[stream]};
        assign field_q = {old_words[32*stream+31:32*stream+16], 1'b1} + {step_q[stream], negate[stream]};
        assign new_words[32*stream+15:32*stream] = field_i[16:1];
        assign new_words[32*stream+31:32*stream+16] = field_q[16:1];
      end

      always @(posedge channel_clk)
        write_data[bank] <= new_words;
    end
  endgenerate

  assign ram_wd = {write_data[1], write_data[0]};

  // SWEEP READ-OUT
  always @(posedge channel_clk) begin
    case ({sweep_bank[3], sweep_stream_stage[3][1]})
      2'b00: sweep_data <= sweep_stream_stage[3][0] ? read_data[0][63:32] : read_data[0][31:0];
      2'b01: sweep_data <= sweep_stream_stage[3][0] ? read_data[0][127:96] : read_data[0][95:64];
      2'b10: sweep_data <= sweep_stream_stage[3][0] ? read_data[1][63:32] : read_data[1][31:0];
      default: sweep_data <= sweep_stream_stage[3][0] ? read_data[1][127:96] : read_data[1][95:64];
    endcase
  end

endmodule
