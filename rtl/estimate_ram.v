// One estimate SRAM with its own clock gate.
module estimate_ram (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wd,
  output wire [63:0] rd
);

  wire ram_clk;

  // The macro charges clock power on every edge, so it is clocked only in cycles it is enabled.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_mem (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
