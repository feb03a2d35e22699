`timescale 1ns/1ps

// RESULT LATENCY CHECK
// Bound into each engine's bank control (bira_ctrl). It times, inside the
// engine, every bank that closes: an overrun bank from its close to the
// start of the overrun result that reports it (or to the opening of a test
// of its bank in a log, which cancels that result), and a bank in a log
// from its close to the last beat of its analysis result. Either must stay
// within LIMIT cycles, the 2,000 cycles of the interface page (section
// Timing of the analysis) less one result slot of 48 cycles for the beats
// and the store. It sees the overrun storms that the bench cannot time over
// AXI. Each new longest wait of 1,000 cycles or more is printed, so the
// last such line of a run gives its longest. The project's own simulator
// runs hold it (tb/bira_tb.f, make column-check); the sign-off command's
// bench may not reach inside the design and leaves it out.
module bira_latency_check #(
  parameter int LIMIT = 1952,
  parameter int REPORT_FROM = 1000   // each new longest wait from here up is printed
) (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] ovr_set,       // overrun banks that close and are owed
  input logic        ovr_taken,     // the result unit takes the owed bank on ovr_bank
  input logic        ovr_valid,
  input logic [4:0]  ovr_bank,
  input logic        log_open,      // a bank opens in a log
  input logic [4:0]  rec_bank,
  input logic [1:0]  log_waiting,   // each log holds a closed bank that waits
  input logic        start_now,     // an analysis starts, of the log on start_log
  input logic        start_log,
  input logic        ana_busy
);

  int owed_since[32];
  int log_closed[2];
  int active_closed;
  int now;
  int longest_owed;
  int longest_analysis;
  logic [1:0] waiting_q;
  logic busy_q;

  initial begin
    foreach (owed_since[i]) owed_since[i] = -1;
    active_closed = -1;
    now = 0;
    longest_owed = 0;
    longest_analysis = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (owed_since[i]) owed_since[i] = -1;
      active_closed = -1;
      waiting_q <= '0;
      busy_q <= 1'b0;
    end else begin
      now++;
      if (ovr_taken && ovr_valid) begin
        if (owed_since[ovr_bank] >= 0 && now - owed_since[ovr_bank] > longest_owed) begin
          longest_owed = now - owed_since[ovr_bank];
          if (longest_owed >= REPORT_FROM) $display("%m: longest overrun wait now %0d cycles", longest_owed);
        end
        owed_since[ovr_bank] = -1;
      end
      if (log_open) owed_since[rec_bank] = -1;
      for (int i = 0; i < 32; i++) if (ovr_set[i] && owed_since[i] < 0) owed_since[i] = now;
      for (int i = 0; i < 32; i++) begin
        if (owed_since[i] >= 0 && now - owed_since[i] == LIMIT + 1)
          $error("%m: overrun bank %0d owed for more than %0d cycles", i, LIMIT);
      end

      for (int l = 0; l < 2; l++) begin
        if (log_waiting[l] && !waiting_q[l]) log_closed[l] = now;
        if (log_waiting[l] && waiting_q[l] && now - log_closed[l] == LIMIT + 1)
          $error("%m: a bank has waited in log %0d for more than %0d cycles", l, LIMIT);
      end
      if (active_closed >= 0 && now - active_closed == LIMIT + 1)
        $error("%m: an analysis result has not ended %0d cycles after its bank closed", LIMIT);
      // The end of one analysis is taken before the start of the next, which
      // can come in the same cycle.
      if (busy_q && !ana_busy && active_closed >= 0) begin
        if (now - active_closed > longest_analysis) begin
          longest_analysis = now - active_closed;
          if (longest_analysis >= REPORT_FROM) $display("%m: longest analysis now %0d cycles", longest_analysis);
        end
        if (now - active_closed > LIMIT)
          $error("%m: analysis result ended %0d cycles after its bank closed, over %0d", now - active_closed, LIMIT);
        active_closed = -1;
      end
      if (start_now) active_closed = log_closed[start_log];
      waiting_q <= log_waiting;
      busy_q <= ana_busy;
    end
  end

endmodule

bind bira_ctrl bira_latency_check u_latency_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .ovr_set     (ovr_set),
  .ovr_taken   (ovr_taken),
  .ovr_valid   (ovr_valid),
  .ovr_bank    (ovr_bank),
  .log_open    (opens && has_free),
  .rec_bank    (rec_bank),
  .log_waiting ({log_state[1] == 2'd2, log_state[0] == 2'd2}),
  .start_now   (start_now),
  .start_log   (start_log),
  .ana_busy    (ana_busy)
);
