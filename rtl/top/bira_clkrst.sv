// AXI clock gate and the reset synchronizers of both clock domains.
module bira_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk_en,
  input  logic s_axi_aresetn,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic clk_rst_n,   // clk domain, to asynchronous reset pins
  output logic axi_rst_n    // axi_clk domain, to asynchronous reset pins
);

  logic clk_rst_sync_n;
  logic axi_rst_sync_n;

  // AXI CLOCK
  bira_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // RESET SYNCHRONIZERS
  // Assertion is synchronous too, so every register of a domain enters reset
  // at one edge and the other domain never samples a partial reset.
  bira_sync u_clk_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_rst_sync_n)
  );

  bira_sync u_axi_rst_sync (
    .clk (axi_clk),
    .d   (s_axi_aresetn),
    .q   (axi_rst_sync_n)
  );

  // TEST BYPASS
  assign clk_rst_n = test_mode ? rst_n : clk_rst_sync_n;
  assign axi_rst_n = test_mode ? s_axi_aresetn : axi_rst_sync_n;

endmodule
