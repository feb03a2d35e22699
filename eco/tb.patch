diff -ruN a/tb/bira_tb.sv b/tb/bira_tb.sv
--- a/tb/bira_tb.sv	2026-12-24 08:04:15.610948703 +0000
+++ b/tb/bira_tb.sv	2026-12-24 08:04:15.614221580 +0000
@@ -192,6 +192,8 @@
   bit          fuse_hold = 0;
   logic [40:0] fuse_held;
   int          fuse_ready_percent = 70;
+  bit          fuse_capture = 0;         // collect the image instead of comparing it word by word
+  logic [31:0] fuse_seen[$];
   logic        axi_clk_en_last = 1'b0;
 
   // CLK-DOMAIN MONITOR
@@ -237,7 +239,15 @@
       fuse_hold = (fuse_valid === 1'b1) && !pin_fuse_ready;
       fuse_held = {fuse_addr, fuse_data};
       if (fuse_valid === 1'b1 && !fuse_active) fail("fuse_valid without a started image");
-      if (fuse_valid === 1'b1 && pin_fuse_ready && fuse_active) begin
+      if (fuse_valid === 1'b1 && pin_fuse_ready && fuse_active && fuse_capture) begin
+        if (fuse_addr !== fuse_index[8:0]) fail($sformatf("fuse word %0d at addr %0d", fuse_index, fuse_addr));
+        fuse_seen.push_back(fuse_data);
+        fuse_index++;
+        if (fuse_data[31:30] == 2'b01 || fuse_index > FUSE_MAX_LINES) begin
+          fuse_active = 0;
+          fuse_end_cycle = edge_now;
+        end
+      end else if (fuse_valid === 1'b1 && pin_fuse_ready && fuse_active) begin
         if (fuse_addr !== fuse_index[8:0] || fuse_data !== fuse_expected[fuse_index])
           fail($sformatf("fuse word %0d: addr %0d data %08h, expected %08h", fuse_index, fuse_addr, fuse_data,
                          fuse_expected[fuse_index]));
@@ -352,7 +362,7 @@
   int          axi_ticket_serving = 0;
   logic [15:0] qcfg_shadow[4] = '{QCFG_RESET, QCFG_RESET, QCFG_RESET, QCFG_RESET};
   int          read_response_cycle;
-  int          write_accept_cycle;
+  int          write_accept_cycle;     // clk edge that took the last write
   int          read_accept_cycle;
 
   // Callers take turns in the order that they asked.
@@ -423,7 +433,7 @@
         return;
       end
     end
-    write_accept_cycle = axi_cycle;
+    write_accept_cycle = cycle;
     s_axi_awvalid <= 1'b0;
     s_axi_wvalid <= 1'b0;
     s_axi_bready <= rng.chance(70);
@@ -626,6 +636,7 @@
 
   // RESULT CHECKS
   bit poll_stop = 0;
+  bit poll_hold = 0;       // no AXI reads while a run steers its own timing
   bit store_checks = 1;
   bit verbose = $test$plusargs("verbose");
   int poll_count = 0;
@@ -751,7 +762,7 @@
       bit any;
       any = 0;
       for (int q = 0; q < 4; q++) begin
-        if (model.closed[q].size() > 0 && cycle >= model.closed[q][0].close_cycle + 4) begin
+        if (!poll_hold && model.closed[q].size() > 0 && cycle >= model.closed[q][0].close_cycle + 4) begin
           any = 1;
           check_bank(q);
         end
diff -ruN a/tb/bira_tb_pkg.sv b/tb/bira_tb_pkg.sv
--- a/tb/bira_tb_pkg.sv	2026-12-24 08:04:15.611014216 +0000
+++ b/tb/bira_tb_pkg.sv	2026-12-24 08:04:15.614285840 +0000
@@ -181,15 +181,23 @@
     return value;
   endfunction
 
-  function automatic logic [31:0] fuse_end_word(int count);
+  function automatic logic [31:0] fuse_end_word(int count, bit incomplete);
     logic [31:0] value;
     value = '0;
     value[31:30] = 2'd1;
+    value[29] = incomplete;
     value[17:8] = count[9:0];
     value[7:0] = crc8(value[31:8]);
     return value;
   endfunction
 
+  function automatic void result_lines(result_t res, int index, ref logic [31:0] lines[$]);
+    lines.delete();
+    if (res.status != STATUS_REPAIRED) return;
+    foreach (res.rows[k]) lines.push_back(fuse_line_word(0, index / 32, index % 32, res.rows[k]));
+    foreach (res.cols[k]) lines.push_back(fuse_line_word(1, index / 32, index % 32, res.cols[k]));
+  endfunction
+
   // ANALYSIS OF A CLOSED BANK
   // One breadth-first search for an augmenting path from a free row.
   function automatic bit augment(int start_row, int cols, ref bit adjacency[MATRIX_N][MATRIX_N],
@@ -583,6 +591,8 @@
     result_t  stored[128];
     bit       stored_valid[128];
     int       overrun_expected[4];  // banks that the test knows will open with both logs taken
+    bit       skipped[128];         // banks that read in test at the formatter's turn
+    bit       activity;             // a bank open, an engine busy or a result stored during the run
     bit       unpolled[4];          // closed banks go straight to the table, checked only at the end
     int       errors;
 
@@ -596,8 +606,10 @@
       for (int i = 0; i < 128; i++) begin
         status[i] = STATUS_NOT_TESTED;
         stored_valid[i] = 0;
+        skipped[i] = 0;
       end
       errors = 0;
+      activity = 0;
     endfunction
 
     function bit abort_state(int q);
@@ -681,7 +693,7 @@
       count = 0;
       overflow = 0;
       for (int i = 0; i < 128; i++) begin
-        if (status[i] == STATUS_REPAIRED) begin
+        if (status[i] == STATUS_REPAIRED && !skipped[i]) begin
           foreach (stored[i].rows[k]) begin
             if (count < FUSE_MAX_LINES) words.push_back(fuse_line_word(0, i / 32, i % 32, stored[i].rows[k]));
             else overflow = 1;
@@ -694,7 +706,12 @@
           end
         end
       end
-      words.push_back(fuse_end_word(words.size()));
+      words.push_back(fuse_end_word(words.size(), incomplete()));
+    endfunction
+
+    function bit incomplete();
+      foreach (skipped[i]) if (skipped[i]) return 1;
+      return activity;
     endfunction
   endclass
 
diff -ruN a/tb/bira_tb_tests.svh b/tb/bira_tb_tests.svh
--- a/tb/bira_tb_tests.svh	2026-12-24 08:04:15.611083085 +0000
+++ b/tb/bira_tb_tests.svh	2026-12-24 08:04:15.614005315 +0000
@@ -1006,6 +1006,221 @@
     // Again at full speed
     check_fuse_image(100);
     check_bank_table();
+
+    collision_cases();
+  endtask
+
+  // RELEASE 1.1 COLLISIONS
+  // Two repairs of five lines each whose four store words all differ, so
+  // that a bank read partly from each result shows in its lines.
+  localparam int CASE_NONE    = 0;
+  localparam int CASE_FIRST   = 1;     // the first result alone, stored before the formatter starts
+  localparam int CASE_COLLIDE = 2;     // a result of the bank, then the next one while the formatter reads it
+  localparam int CASE_OVERRUN = 3;     // an analyzed result of the bank, then its overrun result
+  localparam int CASE_RETEST  = 4;     // a retest opens just before the formatter reaches the bank
+  localparam int START_EDGE   = 160;
+
+  function automatic void first_repair(int bank, ref logic [33:0] records[$]);
+    int rows[$] = '{300, 301, 302, 303, 304, 305};
+    int cols[$] = '{10, 11, 12, 13, 40, 40};
+    foreach (rows[i]) records.push_back(make_record(bank, rows[i], cols[i], 0, 1, i == rows.size() - 1));
+  endfunction
+
+  function automatic void second_repair(int bank, ref logic [33:0] records[$]);
+    int rows[$] = '{600, 601, 602, 610, 611, 620, 621};
+    int cols[$] = '{20, 21, 22, 50, 50, 60, 60};
+    foreach (rows[i]) records.push_back(make_record(bank, rows[i], cols[i], 0, 1, i == rows.size() - 1));
+  endfunction
+
+  function automatic result_t first_result(int q, int bank);
+    logic [33:0] records[$];
+    bira_bank    copy;
+    first_repair(bank, records);
+    copy = new(q, bank, model.qcfg[q], 0, 0);
+    foreach (records[i]) void'(copy.take(records[i], 0));
+    return copy.result();
+  endfunction
+
+  task automatic collision_stream(int q, int bank, int kind, int at);
+    logic [33:0] records[$];
+    bit stopped;
+    if (kind == CASE_NONE) return;
+    while (cycle < at) @(posedge clk);
+    if (kind != CASE_RETEST) first_repair(bank, records);
+    if (kind == CASE_COLLIDE || kind == CASE_RETEST) second_repair(bank, records);
+
+    // The bank below takes the other log, so the bank opens again as overrun.
+    if (kind == CASE_OVERRUN) begin
+      model.overrun_expected[q] = 1;
+      records.push_back(make_record(bank - 1, 0, 0, 0, 0, 1));
+      records.push_back(make_record(bank, 0, 0, 0, 0, 1));
+    end
+    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
+  endtask
+
+  // Starts the formatter with the programmer always ready and collects the
+  // image. The run time counts from the edge that takes the start to the
+  // edge that takes the end word.
+  task automatic capture_image(output logic [31:0] image[$], output int run_cycles, output logic [31:0] status,
+                               input bit check_clear);
+    fuse_seen.delete();
+    fuse_index = 0;
+    fuse_end_cycle = -1;
+    fuse_ready_percent = 100;
+    fuse_capture = 1;
+    fuse_active = 1;
+    axi_write(ADDR_FUSE_CTRL, 32'h1);
+    run_cycles = write_accept_cycle;
+    if (check_clear) axi_expect(ADDR_FUSE_STATUS, 32'h1, 32'hB);
+    for (int waited = 0; fuse_active && waited < 2000; waited++) idle(1);
+    if (fuse_active) fail("formatter never sent its end word");
+    run_cycles = fuse_end_cycle - run_cycles;
+    fuse_active = 0;
+    fuse_capture = 0;
+    image = fuse_seen;
+    for (int n = 0; n < 20; n++) begin
+      axi_read(ADDR_FUSE_STATUS, status);
+      if (status[1]) break;
+    end
+  endtask
+
+  task automatic expect_table_word(int word);
+    logic [31:0] expected;
+    expected = '0;
+    for (int k = 0; k < 8; k++) expected[4 * k +: 4] = model.status[8 * word + k][3:0];
+    axi_expect(ADDR_BANKSTAT + 12'(4 * word), expected);
+  endtask
+
+  // Holds an image to the model's, and names the bank that broke it.
+  function automatic void compare_image(string run, logic [31:0] image[$], logic [31:0] expected[$], int quadrant_of[$],
+                                        int bank_of[$]);
+    logic [31:0] seen[$];
+    logic [31:0] want[$];
+    logic [31:0] old[$];
+    int index;
+    foreach (bank_of[k]) begin
+      index = 32 * quadrant_of[k] + bank_of[k];
+      seen = image.find(x) with (x[31] && x[29:23] == 7'(index));
+      want = expected.find(x) with (x[31] && x[29:23] == 7'(index));
+      result_lines(first_result(quadrant_of[k], bank_of[k]), index, old);
+      if (seen == want) continue;
+      if (seen == old)
+        fail($sformatf("%s: q%0d bank %0d holds its earlier result", run, quadrant_of[k], bank_of[k]));
+      else
+        fail($sformatf("%s: q%0d bank %0d has %0d lines of neither result", run, quadrant_of[k], bank_of[k],
+                       seen.size()));
+    end
+    if (image != expected) begin
+      foreach (expected[i]) begin
+        if (i >= image.size() || image[i] !== expected[i]) begin
+          fail($sformatf("%s: fuse word %0d is %08h, expected %08h", run, i, i < image.size() ? image[i] : 32'hx,
+                         expected[i]));
+          break;
+        end
+      end
+      if (image.size() != expected.size())
+        fail($sformatf("%s: %0d fuse words, expected %0d", run, image.size(), expected.size()));
+    end
+  endfunction
+
+  // One formatter run that meets the cases' results, then the same table
+  // again with every engine idle and no bank open. Leads count from a rising
+  // edge of the AXI clock. A collision may add at most 20 cycles and each
+  // result stored during the run 4 more, and a bank skipped in test saves at
+  // least its six load cycles.
+  task automatic collision_round(int banks[4], int kinds[4], int leads[4], int collisions);
+    logic [31:0] image[$];
+    logic [31:0] again[$];
+    logic [31:0] expected[$];
+    logic [31:0] status;
+    int quadrant_of[$];
+    int bank_of[$];
+    int base;
+    int run_cycles;
+    int reference_cycles;
+    int results;
+    bit overflow;
+    bit skipping;
+    skipping = 0;
+    results = 0;
+    for (int q = 0; q < 4; q++) begin
+      if (kinds[q] == CASE_NONE) continue;
+      results += kinds[q] == CASE_OVERRUN ? 3 : kinds[q] == CASE_COLLIDE ? 2 : 1;
+      if (kinds[q] == CASE_FIRST) continue;
+      quadrant_of.push_back(q);
+      bank_of.push_back(banks[q]);
+      skipping |= kinds[q] == CASE_RETEST;
+    end
+
+    poll_hold = 1;
+    @(posedge master_clk);
+    base = cycle;
+    fork
+      collision_stream(0, banks[0], kinds[0], base + leads[0]);
+      collision_stream(1, banks[1], kinds[1], base + leads[1]);
+      collision_stream(2, banks[2], kinds[2], base + leads[2]);
+      collision_stream(3, banks[3], kinds[3], base + leads[3]);
+      begin
+        while (cycle < base + START_EDGE) @(posedge clk);
+        capture_image(image, run_cycles, status, 0);
+      end
+    join
+
+    // Final status of every bank, then the image that the turns give. The
+    // table words of the case banks are read once instead of polling each
+    // test, to keep the run short.
+    wait_engines_idle();
+    idle(64);
+    for (int q = 0; q < 4; q++) begin
+      while (model.closed[q].size() > 0) model.observed_final(q, model.closed[q].pop_front());
+    end
+    poll_hold = 0;
+    foreach (quadrant_of[k]) expect_table_word((32 * quadrant_of[k] + bank_of[k]) / 8);
+    for (int q = 0; q < 4; q++) if (kinds[q] == CASE_OVERRUN) expect_table_word((32 * q + banks[q] - 1) / 8);
+    for (int q = 0; q < 4; q++) begin
+      if (kinds[q] == CASE_RETEST) model.skipped[32 * q + banks[q]] = 1;
+      if (kinds[q] == CASE_OVERRUN) model.skipped[32 * q + banks[q] - 1] = 1;
+    end
+    model.activity = 1;
+    model.fuse_image(expected, overflow);
+    compare_image("collision run", image, expected, quadrant_of, bank_of);
+    if (status !== {7'b0, 9'(expected.size() - 1), 12'b0, model.incomplete(), 3'b010})
+      fail($sformatf("FUSE_STATUS %08h after the collision run", status));
+    model.activity = 0;
+    foreach (model.skipped[i]) model.skipped[i] = 0;
+
+    // The same table at rest, with incomplete cleared by the start
+    capture_image(again, reference_cycles, status, 1);
+    model.fuse_image(expected, overflow);
+    compare_image("run at rest", again, expected, quadrant_of, bank_of);
+    if (status !== {7'b0, 9'(expected.size() - 1), 13'b0, 3'b010})
+      fail($sformatf("FUSE_STATUS %08h after the run at rest", status));
+    $display("bira_tb: collision run %0d cycles, at rest %0d", run_cycles, reference_cycles);
+    if (skipping && run_cycles > reference_cycles - 6 + 4 * results)
+      fail($sformatf("run with a skipped bank took %0d cycles, at rest %0d", run_cycles, reference_cycles));
+    if (!skipping && run_cycles > reference_cycles + 20 * collisions + 4 * results)
+      fail($sformatf("%0d collisions and %0d results took %0d cycles over the run at rest", collisions, results,
+                     run_cycles - reference_cycles));
+    if (!skipping && run_cycles < reference_cycles + collisions)
+      fail($sformatf("collisions not met as planned: %0d cycles over the run at rest", run_cycles - reference_cycles));
+  endtask
+
+  // The leads put the second result's first store write 2 cycles before
+  // the bank's status read (quadrant 0), then on the read of word 0, 1 and 2,
+  // and in the second round on word 3 and, for the overrun result, on word 1.
+  // They follow the design's latencies, and a lead that misses its collision
+  // shows in the run time.
+  task automatic collision_cases();
+    pulse_rst(4);
+    idle(10);
+    collision_round('{16, 16, 16, 16}, '{CASE_COLLIDE, CASE_COLLIDE, CASE_COLLIDE, CASE_COLLIDE}, '{34, 92, 151, 210}, 4);
+
+    pulse_rst(4);
+    idle(10);
+    collision_round('{16, 16, 16, 16}, '{CASE_COLLIDE, CASE_OVERRUN, CASE_FIRST, CASE_NONE}, '{40, 158, 0, 0}, 2);
+
+    // A retest that shows in test 2 cycles before the bank's turn
+    collision_round('{16, 16, 16, 16}, '{CASE_NONE, CASE_NONE, CASE_RETEST, CASE_NONE}, '{0, 0, 260, 0}, 0);
   endtask
 
   // WORKLOAD
