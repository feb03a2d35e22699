`timescale 1ns/1ps

// FORMATTER COLLISION CHECK
// Bound into the fuse-image formatter (bira_fmt). The interface page, section
// Whole banks, allows at most two collisions in one visit of a bank: each
// collision is caused by a different result of the bank, the second can only
// come from an overrun result, and after it the status reads overrun and the
// visit ends. This check counts the collisions of each visit and fails on a
// third. The project's own simulator runs hold it (tb/bira_tb.f, make
// column-check); the sign-off command's bench may not reach inside the design
// and leaves it out.
//
// A collision is a cycle in which the formatter leaves its status read
// (reading repaired) or its load for the reread, because the write window
// names the bank. A visit lasts from the bank's first status read until the
// formatter moves to another bank or ends its run.
//
// With +fmt_trace the check also prints, for each visit with a collision,
// the bank, the number of collisions and the cycles of the status reads and
// of the write window, counted in clk cycles from the run's start. It was
// used to read the formatter's cycles while the bench's collision cases were
// built; the bench itself judges at the ports.
module bira_fmt_check (
  input logic       clk,
  input logic       rst_n,
  input logic       running,         // a run is in progress
  input logic       status_read,     // the formatter reads the status of bank_index
  input logic [2:0] entry_status,
  input logic       collision,       // status read or load left for the reread
  input logic       write_window,
  input logic [6:0] write_bank,
  input logic [6:0] bank_index
);

  int   collisions;
  int   two_visits;      // visits with two collisions in this run
  int   run_cycle;
  bit   was_running;
  bit   was_window;
  logic [6:0] visit_bank;
  bit   trace;

  initial trace = $test$plusargs("fmt_trace");
  initial two_visits = 0;

  // The fuse run builds a visit with two collisions (testbench notes, section
  // Release 2.1 cases); a run of it that meets none did not build the case.
  final begin
    string test_name;
    if ($value$plusargs("test=%s", test_name) && test_name == "fuse" && two_visits == 0)
      $error("%m: the fuse run met no visit with two collisions");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collisions  <= 0;
      run_cycle   <= 0;
      was_running <= 1'b0;
      was_window  <= 1'b0;
      visit_bank  <= '0;
    end else begin
      was_running <= running;
      was_window  <= write_window;
      run_cycle   <= (running && !was_running) ? 1 : run_cycle + 1;
      if (!running || bank_index != visit_bank) begin
        collisions <= collision ? 1 : 0;
        visit_bank <= bank_index;
      end else if (collision) begin
        collisions <= collisions + 1;
        if (collisions == 1) two_visits <= two_visits + 1;
        assert (collisions + 1 <= 2)
          else $error("%m: bank %0d (q%0d) met a collision for the third time in one visit", bank_index[4:0],
                      bank_index[6:5]);
      end
      if (trace && running) begin
        if (status_read && (entry_status == 3'd2 || collisions > 0))
          $display("fmt_trace: run cycle %0d q%0d bank %0d status read %0d, collisions so far %0d", run_cycle,
                   bank_index[6:5], bank_index[4:0], entry_status, collisions);
        if (collision)
          $display("fmt_trace: run cycle %0d q%0d bank %0d collision", run_cycle, bank_index[6:5], bank_index[4:0]);
        if (write_window && !was_window)
          $display("fmt_trace: run cycle %0d window opens for q%0d bank %0d", run_cycle, write_bank[6:5],
                   write_bank[4:0]);
      end
    end
  end

endmodule

bind bira_fmt bira_fmt_check u_collision_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .running      (state != IDLE),
  .status_read  (state == STATUS),
  .entry_status (entry_status),
  .collision    ((state == STATUS && entry_status == STATUS_REPAIRED && collide) || (state == LOAD && collide)),
  .write_window (write_window),
  .write_bank   (write_bank),
  .bank_index   (bank_index)
);
