`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 40.0;      // scan shift at 25 MHz
  localparam int  REPORT_LIMIT = 10;     // mismatch messages a chain

  // RUN OPTIONS
  int scan_flops = 0;
  int expected_length[CHAINS];
  int errors = 0;

  // PINS
  logic              clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  bira_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .q0_fail_valid (1'b0),
    .q0_fail_data  (34'd0),
    .q0_abort      (),
    .q1_fail_valid (1'b0),
    .q1_fail_data  (34'd0),
    .q1_abort      (),
    .q2_fail_valid (1'b0),
    .q2_fail_data  (34'd0),
    .q2_abort      (),
    .q3_fail_valid (1'b0),
    .q3_fail_data  (34'd0),
    .q3_abort      (),
    .axi_clk_en    (1'b0),
    .s_axi_aresetn (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .fuse_valid    (),
    .fuse_ready    (1'b0),
    .fuse_data     (),
    .fuse_addr     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  bira_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .fail_valid     (1'b0),
    .fail_data      (34'd0),
    .abort          (),
    .cfg_spare_rows (3'd0),
    .cfg_spare_cols (3'd0),
    .cfg_thr_rows   (4'd0),
    .cfg_thr_cols   (4'd0),
    .stat_busy      (),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CLOCK
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // SHIFT AND COMPARE
  // Each chain gets its own pattern, so a chain that reads another's input
  // fails too. Bits are driven and sampled at the falling edge, half a period
  // away from the rising edge that shifts them.
  initial begin
    string key;
    int    total_length;
    int    longest;
    int    cycles;
    bit    pattern[CHAINS][];
    int    measured_length[CHAINS];
    int    compared[CHAINS];
    int    mismatches[CHAINS];
    int    unknown[CHAINS];

    void'($value$plusargs("scan_flops=%d", scan_flops));

    // EXPECTED LENGTHS
    total_length = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      key = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(key, expected_length[c]) || expected_length[c] <= 0) begin
        $error("chain %0d: no length given (+length%0d)", c, c);
        errors++;
      end
      total_length += expected_length[c];
      if (expected_length[c] > longest)
        longest = expected_length[c];
    end
    if (total_length != scan_flops) begin
      $error("chain lengths add up to %0d, but the netlist has %0d flops", total_length, scan_flops);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "SCAN FAIL: no valid chain lengths");

    // PATTERNS
    // Twice the longest chain, so every chain passes a whole chain length
    // of known bits after it is full.
    cycles = 2 * longest + 64;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      for (int n = 0; n < cycles; n++)
        pattern[c][n] = $urandom_range(0, 1);
      measured_length[c] = -1;
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
    end

    // SHIFT
    // Sample n is taken after n rising edges. Every flop starts unknown, so
    // the first known sample of a chain gives its length.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic bit_out;
        int   position;

        bit_out = scan_out[c];
        position = n - expected_length[c];
        if (measured_length[c] < 0 && !$isunknown(bit_out))
          measured_length[c] = n;
        if (position >= 0) begin
          compared[c]++;
          if ($isunknown(bit_out)) begin
            unknown[c]++;
            if (unknown[c] + mismatches[c] <= REPORT_LIMIT)
              $error("chain %0d: scan_out is %b after %0d shifts", c, bit_out, n);
          end else if (bit_out !== pattern[c][position]) begin
            mismatches[c]++;
            if (unknown[c] + mismatches[c] <= REPORT_LIMIT)
              $error("chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                     c, position, bit_out, n, pattern[c][position]);
          end
        end
        scan_in[c] = pattern[c][n];
      end
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d  length %0d  measured %s  compared %0d  mismatches %0d  unknown %0d",
               c, expected_length[c],
               measured_length[c] < 0 ? "none" : $sformatf("%0d", measured_length[c]),
               compared[c], mismatches[c], unknown[c]);
      if (measured_length[c] < 0) begin
        $error("chain %0d: scan_out never known", c);
        errors++;
      end else if (measured_length[c] != expected_length[c]) begin
        $error("chain %0d: first known bit after %0d shifts, expected %0d",
               c, measured_length[c], expected_length[c]);
        errors++;
      end
      if (mismatches[c] != 0 || unknown[c] != 0)
        errors++;
    end
    $display("%0d chains, %0d scan flops, %0d shifts", CHAINS, scan_flops, cycles);
    if (errors != 0)
      $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
