`timescale 1ns/1ps

// STORE READ CHECK
// Bound into both readers of the result store: the fuse-image formatter
// (bira_fmt) and the AXI bridge (bira_axi_bridge), and into the store's
// arbiter (bira_coll). It stands in for the sign-off command's analysis of
// the top's mutant that holds the store's read enable high during writes
// (README, section What is closed and what is open): that mutant changes the
// store's read data only after a write, so no output can show it as long as
// each reader takes the read data only two edges after a read granted to
// it. This check fails a run when a reader takes the read data at any other
// edge, or when a grant is not a read. The project's own simulator runs hold
// it (tb/bira_tb.f, make column-check); the sign-off command's bench may not
// reach inside the design and leaves it out.
module bira_store_check (
  input logic clk,
  input logic rst_n,
  input logic grant,    // this reader's read of the store is granted
  input logic sample    // this reader takes the store's read data at the next edge
);

  logic granted1;
  logic granted2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted1 <= 1'b0;
      granted2 <= 1'b0;
    end else begin
      if (sample) begin
        assert (granted2)
          else $error("%m: the result store's read data was taken without a read granted two edges before");
      end
      granted1 <= grant;
      granted2 <= granted1;
    end
  end

endmodule

module bira_store_grant_check (
  input logic clk,
  input logic rst_n,
  input logic fmt_grant,
  input logic bus_grant,
  input logic store_en,
  input logic store_we
);

  always @(posedge clk or negedge rst_n) begin
    if (rst_n && (fmt_grant || bus_grant)) begin
      assert (store_en && !store_we && !(fmt_grant && bus_grant))
        else $error("%m: a store grant is not a single read of the store");
    end
  end

endmodule

bind bira_fmt bira_store_check u_store_read_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .grant  (store_grant),
  .sample (return_valid[1])
);

bind bira_axi_bridge bira_store_check u_store_read_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .grant  (store_grant),
  .sample (state == STORE_LOAD)
);

bind bira_coll bira_store_grant_check u_store_grant_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .fmt_grant (fmt_grant),
  .bus_grant (bus_grant),
  .store_en  (store_en),
  .store_we  (store_we)
);
