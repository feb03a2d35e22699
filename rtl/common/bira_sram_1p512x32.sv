// Single-port 512x32 memory with its read data registered at the macro.
module bira_sram_1p512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,       // access this cycle
  input  logic        we,       // write when en
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata     // registered, two cycles after en
);

  logic [31:0] dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The macro's clock-to-output leaves little of the cycle, so its output
  // goes straight into this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
