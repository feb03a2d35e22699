`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS = 8.0;
  localparam int  RESET_CYCLES = 8;      // 4 cycles of axi_clk, the minimum of both resets
  localparam int  CHECK_FROM = 5;        // both resets are in effect by then
  localparam int  RUN_CYCLES = 1200;
  localparam int  RESPONSE_LIMIT = 40;   // clk cycles for an AXI response
  localparam int  FUSE_LIMIT = 1000;     // clk cycles from the start to the end word

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FUSE_CTRL = 12'h008;

  int errors = 0;
  int cycle = 0;                         // falling edges of clk

  // INPUTS
  logic        clk = 1'b1;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        axi_clk_en = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;
  logic        fuse_ready = 1'b1;

  // OUTPUTS
  wire  [3:0]  q_abort;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         fuse_valid;
  wire  [31:0] fuse_data;
  wire  [8:0]  fuse_addr;
  wire  [7:0]  scan_out;

  bira_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .q0_fail_valid (1'b0),
    .q0_fail_data  (34'd0),
    .q0_abort      (q_abort[0]),
    .q1_fail_valid (1'b0),
    .q1_fail_data  (34'd0),
    .q1_abort      (q_abort[1]),
    .q2_fail_valid (1'b0),
    .q2_fail_data  (34'd0),
    .q2_abort      (q_abort[2]),
    .q3_fail_valid (1'b0),
    .q3_fail_data  (34'd0),
    .q3_abort      (q_abort[3]),
    .axi_clk_en    (axi_clk_en),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .fuse_valid    (fuse_valid),
    .fuse_ready    (fuse_ready),
    .fuse_data     (fuse_data),
    .fuse_addr     (fuse_addr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCK
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // UNKNOWN OUTPUTS
  int checked_cycles = 0;
  int rdata_checks = 0;
  int fuse_checks = 0;

  task automatic check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $error("cycle %0d: %s is %0b", cycle, name, value);
    end
  endtask

  task automatic check_outputs();
    checked_cycles++;
    for (int q = 0; q < 4; q++)
      check_known($sformatf("q%0d_abort", q), q_abort[q]);
    check_known("s_axi_awready", s_axi_awready);
    check_known("s_axi_wready", s_axi_wready);
    check_known("s_axi_bvalid", s_axi_bvalid);
    check_known("s_axi_bresp", s_axi_bresp);
    check_known("s_axi_arready", s_axi_arready);
    check_known("s_axi_rvalid", s_axi_rvalid);
    check_known("s_axi_rresp", s_axi_rresp);
    check_known("fuse_valid", fuse_valid);
    if (s_axi_rvalid === 1'b1) begin
      rdata_checks++;
      check_known("s_axi_rdata", s_axi_rdata);
    end
    if (fuse_valid === 1'b1) begin
      fuse_checks++;
      check_known("fuse_data", fuse_data);
      check_known("fuse_addr", fuse_addr);
    end
  endtask

  // SAMPLING AND AXI HANDSHAKES
  // The AXI clock rises at the clk edge after a cycle with axi_clk_en high.
  // Requests change only at the falling edge just after an AXI edge, and
  // handshakes are taken at the falling edge just before one, so that the
  // bench sees what that AXI edge samples. The sequence below waits on the
  // events of this block, which keeps it after the sampling.
  event sampled;
  event request_slot;
  logic axi_edge_next = 1'b0;            // the coming clk edge is an AXI edge
  bit   read_taken;
  bit   write_taken;
  int   read_response = 0;
  int   write_response = 0;
  int   fuse_words = 0;
  logic [31:0] status_value;
  logic [1:0]  read_resp;
  logic [1:0]  write_resp;
  logic [31:0] end_word;
  logic [8:0]  end_addr;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= CHECK_FROM)
      check_outputs();
    if (cycle >= CHECK_FROM && fuse_valid === 1'b1 && fuse_ready) begin
      fuse_words++;
      end_word = fuse_data;
      end_addr = fuse_addr;
    end

    axi_edge_next = ~axi_edge_next;
    axi_clk_en = axi_edge_next;
    if (axi_edge_next) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        read_taken = 1'b1;
      if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        write_taken = 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        read_response++;
        status_value = s_axi_rdata;
        read_resp = s_axi_rresp;
      end
      if (s_axi_bvalid === 1'b1) begin
        write_response++;
        write_resp = s_axi_bresp;
      end
    end else begin
      if (read_taken)
        s_axi_arvalid = 1'b0;
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      -> request_slot;
    end
    -> sampled;
  end

  function automatic logic [7:0] crc8(logic [23:0] bits);
    logic [7:0] crc = '0;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] expected_end;
    int          start;

    repeat (RESET_CYCLES) @(sampled);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (10) @(sampled);

    // STATUS READ
    @(request_slot);
    s_axi_araddr = ADDR_STATUS;
    s_axi_arvalid = 1'b1;
    start = cycle;
    while (read_response == 0 && cycle - start < RESPONSE_LIMIT)
      @(sampled);
    if (read_response != 1) begin
      $error("STATUS read: %0d responses in %0d cycles", read_response, cycle - start);
      errors++;
    end else if (read_resp !== 2'b00 || status_value !== 32'd0) begin
      $error("STATUS read %h with response %b, expected 0 with OKAY", status_value, read_resp);
      errors++;
    end else begin
      $display("STATUS read in %0d cycles: %h", cycle - start, status_value);
    end

    // FORMATTER START
    // An image after reset has no line words, so exactly one end word with
    // a count of 0 must reach address 0.
    expected_end = {2'b01, 12'd0, 10'd0, 8'd0};
    expected_end[7:0] = crc8(expected_end[31:8]);
    @(request_slot);
    s_axi_awaddr = ADDR_FUSE_CTRL;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'b0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    start = cycle;
    while (write_response == 0 && cycle - start < RESPONSE_LIMIT)
      @(sampled);
    if (write_response != 1 || write_resp !== 2'b00) begin
      $error("FUSE_CTRL write: %0d responses, response %b", write_response, write_resp);
      errors++;
    end
    while (fuse_words == 0 && cycle - start < FUSE_LIMIT)
      @(sampled);
    if (fuse_words != 1 || end_word !== expected_end || end_addr !== 9'd0) begin
      $error("fuse port: %0d words, last %h at %0d, expected %h at 0",
             fuse_words, end_word, end_addr, expected_end);
      errors++;
    end else begin
      $display("end word %h at address %0d, %0d cycles after the start", end_word, end_addr, cycle - start);
    end

    // IDLE
    while (cycle < RUN_CYCLES)
      @(sampled);
    if (fuse_words != 1) begin
      $error("fuse port: %0d words by the end", fuse_words);
      errors++;
    end
    $display("%0d cycles, outputs checked in %0d, s_axi_rdata in %0d, fuse_data and fuse_addr in %0d",
             cycle, checked_cycles, rdata_checks, fuse_checks);
    if (errors != 0)
      $fatal(1, "XPROP FAIL: %0d errors", errors);
    $display("XPROP PASS");
    $finish;
  end

endmodule
