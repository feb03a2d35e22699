`timescale 1ns/1ps

// OUTPUT TRACE
// Bound into each engine and into the top for make rtl-compare, which runs
// every testbench run on the current RTL and on a reference release's RTL
// and requires the same trace from both. At every rising edge of the clock,
// each instance prints its outputs when any bit differs from the last line
// it printed, valid or not, so a change that moves an output by a cycle, or
// changes one while a valid is low, shows. Scan outputs are included: the
// testbench holds scan_en low, so they follow the last flop of each chain.
module bira_out_trace #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] outputs
);

  logic [WIDTH-1:0] last;
  bit               started = 1'b0;

  always @(posedge clk) begin
    if (!started || outputs !== last) begin
      $display("TRACE %m %0t %h", $time, outputs);
      last <= outputs;
      started <= 1'b1;
    end
  end

endmodule

bind bira_engine bira_out_trace #(.WIDTH(13)) u_out_trace (
  .clk     (clk),
  .outputs ({abort, res_valid, res_data, stat_busy, scan_out})
);

bind bira_top bira_out_trace #(.WIDTH(4 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1 + 32 + 9 + 8)) u_out_trace (
  .clk     (clk),
  .outputs ({q0_abort, q1_abort, q2_abort, q3_abort,
             s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
             s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid,
             fuse_valid, fuse_data, fuse_addr, scan_out})
);

// The bank status table, whose changes a status read shows a cycle later.
bind bira_seq bira_out_trace #(.WIDTH(16 * 8 * 3)) u_status_trace (
  .clk     (clk),
  .outputs (status_table)
);

// Every access of each single-port memory wrapper: the log memories of each
// engine, the top's result store and its staging memory.
bind bira_sram_1p512x32 bira_out_trace #(.WIDTH(1 + 1 + 9 + 32)) u_access_trace (
  .clk     (clk),
  .outputs ({en, en && we, en ? addr : 9'd0, en && we ? wdata : 32'd0})
);

bind bira_sram_1p256x32 bira_out_trace #(.WIDTH(1 + 1 + 8 + 32)) u_access_trace (
  .clk     (clk),
  .outputs ({en, en && we, en ? addr : 8'd0, en && we ? wdata : 32'd0})
);
