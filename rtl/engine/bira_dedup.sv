// Duplicate table: the cells logged in the open bank.
module bira_dedup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMPARE
  input  logic [9:0]  cmp_row,
  input  logic [7:0]  cmp_col,
  output logic [14:0] group_hit,  // entries 8g to 8g + 7

  // FILL
  input  logic [6:0]  count,      // entries 0 to count - 1 hold the bank's cells
  input  logic        wr_en,      // written at index count
  input  logic [9:0]  wr_row,
  input  logic [7:0]  wr_col
);

  localparam int ENTRIES = 120;

  logic [ENTRIES-1:0] match;

  // WRITE DATA
  // Each group of eight entries sees the written cell only while one of its
  // entries is written and zeros otherwise, so the entries' data inputs hold
  // still between writes. An entry loads only when its own gate opens, and
  // then takes the written cell as before.
  logic [17:0] group_data [ENTRIES / 8];

  for (genvar group = 0; group < ENTRIES / 8; group++) begin : g_data
    assign group_data[group] = (wr_en && count[6:3] == 4'(group)) ? {wr_row, wr_col} : '0;
  end

  // ENTRIES
  // Each entry has its own clock gate and no write multiplexer. The table is
  // emptied by the count alone, so a new bank needs no clear.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [17:0] entry;

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en && count == 7'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= group_data[index / 8];
      end
    end

    assign match[index] = count > 7'(index) && entry == {cmp_row, cmp_col};
  end

  for (genvar group = 0; group < ENTRIES / 8; group++) begin : g_group
    assign group_hit[group] = |match[8*group +: 8];
  end

endmodule
