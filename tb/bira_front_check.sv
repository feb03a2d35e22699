`timescale 1ns/1ps

// COLUMN COUNTER CHECK
// Bound into every instance of the engine's front end (bira_front), so that a
// run holds it once for each engine. After each reset, no column counter's
// value may reach a fail record's drop decision before the design has written
// that counter. The project's own simulator runs hold it (tb/bira_tb.f, make
// column-check); the sign-off command's bench may not reach inside the design
// and leaves it out.
//
// How the front end meets this: the first valid record after a reset always
// opens a bank (bank_open is cleared by the reset). At the edge where an
// opening record enters S3, clear_all (= s2_opens) enables every column's
// clock gate and col_load is 0, so all 256 counters are written. While the
// opening record is in S2, its column count is forced to 0 instead of being
// read. Every later record reads col_counter[s2_col] in S2, after that edge,
// unless the record ahead in S3 is accepted in the same column, in which case
// the count is forwarded from col_next. So a counter's reset value is never
// seen at an output, which is why dropping that reset changes no output.
//
// A write is taken from the counter's own gated clock, not recomputed from
// the enable, so a column whose gate misses the clear is caught. The check
// samples at the clock edge where S3 takes s2_col_count: the S2 record is a
// valid fail record, it does not open a bank, and its count is not forwarded.
// Written flags and design registers are both updated after this sample.
//
// The routed netlists have no bira_front module, so a bind there would place
// nothing.
module bira_front_check (
  input logic       clk,
  input logic       rst_n,
  input logic       s2_valid,
  input logic       s2_fail,
  input logic       s2_opens,
  input logic       s2_same_col,
  input logic       rec_accept,
  input logic [7:0] s2_col
);

  logic written [256];

  for (genvar column = 0; column < 256; column++) begin : g_written
    always @(posedge bira_front.g_column[column].counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        written[column] <= 1'b0;
      end else begin
        written[column] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && s2_valid && s2_fail && !s2_opens && !(s2_same_col && rec_accept)) begin
      assert (written[s2_col])
        else $error("%m: column %0d counter read for a drop decision before any write since reset", s2_col);
    end
  end

endmodule

bind bira_front bira_front_check u_column_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .s2_valid    (s2_valid),
  .s2_fail     (s2_fail),
  .s2_opens    (s2_opens),
  .s2_same_col (s2_same_col),
  .rec_accept  (rec_accept),
  .s2_col      (s2_col)
);
