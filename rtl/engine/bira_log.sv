// Two fail logs, one filling while the other is analyzed.
module bira_log (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE FROM THE FRONT END
  input  logic        log_wr_en,
  input  logic        log_wr_sel,   // log being filled
  input  logic [6:0]  log_addr,
  input  logic [9:0]  rec_row,
  input  logic [7:0]  rec_col,
  input  logic [8:0]  rec_step,

  // READ BY THE ANALYSIS
  input  logic        log_rd_sel,   // log under analysis
  input  logic        log_rd_en,
  input  logic [8:0]  log_rd_addr,
  output logic [31:0] log_rd_data
);

  logic [31:0] entry;
  logic [31:0] read_data [2];

  assign entry = {5'd0, rec_step, rec_col, rec_row};

  // LOG MACROS
  // Bank control never fills the log under analysis, so each macro sees
  // either writes or reads.
  for (genvar index = 0; index < 2; index++) begin : g_log
    logic       write;
    logic       read;
    logic [8:0] addr;

    assign write = log_wr_en && log_wr_sel == 1'(index);
    assign read = log_rd_en && log_rd_sel == 1'(index);
    assign addr = write ? {2'd0, log_addr} : log_rd_addr;

    bira_sram_1p512x32 u_mem (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (write || read),
      .we    (write),
      .addr  (addr),
      .wdata (entry),
      .rdata (read_data[index])
    );
  end

  // READ DATA SELECT
  // The output multiplexer follows the log that was read two cycles ago,
  // which also keeps the wide bank-control select out of this path.
  logic read_sel_d1;
  logic read_sel_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_d1 <= 1'b0;
      read_sel_d2 <= 1'b0;
    end else begin
      read_sel_d1 <= log_rd_sel;
      read_sel_d2 <= read_sel_d1;
    end
  end

  assign log_rd_data = read_data[read_sel_d2];

endmodule
