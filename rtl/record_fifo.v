// Record FIFO from clk to clk_mac with Gray pointers and the reset clear handshake.
module record_fifo #(
  parameter ROOM = 8                    // records that the writer may have in flight
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        clk_mac,
  input  wire        mac_rst,
  input  wire        scan_en,
  input  wire        wr_valid,
  input  wire [31:0] wr_data,
  output reg         wr_ready,
  output wire        mac_reset_start,
  output wire        rd_valid,
  output wire [31:0] rd_data,
  input  wire        rd_ready
);

  function [4:0] gray_to_binary;
    input [4:0] gray;
    integer i;
    begin
      gray_to_binary[4] = gray[4];
      for (i = 3; i >= 0; i = i - 1)
        gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  // CROSSINGS
  wire       mac_in_reset_clk;
  wire       read_open_clk;
  wire [4:0] read_gray_clk;
  reg        clear_idle;
  wire       clear_idle_mac;
  reg  [4:0] write_gray;
  wire [4:0] write_gray_mac;
  reg        read_open;
  reg  [4:0] read_gray;

  // The clk side keeps sampling the clk_mac side through its own reset,
  // so these synchronizers have no reset.
  sync_bits #(.WIDTH(1)) u_mac_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (mac_rst),
    .q   (mac_in_reset_clk)
  );

  // A clk_mac reset voids only the sounding that is busy when the clk side
  // sees it begin, so the void takes the rising edge of the synchronized copy.
  reg mac_reset_seen;

  always @(posedge clk)
    mac_reset_seen <= mac_in_reset_clk;

  assign mac_reset_start = mac_in_reset_clk & ~mac_reset_seen;

  sync_bits #(.WIDTH(1)) u_read_open_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (read_open),
    .q   (read_open_clk)
  );

  sync_bits #(.WIDTH(5)) u_read_pointer_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_clk)
  );

  sync_bits #(.WIDTH(1)) u_clear_sync (
    .clk (clk_mac),
    .rst (mac_rst),
    .d   (clear_idle),
    .q   (clear_idle_mac)
  );

  sync_bits #(.WIDTH(5)) u_write_pointer_sync (
    .clk (clk_mac),
    .rst (mac_rst),
    .d   (write_gray),
    .q   (write_gray_mac)
  );

  // CLEAR HANDSHAKE, CLK SIDE
  // A clear is requested by rst and by the clk_mac reset. The write pointer
  // keeps its value until the clk_mac side has blocked reads and cleared its
  // own pointer, because a jump of several Gray bits could otherwise be read
  // as a false count.
  wire clear_acknowledged = ~clear_idle & ~read_open_clk;
  wire write_open = clear_idle & read_open_clk;
  wire write = wr_valid & write_open;

  always @(posedge clk) begin
    if (rst | mac_in_reset_clk)
      clear_idle <= 1'b0;
    else if (clear_acknowledged)
      clear_idle <= 1'b1;
  end

  // WRITE SIDE
  reg  [4:0]   write_binary;
  wire [511:0] memory;
  wire [4:0]   write_next = write_binary + 5'd1;
  wire [4:0]   count = write_binary - gray_to_binary(read_gray_clk);

  always @(posedge clk) begin
    if (clear_acknowledged) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Each word has its own clock gate, so the words take wr_data with no
  // hold multiplexer. These gates must not open on rst, because the clk_mac
  // side may still read the words until it has seen the clear request.
  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : word
      wire word_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write & (write_binary[3:0] == w)),
        .rst       (1'b0),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      reg [31:0] data;

      always @(posedge word_clk)
        data <= wr_data;

      assign memory[32*w +: 32] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      wr_ready <= 1'b0;
    else
      wr_ready <= write_open & (count <= 5'd16 - ROOM);
  end

  // READ SIDE
  reg  [4:0] read_binary;
  wire [4:0] read_next = read_binary + 5'd1;
  wire       read = rd_valid & rd_ready;

  // Reads open one cycle after the clear request is seen to fall, so the
  // write pointer cleared with it has been synchronized.
  always @(posedge clk_mac) begin
    if (mac_rst)
      read_open <= 1'b0;
    else
      read_open <= clear_idle_mac;
  end

  always @(posedge clk_mac) begin
    if (mac_rst | ~clear_idle_mac) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (read) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign rd_valid = clear_idle_mac & read_open & (write_gray_mac != read_gray);
  assign rd_data = memory[32*read_binary[3:0] +: 32];

endmodule
