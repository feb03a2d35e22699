  // WAITS

  task automatic wait_done(int q, int limit = 6000);
    int waited;
    idle(1);
    waited = 0;
    while (model.closed[q].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("q%0d bank %0d shows no final status after %0d cycles", q, model.closed[q][0].bank, limit));
        model.closed[q].delete();
        model.pending[q].delete();
        return;
      end
    end
  endtask

  // Keeps a configuration write clear of the quadrant's bank openings.
  task automatic configure(int q, int spare_rows, int spare_cols, int thr_rows, int thr_cols);
    idle(10);
    write_qcfg(q, spare_rows, spare_cols, thr_rows, thr_cols);
    idle(10);
  endtask

  // REGISTER MAP

  task automatic write_read_same_cycle(int q, logic [15:0] value);
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] read_data;
    int write_taken;
    int read_taken;
    bit write_done;
    bit read_done;
    addr = ADDR_QCFG + 12'(4 * q);
    old_value = 32'(qcfg_shadow[q]);
    axi_acquire();
    @(posedge master_clk);
    s_axi_awaddr <= addr;
    s_axi_wdata <= 32'(value);
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    write_taken = -1;
    read_taken = -1;
    write_done = 0;
    read_done = 0;
    for (int waited = 0; waited < 300 && !(write_done && read_done); waited++) begin
      @(posedge master_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        write_taken = axi_cycle;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_taken = axi_cycle;
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b1;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_done = 1;
        s_axi_bready <= 1'b0;
        if (s_axi_bresp !== RESP_OKAY) fail("same-cycle write refused");
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_done = 1;
        read_data = s_axi_rdata;
        s_axi_rready <= 1'b0;
      end
    end
    axi_release();
    if (!(write_done && read_done)) begin
      fail("same-cycle write and read did not complete");
      return;
    end
    qcfg_shadow[q] = value;
    model.qcfg[q] = unpack_qcfg(value);
    $display("bira_tb: write taken in AXI cycle %0d, read in %0d", write_taken, read_taken);
    if (read_taken >= write_taken && (read_data & 32'hFF77) !== 32'(value))
      fail($sformatf("read taken with or after the write gave %08h, expected %04h", read_data, value));
    if (read_taken < write_taken && (read_data & 32'hFF77) !== old_value)
      fail($sformatf("read taken before the write gave %08h, expected %08h", read_data, old_value));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous_value;
    logic [15:0] value;
    logic [15:0] merged;
    logic [3:0]  strobe;
    logic [1:0]  resp;
    bit          done;
    int          q;
    logic [11:0] unmapped[$] = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h07C, 12'h0C0, 12'h100, 12'h400, 12'h7FC};
    logic [11:0] read_only[$] = '{ADDR_ID, ADDR_STATUS, ADDR_FUSE_STATUS, ADDR_QSTATE, ADDR_QSTATE + 12'd12,
                                  ADDR_BANKSTAT, ADDR_BANKSTAT + 12'd60};

    // Reset values
    axi_expect(ADDR_ID, ID_VALUE);
    axi_expect(ADDR_STATUS, 32'h0, 32'hF);
    axi_expect(ADDR_FUSE_CTRL, 32'h0);
    axi_expect(ADDR_FUSE_STATUS, 32'h0, 32'h01FF_0007);
    for (int i = 0; i < 4; i++) begin
      axi_expect(ADDR_QCFG + 12'(4 * i), 32'(QCFG_RESET), 32'hFF77);
      axi_expect(ADDR_QSTATE + 12'(4 * i), 32'h0, 32'h11F);
    end
    check_bank_table();

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      axi_expect(unmapped[i], 32'h0);
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_expect(unmapped[i], 32'h0);
    end
    foreach (read_only[i]) begin
      axi_read(read_only[i], previous_value);
      axi_write(read_only[i], ~previous_value);
      axi_expect(read_only[i], previous_value);
    end
    axi_read(ADDR_STORE + 12'd20, previous_value);
    axi_write(ADDR_STORE + 12'd20, ~previous_value);
    axi_expect(ADDR_STORE + 12'd20, previous_value);

    // Second-review case 5
    write_qcfg(2, 4, 2, 2, 4);
    axi_expect(ADDR_QCFG + 12'd8, 32'h4224, 32'hFF77);
    axi_write(ADDR_QCFG + 12'd8, 32'h0000_0044, 4'b0001, RESP_SLVERR);
    axi_expect(ADDR_QCFG + 12'd8, 32'h4224, 32'hFF77);

    // Range ends
    write_qcfg(0, 0, 0, 0, 0);
    axi_expect(ADDR_QCFG, 32'h0000, 32'hFF77);
    write_qcfg(0, 4, 4, 14, 14);
    axi_expect(ADDR_QCFG, 32'hEE44, 32'hFF77);
    axi_write(ADDR_QCFG, 32'(pack_qcfg(4, 4, 15, 14)), 4'hF, RESP_SLVERR);
    axi_write(ADDR_QCFG, 32'(pack_qcfg(4, 4, 14, 15)), 4'hF, RESP_SLVERR);
    axi_write(ADDR_QCFG, 32'(pack_qcfg(5, 4, 14, 14)), 4'hF, RESP_SLVERR);
    axi_write(ADDR_QCFG, 32'(pack_qcfg(4, 3, 2, 14)), 4'hF, RESP_SLVERR);
    axi_write(ADDR_QCFG, 32'(pack_qcfg(4, 2, 2, 3)), 4'hF, RESP_SLVERR);
    axi_expect(ADDR_QCFG, 32'hEE44, 32'hFF77);

    // Random sets and strobes
    for (int n = 0; n < 60; n++) begin
      q = rng.range(0, 3);
      value = pack_qcfg(rng.range(0, 5), rng.range(0, 5), rng.range(0, 15), rng.range(0, 15));
      strobe = 4'(rng.range(0, 15));
      merged = qcfg_shadow[q];
      if (strobe[0]) merged[7:0] = value[7:0];
      if (strobe[1]) merged[15:8] = value[15:8];
      axi_write(ADDR_QCFG + 12'(4 * q), 32'(value) | 32'hA5A5_0000, strobe, qcfg_legal(merged) ? RESP_OKAY : RESP_SLVERR);
      axi_expect(ADDR_QCFG + 12'(4 * q), 32'(qcfg_shadow[q]), 32'hFF77);
    end
    axi_write(ADDR_QCFG + 12'd4, 32'hFFFF_FFFF, 4'b0000);
    axi_expect(ADDR_QCFG + 12'd4, 32'(qcfg_shadow[1]), 32'hFF77);

    // Address ahead of data
    axi_write_raw(ADDR_QCFG + 12'd12, 32'(pack_qcfg(3, 3, 5, 6)), 4'hF, 3, resp, done);
    if (!done || resp !== RESP_OKAY) fail("write with its address ahead of its data failed");
    qcfg_shadow[3] = pack_qcfg(3, 3, 5, 6);
    axi_expect(ADDR_QCFG + 12'd12, 32'(pack_qcfg(3, 3, 5, 6)), 32'hFF77);

    // Write and read of one address in one cycle
    write_read_same_cycle(1, pack_qcfg(2, 1, 6, 7));
    write_read_same_cycle(1, pack_qcfg(1, 2, 8, 9));
    axi_expect(ADDR_QCFG + 12'd4, 32'(pack_qcfg(1, 2, 8, 9)), 32'hFF77);

    // A start with no strobe set starts nothing
    axi_write(ADDR_FUSE_CTRL, 32'h1, 4'b0000);
    idle(60);
    axi_expect(ADDR_FUSE_STATUS, 32'h0, 32'h01FF_0007);

    // One bank so that the map reads a result
    for (int i = 0; i < 4; i++) begin
      write_qcfg(i, 4, 4, 4, 4);
    end
    idle(10);
    send_cells(0, 3, '{7, 9}, '{11, 13}, 2, 1);
    wait_done(0);
    expect_result(0, 3, STATUS_REPAIRED, '{7, 9});
    axi_expect(ADDR_QSTATE, 32'h3, 32'h11F);
    axi_expect(ADDR_STATUS, 32'h0, 32'hF);
    check_bank_table();
    check_fuse_image(50);
  endtask

  // DIRECTED BANKS

  task automatic directed_q0();
    // Second-review case 1: five stuck cells, each found in five steps
    send_cells(0, 1, '{0, 0, 1, 2, 3}, '{0, 1, 2, 3, 4}, 5, 1);
    wait_done(0);
    expect_result(0, 1, STATUS_REPAIRED, '{0, 1, 2, 3});

    // R7: five isolated fails
    send_cells(0, 2, '{10, 20, 30, 40, 50}, '{10, 20, 30, 40, 50}, 1, 1);
    wait_done(0);
    expect_result(0, 2, STATUS_UNREPAIRABLE);

    // R6: T_r at S_c, with a row failure
    configure(0, 4, 2, 2, 4);
    send_cells(0, 3, '{100, 100, 100, 100, 100, 100, 200}, '{0, 1, 2, 3, 4, 5, 200}, 1, 1);
    wait_done(0);
    expect_result(0, 3, STATUS_REPAIRED, '{100, 200});

    // R6: T_c at S_r, with a column failure
    configure(0, 2, 4, 4, 2);
    send_cells(0, 4, '{0, 1, 2, 3, 4, 5, 300}, '{7, 7, 7, 7, 7, 7, 100}, 1, 1);
    wait_done(0);
    expect_result(0, 4, STATUS_REPAIRED, '{300}, '{7});

    // R6: both thresholds at 14
    configure(0, 4, 4, 14, 14);
    begin
      int rows[$];
      int cols[$];
      for (int i = 0; i < 20; i++) begin
        rows.push_back(5);
        cols.push_back(20 + i);
      end
      for (int i = 0; i < 20; i++) begin
        rows.push_back(100 + i);
        cols.push_back(9);
      end
      send_cells(0, 5, rows, cols, 1, 1);
    end
    wait_done(0);
    expect_result(0, 5, STATUS_REPAIRED, '{5}, '{9});
    axi_write(ADDR_QCFG, 32'(pack_qcfg(4, 4, 15, 14)), 4'hF, RESP_SLVERR);
    axi_write(ADDR_QCFG, 32'(pack_qcfg(4, 4, 3, 14)), 4'hF, RESP_SLVERR);
    configure(0, 4, 4, 4, 4);
  endtask

  task automatic directed_q1();
    // Second-review case 3: row 1 left at four, then bank B in the same counter word
    configure(1, 1, 4, 4, 1);
    send_cells(1, 2, '{1, 1, 1, 1}, '{10, 11, 12, 13}, 1, 1);
    send_cells(1, 3, '{0, 1}, '{5, 6}, 1, 1);
    wait_done(1);
    expect_result(1, 2, STATUS_REPAIRED, '{1});
    expect_result(1, 3, STATUS_REPAIRED, no_lines, '{5, 6});

    // The same, closed by the bank number
    send_cells(1, 4, '{1, 1, 1, 1}, '{10, 11, 12, 13}, 1, 0);
    send_cells(1, 5, '{0, 1}, '{5, 6}, 1, 1);
    wait_done(1);
    expect_result(1, 4, STATUS_REPAIRED, '{1});
    expect_result(1, 5, STATUS_REPAIRED, no_lines, '{5, 6});

    // R2: column counter of the last record must not carry over
    configure(1, 4, 4, 4, 4);
    send_cells(1, 6, '{1, 2, 3, 4}, '{50, 50, 50, 50}, 1, 1);
    send_cells(1, 7, '{5}, '{50}, 1, 1);
    wait_done(1);
    expect_result(1, 6, STATUS_REPAIRED, no_lines, '{50});
    expect_result(1, 7, STATUS_REPAIRED, '{5});
    send_cells(1, 8, '{1, 2, 3, 4}, '{60, 60, 60, 60}, 1, 0);
    send_cells(1, 9, '{5}, '{60}, 1, 1);
    wait_done(1);
    expect_result(1, 8, STATUS_REPAIRED, no_lines, '{60});
    expect_result(1, 9, STATUS_REPAIRED, '{5});
  endtask

  task automatic directed_q2();
    int rows[$];
    int cols[$];
    bit stopped;
    logic [33:0] records[$];

    // R3: last record dropped inside a must-repair row and column
    rows = '{7, 7, 7, 7, 7, 20, 21, 22, 23, 24};
    cols = '{0, 1, 2, 3, 4, 9, 9, 9, 9, 9};
    send_cells(2, 1, rows, cols, 1, 0);
    send(2, make_record(1, 7, 9, 3, 1, 1));
    wait_done(2);
    expect_result(2, 1, STATUS_REPAIRED, '{7}, '{9});

    // R3: bare end marker on a must-repair row
    send_cells(2, 2, '{7, 7, 7, 7, 7, 7}, '{0, 1, 2, 3, 4, 5}, 1, 0);
    send(2, make_record(2, 7, 3, 0, 0, 1));
    wait_done(2);
    expect_result(2, 2, STATUS_REPAIRED, '{7});

    // R1: rows of one counter word at distances 1, 2 and 3
    for (int i = 0; i < 10; i++) records.push_back(make_record(3, 4 + i % 2, i, 0, 1, 0));
    stream_bank(2, records, 0, 0, stream_rng[2], stopped);
    for (int i = 0; i < 10; i++) begin
      send(2, make_record(3, 6, 20 + i, 0, 1, 0));
      idle(1);
    end
    for (int i = 0; i < 10; i++) begin
      send(2, make_record(3, 7, 40 + i, 0, 1, i == 9));
      idle(2);
    end
    wait_done(2);
    expect_result(2, 3, STATUS_REPAIRED, '{4, 5, 6, 7});

    // R1: march-style failure of two rows of one word, columns fastest
    records.delete();
    for (int c = 0; c < 256; c++) begin
      records.push_back(make_record(4, 9, c, 1, 1, 0));
      records.push_back(make_record(4, 8, c, 1, 1, c == 255));
    end
    stream_bank(2, records, 0, 0, stream_rng[2], stopped);
    wait_done(2);
    expect_result(2, 4, STATUS_REPAIRED, '{8, 9});

    // R1: A-B-A on one word with a third row between
    records.delete();
    for (int i = 0; i < 24; i++) records.push_back(make_record(5, 12 + (i % 3), 100 + i, 2, 1, i == 23));
    stream_bank(2, records, 0, 0, stream_rng[2], stopped);
    wait_done(2);
    expect_result(2, 5, STATUS_REPAIRED, '{12, 13, 14});
  endtask

  task automatic directed_q3();
    logic [33:0] records[$];
    bit stopped;

    // R4: a result that arrives while the next bank streams
    full_bank(10, 4, records);
    stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    records.delete();
    for (int c = 0; c < 300; c++) records.push_back(make_record(11, 500, c % 256, c / 256, 1, c == 299));
    stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    wait_done(3);
    expect_result(3, 10, STATUS_REPAIRED, '{100, 101, 102, 103}, '{200, 201, 202, 203});
    expect_result(3, 11, STATUS_REPAIRED, '{500});

    // R12: a configuration write during the analysis changes only later banks
    records.delete();
    full_bank(12, 4, records);
    stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    write_qcfg(3, 2, 2, 2, 2);
    idle(10);
    send_cells(3, 13, '{1, 2, 3}, '{1, 2, 3}, 1, 1);
    wait_done(3);
    expect_result(3, 12, STATUS_REPAIRED, '{100, 101, 102, 103}, '{200, 201, 202, 203});
    expect_result(3, 13, STATUS_UNREPAIRABLE);
    configure(3, 4, 4, 4, 4);
  endtask

  // ANALYSIS CASES ON EVERY QUADRANT

  // Four rows and four columns that pass thresholds of 4 in the given order,
  // so that the result sorts lines that arrive out of order. Row lines fail
  // in columns 48 to 52 and column lines in rows 80 to 84.
  function automatic void ordered_bank(int bank, int rows[$], int cols[$], ref logic [33:0] records[$]);
    foreach (rows[k]) begin
      for (int i = 0; i < 5; i++) records.push_back(make_record(bank, rows[k], 48 + i, 0, 1, 0));
    end
    foreach (cols[k]) begin
      for (int i = 0; i < 5; i++) records.push_back(make_record(bank, 80 + i, cols[k], 0, 1, 0));
    end
    records[records.size() - 1][0] = 1'b1;
  endfunction

  // Each pass of the reduction finds one line, which needs all nine passes.
  // Lines alternate between columns and rows, and the first column has 14
  // fails to make every pass long.
  function automatic void chain_bank(int bank, ref logic [33:0] records[$]);
    for (int i = 0; i < 14; i++) records.push_back(make_record(bank, 300 + i, 200, 0, 1, 0));
    for (int i = 0; i < 4; i++) records.push_back(make_record(bank, 400, 10 + i, 0, 1, 0));
    for (int i = 0; i < 4; i++) records.push_back(make_record(bank, 320 + i, 201, 0, 1, 0));
    for (int i = 0; i < 3; i++) records.push_back(make_record(bank, 401, 20 + i, 0, 1, 0));
    for (int i = 0; i < 3; i++) records.push_back(make_record(bank, 330 + i, 202, 0, 1, 0));
    for (int i = 0; i < 2; i++) records.push_back(make_record(bank, 402, 30 + i, 0, 1, 0));
    for (int i = 0; i < 2; i++) records.push_back(make_record(bank, 340 + i, 203, 0, 1, 0));
    records.push_back(make_record(bank, 403, 40, 0, 1, 1));
  endfunction

  // The same chain from a row: row 600 with 14 fails, then column 100, row
  // 601 and on, each fail outside the chain alone in its other line
  function automatic void row_chain_bank(int bank, ref logic [33:0] records[$]);
    int fails[8] = '{14, 4, 4, 3, 3, 2, 2, 1};
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < fails[k]; i++) begin
        if (k % 2 == 0) records.push_back(make_record(bank, 600 + k / 2, 110 + 10 * k + i, 0, 1, 0));
        else records.push_back(make_record(bank, 610 + 10 * k + i, 100 + k / 2, 0, 1, 0));
      end
    end
    records[records.size() - 1][0] = 1'b1;
  endfunction

  // The row chain with 58 more fails, each alone in its row and column once
  // the chain's first three rows and columns are repaired. Only the eighth
  // pass finds them, as more must-repair columns than spares. The first pass
  // holds 63 row tags and 64 column tags, with no room for another column.
  function automatic void eight_pass_bank(int bank, ref logic [33:0] records[$]);
    int rows[$];
    int cols[$];
    row_chain_bank(bank, records);
    records[records.size() - 1][0] = 1'b0;
    rows = '{620, 621, 622, 623, 640, 641, 642, 660, 661};
    for (int i = 0; i < 49; i++) rows.push_back(700 + i);
    for (int i = 0; i < 14; i++) cols.push_back(110 + i);
    for (int i = 0; i < 4; i++) cols.push_back(130 + i);
    for (int i = 0; i < 3; i++) cols.push_back(150 + i);
    for (int i = 0; i < 37; i++) cols.push_back(200 + i);
    foreach (rows[i]) records.push_back(make_record(bank, rows[i], cols[i], 0, 1, i == rows.size() - 1));
  endfunction

  // The second bank must close while the first one's passes still read its
  // log, and it cannot show its final status before that analysis has read
  // the log in every pass and its own analysis has done the same.
  task automatic expect_waited(int q, bira_bank first, bira_bank second);
    int first_reads;
    int earliest;
    first_reads = first.result().passes * first.log_rows.size();
    earliest = first.close_cycle + first_reads + second.result().passes * second.log_rows.size();
    if (second.close_cycle >= first.close_cycle + first_reads)
      fail($sformatf("q%0d bank %0d closed %0d cycles after bank %0d, which may no longer be analyzed", q, second.bank,
                     second.close_cycle - first.close_cycle, first.bank));
    if (first.latency < 0 || second.latency < 0)
      fail($sformatf("q%0d banks %0d and %0d: no latency taken", q, first.bank, second.bank));
    else if (second.close_cycle + second.latency < earliest)
      fail($sformatf("q%0d bank %0d: final status %0d cycles after its close, before the analysis of bank %0d could end",
                     q, second.bank, second.latency, first.bank));
    $display("bira_tb: q%0d banks %0d and %0d back to back, %0d and %0d cycles", q, first.bank, second.bank,
             first.latency, second.latency);
  endtask

  // Rows 100 up with the given fails each, the first four also in column
  // 60, and last row 200 with five fails in columns of their own
  function automatic void late_row_bank(int bank, int rows, int fails, int columns, ref logic [33:0] records[$]);
    int slot;
    slot = 0;
    for (int r = 0; r < rows; r++) begin
      if (r < 4) records.push_back(make_record(bank, 100 + r, 60, 0, 1, 0));
      for (int i = (r < 4) ? 1 : 0; i < fails; i++) begin
        records.push_back(make_record(bank, 100 + r, 10 + slot % columns, 0, 1, 0));
        slot++;
      end
    end
    for (int i = 0; i < 5; i++) records.push_back(make_record(bank, 200, 70 + i, 0, 1, i == 4));
  endfunction

  task automatic analysis_cases(int q);
    logic [33:0] records[$];
    int          rows[$];
    int          cols[$];
    bit          stopped;
    bira_bank    first;
    bira_bank    second;

    // Column-heavy cover whose reach from a free column takes two levels
    configure(q, 1, 3, 4, 4);
    send_cells(q, 16, '{40, 41, 300, 300}, '{40, 41, 80, 81}, 1, 1);
    wait_done(q);
    expect_result(q, 16, STATUS_REPAIRED, '{300}, '{40, 41});

    // Row-heavy cover one row over the spares, its last row at tag 11
    configure(q, 3, 4, 14, 14);
    send_cells(q, 17, '{10, 11, 12, 13, 14, 15, 16, 17, 20, 20, 21, 21, 22, 22, 23, 23},
               '{60, 60, 60, 61, 61, 61, 62, 62, 70, 71, 72, 73, 74, 75, 76, 77}, 1, 1);
    wait_done(q);
    expect_result(q, 17, STATUS_UNREPAIRABLE);

    // The search reaches column tag 10 from row tag 8 alone
    configure(q, 4, 4, 4, 4);
    send_cells(q, 18, '{500, 500, 500, 500, 501, 501, 501, 501, 502, 502, 503, 504, 505, 506, 507, 508},
               '{10, 11, 12, 13, 20, 21, 22, 23, 30, 31, 10, 11, 12, 13, 20, 40}, 1, 1);
    wait_done(q);
    expect_result(q, 18, STATUS_REPAIRED, '{501, 502, 507, 508}, '{10, 11, 12, 13});

    // Column tag 10 of one bank is column 150, which the next bank sends
    // first and then follows with eleven other columns
    send_cells(q, 19, '{600, 600, 600, 600, 601, 601, 601, 601, 602, 602, 602},
               '{100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 150}, 1, 1);
    wait_done(q);
    expect_result(q, 19, STATUS_REPAIRED, '{600, 601, 602});
    send_cells(q, 20, '{610, 611, 612, 620, 620, 620, 620, 621, 621, 621, 621, 622, 622, 622},
               '{150, 150, 150, 160, 161, 162, 163, 164, 165, 166, 167, 168, 169, 170}, 1, 1);
    wait_done(q);
    expect_result(q, 20, STATUS_REPAIRED, '{620, 621, 622}, '{150});

    // Row tags 0 to 21 on seven columns, then tags 22 and 23 on one column
    // and tag 23 on one more, so that the ninth augmenting path runs from
    // tag 22 through tag 23
    rows.delete();
    cols.delete();
    for (int i = 0; i < 22; i++) begin
      rows.push_back(700 + i);
      cols.push_back(i < 20 ? 120 + i / 4 : 125 + (i - 20));
    end
    rows = {rows, 722, 723, 723};
    cols = {cols, 130, 130, 131};
    send_cells(q, 21, rows, cols, 1, 1);
    wait_done(q);
    expect_result(q, 21, STATUS_UNREPAIRABLE);

    // Lines sorted from out-of-order arrival
    records.delete();
    ordered_bank(22, '{1020, 1021, 1022, 1023}, '{252, 253, 254, 255}, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    records.delete();
    ordered_bank(23, '{513, 512, 511, 510}, '{129, 128, 127, 126}, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    wait_done(q);
    records.delete();
    ordered_bank(24, '{341, 682, 255, 256}, '{85, 170, 15, 16}, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    wait_done(q);
    expect_result(q, 22, STATUS_REPAIRED, '{1020, 1021, 1022, 1023}, '{252, 253, 254, 255});
    expect_result(q, 23, STATUS_REPAIRED, '{510, 511, 512, 513}, '{126, 127, 128, 129});
    expect_result(q, 24, STATUS_REPAIRED, '{255, 256, 341, 682}, '{15, 16, 85, 170});

    // Four rows must-repair while streaming, then a column found by the
    // reduction, and the same across
    configure(q, 4, 4, 4, 14);
    rows.delete();
    cols.delete();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 5; i++) begin
        rows.push_back(900 + k);
        cols.push_back(i);
      end
    end
    rows = {rows, 950, 951};
    cols = {cols, 77, 77};
    send_cells(q, 26, rows, cols, 1, 1);
    wait_done(q);
    expect_result(q, 26, STATUS_REPAIRED, '{900, 901, 902, 903}, '{77});
    configure(q, 4, 4, 14, 4);
    rows.delete();
    cols.delete();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 5; i++) begin
        rows.push_back(i);
        cols.push_back(230 + k);
      end
    end
    rows = {rows, 88, 88};
    cols = {cols, 60, 61};
    send_cells(q, 27, rows, cols, 1, 1);
    wait_done(q);
    expect_result(q, 27, STATUS_REPAIRED, '{88}, '{230, 231, 232, 233});

    // Each line passes its threshold on a fail that follows a fail in
    // another line
    configure(q, 4, 4, 4, 4);
    rows.delete();
    cols.delete();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        rows.push_back(100 + 10 * k + i);
        cols.push_back(10 + k);
      end
      rows = {rows, 200 + k, 100 + 10 * k + 4};
      cols = {cols, 50 + k, 10 + k};
    end
    send_cells(q, 28, rows, cols, 1, 1);
    wait_done(q);
    expect_result(q, 28, STATUS_REPAIRED, '{200, 201, 202, 203}, '{10, 11, 12, 13});
    send_cells(q, 29, cols, rows, 1, 1);
    wait_done(q);
    expect_result(q, 29, STATUS_REPAIRED, '{10, 11, 12, 13}, '{200, 201, 202, 203});

    // Twenty rows that four rows and four columns repair, and a 21st row
    rows.delete();
    cols.delete();
    for (int i = 0; i < 16; i++) begin
      rows.push_back(300 + i);
      cols.push_back(20 + i / 4);
    end
    rows = {rows, 400, 401, 402, 403, 404};
    cols = {cols, 30, 31, 32, 33, 34};
    send_cells(q, 30, rows, cols, 1, 1);
    wait_done(q);
    expect_result(q, 30, STATUS_UNREPAIRABLE);

    // Column tag 19 is reached from row tag 4 alone. Only the two extreme
    // covers are tried, so the cover of four rows and four columns is missed.
    configure(q, 4, 4, 14, 14);
    send_cells(q, 31, '{700, 701, 702, 703, 702, 704, 704, 705, 703, 702, 703, 705, 703, 702, 701, 706, 706, 705, 706, 706,
                        705, 704},
               '{100, 101, 102, 103, 104, 100, 101, 105, 106, 107, 108, 109, 110, 111, 112, 113, 114, 115, 116, 117,
                 118, 119}, 1, 1);
    wait_done(q);
    expect_result(q, 31, STATUS_UNREPAIRABLE);

    // Row tag 37 must-repair in the first pass, which leaves a column
    // must-repair for the second. The 37 rows before it overflow the matrix
    // after the third pass, so a missed row ends the analysis two passes early.
    records.delete();
    late_row_bank(15, 37, 3, 36, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    wait_done(q);
    expect_result(q, 15, STATUS_UNREPAIRABLE);

    // The same at row tag 42, then a bank whose row tag 42 has one fail and
    // must not start from the count that the first bank left
    records.delete();
    late_row_bank(14, 42, 2, 27, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    wait_done(q);
    expect_result(q, 14, STATUS_UNREPAIRABLE);
    records.delete();
    for (int i = 0; i < 44; i++) records.push_back(make_record(13, 300 + i, 80 + i % 4, 0, 1, i == 43));
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    wait_done(q);
    expect_result(q, 13, STATUS_REPAIRED, no_lines, '{80, 81, 82, 83});

    // Six must-repair columns leave a column mark that no pick takes, and
    // the next analysis must not see it
    rows.delete();
    cols.delete();
    for (int i = 0; i < 30; i++) begin
      rows.push_back(500 + i);
      cols.push_back(90 + i / 5);
    end
    send_cells(q, 12, rows, cols, 1, 1);
    wait_done(q);
    expect_result(q, 12, STATUS_UNREPAIRABLE);
    send_cells(q, 11, '{300}, '{50}, 1, 1);
    wait_done(q);
    expect_result(q, 11, STATUS_REPAIRED, '{300});

    // A bank that follows at once takes the second log, and its first
    // entries decide the repair while it fills addresses past 32
    records.delete();
    records.push_back(make_record(10, 310, 51, 0, 1, 1));
    records.push_back(make_record(9, 901, 7, 0, 1, 0));
    for (int i = 0; i < 40; i++) records.push_back(make_record(9, 600 + i, 60 + i / 10, 0, 1, i == 39));
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    wait_done(q);
    expect_result(q, 10, STATUS_REPAIRED, '{310});
    expect_result(q, 9, STATUS_REPAIRED, '{901}, '{60, 61, 62, 63});

    // Nine reduction passes, twice back to back. The second bank closes 33
    // cycles into the first one's analysis and waits for all of it.
    records.delete();
    chain_bank(25, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    first = model.closed[q][model.closed[q].size() - 1];
    records.delete();
    row_chain_bank(0, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    second = model.closed[q][model.closed[q].size() - 1];
    wait_done(q);
    expect_result(q, 25, STATUS_REPAIRED, '{400, 401, 402, 403}, '{200, 201, 202, 203});
    expect_result(q, 0, STATUS_REPAIRED, '{600, 601, 602, 603}, '{100, 101, 102, 103});
    expect_waited(q, first, second);

    // The same with eight passes over 91 fails each
    records.delete();
    eight_pass_bank(7, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    first = model.closed[q][model.closed[q].size() - 1];
    records.delete();
    eight_pass_bank(8, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    second = model.closed[q][model.closed[q].size() - 1];
    wait_done(q);
    expect_result(q, 7, STATUS_UNREPAIRABLE);
    expect_result(q, 8, STATUS_UNREPAIRABLE);
    if (first.result().passes != 8)
      fail($sformatf("q%0d bank 7: model gives %0d passes against the worked case", q, first.result().passes));
    expect_waited(q, first, second);
    configure(q, 4, 4, 4, 4);
  endtask

  task automatic test_directed();
    fork
      directed_q0();
      directed_q1();
      directed_q2();
      directed_q3();
    join
    fork
      analysis_cases(0);
      analysis_cases(1);
      analysis_cases(2);
      analysis_cases(3);
    join
    drain();
    check_bank_table();
    check_fuse_image();

    // QCFG<q> written as a bank opens, on every quadrant
    write_against_banks();
  endtask

  // ABORT

  // Rows first .. first+count-1 fail at five columns each.
  function automatic void row_lines(int bank, int first, int count, ref logic [33:0] records[$]);
    for (int r = 0; r < count; r++) begin
      for (int c = 0; c < 5; c++) records.push_back(make_record(bank, first + r, 10 * r + c, 0, 1, 0));
    end
  endfunction

  task automatic abort_reactive(int q, int bank, int extra);
    logic [33:0] records[$];
    bit stopped;
    row_lines(bank, 10, 5, records);
    for (int i = 0; i < extra; i++) records.push_back(make_record(bank, 600 + i, 7, 0, 1, 0));
    records[records.size() - 1][0] = 1'b1;
    stream_bank(q, records, 1, 0, stream_rng[q], stopped);
    if (extra >= ABORT_LATENCY && !stopped) fail($sformatf("q%0d bank %0d was not stopped by its abort", q, bank));
  endtask

  task automatic abort_q0();
    logic [33:0] records[$];
    bit stopped;

    // Abort, bare end marker, next bank at once
    abort_reactive(0, 1, 20);
    send_cells(0, 2, '{1, 2, 3}, '{4, 5, 6}, 1, 1);
    wait_done(0);
    expect_result(0, 1, STATUS_ABORTED);
    expect_result(0, 2, STATUS_REPAIRED, '{1, 2, 3});

    // Next bank after the fall
    abort_reactive(0, 3, 20);
    idle(20);
    send_cells(0, 4, '{8}, '{8}, 1, 1);
    wait_done(0);
    expect_result(0, 3, STATUS_ABORTED);

    // Log limit: 121 distinct cells with 4 and 4 spares at thresholds 14
    configure(0, 4, 4, 14, 14);
    for (int r = 0; r < 11; r++) begin
      for (int c = 0; c < 11; c++) records.push_back(make_record(5, 300 + r, 100 + c, 0, 1, 0));
    end
    for (int i = 0; i < 20; i++) records.push_back(make_record(5, 700, i, 0, 1, i == 19));
    stream_bank(0, records, 1, 0, stream_rng[0], stopped);
    if (!stopped) fail("log-limit abort did not stop its bank");
    wait_done(0);
    expect_result(0, 5, STATUS_ABORTED);
    configure(0, 4, 4, 4, 4);
  endtask

  task automatic abort_q1();
    logic [33:0] records[$];
    bit stopped;

    // Abort, then the bank's own last record
    row_lines(1, 10, 5, records);
    for (int i = 0; i < 3; i++) records.push_back(make_record(1, 40 + i, 40 + i, 0, 1, i == 2));
    stream_bank(1, records, 0, 0, stream_rng[1], stopped);
    send_cells(1, 2, '{1}, '{1}, 1, 1);
    wait_done(1);
    expect_result(1, 1, STATUS_ABORTED);
    expect_result(1, 2, STATUS_REPAIRED, '{1});

    // Abort, then a record of another bank
    records.delete();
    row_lines(3, 10, 5, records);
    for (int i = 0; i < 2; i++) records.push_back(make_record(3, 40 + i, 40 + i, 0, 1, 0));
    stream_bank(1, records, 0, 0, stream_rng[1], stopped);
    send_cells(1, 4, '{2, 2}, '{3, 4}, 1, 1);
    wait_done(1);
    expect_result(1, 3, STATUS_ABORTED);
    expect_result(1, 4, STATUS_REPAIRED, '{2});
  endtask

  task automatic abort_q2();
    logic [33:0] records[$];
    bit stopped;

    // Second-review case 2: the abort of a finished bank must not stop the next
    row_lines(1, 10, 5, records);
    records.push_back(make_record(1, 0, 0, 0, 0, 1));
    stream_bank(2, records, 0, 0, stream_rng[2], stopped);
    records.delete();
    for (int i = 0; i < 30; i++) records.push_back(make_record(2, 50, i, 0, 1, i == 29));
    stream_bank(2, records, 1, 0, stream_rng[2], stopped);
    if (stopped) fail("a late abort stopped the next bank");
    wait_done(2);
    expect_result(2, 1, STATUS_ABORTED);
    expect_result(2, 2, STATUS_REPAIRED, '{50});

    // The raising record is the last one: the bank closes as aborted
    records.delete();
    row_lines(3, 10, 5, records);
    records[records.size() - 1][0] = 1'b1;
    stream_bank(2, records, 0, 0, stream_rng[2], stopped);
    records.delete();
    for (int i = 0; i < 12; i++) records.push_back(make_record(4, 60, i, 0, 1, i == 11));
    stream_bank(2, records, 1, 0, stream_rng[2], stopped);
    if (stopped) fail("a closed bank's abort stopped the next bank");
    wait_done(2);
    expect_result(2, 3, STATUS_ABORTED);
    expect_result(2, 4, STATUS_REPAIRED, '{60});
  endtask

  task automatic abort_q3();
    logic [33:0] records[$];
    bit stopped;
    abort_reactive(3, 1, 15);
    send_cells(3, 2, '{9, 10}, '{9, 10}, 1, 1);
    wait_done(3);
    expect_result(3, 1, STATUS_ABORTED);

    // No spares: the first fail aborts
    configure(3, 0, 0, 0, 0);
    for (int i = 0; i < 15; i++) records.push_back(make_record(5, 1, i, 0, 1, i == 14));
    stream_bank(3, records, 1, 0, stream_rng[3], stopped);
    if (!stopped) fail("a fail with no spares did not stop its bank");
    send(3, make_record(6, 0, 0, 0, 0, 1));
    wait_done(3);
    expect_result(3, 5, STATUS_ABORTED);
    expect_result(3, 6, STATUS_CLEAN);
    configure(3, 4, 4, 4, 4);
  endtask

  task automatic test_abort();
    fork
      abort_q0();
      abort_q1();
      abort_q2();
      abort_q3();
    join
    for (int q = 0; q < 4; q++) begin
      if (!abort_seen_high[q]) fail($sformatf("q%0d_abort never rose", q));
    end
    drain();
    check_bank_table();
  endtask

  // OVERRUN
  // An analysis reads every logged fail at least once through one log port,
  // so a bank with 120 logged fails is still analyzed 10 cycles after it closes.
  task automatic test_overrun();
    int start;
    logic [33:0] records[$];
    logic [31:0] data;
    bit stopped;
    configure(0, 4, 4, 14, 14);
    configure(1, 4, 4, 14, 14);
    fork
      begin
        // Three banks inside one analysis
        full_bank(1, 14, records);
        stream_bank(0, records, 0, 0, stream_rng[0], stopped);
        model.overrun_expected[0] = 3;
        send_cells(0, 2, '{1, 2, 3}, '{1, 2, 3}, 1, 1);
        send_cells(0, 3, '{4, 5, 6}, '{4, 5, 6}, 1, 1);
        send_cells(0, 4, '{7}, '{7}, 1, 0);
        send_cells(0, 5, '{8}, '{8}, 1, 1);
        start = cycle;
        axi_read(ADDR_STATUS, data);
        $display("bira_tb: STATUS %08h read between %0d and %0d", data, start, cycle);
        if (!data[0]) fail("STATUS shows quadrant 0 idle during a long analysis");
        wait_done(0);
        if (model.overrun_expected[0] != 0) fail("overrun banks were not opened as planned");
        expect_result(0, 1, STATUS_REPAIRED, '{100, 101, 102, 103}, '{200, 201, 202, 203});
        expect_result(0, 3, STATUS_OVERRUN);
        expect_result(0, 4, STATUS_OVERRUN);
        expect_result(0, 5, STATUS_OVERRUN);
        send_cells(0, 6, '{9}, '{9}, 1, 1);
        wait_done(0);
      end
      begin
        // A short bank waits for the analysis before it
        records.delete();
        full_bank(1, 14, records);
        stream_bank(1, records, 0, 0, stream_rng[1], stopped);
        expect_busy(1, 120);
        send_cells(1, 2, '{1, 2, 3, 4, 5}, '{1, 1, 1, 9, 9}, 2, 1);
        wait_done(1);
        expect_result(1, 2, STATUS_REPAIRED, no_lines, '{1, 9});

        // An overrun after the engine has sent results
        records.delete();
        full_bank(3, 14, records);
        stream_bank(1, records, 0, 0, stream_rng[1], stopped);
        model.overrun_expected[1] = 1;
        send_cells(1, 4, '{1}, '{2}, 1, 1);
        send_cells(1, 5, '{3}, '{4}, 1, 1);
        wait_done(1);
        if (model.overrun_expected[1] != 0) fail("overrun bank was not opened as planned");
        expect_result(1, 5, STATUS_OVERRUN);
      end
      begin
        // The same at thresholds 4
        records.delete();
        full_bank(7, 4, records);
        stream_bank(2, records, 0, 0, stream_rng[2], stopped);
        expect_busy(2, 40);
        model.overrun_expected[2] = 1;
        send_cells(2, 8, '{1}, '{2}, 1, 1);
        send_cells(2, 9, '{3}, '{4}, 1, 1);
        wait_done(2);
        if (model.overrun_expected[2] != 0) fail("overrun bank was not opened as planned");
        expect_result(2, 9, STATUS_OVERRUN);
      end
      begin
        records.delete();
        for (int i = 0; i < 3; i++) begin
          int stalls;
          records.delete();
          full_bank(20 + i, 4, records);
          wait_for_log(3, 19 + i, stalls);
          stream_bank(3, records, 0, 0, stream_rng[3], stopped);
        end
        wait_done(3);
        records.delete();
        full_bank(24, 4, records);
        stream_bank(3, records, 0, 0, stream_rng[3], stopped);
        model.overrun_expected[3] = 1;
        send_cells(3, 25, '{5}, '{6}, 1, 1);
        send_cells(3, 26, '{7, 8}, '{9, 9}, 1, 1);
        wait_done(3);
        if (model.overrun_expected[3] != 0) fail("overrun bank was not opened as planned");
        expect_result(3, 26, STATUS_OVERRUN);
        axi_expect(ADDR_STATUS, 32'h0, 32'h8);
      end
    join
    drain();
    fork
      overrun_burst(0);
      overrun_burst(1);
      overrun_burst(2);
      overrun_burst(3);
    join
    drain();
    for (int q = 0; q < 4; q++) overrun_then_chain(q);
    axi_expect(ADDR_STATUS, 32'h0, 32'hF);
    overrun_order_case();
    fork
      held_log_case(0);
      held_log_case(1);
      held_log_case(2);
      held_log_case(3);
    join
    drain();
    third_bank_case();
    owed_overrun_case();
    late_overrun_case();
    fork
      owed_wrap_case(0);
      owed_wrap_case(1);
      owed_wrap_case(2);
      owed_wrap_case(3);
    join
    drain();
    check_bank_table();
    for (int r = 0; r < 4; r++) owed_order_round(r);
    for (int q = 0; q < 4; q++) second_log_case(q);
    drain();
    overrun_storm(1);
    check_bank_table();
    check_fuse_image();
  endtask

  // A long analysis, a bank that waits and three overruns, whose results
  // meet the start of the waiting bank's analysis.
  task automatic overrun_burst(int q);
    logic [33:0] records[$];
    bit stopped;
    configure(q, 4, 4, 14, 14);
    full_bank(27, 14, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    expect_busy(q, 120);
    model.overrun_expected[q] = 3;
    send_cells(q, 28, '{1, 2, 3}, '{1, 2, 3}, 1, 1);
    send_cells(q, 29, '{4, 5, 6}, '{4, 5, 6}, 1, 1);
    send_cells(q, 30, '{7}, '{7}, 1, 0);
    send_cells(q, 31, '{8}, '{8}, 1, 1);
    wait_done(q);
    if (model.overrun_expected[q] != 0) fail($sformatf("q%0d: overrun banks were not opened as planned", q));
    expect_result(q, 28, STATUS_REPAIRED, '{1, 2, 3});
    expect_result(q, 29, STATUS_OVERRUN);
    expect_result(q, 31, STATUS_OVERRUN);
    send_cells(q, 27, '{9, 10}, '{9, 11}, 1, 1);
    wait_done(q);
    configure(q, 4, 4, 4, 4);
  endtask

  // The waiting bank starts its analysis while an overrun result is sent,
  // and a bank closes in the freed log while that analysis runs. Quadrants
  // take turns, so that the polling sees each result early.
  task automatic overrun_then_chain(int q);
    logic [33:0] records[$];
    bit stopped;
    int stalls;
    configure(q, 4, 4, 14, 14);
    full_bank(20, 14, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    records.delete();
    chain_bank(21, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    model.overrun_expected[q] = 2;
    send_cells(q, 22, '{1}, '{2}, 1, 1);
    send_cells(q, 23, '{3}, '{4}, 1, 1);
    wait_for_log(q, 21, stalls);
    send_cells(q, 24, '{5, 6}, '{7, 7}, 1, 1);
    wait_done(q);
    if (model.overrun_expected[q] != 0) fail($sformatf("q%0d: overrun banks were not opened as planned", q));
    expect_result(q, 20, STATUS_REPAIRED, '{100, 101, 102, 103}, '{200, 201, 202, 203});
    expect_result(q, 21, STATUS_REPAIRED, '{400, 401, 402, 403}, '{200, 201, 202, 203});
    expect_result(q, 22, STATUS_OVERRUN);
    expect_result(q, 23, STATUS_OVERRUN);
    expect_result(q, 24, STATUS_REPAIRED, no_lines, '{7});
    configure(q, 4, 4, 4, 4);
  endtask

  // Three overrun banks close while bank 1 is analyzed and bank 2 waits.
  // Their results may come ahead of bank 1's, but bank 2's result must come
  // after bank 1's (interface page, section Whole banks). Bank 20 is then
  // tested again in the log that bank 1 freed, and its repair must be the
  // bank's last result. The bench reads BANKSTAT0 and BANKSTAT2 back to back,
  // and each read of BANKSTAT0 must show a state that the stated order passes
  // through.
  task automatic overrun_order_case();
    int          rows[$];
    int          cols[$];
    logic [31:0] data;
    logic [31:0] seen[$];
    bira_bank    tests[$];
    bit          retest_sent;
    int          retest_cycle;
    int          bank1;
    int          bank2;
    int          bank3;
    int          bank4;
    int          bank20;
    bit          repaired20;
    configure(0, 4, 4, 14, 14);
    fuse_ready_percent = 100;
    poll_hold = 1;
    retest_sent = 0;
    retest_cycle = 0;
    repaired20 = 0;

    // Bank 1, then bank 2 into the other log and three overrun banks
    for (int i = 0; i < 100; i++) begin
      rows.push_back(200 + i);
      cols.push_back(i);
    end
    send_cells(0, 1, rows, cols, 1, 1);
    send_cells(0, 2, '{7}, '{7}, 1, 1);
    model.overrun_expected[0] = 3;
    send_cells(0, 20, '{1}, '{1}, 1, 1);
    send_cells(0, 3, '{2}, '{2}, 1, 1);
    send_cells(0, 4, '{3}, '{3}, 1, 1);
    tests = model.closed[0];
    if (model.overrun_expected[0] != 0 || tests.size() != 5)
      fail("overrun order case: the banks were not opened as planned");

    fork
      begin
        // Both status words, read back to back until the retest's result is due
        for (int n = 0; n < 200 && (!retest_sent || cycle < retest_cycle + 240); n++) begin
          axi_read(ADDR_BANKSTAT, data);
          if (seen.size() == 0 || seen[seen.size() - 1] != data) seen.push_back(data);
          bank1 = int'(data[7:4]);
          bank2 = int'(data[11:8]);
          bank3 = int'(data[15:12]);
          bank4 = int'(data[19:16]);
          if (bank2 == STATUS_REPAIRED && bank1 != STATUS_UNREPAIRABLE)
            fail($sformatf("overrun order case: BANKSTAT0 %08h shows bank 2 repaired ahead of bank 1's result", data));
          if (!(bank3 inside {STATUS_IN_TEST, STATUS_OVERRUN}) || !(bank4 inside {STATUS_IN_TEST, STATUS_OVERRUN}))
            fail($sformatf("overrun order case: BANKSTAT0 %08h shows an overrun bank with another status", data));
          if (bank1 != STATUS_IN_TEST && model.closed[0].size() > 0 && model.closed[0][0] == tests[0])
            model.observed_final(0, model.closed[0].pop_front());
          axi_read(ADDR_BANKSTAT + 12'(4 * 2), data);
          bank20 = int'(data[19:16]);
          if (bank20 == STATUS_REPAIRED) repaired20 = 1;
          if (repaired20 && bank20 == STATUS_OVERRUN)
            fail("overrun order case: bank 20 shows overrun after its retest's repair");
        end
      end
      begin
        // The retest, 10 cycles after bank 1 shows its final status
        for (int waited = 0; model.closed[0].size() > 0 && model.closed[0][0] == tests[0]; waited++) begin
          if (waited > 3000) begin
            fail("overrun order case: bank 1 shows no final status");
            break;
          end
          @(posedge clk);
        end
        idle(10);
        send_cells(0, 20, '{9}, '{9}, 1, 1);
        retest_cycle = cycle;
        retest_sent = 1;
      end
    join

    begin
      string text;
      text = "";
      foreach (seen[i]) text = {text, $sformatf(" %08h", seen[i])};
      $display("bira_tb: overrun order case: BANKSTAT0 seen%s", text);
    end
    if (seen.find_first_index(x) with (x[11:8] == STATUS_REPAIRED) .size() == 0)
      fail("overrun order case: no read showed bank 2 repaired");

    // Final state
    wait_engines_idle(4'h1);
    idle(64);
    axi_expect(ADDR_BANKSTAT, 32'h0005_5230, 32'h000F_FFF0);
    axi_expect(ADDR_BANKSTAT + 12'(4 * 2), 32'h0002_0000, 32'h000F_0000);
    axi_expect(ADDR_STORE + 12'(4 * (4 * 20)), 32'h0000_01A2);
    axi_expect(ADDR_STORE + 12'(4 * (4 * 20 + 1)), 32'h0000_0009);
    while (model.closed[0].size() > 0) model.observed_final(0, model.closed[0].pop_front());
    expect_result(0, 2, STATUS_REPAIRED, '{7});
    expect_result(0, 3, STATUS_OVERRUN);
    expect_result(0, 4, STATUS_OVERRUN);
    expect_result(0, 20, STATUS_REPAIRED, '{9});
    poll_hold = 0;
    fuse_ready_percent = 70;
    configure(0, 4, 4, 4, 4);
  endtask

  // OWED OVERRUN RESULTS AHEAD OF A WAITING BANK
  // The same 84 records go to all four quadrants in the same cycles. Bank 0
  // has 53 fails, and each pass of its must-repair reduction marks one more
  // line until it is unrepairable: row 100 (14 fails), row 200 (4), row 300
  // (3), row 400 (2), column 10 (4), column 20 (3), column 30 (2), column 40
  // (1) and 20 isolated fails. Bank 1, one fail, closes next and waits in the
  // other log, and banks 2 to 31, one fail each, are all overrun and close
  // while bank 0 is analyzed, so every engine owes 30 overrun results with all
  // four engines sending. The only AXI traffic is BANKSTAT<4q>, read for each
  // quadrant in turn until bank 1 shows its final status everywhere, then the
  // other words of each quadrant until every bank does. Each bank's latency
  // to the first read that shows its final status is held to the bound and
  // feeds the figures. Banks 8 to 31 are first read in the second round, so
  // their latencies can read later than their results were stored.
  task automatic owed_overrun_case();
    logic [33:0] records[$];
    logic [31:0] data;
    bira_bank    tests[4][$];
    int          seen[4][32];
    int          first_word;
    int          remaining;
    int          index;
    int          status;
    int          waited;
    bit          stopped;
    wait_engines_idle();
    idle(64);
    poll_hold = 1;
    fuse_ready_percent = 100;
    for (int q = 0; q < 4; q++) configure(q, 4, 4, 14, 14);
    idle(4);
    for (int c = 101; c <= 114; c++) records.push_back(make_record(0, 100, c, 0, 1, 0));
    for (int c = 121; c <= 124; c++) records.push_back(make_record(0, 200, c, 0, 1, 0));
    for (int c = 141; c <= 143; c++) records.push_back(make_record(0, 300, c, 0, 1, 0));
    for (int c = 161; c <= 162; c++) records.push_back(make_record(0, 400, c, 0, 1, 0));
    for (int r = 501; r <= 504; r++) records.push_back(make_record(0, r, 10, 0, 1, 0));
    for (int r = 511; r <= 513; r++) records.push_back(make_record(0, r, 20, 0, 1, 0));
    for (int r = 521; r <= 522; r++) records.push_back(make_record(0, r, 30, 0, 1, 0));
    records.push_back(make_record(0, 531, 40, 0, 1, 0));
    for (int i = 0; i < 20; i++) records.push_back(make_record(0, 600 + i, 180 + i, 0, 1, i == 19));
    records.push_back(make_record(1, 5, 9, 0, 1, 1));
    for (int b = 2; b < 32; b++) records.push_back(make_record(b, 100 + b, 50 + b, 0, 1, 1));
    for (int q = 0; q < 4; q++) model.overrun_expected[q] = 30;
    fork
      stream_bank(0, records, 0, 0, stream_rng[0], stopped);
      stream_bank(1, records, 0, 0, stream_rng[1], stopped);
      stream_bank(2, records, 0, 0, stream_rng[2], stopped);
      stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    join
    for (int q = 0; q < 4; q++) begin
      tests[q] = model.closed[q];
      if (model.overrun_expected[q] != 0 || tests[q].size() != 32)
        fail($sformatf("owed overrun case: q%0d banks not opened as planned", q));
      for (int b = 0; b < 32; b++) seen[q][b] = -1;
    end

    // BANKSTAT<4q> in turn until bank 1 is final in every quadrant, then
    // the other words in turn until every bank is
    for (first_word = 1; first_word >= 0; first_word--) begin
      for (waited = 0; waited < 4000; waited++) begin
        remaining = 0;
        for (int q = 0; q < 4; q++) begin
          for (int w = first_word ? 0 : 1; w < (first_word ? 1 : 4); w++) begin
            axi_read(ADDR_BANKSTAT + 12'(4 * (4 * q + w)), data);
            for (int k = 0; k < 8; k++) begin
              status = int'(data[4 * k +: 4]);
              if (status != STATUS_IN_TEST && seen[q][8 * w + k] < 0)
                seen[q][8 * w + k] = read_response_cycle;
            end
          end
          if (first_word) remaining += (seen[q][1] < 0);
          else for (int b = 0; b < 32; b++) remaining += (seen[q][b] < 0);
        end
        if (remaining == 0) break;
      end
      if (remaining != 0) fail($sformatf("owed overrun case: %0d banks never showed a final status", remaining));
    end

    for (int q = 0; q < 4; q++) begin
      if (tests[q].size() != 32) continue;
      for (int b = 0; b < 32; b++) begin
        if (seen[q][b] >= 0) judge_latency(q, tests[q][b], seen[q][b] - tests[q][b].close_cycle);
      end
      $display("bira_tb: owed overrun case q%0d: bank 0 final %0d cycles after its close, bank 1 %0d, last overrun bank %0d",
               q, tests[q][0].latency, tests[q][1].latency, tests[q][31].latency);
      while (model.closed[q].size() > 0) model.observed_final(q, model.closed[q].pop_front());
      expect_result(q, 0, STATUS_UNREPAIRABLE);
      expect_result(q, 1, STATUS_REPAIRED, '{5});
      for (int b = 2; b < 32; b++) expect_result(q, b, STATUS_OVERRUN);
      for (int word = 0; word < 4; word++)
        axi_expect(ADDR_STORE + 12'(4 * (4 * (32 * q + 1) + word)), store_word(model.stored[32 * q + 1], word));
    end
    check_bank_table();
    poll_hold = 0;
    fuse_ready_percent = 70;
    for (int q = 0; q < 4; q++) configure(q, 4, 4, 4, 4);
  endtask

  // OVERRUN BANKS LATE IN LONG ANALYSES
  // A one-fail bank 19 goes first in every quadrant, so that the case starts
  // as after reset, with an analysis result as each engine's last result.
  // Then the same records go to all four quadrants in the same cycles,
  // counted from 1. Banks 0 and 1 (cycles 1 to 91 and 92 to 182) are
  // eight-pass banks of 91 fails each (eight_pass_bank above), and bank 1
  // waits in the other log. Banks 2 to 9 (cycles 863 to 870, one fail each)
  // find both logs taken and are overrun about 150 cycles before bank 0's
  // analysis ends. Bank 0 is read until it shows its final status; bank 10
  // (one fail, cycle 1,333) then takes bank 0's freed log and waits behind
  // bank 1, and banks 11 to 18 (cycles 2,013 to 2,020, one fail each) close
  // near the end of bank 1's analysis. Whether they find a log depends on how
  // far bank 1's and bank 10's analyses have come, so the bench reads which
  // of them were overrun. Bank 1 is then read in every quadrant in turn
  // until it shows its final status, then every bank once all have closed.
  // Each bank's latency to the first read that shows its final status is
  // held to the bound and feeds the figures; banks 8 to 18 are first read in
  // that last round, so their latencies can read later than their results
  // were stored. The result latency check bound into each engine times
  // every bank exactly.
  task automatic late_overrun_case();
    logic [33:0] records[$];
    int          gaps[$];
    int          at[$];
    int          close_at[19];
    int          seen[4][19];
    int          final_status[4][19];
    bira_bank    tests[4][$];
    logic [31:0] data;
    int          start;
    int          read_start;
    int          status;
    int          remaining;
    int          previous;
    bit          streamed;
    bit          stopped;
    for (int q = 0; q < 4; q++) configure(q, 4, 4, 14, 14);
    records.push_back(make_record(19, 9, 9, 0, 1, 1));
    fork
      stream_bank(0, records, 0, 0, stream_rng[0], stopped);
      stream_bank(1, records, 0, 0, stream_rng[1], stopped);
      stream_bank(2, records, 0, 0, stream_rng[2], stopped);
      stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    join
    drain();
    wait_engines_idle();
    idle(64);
    poll_hold = 1;
    fuse_ready_percent = 100;
    records.delete();
    eight_pass_bank(0, records);
    eight_pass_bank(1, records);
    for (int i = 1; i <= 182; i++) at.push_back(i);
    for (int b = 2; b <= 9; b++) begin
      records.push_back(make_record(b, 100 + b, 50 + b, 0, 1, 1));
      at.push_back(861 + b);
    end
    records.push_back(make_record(10, 7, 7, 0, 1, 1));
    at.push_back(1333);
    for (int b = 11; b <= 18; b++) begin
      records.push_back(make_record(b, 100 + b, 50 + b, 0, 1, 1));
      at.push_back(2002 + b);
    end
    previous = 0;
    foreach (at[i]) begin
      gaps.push_back(at[i] - previous - 1);
      previous = at[i];
    end
    close_at[0] = 91;
    close_at[1] = 182;
    for (int b = 2; b <= 9; b++) close_at[b] = 861 + b;
    close_at[10] = 1333;
    for (int b = 11; b <= 18; b++) close_at[b] = 2002 + b;
    for (int q = 0; q < 4; q++) begin
      model.overrun_expected[q] = 8;
      model.overrun_possible[q] = 9;
      for (int b = 0; b < 19; b++) begin
        seen[q][b] = -1;
        final_status[q][b] = STATUS_IN_TEST;
      end
    end
    // The first record is sent in the cycle after start, cycle 1
    start = cycle;
    streamed = 0;
    fork
      begin
        fork
          replay_stream(0, records, gaps);
          replay_stream(1, records, gaps);
          replay_stream(2, records, gaps);
          replay_stream(3, records, gaps);
        join
        streamed = 1;
      end
      begin
        // Bank 0 in every quadrant until it is final, then bank 1, then,
        // once every bank has closed, every bank
        for (int phase = 0; phase < 3; phase++) begin
          if (phase == 0) idle(100);
          if (phase == 2) wait (streamed);
          for (int n = 0; n < 4000; n++) begin
            remaining = 0;
            for (int q = 0; q < 4; q++) begin
              for (int w = 0; w < (phase == 2 ? 3 : 1); w++) begin
                read_start = cycle - start;
                axi_read(ADDR_BANKSTAT + 12'(4 * (4 * q + w)), data);
                for (int k = 0; k < 8; k++) begin
                  int b;
                  b = 8 * w + k;
                  if (b > 18 || read_start <= close_at[b] + 4) continue;
                  status = int'(data[4 * k +: 4]);
                  if (status != STATUS_IN_TEST && seen[q][b] < 0) begin
                    seen[q][b] = read_response_cycle;
                    final_status[q][b] = status;
                  end
                end
              end
              if (phase < 2) remaining += (seen[q][phase] < 0);
              else for (int b = 0; b < 19; b++) remaining += (seen[q][b] < 0);
            end
            if (remaining == 0) break;
          end
          if (remaining != 0) fail($sformatf("late overrun case: %0d banks never showed a final status", remaining));
        end
      end
    join

    for (int q = 0; q < 4; q++) begin
      tests[q] = model.closed[q];
      if (tests[q].size() != 19 || model.overrun_expected[q] != 0) begin
        fail($sformatf("late overrun case: q%0d banks not opened as planned", q));
        continue;
      end
      for (int b = 0; b < 19; b++) begin
        if (tests[q][b].overrun_unknown) begin
          tests[q][b].overrun = final_status[q][b] == STATUS_OVERRUN;
          tests[q][b].overrun_unknown = 0;
        end
        if (seen[q][b] >= 0) judge_latency(q, tests[q][b], seen[q][b] - tests[q][b].close_cycle);
      end
      $display("bira_tb: late overrun case q%0d: bank 0 final %0d cycles after its close, bank 1 %0d, bank 10 %0d",
               q, tests[q][0].latency, tests[q][1].latency, tests[q][10].latency);
      while (model.closed[q].size() > 0) model.observed_final(q, model.closed[q].pop_front());
      expect_result(q, 0, STATUS_UNREPAIRABLE);
      expect_result(q, 1, STATUS_UNREPAIRABLE);
      for (int b = 2; b <= 9; b++) expect_result(q, b, STATUS_OVERRUN);
      expect_result(q, 10, STATUS_REPAIRED, '{7});
      model.overrun_possible[q] = 0;
    end
    check_bank_table();
    poll_hold = 0;
    fuse_ready_percent = 70;
    for (int q = 0; q < 4; q++) configure(q, 4, 4, 4, 4);
  endtask

  // A THIRD BANK BEHIND TWO
  // All four quadrants at once: bank 1 (one fail) closes, and its
  // must-repair pass ends while bank 2 (30 isolated fails) still streams, so
  // bank 1's log is freed. Bank 3 (one fail) opens in the cycle after bank
  // 2's last record, while bank 1 is still analyzed and bank 2 waits: it
  // must be overrun, not wait behind two analyses (interface page, section
  // Timing of the analysis).
  task automatic third_bank_case();
    logic [33:0] records[$];
    bit          stopped;
    for (int q = 0; q < 4; q++) configure(q, 4, 4, 14, 14);
    records.push_back(make_record(1, 5, 5, 0, 1, 1));
    for (int i = 0; i < 30; i++) records.push_back(make_record(2, 100 + i, 10 + i, 0, 1, i == 29));
    records.push_back(make_record(3, 7, 7, 0, 1, 1));
    for (int q = 0; q < 4; q++) model.overrun_expected[q] = 1;
    fork
      stream_bank(0, records, 0, 0, stream_rng[0], stopped);
      stream_bank(1, records, 0, 0, stream_rng[1], stopped);
      stream_bank(2, records, 0, 0, stream_rng[2], stopped);
      stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    join
    drain();
    for (int q = 0; q < 4; q++) begin
      if (model.overrun_expected[q] != 0) fail($sformatf("q%0d: third bank case not opened as planned", q));
      expect_result(q, 1, STATUS_REPAIRED, '{5});
      expect_result(q, 2, STATUS_UNREPAIRABLE);
      expect_result(q, 3, STATUS_OVERRUN);
      configure(q, 4, 4, 4, 4);
    end
  endtask

  // A LOG HELD FOR THE WAITING BANK
  // Bank 3 (68 fails, four in each of 17 rows and columns) has a single
  // must-repair pass and then a matching, and bank 4 waits in the other log.
  // Bank 5 opens 115 edges after bank 4's record, after bank 3's pass has
  // ended (about 90 edges after its close) but before its result is sent
  // (about 145): bank 3 is still analyzed and bank 4 waits, so bank 5 is
  // overrun instead of waiting behind two analyses (interface page, section
  // Timing of the analysis). The edges follow the design's latencies.
  task automatic held_log_case(int q);
    logic [33:0] records[$];
    bit stopped;
    configure(q, 4, 4, 14, 14);
    for (int i = 0; i < 17; i++)
      for (int k = 0; k < 4; k++) records.push_back(make_record(3, 100 + i, 10 + (i + k * 3) % 17, 0, 1, 0));
    records[records.size() - 1][0] = 1'b1;
    records.push_back(make_record(4, 5, 9, 0, 1, 1));
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    idle(114);
    model.overrun_expected[q] = 1;
    send(q, make_record(5, 6, 9, 0, 1, 1));
    wait_done(q);
    if (model.overrun_expected[q] != 0) fail($sformatf("q%0d: held log case not opened as planned", q));
    expect_result(q, 3, STATUS_UNREPAIRABLE);
    expect_result(q, 4, STATUS_REPAIRED, '{5});
    expect_result(q, 5, STATUS_OVERRUN);
    configure(q, 4, 4, 4, 4);
  endtask

  // OWED BANKS BELOW THE ROUND-ROBIN POINTER
  // Bank 10 (120 fails) is analyzed and bank 11 waits. Overrun bank 19 is
  // sent at once, which moves the round robin past it, and overrun bank 5
  // closes 20 edges later, below the pointer, so the pick must wrap to it.
  // Bank 0 must keep the status that it had: a pick that fails to wrap
  // would send an overrun result for a bank number that nobody tested.
  task automatic owed_wrap_case(int q);
    logic [33:0] records[$];
    bit stopped;
    configure(q, 4, 4, 14, 14);
    full_bank(10, 14, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    model.overrun_expected[q] = 2;
    send_cells(q, 11, '{3}, '{4}, 1, 1);
    send_cells(q, 19, '{5}, '{6}, 1, 1);
    idle(20);
    send_cells(q, 5, '{7}, '{8}, 1, 1);
    wait_done(q);
    if (model.overrun_expected[q] != 0) fail($sformatf("q%0d: owed wrap case not opened as planned", q));
    expect_result(q, 10, STATUS_REPAIRED, '{100, 101, 102, 103}, '{200, 201, 202, 203});
    expect_result(q, 19, STATUS_OVERRUN);
    expect_result(q, 5, STATUS_OVERRUN);
    configure(q, 4, 4, 4, 4);
  endtask

  // ROUND-ROBIN ORDER OF OWED BANKS
  // All four quadrants: bank 10 (120 fails) is analyzed and bank 11 waits.
  // Overrun bank 27 is sent at once, which moves the round robin past 27,
  // and overrun banks 23 and 3 close while its result is sent, so both are
  // owed below the pointer. The pick wraps to the lowest: bank 3's result
  // must come before bank 23's (interface page, section Whole banks). With
  // all four engines sending, the two results come up to about 48 cycles
  // apart. The bench reads quadrant r's words of banks 0 to 7 and 16 to 23
  // in turn, back to back, about 13 cycles a read: bank 23 read overrun
  // before bank 3 read in test is the wrong order, and bank 3 read overrun
  // before bank 23 read in test must be seen once. Each quadrant is read in
  // a round of its own.
  task automatic owed_order_round(int r);
    logic [33:0] records[$];
    logic [31:0] first;
    logic [31:0] low;
    logic [31:0] last;
    bit          stopped;
    bit          between;
    wait_engines_idle();
    idle(64);
    poll_hold = 1;
    for (int q = 0; q < 4; q++) configure(q, 4, 4, 14, 14);
    idle(4);
    full_bank(10, 14, records);
    records.push_back(make_record(11, 3, 4, 0, 1, 1));
    records.push_back(make_record(27, 5, 6, 0, 1, 1));
    for (int q = 0; q < 4; q++) model.overrun_expected[q] = 3;
    fork
      stream_bank(0, records, 0, 0, stream_rng[0], stopped);
      stream_bank(1, records, 0, 0, stream_rng[1], stopped);
      stream_bank(2, records, 0, 0, stream_rng[2], stopped);
      stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    join
    idle(8);
    records.delete();
    records.push_back(make_record(23, 7, 8, 0, 1, 1));
    records.push_back(make_record(3, 9, 10, 0, 1, 1));
    fork
      stream_bank(0, records, 0, 0, stream_rng[0], stopped);
      stream_bank(1, records, 0, 0, stream_rng[1], stopped);
      stream_bank(2, records, 0, 0, stream_rng[2], stopped);
      stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    join
    between = 0;
    last = '0;
    for (int n = 0; n < 90; n++) begin
      first = last;
      axi_read(ADDR_BANKSTAT + 12'(4 * (4 * r)), low);
      axi_read(ADDR_BANKSTAT + 12'(4 * (4 * r + 2)), last);
      if (n > 0 && first[31:28] == 4'(STATUS_OVERRUN) && low[15:12] == 4'(STATUS_IN_TEST))
        fail($sformatf("owed order round %0d: bank 23's overrun result was stored ahead of bank 3's", r));
      if (low[15:12] == 4'(STATUS_OVERRUN) && last[31:28] == 4'(STATUS_IN_TEST)) between = 1;
      if (low[15:12] == 4'(STATUS_OVERRUN) && last[31:28] == 4'(STATUS_OVERRUN)) break;
    end
    if (!between) fail($sformatf("owed order round %0d: no reads showed bank 3's result alone", r));
    poll_hold = 0;
    drain();
    for (int q = 0; q < 4; q++) begin
      expect_result(q, 27, STATUS_OVERRUN);
      expect_result(q, 23, STATUS_OVERRUN);
      expect_result(q, 3, STATUS_OVERRUN);
      configure(q, 4, 4, 4, 4);
    end
  endtask

  // THE SECOND LOG UNDER ANALYSIS
  // Bank 12 (one fail) takes log 0 and bank 13 (120 fails) log 1. Bank 12's
  // log is freed at once, and bank 13's analysis starts with log 0 free.
  // Bank 14 (one fail) opens at least 20 edges after bank 13's last record,
  // once bank 12 has shown its final status, and waits in log 0, and bank 15
  // must then be overrun: log 1 stays taken while its analysis reads it.
  // Quadrants take turns, so that the polling sees bank 12 early.
  task automatic second_log_case(int q);
    logic [33:0] records[$];
    bit stopped;
    int stalls;
    configure(q, 4, 4, 14, 14);
    records.push_back(make_record(12, 9, 9, 0, 1, 1));
    full_bank(13, 14, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    idle(20);
    wait_for_log(q, 13, stalls);
    model.overrun_expected[q] = 1;
    send_cells(q, 14, '{3}, '{4}, 1, 1);
    send_cells(q, 15, '{5}, '{6}, 1, 1);
    wait_done(q);
    if (model.overrun_expected[q] != 0) fail($sformatf("q%0d: second log case not opened as planned", q));
    expect_result(q, 13, STATUS_REPAIRED, '{100, 101, 102, 103}, '{200, 201, 202, 203});
    expect_result(q, 14, STATUS_REPAIRED, '{3});
    expect_result(q, 15, STATUS_OVERRUN);
    configure(q, 4, 4, 4, 4);
  endtask

  // OVERRUN STORM
  // One-record banks in every cycle on all four quadrants, bank numbers in
  // turn, for STORM_BANKS cycles: every engine owes results for nearly all 32
  // bank numbers, over and over, while short analyses (aborted at spares 0,
  // repaired at spares 1) keep asking for the result port. The overrun run
  // takes spares 1, whose repaired analyses gave the longer overrun wait. The latency check
  // bound into each engine (tb/bira_latency_check.sv) times every bank that
  // closes; over AXI the bench can only hold each bank's final status to its
  // last test: aborted or repaired if that test had a log, overrun if not.
  localparam int STORM_BANKS = 1000;

  task automatic overrun_storm(int spares);
    logic [33:0] records[$];
    logic [31:0] data;
    bit          stopped;
    int          status;
    int          logged;
    wait_engines_idle();
    idle(64);
    for (int q = 0; q < 4; q++) begin
      configure(q, spares, spares, 4, 4);
      model.unpolled[q] = 1;
    end
    idle(4);
    for (int i = 0; i < STORM_BANKS; i++) records.push_back(make_record(i % 32, 10 + i % 7, 20 + i % 5, 0, 1, 1));
    fork
      stream_bank(0, records, 0, 0, stream_rng[0], stopped);
      stream_bank(1, records, 0, 0, stream_rng[1], stopped);
      stream_bank(2, records, 0, 0, stream_rng[2], stopped);
      stream_bank(3, records, 0, 0, stream_rng[3], stopped);
    join
    // The owed results of all four engines take up to 37 slots of 48 cycles
    wait_engines_idle(4'hF, 400);
    idle(64);
    logged = spares == 0 ? STATUS_ABORTED : STATUS_REPAIRED;
    for (int i = 0; i < 16; i++) begin
      axi_read(ADDR_BANKSTAT + 12'(4 * i), data);
      for (int k = 0; k < 8; k++) begin
        status = int'(data[4 * k +: 4]);
        if (status != logged && status != STATUS_OVERRUN)
          fail($sformatf("overrun storm: q%0d bank %0d ends with status %0d", (8 * i + k) / 32, (8 * i + k) % 32, status));
        // The model cannot tell which tests had a log, so it takes the
        // status read; a logged test's result is the model's own.
        if (status == STATUS_OVERRUN) begin
          model.status[8 * i + k] = STATUS_OVERRUN;
          model.stored[8 * i + k].status = STATUS_OVERRUN;
          model.stored[8 * i + k].rows.delete();
          model.stored[8 * i + k].cols.delete();
        end
      end
    end
    $display("bira_tb: overrun storm at spares %0d, %0d one-record banks in each quadrant", spares, STORM_BANKS);
    for (int q = 0; q < 4; q++) model.unpolled[q] = 0;
    check_bank_table();
    for (int q = 0; q < 4; q++) configure(q, 4, 4, 4, 4);
  endtask

  // RANDOM TRAFFIC

  task automatic random_stream(int q, int banks, bit config_writes, int gap_percent);
    bira_random local_rng;
    logic [33:0] records[$];
    int bank;
    int previous;
    int close_mode;
    int stalls;
    bit stopped;
    bit previous_open;
    logic [15:0] value;
    logic [31:0] data;
    local_rng = stream_rng[q];
    bank = local_rng.range(0, 31);
    previous = -1;
    previous_open = 0;
    for (int n = 0; n < banks; n++) begin
      bank = (bank + local_rng.range(1, 5)) % 32;
      records.delete();
      random_bank(local_rng, bank, local_rng.range(0, 7), records);
      if (records.size() == 0) records.push_back(make_record(bank, local_rng.range(0, 1023), 0, 0, 0, 0));
      close_mode = (n == banks - 1) ? local_rng.range(0, 1) : local_rng.range(0, 2);
      if (close_mode == 0) records[records.size() - 1][0] = 1'b1;
      if (close_mode == 1) records.push_back(make_record(bank, local_rng.range(0, 1023), local_rng.range(0, 255), 0, 0, 1));
      if (local_rng.chance(10)) records.insert(local_rng.range(0, records.size() - 1), make_record(bank, 0, 0, 5, 0, 0));

      // Configuration between banks
      if (config_writes && !previous_open && local_rng.chance(25)) begin
        idle(10);
        value = pack_qcfg(local_rng.range(0, 4), local_rng.range(0, 4), local_rng.range(0, 15), local_rng.range(0, 15));
        axi_write(ADDR_QCFG + 12'(4 * q), 32'(value), 4'hF, qcfg_legal(value) ? RESP_OKAY : RESP_SLVERR);
        idle(10);
      end

      // Bank state, read while the stream is quiet
      if (config_writes && !previous_open && previous >= 0 && local_rng.chance(20)) begin
        idle(12);
        axi_expect(ADDR_QSTATE + 12'(4 * q), 32'(previous), 32'h11F);
      end

      wait_for_log(q, previous, stalls);
      stream_bank(q, records, 1, gap_percent, local_rng, stopped);
      previous = bank;
      previous_open = (close_mode == 2) && !stopped;
    end
  endtask

  task automatic test_random();
    fork
      random_stream(0, 16, 1, 10);
      random_stream(1, 16, 1, 0);
      random_stream(2, 16, 1, 30);
      random_stream(3, 16, 1, 5);
    join
    drain();
    axi_expect(ADDR_STATUS, 32'h0, 32'hF);
    check_bank_table();
    check_fuse_image();
  endtask

  // FUSE IMAGE

  task automatic full_banks(int q);
    logic [33:0] records[$];
    int stalls;
    bit stopped;
    for (int bank = 0; bank < 17; bank++) begin
      records.delete();
      full_bank(bank, 4, records);
      wait_for_log(q, bank - 1, stalls);
      stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    end
  endtask

  task automatic test_fuse();
    logic [31:0] data;
    bit overflow;
    store_checks = 0;
    fork
      full_banks(0);
      full_banks(1);
      full_banks(2);
      full_banks(3);
    join
    drain();

    // Overflowing image, with the programmer stalled at first and a second start while busy
    model.fuse_image(fuse_expected, overflow);
    if (!overflow) fail("the fuse test does not overflow the image");
    fuse_index = 0;
    fuse_end_cycle = -1;
    fuse_ready_percent = 0;
    fuse_active = 1;
    axi_write(ADDR_FUSE_CTRL, 32'h1);
    idle(60);
    axi_read(ADDR_FUSE_STATUS, data);
    if (data[1:0] !== 2'b01) fail($sformatf("FUSE_STATUS %08h while the programmer stalls", data));
    axi_write(ADDR_FUSE_CTRL, 32'h1);
    fuse_ready_percent = 60;
    for (int waited = 0; fuse_active && waited < 4000; waited++) idle(1);
    if (fuse_active) fail("image not finished");
    idle(20);
    axi_expect(ADDR_FUSE_STATUS, {7'b0, 9'd511, 13'b0, 3'b110});
    if (fuse_valid === 1'b1) fail("a start while busy began another image");

    // Again at full speed, with a later bank in analysis and another open
    overflow_with_activity();
    check_bank_table();

    collision_cases();
    overrun_after_waiting_case();
  endtask

  // AN OVERFLOW STOP WITH LATER BANKS IN TEST
  // The image overflows in bank 12 of quadrant 3. Bank 16 of that quadrant
  // is tested again just before the start, so that its analysis runs as the
  // formatter starts, and bank 20 opens and stays open until the end word has
  // been taken. The formatter never reaches either bank, and the interface
  // page (section Whole banks) sets incomplete for the activity all the
  // same: the image is the first 511 lines of the table, cut short, with
  // overflow and incomplete in FUSE_STATUS and bit 29 of the end word set.
  task automatic overflow_with_activity();
    logic [33:0] records[$];
    logic [31:0] image[$];
    logic [31:0] expected[$];
    logic [31:0] status;
    int run_cycles;
    bit overflow;
    bit stopped;
    bit running;
    int quadrant_of[$];
    int bank_of[$];
    poll_hold = 1;
    full_bank(16, 4, records);
    running = 1;
    fork
      begin
        stream_bank(3, records, 0, 0, stream_rng[3], stopped);
        send(3, make_record(20, 7, 7, 0, 1, 0));
        wait (!running);
        idle(2);
        send(3, make_record(20, 8, 8, 0, 1, 1));
      end
      begin
        // The bank's 40 records close it at edge 40, and its analysis
        // reads them at least once, so it still runs when the start is taken.
        idle(42);
        capture_image(image, run_cycles, status, 0, 6000);
        running = 0;
      end
    join
    model.activity = 1;
    model.fuse_image(expected, overflow);
    model.activity = 0;
    if (!overflow) fail("the overflow run with later banks in test does not overflow");
    if (model.status[3 * 32 + 16] != STATUS_IN_TEST || model.status[3 * 32 + 20] != STATUS_IN_TEST)
      fail("the overflow run's later banks are not in test at its end");
    for (int k = 0; k < 13; k++) begin
      quadrant_of.push_back(3);
      bank_of.push_back(k);
    end
    compare_image("overflow run with later banks in test", image, expected, quadrant_of, bank_of);
    if (image.size() != 512 || image[511] !== fuse_end_word(511, 1))
      fail($sformatf("overflow run with later banks in test: end word %08h after %0d words",
                     image.size() > 0 ? image[image.size() - 1] : 32'hx, image.size()));
    if (status !== {7'b0, 9'd511, 12'b0, 4'b1110})
      fail($sformatf("FUSE_STATUS %08h after the overflow run with later banks in test", status));
    // The two banks' results, read once the engine is idle, since the held
    // polls would count the run in their latency.
    while (running || model.open[3]) @(posedge clk);
    wait_engines_idle(4'h8);
    idle(64);
    while (model.closed[3].size() > 0) model.observed_final(3, model.closed[3].pop_front());
    for (int bank = 16; bank <= 20; bank += 4)
      for (int word = 0; word < 4; word++)
        axi_expect(ADDR_STORE + 12'(4 * (4 * (96 + bank) + word)), store_word(model.stored[96 + bank], word));
    poll_hold = 0;
  endtask

  // AN OVERRUN TEST AFTER A WAITING TEST OF ITS BANK
  // Three tests of bank 16 of quadrant 0: the first is analyzed, the second
  // waits in the other log and the third opens while both logs are taken, so
  // it is overrun. Its bare end marker closes it at once, while the first
  // analysis runs. The interface page (section Whole banks) sends a bank's
  // results in the order of its tests, and the second test's result is sent
  // as the third's overrun result. The store therefore receives the first
  // repair and then the overrun result, and the bank must end overrun, with
  // no other status shown after the overrun status.
  task automatic overrun_after_waiting_case();
    logic [33:0] records[$];
    logic [31:0] data;
    bit          stopped;
    bit          streaming;
    bira_bank    tests[$];
    result_t     outcome;
    int          seen[$];
    int          status;
    pulse_rst(4);
    idle(10);
    poll_hold = 1;
    heavy_first_repair(16, records);
    second_repair(16, records);
    records.push_back(make_record(16, 0, 0, 0, 0, 1));
    model.overrun_expected[0] = 1;
    streaming = 1;
    fork
      begin
        stream_bank(0, records, 0, 0, stream_rng[0], stopped);
        streaming = 0;
      end
      begin
        // The bank's status word, read back to back until it reads overrun
        while (streaming) @(posedge clk);
        for (int n = 0; n < 60; n++) begin
          axi_read(ADDR_BANKSTAT + 12'(4 * 2), data);
          status = int'(data[3:0]);
          if (seen.size() == 0 || seen[seen.size() - 1] != status) seen.push_back(status);
          if (status == STATUS_OVERRUN) break;
        end
      end
    join
    wait_engines_idle(4'h1);
    idle(64);
    axi_read(ADDR_BANKSTAT + 12'(4 * 2), data);
    status = int'(data[3:0]);
    if (seen[seen.size() - 1] != status) seen.push_back(status);

    tests = model.closed[0];
    if (tests.size() != 3 || !tests[2].overrun || tests[2].waiting_same != tests[1]) begin
      fail("overrun after waiting case: the bench model does not hold the three tests as planned");
      return;
    end
    while (model.closed[0].size() > 0) model.observed_final(0, model.closed[0].pop_front());
    outcome = tests[2].result();
    begin
      string text;
      text = "";
      foreach (seen[i]) text = {text, $sformatf(" %0d", seen[i])};
      $display("bira_tb: overrun after waiting case: statuses seen%s", text);
    end
    if (status != STATUS_OVERRUN)
      fail($sformatf("overrun after waiting case: final status %0d, the overrun test's is %0d", status, STATUS_OVERRUN));
    if (seen.find_first_index(x) with (x == STATUS_OVERRUN) .size() == 0)
      fail("overrun after waiting case: the polls never showed the overrun status");
    foreach (seen[i]) begin
      if (seen[i] == STATUS_OVERRUN && i + 1 < seen.size())
        fail($sformatf("overrun after waiting case: status %0d shown after the overrun result", seen[i + 1]));
    end
    model.status[16] = outcome.status;
    model.stored[16] = outcome;
    for (int word = 0; word < 4; word++) axi_expect(ADDR_STORE + 12'(4 * (4 * 16 + word)), store_word(outcome, word));
    check_bank_table();
    check_fuse_image(100);
    poll_hold = 0;
  endtask

  // RELEASE 1.1 COLLISIONS
  // Two repairs of five lines each whose four store words all differ, so
  // that a bank read partly from each result shows in its lines.
  localparam int CASE_NONE    = 0;
  localparam int CASE_FIRST   = 1;     // the first result alone, stored before the formatter starts
  localparam int CASE_COLLIDE = 2;     // a result of the bank, then the next one while the formatter reads it
  localparam int CASE_OVERRUN = 3;     // an analyzed result of the bank, then its overrun result
  localparam int CASE_RETEST  = 4;     // a retest opens just before the formatter reaches the bank
  localparam int CASE_TWO     = 5;     // two collisions in one visit: an analyzed result, then an overrun one
  localparam int START_EDGE   = 160;
  localparam int TWO_LEAD     = 26;    // two collisions: first record, edges after the round's base
  localparam int TWO_CLOSE    = 152;   // two collisions: the overrun test's last record, edges after the first

  function automatic void first_repair(int bank, ref logic [33:0] records[$]);
    int rows[$] = '{300, 301, 302, 303, 304, 305};
    int cols[$] = '{10, 11, 12, 13, 40, 40};
    foreach (rows[i]) records.push_back(make_record(bank, rows[i], cols[i], 0, 1, i == rows.size() - 1));
  endfunction

  function automatic void second_repair(int bank, ref logic [33:0] records[$]);
    int rows[$] = '{600, 601, 602, 610, 611, 620, 621};
    int cols[$] = '{20, 21, 22, 50, 50, 60, 60};
    foreach (rows[i]) records.push_back(make_record(bank, rows[i], cols[i], 0, 1, i == rows.size() - 1));
  endfunction

  // The first repair with eight more fails in rows 300 and 301, which become
  // must-repair while streaming. The repair is the same, and the analysis
  // reads 14 logged fails in each pass, so its log is still taken 14 cycles
  // after the close (section Assumptions of the testbench notes).
  function automatic void heavy_first_repair(int bank, ref logic [33:0] records[$]);
    for (int row = 300; row < 302; row++)
      for (int col = 100; col < 104; col++) records.push_back(make_record(bank, row, col, 0, 1, 0));
    first_repair(bank, records);
  endfunction

  function automatic result_t first_result(int q, int bank);
    logic [33:0] records[$];
    bira_bank    copy;
    first_repair(bank, records);
    copy = new(q, bank, model.qcfg[q], 0, 0);
    foreach (records[i]) void'(copy.take(records[i], 0));
    return copy.result();
  endfunction

  task automatic collision_stream(int q, int bank, int kind, int at);
    logic [33:0] records[$];
    bit stopped;
    if (kind == CASE_NONE) return;
    while (cycle < at) @(posedge clk);
    if (kind == CASE_TWO) begin
      two_collision_stream(q, bank, at);
      return;
    end
    if (kind != CASE_RETEST) first_repair(bank, records);
    if (kind == CASE_COLLIDE || kind == CASE_RETEST) second_repair(bank, records);

    // The bank below takes the other log, so the bank opens again as overrun.
    if (kind == CASE_OVERRUN) begin
      model.overrun_expected[q] = 1;
      records.push_back(make_record(bank - 1, 0, 0, 0, 0, 1));
      records.push_back(make_record(bank, 0, 0, 0, 0, 1));
    end
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
  endtask

  // Starts the formatter with the programmer always ready and collects the
  // image. The run time counts from the edge that takes the start to the
  // edge that takes the end word.
  task automatic capture_image(output logic [31:0] image[$], output int run_cycles, output logic [31:0] status,
                               input bit check_clear, input int limit = 2000);
    fuse_seen.delete();
    fuse_index = 0;
    fuse_end_cycle = -1;
    fuse_ready_percent = 100;
    fuse_capture = 1;
    fuse_active = 1;
    axi_write(ADDR_FUSE_CTRL, 32'h1);
    run_cycles = write_accept_cycle;
    if (check_clear) axi_expect(ADDR_FUSE_STATUS, 32'h1, 32'hB);
    for (int waited = 0; fuse_active && waited < limit; waited++) idle(1);
    if (fuse_active) fail("formatter never sent its end word");
    run_cycles = fuse_end_cycle - run_cycles;
    fuse_active = 0;
    fuse_capture = 0;
    image = fuse_seen;
    for (int n = 0; n < 20; n++) begin
      axi_read(ADDR_FUSE_STATUS, status);
      if (status[1]) break;
    end
  endtask

  task automatic expect_table_word(int word);
    logic [31:0] expected;
    expected = '0;
    for (int k = 0; k < 8; k++) expected[4 * k +: 4] = model.status[8 * word + k][3:0];
    axi_expect(ADDR_BANKSTAT + 12'(4 * word), expected);
  endtask

  // Holds an image to the model's, and names the bank that broke it.
  function automatic void compare_image(string run, logic [31:0] image[$], logic [31:0] expected[$], int quadrant_of[$],
                                        int bank_of[$]);
    logic [31:0] seen[$];
    logic [31:0] want[$];
    logic [31:0] old[$];
    int index;
    foreach (bank_of[k]) begin
      index = 32 * quadrant_of[k] + bank_of[k];
      seen = image.find(x) with (x[31] && x[29:23] == 7'(index));
      want = expected.find(x) with (x[31] && x[29:23] == 7'(index));
      result_lines(first_result(quadrant_of[k], bank_of[k]), index, old);
      if (seen == want) continue;
      if (seen == old)
        fail($sformatf("%s: q%0d bank %0d holds its earlier result", run, quadrant_of[k], bank_of[k]));
      else
        fail($sformatf("%s: q%0d bank %0d has %0d lines of neither result", run, quadrant_of[k], bank_of[k],
                       seen.size()));
    end
    if (image != expected) begin
      foreach (expected[i]) begin
        if (i >= image.size() || image[i] !== expected[i]) begin
          fail($sformatf("%s: fuse word %0d is %08h, expected %08h", run, i, i < image.size() ? image[i] : 32'hx,
                         expected[i]));
          break;
        end
      end
      if (image.size() != expected.size())
        fail($sformatf("%s: %0d fuse words, expected %0d", run, image.size(), expected.size()));
    end
  endfunction

  // One formatter run that meets the cases' results, then the same table
  // again with every engine idle and no bank open. Leads count from a rising
  // edge of the AXI clock. A collision may add at most 20 cycles and each
  // result stored during the run 4 more, and a bank skipped in test saves at
  // least its six load cycles.
  task automatic collision_round(int banks[4], int kinds[4], int leads[4], int collisions, int least_extra = -1);
    logic [31:0] image[$];
    logic [31:0] again[$];
    logic [31:0] expected[$];
    logic [31:0] status;
    int quadrant_of[$];
    int bank_of[$];
    int base;
    int run_cycles;
    int reference_cycles;
    int results;
    bit overflow;
    bit skipping;
    skipping = 0;
    results = 0;
    for (int q = 0; q < 4; q++) begin
      if (kinds[q] == CASE_NONE) continue;
      results += (kinds[q] == CASE_OVERRUN || kinds[q] == CASE_TWO) ? 3 : kinds[q] == CASE_COLLIDE ? 2 : 1;
      if (kinds[q] == CASE_FIRST) continue;
      quadrant_of.push_back(q);
      bank_of.push_back(banks[q]);
      skipping |= kinds[q] == CASE_RETEST;
    end

    poll_hold = 1;
    @(posedge master_clk);
    base = cycle;
    fork
      collision_stream(0, banks[0], kinds[0], base + leads[0]);
      collision_stream(1, banks[1], kinds[1], base + leads[1]);
      collision_stream(2, banks[2], kinds[2], base + leads[2]);
      collision_stream(3, banks[3], kinds[3], base + leads[3]);
      begin
        while (cycle < base + START_EDGE) @(posedge clk);
        capture_image(image, run_cycles, status, 0);
      end
    join

    // Final status of every bank, then the image that the turns give. The
    // table words of the case banks are read once instead of polling each
    // test, to keep the run short.
    wait_engines_idle();
    idle(64);
    for (int q = 0; q < 4; q++) begin
      while (model.closed[q].size() > 0) model.observed_final(q, model.closed[q].pop_front());
    end
    poll_hold = 0;
    foreach (quadrant_of[k]) expect_table_word((32 * quadrant_of[k] + bank_of[k]) / 8);
    for (int q = 0; q < 4; q++) if (kinds[q] == CASE_OVERRUN) expect_table_word((32 * q + banks[q] - 1) / 8);
    for (int q = 0; q < 4; q++) begin
      if (kinds[q] == CASE_RETEST) model.skipped[32 * q + banks[q]] = 1;
      if (kinds[q] == CASE_OVERRUN) model.skipped[32 * q + banks[q] - 1] = 1;
    end
    model.activity = 1;
    model.fuse_image(expected, overflow);
    compare_image("collision run", image, expected, quadrant_of, bank_of);
    if (status !== {7'b0, 9'(expected.size() - 1), 12'b0, model.incomplete(), 3'b010})
      fail($sformatf("FUSE_STATUS %08h after the collision run", status));
    model.activity = 0;
    foreach (model.skipped[i]) model.skipped[i] = 0;

    // The same table at rest, with incomplete cleared by the start
    capture_image(again, reference_cycles, status, 1);
    model.fuse_image(expected, overflow);
    compare_image("run at rest", again, expected, quadrant_of, bank_of);
    if (status !== {7'b0, 9'(expected.size() - 1), 13'b0, 3'b010})
      fail($sformatf("FUSE_STATUS %08h after the run at rest", status));
    $display("bira_tb: collision run %0d cycles, at rest %0d", run_cycles, reference_cycles);
    if (skipping && run_cycles > reference_cycles - 6 + 4 * results)
      fail($sformatf("run with a skipped bank took %0d cycles, at rest %0d", run_cycles, reference_cycles));
    if (!skipping && run_cycles > reference_cycles + 20 * collisions + 4 * results)
      fail($sformatf("%0d collisions and %0d results took %0d cycles over the run at rest", collisions, results,
                     run_cycles - reference_cycles));
    if (!skipping && run_cycles < reference_cycles + (least_extra >= 0 ? least_extra : collisions))
      fail($sformatf("collisions not met as planned: %0d cycles over the run at rest", run_cycles - reference_cycles));
  endtask

  // The leads put the second result's first store write 2 cycles before
  // the bank's status read (quadrant 0), then on the read of word 0, 1 and 2,
  // and in the second round on word 3 and, for the overrun result, on word 1.
  // They follow the design's latencies, and a lead that misses its collision
  // shows in the run time.
  task automatic collision_cases();
    pulse_rst(4);
    idle(10);
    collision_round('{16, 16, 16, 16}, '{CASE_COLLIDE, CASE_COLLIDE, CASE_COLLIDE, CASE_COLLIDE}, '{34, 92, 151, 210}, 4);

    pulse_rst(4);
    idle(10);
    collision_round('{16, 16, 16, 16}, '{CASE_COLLIDE, CASE_OVERRUN, CASE_FIRST, CASE_NONE}, '{40, 158, 0, 0}, 2);

    // A retest that shows in test 2 cycles before the bank's turn
    collision_round('{16, 16, 16, 16}, '{CASE_NONE, CASE_NONE, CASE_RETEST, CASE_NONE}, '{0, 0, 260, 0}, 0);

    // Two collisions in one visit
    pulse_rst(4);
    idle(10);
    collision_round('{16, 16, 16, 16}, '{CASE_TWO, CASE_NONE, CASE_NONE, CASE_NONE}, '{TWO_LEAD, 0, 0, 0}, 2, 17);
  endtask

  // TWO COLLISIONS IN ONE VISIT
  // Tests of bank 16: the first is analyzed, the second waits in the other
  // log, and the third opens while both logs are taken (overrun). The third
  // stays open while the first result is sent and the second test's analysis
  // runs, and its last record comes just after the second result's first
  // beat is formed, so its overrun result follows the second result. (Had it
  // closed before that beat, the second result would have been sent as its
  // overrun result instead.) The first result is stored before the run, so
  // the status reads repaired at the bank's turn; the second result's window
  // opens during the load (first collision); the reread at b+13 reads its
  // code, repaired, and the overrun result's window opens during the second
  // load (second collision); the next reread reads overrun and the bank is
  // left out.
  task automatic two_collision_stream(int q, int bank, int at);
    logic [33:0] records[$];
    bit stopped;
    heavy_first_repair(bank, records);
    second_repair(bank, records);
    model.overrun_expected[q] = 1;
    records.push_back(make_record(bank, 0, 0, 0, 0, 0));
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    while (cycle < at + TWO_CLOSE) @(posedge clk);
    send(q, make_record(bank, 0, 0, 0, 0, 1));
  endtask

  // WORKLOAD

  function automatic void long_bank(bira_random local_rng, int bank, int length, ref logic [33:0] records[$]);
    int rows[$];
    int cols[$];
    int line;
    int step;
    int count;
    count = local_rng.range(0, 2);
    for (int i = 0; i < count; i++) begin
      line = local_rng.range(0, 1023);
      for (int c = 0; c < 256; c += local_rng.range(1, 4)) begin
        rows.push_back(line);
        cols.push_back(c);
      end
    end
    count = local_rng.range(0, 2);
    for (int i = 0; i < count; i++) begin
      line = local_rng.range(0, 255);
      for (int r = local_rng.range(0, 7); r < 1024; r += local_rng.range(8, 40)) begin
        rows.push_back(r);
        cols.push_back(line);
      end
    end
    count = local_rng.range(1, 12);
    for (int i = 0; i < count; i++) begin
      rows.push_back(local_rng.range(0, 1023));
      cols.push_back(local_rng.range(0, 255));
    end
    step = 0;
    while (records.size() < length) begin
      foreach (rows[i]) begin
        if (records.size() < length) records.push_back(make_record(bank, rows[i], cols[i], step, 1, 0));
      end
      step++;
    end
    records[length - 1][0] = 1'b1;
  endfunction

  task automatic workload_stream(int q, ref int stall_total);
    logic [33:0] records[$];
    int stalls;
    bit stopped;
    for (int n = 0; n < 3; n++) begin
      records.delete();
      long_bank(stream_rng[q], 4 * n + q, 2100, records);
      wait_for_log(q, n == 0 ? -1 : 4 * (n - 1) + q, stalls);
      stall_total += stalls;
      stream_bank(q, records, 1, 0, stream_rng[q], stopped);
    end
  endtask

  task automatic test_workload();
    int first_edge;
    int last_edge;
    int total;
    int stall_total;
    real rate;
    first_edge = cycle + 1;
    total = records_taken[0] + records_taken[1] + records_taken[2] + records_taken[3];
    stall_total = 0;
    fork
      workload_stream(0, stall_total);
      workload_stream(1, stall_total);
      workload_stream(2, stall_total);
      workload_stream(3, stall_total);
    join
    last_edge = cycle;
    total = records_taken[0] + records_taken[1] + records_taken[2] + records_taken[3] - total;
    rate = real'(total) / real'(last_edge - first_edge + 1);
    $display("bira_tb: workload of %0d records in %0d cycles, %0d stall cycles", total, last_edge - first_edge + 1,
             stall_total);
    $display("FIGURE fail_records_per_cycle %.2f", rate);
    drain();
    check_bank_table();
    check_fuse_image(100);
  endtask

  // CONFIGURATION AT A BANK'S FIRST RECORD
  // Five fails in row 77, one a cycle. Under QCFG_NO_SPARE_ROWS the fifth
  // makes row 77 must-repair with no spare row and aborts the bank, and under
  // the reset value row 77 repairs it.
  string change_case[int];     // bank index to the case that set its status

  task automatic row_77_bank(int q, int bank, int first_edge, logic [15:0] value);
    if (cycle >= first_edge) fail($sformatf("q%0d bank %0d: first record planned for edge %0d at edge %0d", q, bank,
                                            first_edge, cycle));
    while (cycle < first_edge - 1) @(posedge clk);
    model.qcfg[q] = unpack_qcfg(value);
    for (int i = 0; i < 5; i++) send(q, make_record(bank, 77, 40 * i, 0, 1, i == 4));
  endtask

  function automatic string edge_name(string name, int spacing);
    if (spacing < 0) return $sformatf("%s-%0d", name, -spacing);
    if (spacing > 0) return $sformatf("%s+%0d", name, spacing);
    return name;
  endfunction

  // Reads the bank table and names the case of each entry that differs.
  task automatic check_change_table();
    logic [31:0] data;
    int index;
    int status;
    for (int i = 0; i < 16; i++) begin
      axi_read(ADDR_BANKSTAT + 12'(4 * i), data);
      for (int k = 0; k < 8; k++) begin
        index = 8 * i + k;
        status = int'(data[4 * k +: 4]);
        if (status != model.status[index])
          fail($sformatf("q%0d bank %0d%s: status %0d, expected %0d", index / 32, index % 32,
                         change_case.exists(index) ? {" (", change_case[index], ")"} : "", status,
                         model.status[index]));
      end
    end
    change_case.delete();
  endtask

  // Every quadrant's first record is sampled at E + spacing, where E is the
  // edge at which s_axi_aresetn takes effect, the second AXI edge after the
  // port falls. After each reset but the last, a write is raised at the
  // first AXI edge after the port rises, so that the slave takes it as soon
  // as it leaves reset, and its quadrant changes with the spacing.
  task automatic reset_against_banks();
    int reset_edge;
    int bank;
    int first;
    logic [15:0] expected;
    poll_hold = 1;
    wait (!poll_busy);
    for (int q = 0; q < 4; q++) model.unpolled[q] = 1;
    for (int spacing = -6; spacing <= 4; spacing++) begin
      bank = 22 + spacing;
      expected = (spacing < 0) ? QCFG_NO_SPARE_ROWS : QCFG_RESET;
      first = (spacing + 6) % 4;
      for (int q = 0; q < 4; q++) begin
        if (qcfg_shadow[q] != QCFG_NO_SPARE_ROWS) axi_write(ADDR_QCFG + 12'(4 * q), 32'(QCFG_NO_SPARE_ROWS));
        change_case[q * 32 + bank] = $sformatf("first record at %s of the AXI reset, configuration %04h",
                                               edge_name("E", spacing), expected);
      end
      @(posedge master_clk);
      reset_edge = cycle + 12;
      fork
        begin
          repeat (4) @(posedge master_clk);
          s_axi_aresetn <= 1'b0;
          repeat (4) @(posedge master_clk);
          s_axi_aresetn <= 1'b1;
          for (int q = 0; q < 4; q++) qcfg_shadow[q] = QCFG_RESET;
          if (spacing < 4) axi_write(ADDR_QCFG + 12'(4 * first), 32'(QCFG_NO_SPARE_ROWS));
        end
        row_77_bank(0, bank, reset_edge + spacing, expected);
        row_77_bank(1, bank, reset_edge + spacing, expected);
        row_77_bank(2, bank, reset_edge + spacing, expected);
        row_77_bank(3, bank, reset_edge + spacing, expected);
      join
      for (int q = 0; q < 4; q++) model.qcfg[q] = unpack_qcfg(qcfg_shadow[q]);
      if (spacing < 4) axi_expect(ADDR_QCFG + 12'(4 * first), 32'(QCFG_NO_SPARE_ROWS), 32'hFF77);
    end
    wait_engines_idle();
    idle(64);
    check_change_table();
    for (int q = 0; q < 4; q++) model.unpolled[q] = 0;
    poll_hold = 0;
  endtask

  // A write of QCFG<q> whose handshake is at edge H, with the quadrant's
  // first record sampled at H + spacing, for every quadrant and both
  // directions between QCFG_NO_SPARE_ROWS and the reset value.
  task automatic write_against_bank(int q, int bank, int spacing, logic [15:0] value);
    logic [15:0] old_value;
    int handshake;
    old_value = qcfg_shadow[q];
    change_case[q * 32 + bank] = $sformatf("first record at %s of the write of %04h over %04h", edge_name("H", spacing),
                                           value, old_value);
    @(posedge master_clk);
    handshake = cycle + 6;
    fork
      axi_write(ADDR_QCFG + 12'(4 * q), 32'(value));
      row_77_bank(q, bank, handshake + spacing, (spacing < 0) ? old_value : value);
    join
    if (write_accept_cycle != handshake)
      fail($sformatf("QCFG%0d write taken at edge %0d, planned for %0d", q, write_accept_cycle, handshake));
  endtask

  task automatic write_against_banks();
    poll_hold = 1;
    wait (!poll_busy);
    for (int q = 0; q < 4; q++) begin
      model.unpolled[q] = 1;
      if (qcfg_shadow[q] != QCFG_RESET) axi_write(ADDR_QCFG + 12'(4 * q), 32'(QCFG_RESET));
    end
    for (int spacing = -5; spacing <= 8; spacing++) begin
      for (int q = 0; q < 4; q++) write_against_bank(q, 2 * spacing + 10, spacing, QCFG_NO_SPARE_ROWS);
      for (int q = 0; q < 4; q++) write_against_bank(q, 2 * spacing + 11, spacing, QCFG_RESET);
    end
    wait_engines_idle();
    idle(64);
    check_change_table();
    for (int q = 0; q < 4; q++) model.unpolled[q] = 0;
    poll_hold = 0;
  endtask

  // RESETS

  task automatic traffic(int cycles, logic [3:0] quadrants = 4'hF);
    fork
      begin
        fork
          if (quadrants[0]) random_stream(0, 1000, 0, 0);
          if (quadrants[1]) random_stream(1, 1000, 0, 10);
          if (quadrants[2]) random_stream(2, 1000, 0, 20);
          if (quadrants[3]) random_stream(3, 1000, 0, 30);
        join_none
        idle(cycles);
        disable fork;
      end
    join
    for (int q = 0; q < 4; q++) fail_valid[q] <= 1'b0;
  endtask

  // Second-review case 4 and the reads that cross into the clk domain.
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          start;
    int          read_cycles;
    logic [31:0] expected;
    logic [33:0] records[$];
    bit          stopped;
    config_t     old_cfg;

    // rst_n alone in mid-traffic, AXI registers kept
    write_qcfg(1, 3, 3, 5, 5);
    fork
      traffic(1100);
      begin
        idle(rng.range(400, 800));
        pulse_rst(4);
      end
    join
    idle(10);
    axi_expect(ADDR_QCFG + 12'd4, 32'(pack_qcfg(3, 3, 5, 5)), 32'hFF77);

    // Records in the two cycles after rst_n rises are ignored, the third is taken
    drain();
    pulse_rst(4);
    fork
      begin
        send(0, make_record(30, 3, 3, 0, 1, 1));
        send(0, make_record(31, 4, 4, 0, 1, 1));
        send(0, make_record(5, 6, 6, 0, 1, 1));
      end
      begin
        axi_read_raw(ADDR_BANKSTAT + 12'd4, data, resp, done);
        if (!done || data !== 32'h0 || (resp !== RESP_OKAY && resp !== RESP_SLVERR))
          fail($sformatf("read as rst_n ends: %08h %b", data, resp));
      end
    join
    wait_done(0);
    expect_result(0, 5, STATUS_REPAIRED, '{6});

    // Reads while rst_n is in effect
    rst_n <= 1'b0;
    idle(4);
    axi_read_raw(ADDR_STATUS, data, resp, done);
    if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("STATUS in reset: %08h %b", data, resp));
    axi_read_raw(ADDR_BANKSTAT, data, resp, done);
    if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("BANKSTAT in reset: %08h %b", data, resp));
    axi_read_raw(ADDR_STORE, data, resp, done);
    if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("STORE in reset: %08h %b", data, resp));
    axi_read_raw(ADDR_QSTATE, data, resp, done);
    if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("QSTATE in reset: %08h %b", data, resp));
    axi_read_raw(ADDR_FUSE_STATUS, data, resp, done);
    if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("FUSE_STATUS in reset: %08h %b", data, resp));
    axi_write(ADDR_FUSE_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    axi_expect(ADDR_ID, ID_VALUE);
    axi_expect(ADDR_QCFG + 12'd4, 32'(pack_qcfg(3, 3, 5, 5)), 32'hFF77);
    rst_n <= 1'b1;
    idle(4);

    // s_axi_aresetn alone in mid-traffic: a bank in test keeps its configuration
    configure(1, 4, 4, 4, 4);
    write_qcfg(1, 2, 2, 2, 2);
    idle(10);
    fork
      traffic(800, 4'b1101);
      begin
        records.delete();
        for (int i = 0; i < 600; i++) records.push_back(make_record(9, 1 + i % 3, 1 + i % 3, i / 3, 1, i == 599));
        stream_bank(1, records, 0, 0, stream_rng[1], stopped);
      end
      begin
        idle(rng.range(200, 400));
        pulse_axi_reset(4);
        for (int q = 0; q < 4; q++) model.qcfg[q] = unpack_qcfg(QCFG_RESET);
        @(posedge master_clk);
        axi_expect(ADDR_QCFG + 12'd4, 32'(QCFG_RESET), 32'hFF77);
      end
    join
    wait_done(1);

    // Both at once in mid-traffic
    fork
      traffic(800);
      begin
        idle(rng.range(300, 600));
        reset_all();
      end
    join
    drain();

    // Each cycle of a read that crosses into the clk domain
    send_cells(0, 1, '{3}, '{3}, 1, 1);
    wait_done(0);
    start = cycle;
    axi_read(ADDR_BANKSTAT, data);
    read_cycles = cycle - start;
    $display("bira_tb: a BANKSTAT read takes %0d cycles", read_cycles);
    store_checks = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= read_cycles + 2; offset += (kind == 0 ? 1 : 4)) begin
        if (model.status[1] != STATUS_REPAIRED && (kind > 0 || offset % 8 == 0)) begin
          send_cells(0, 1, '{3}, '{3}, 1, 1);
          wait_done(0);
        end
        expected = (model.status[1] == STATUS_REPAIRED) ? 32'h20 : 32'h0;
        fork
          axi_read_raw(ADDR_BANKSTAT, data, resp, done);
          begin
            idle(offset);
            if (kind == 0) pulse_rst(4);
            else if (kind == 1) pulse_axi_reset(4);
            else reset_all();
          end
        join
        if (kind == 1) for (int q = 0; q < 4; q++) model.qcfg[q] = unpack_qcfg(QCFG_RESET);
        if (done && !(resp === RESP_OKAY && (data === 32'h0 || data === expected)) && !(resp === RESP_SLVERR && data === 32'h0))
          fail($sformatf("read cut by reset %0d at offset %0d: %08h %b", kind, offset, data, resp));
        if (!done && kind == 0) fail($sformatf("read cut by rst_n alone at offset %0d never completed", offset));
        idle(6);
        if (kind > 0 || offset % 8 == 0) begin
          axi_read(ADDR_BANKSTAT, data);
          if (data !== (kind == 1 ? expected : 32'h0))
            fail($sformatf("BANKSTAT %08h after reset %0d at offset %0d", data, kind, offset));
        end
      end
    end
    store_checks = 1;

    // Second-review case 4: s_axi_aresetn alone as a bank opens
    for (int offset = -8; offset <= 12; offset += 2) begin
      write_qcfg(2, 2, 2, 2, 2);
      old_cfg = model.qcfg[2];
      idle(10);
      fork
        begin
          idle(offset > 0 ? 0 : -offset);
          send_cells(2, 11, '{1, 2, 3}, '{1, 2, 3}, 1, 1);
        end
        begin
          idle(offset > 0 ? offset : 0);
          pulse_axi_reset(4);
        end
      join
      idle(1);
      if (model.closed[2].size() > 0) begin
        model.closed[2][0].alt_valid = 1;
        model.closed[2][0].alt_cfg = unpack_qcfg(QCFG_RESET);
        model.closed[2][0].cfg = old_cfg;
      end
      for (int q = 0; q < 4; q++) model.qcfg[q] = unpack_qcfg(QCFG_RESET);
      wait_done(2);
    end
    drain();
    check_bank_table();

    // rst_n from a busy state: banks open and analyzed, an image stalled
    busy_reset(0);
    busy_reset(1);

    // STATUS answered in each of the first cycles after rst_n ends, with
    // every engine busy as the reset began. The reset comes 6 to 69 cycles
    // after the banks close, so that it falls at different points of the
    // analysis.
    for (int q = 0; q < 4; q++) model.unpolled[q] = 1;
    for (int length = 4; length < 4 + read_cycles + 6; length++) begin
      fork
        busy_stream(0, 0);
        busy_stream(1, 0);
        busy_stream(2, 0);
        busy_stream(3, 0);
      join
      idle(6 + 9 * (length % 8));
      fork
        pulse_rst(length);
        begin
          idle(2);
          axi_read_raw(ADDR_STATUS, data, resp, done);
        end
      join
      if (done && (data & 32'hF) !== 32'h0)
        fail($sformatf("STATUS %08h (%b) read as a reset of %0d cycles ends", data, resp, length));
      idle(2);
    end
    for (int q = 0; q < 4; q++) model.unpolled[q] = 0;
    idle(8);

    // Registers that the analysis loads before use come back with their
    // next bank
    fork
      send_cells(0, 3, '{5, 5, 7}, '{5, 9, 5}, 1, 1);
      send_cells(1, 3, '{5, 5, 8}, '{5, 9, 5}, 1, 1);
      send_cells(2, 3, '{5, 5, 9}, '{5, 9, 5}, 1, 1);
      send_cells(3, 3, '{5, 5, 10}, '{5, 9, 5}, 1, 1);
    join
    drain();
    check_bank_table();

    // s_axi_aresetn as a bank opens, on every quadrant
    reset_against_banks();
  endtask

  // Forty fails that close a bank, so that the engine is busy at the close,
  // and with open set a record that leaves the next bank open.
  task automatic busy_stream(int q, bit open);
    logic [33:0] records[$];
    bit stopped;
    full_bank(q + 8, 4, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    if (open) send(q, make_record(q + 12, 5, 5, 0, 1, 0));
  endtask

  // Two ignored records, then a bank from the first cycle that is taken.
  task automatic first_bank(int q);
    send(q, make_record(q + 8, 5, 5, 0, 1, 0));
    send(q, make_record(q + 12, 5, 5, 0, 1, 1));
    send_cells(q, 3, '{5, 5, 7 + q}, '{5, 9, 5}, 1, 1);
  endtask

  // With first_records the reset is followed at once by records on every
  // quadrant, else by reads of every register that the reset clears.
  task automatic busy_reset(bit first_records);
    bit overflow;
    for (int q = 0; q < 4; q++) model.unpolled[q] = 1;
    fork
      busy_stream(0, 1);
      busy_stream(1, 1);
      busy_stream(2, 1);
      busy_stream(3, 1);
      begin
        model.fuse_image(fuse_expected, overflow);
        fuse_index = 0;
        fuse_ready_percent = 0;
        fuse_active = 1;
        axi_write(ADDR_FUSE_CTRL, 32'h1);
      end
    join
    idle(6);
    pulse_rst(4);
    fuse_active = 0;
    fuse_ready_percent = 70;
    for (int q = 0; q < 4; q++) model.unpolled[q] = 0;
    if (first_records) begin
      fork
        first_bank(0);
        first_bank(1);
        first_bank(2);
        first_bank(3);
      join
      drain();
      return;
    end
    idle(4);
    axi_expect(ADDR_STATUS, 32'h0, 32'hF);
    axi_expect(ADDR_FUSE_STATUS, 32'h0, 32'h01FF_0007);
    axi_expect(ADDR_FUSE_CTRL, 32'h0);
    for (int q = 0; q < 4; q++) axi_expect(ADDR_QSTATE + 12'(4 * q), 32'h0, 32'h11F);
    check_bank_table();

    // The first bank after the reset
    send_cells(0, 2, '{4, 6}, '{4, 6}, 1, 1);
    wait_done(0);
    expect_result(0, 2, STATUS_REPAIRED, '{4, 6});
  endtask

  // LARGE TABLES

  function automatic int fresh(bira_random local_rng, int low, int span, int limit, ref bit used[int]);
    int value;
    do value = (low + local_rng.range(0, span - 1)) % limit; while (used.exists(value));
    used[value] = 1;
    return value;
  endfunction

  function automatic void shuffle_records(bira_random local_rng, ref logic [33:0] records[$]);
    logic [33:0] swap;
    int j;
    for (int i = records.size() - 1; i > 0; i--) begin
      j = local_rng.range(0, i);
      swap = records[i];
      records[i] = records[j];
      records[j] = swap;
    end
  endfunction

  function automatic logic [33:0] with_step(logic [33:0] rec, int step);
    rec[10:2] = step[8:0];
    return rec;
  endfunction

  // Every entry of the duplicate table is hit: 120 distinct cells, each sent
  // again, then a new cell that passes the log limit of thresholds 14.
  function automatic void dedup_bank(bira_random local_rng, int bank, ref logic [33:0] records[$]);
    bit          used_row[int];
    bit          used_col[int];
    int          rows[$];
    int          cols[$];
    logic [33:0] cells[$];
    for (int i = 0; i < 10; i++) rows.push_back(fresh(local_rng, 0, 1024, 1024, used_row));
    for (int i = 0; i < 12; i++) cols.push_back(fresh(local_rng, 0, 256, 256, used_col));
    foreach (rows[r]) begin
      foreach (cols[c]) cells.push_back(make_record(bank, rows[r], cols[c], 0, 1, 0));
    end
    shuffle_records(local_rng, cells);

    // Repeats one to three records apart meet entries still in flight
    foreach (cells[i]) begin
      records.push_back(cells[i]);
      if (i >= 2 && local_rng.chance(20)) records.push_back(with_step(cells[i - local_rng.range(0, 2)], 1));
    end
    shuffle_records(local_rng, cells);
    foreach (cells[i]) records.push_back(with_step(cells[i], 2));

    records.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), fresh(local_rng, 0, 256, 256, used_col),
                                  3, 1, 0));
    for (int i = 0; i < 3; i++) records.push_back(with_step(cells[i], 4));
    records.push_back(make_record(bank, 0, 0, 5, 0, 1));
  endfunction

  // Lines that only the reduction makes must-repair. The other cells of a
  // must-repair column lie in rows of one to spares cells, all inside the
  // must-repair columns, which the repair must leave out, and the same holds
  // across. With single_percent high the rows fill up to 57 tag entries.
  function automatic void wide_bank(bira_random local_rng, int bank, int spares, int single_percent,
                                    ref logic [33:0] records[$]);
    bit used_row[int];
    bit used_col[int];
    int mr_rows[$];
    int mr_cols[$];
    int room_rows[$];
    int room_cols[$];
    for (int k = 0; k < spares; k++) begin
      mr_rows.push_back(fresh(local_rng, 0, 1024, 1024, used_row));
      mr_cols.push_back(fresh(local_rng, 0, 256, 256, used_col));
      room_rows.push_back(local_rng.range(9, 13));
      room_cols.push_back(local_rng.range(9, 13));
    end
    cross_lines(local_rng, bank, mr_cols, room_cols, spares, single_percent, 1, used_row, records);
    cross_lines(local_rng, bank, mr_rows, room_rows, spares, single_percent, 0, used_col, records);
    shuffle_records(local_rng, records);
    records[records.size() - 1][0] = 1'b1;
  endfunction

  // Fills each given line up to its room with fresh lines across, each of
  // which fails in one to most of the given lines.
  function automatic void cross_lines(bira_random local_rng, int bank, int lines[$], int room[$], int most,
                                      int single_percent, bit columns, ref bit used[int], ref logic [33:0] records[$]);
    int open_lines[$];
    int count;
    int across;
    int pick;
    forever begin
      open_lines.delete();
      foreach (room[k]) if (room[k] > 0) open_lines.push_back(k);
      if (open_lines.size() == 0) break;
      count = local_rng.chance(single_percent) ? 1 : local_rng.range(1, most);
      if (count > open_lines.size()) count = open_lines.size();
      across = columns ? fresh(local_rng, 0, 1024, 1024, used) : fresh(local_rng, 0, 256, 256, used);
      for (int i = 0; i < count; i++) begin
        pick = local_rng.range(0, open_lines.size() - 1);
        if (columns) records.push_back(make_record(bank, across, lines[open_lines[pick]], 0, 1, 0));
        else records.push_back(make_record(bank, lines[open_lines[pick]], across, 0, 1, 0));
        room[open_lines[pick]]--;
        open_lines.delete(pick);
      end
    end
  endfunction

  // Exactly the spares, or one line more, that only the reduction finds.
  function automatic void excess_bank(bira_random local_rng, int bank, int spares, bit columns,
                                      ref logic [33:0] records[$]);
    bit used_row[int];
    bit used_col[int];
    int line;
    int count;
    count = spares + local_rng.range(0, 1);
    for (int k = 0; k < count; k++) begin
      if (columns) line = fresh(local_rng, 0, 256, 256, used_col);
      else line = fresh(local_rng, 0, 1024, 1024, used_row);
      for (int i = local_rng.range(spares, 13); i >= 0; i--) begin
        if (columns) records.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), line, 0, 1, 0));
        else records.push_back(make_record(bank, line, fresh(local_rng, 0, 256, 256, used_col), 0, 1, 0));
      end
    end
    shuffle_records(local_rng, records);
    records[records.size() - 1][0] = 1'b1;
  endfunction

  // Row groups, column groups and single cells whose maximum matching equals
  // the spares or passes them by one, so that the search limit and both
  // covers decide. Half of the banks keep their lines within 48 addresses
  // to test the sorting of close values.
  function automatic void group_bank(bira_random local_rng, int bank, int spare_rows, int spare_cols, int full,
                                     ref logic [33:0] records[$]);
    bit used_row[int];
    bit used_col[int];
    int rows[$];
    int cols[$];
    int row_groups;
    int col_groups;
    int singles;
    int row_base;
    int col_base;
    int row_span;
    int col_span;
    int line;
    int size;
    int chain;
    int chain_rows[$];
    int chain_cols[$];
    int row_lines[$];
    int col_lines[$];
    bit close_lines;
    row_groups = local_rng.range(0, spare_rows);
    col_groups = local_rng.range(0, spare_cols);
    singles = local_rng.range(0, 1 + ((spare_rows - row_groups > spare_cols - col_groups) ? spare_rows - row_groups
                                                                                          : spare_cols - col_groups));
    chain = (full == 0 && local_rng.chance(40)) ? local_rng.range(2, 4) : 0;
    if (full > 0) begin
      row_groups = spare_rows;
      col_groups = spare_cols;
      singles = local_rng.range(0, 1);
    end
    row_base = local_rng.range(0, 1023);
    col_base = local_rng.range(0, 255);
    row_span = local_rng.chance(50) ? 48 : 1024;
    col_span = local_rng.chance(50) ? 48 : 256;
    close_lines = local_rng.chance(50);
    for (int g = 0; g < row_groups; g++) row_lines.push_back(fresh(local_rng, row_base, close_lines ? 8 : row_span, 1024, used_row));
    for (int g = 0; g < col_groups; g++) col_lines.push_back(fresh(local_rng, col_base, close_lines ? 8 : col_span, 256, used_col));
    for (int g = 0; g < row_groups; g++) begin
      line = row_lines[g];
      size = (full == 2) ? spare_cols : local_rng.range(spare_cols < 2 ? spare_cols : 2, spare_cols);
      for (int i = 0; i < size; i++) begin
        rows.push_back(line);
        cols.push_back(fresh(local_rng, col_base, col_span, 256, used_col));
      end
    end
    for (int g = 0; g < col_groups; g++) begin
      line = col_lines[g];
      size = (full == 1) ? spare_rows : local_rng.range(spare_rows < 2 ? spare_rows : 2, spare_rows);
      for (int i = 0; i < size; i++) begin
        rows.push_back(fresh(local_rng, row_base, row_span, 1024, used_row));
        cols.push_back(line);
      end
    end

    // A staircase, whose matching needs augmenting paths longer than one edge
    for (int i = 0; i < chain; i++) chain_rows.push_back(fresh(local_rng, row_base, row_span, 1024, used_row));
    for (int i = 0; i <= chain; i++) chain_cols.push_back(fresh(local_rng, col_base, col_span, 256, used_col));
    for (int i = 0; i < chain; i++) begin
      rows.push_back(chain_rows[i]);
      cols.push_back(chain_cols[i + 1]);
      rows.push_back(chain_rows[i]);
      cols.push_back(chain_cols[i]);
    end
    for (int i = 0; i < singles; i++) begin
      rows.push_back(fresh(local_rng, row_base, row_span, 1024, used_row));
      cols.push_back(fresh(local_rng, col_base, col_span, 256, used_col));
    end
    if (rows.size() == 0) begin
      rows.push_back(row_base);
      cols.push_back(col_base);
    end
    cells_to_records(bank, rows, cols, local_rng.range(1, 2), 1, local_rng, records);
    records[records.size() - 1][0] = 1'b1;
  endfunction

  // A group bank for the spares that are left after one or two lines of each
  // kind that only the first reduction pass takes. The first pass sees up to
  // 40 more tags, which the second pass must not reuse.
  function automatic void two_pass_bank(bira_random local_rng, int bank, ref logic [33:0] records[$]);
    logic [33:0] lines[$];
    bit used_row[int];
    bit used_col[int];
    int mr_rows;
    int mr_cols;
    int line;
    mr_rows = local_rng.range(1, 2);
    mr_cols = local_rng.range(0, 2);
    group_bank(local_rng, bank, 4 - mr_rows, 4 - mr_cols, 0, records);
    records[records.size() - 1][0] = 1'b0;
    foreach (records[i]) begin
      used_row[record_row(records[i])] = 1;
      used_col[record_col(records[i])] = 1;
    end
    for (int k = 0; k < mr_rows; k++) begin
      line = fresh(local_rng, 0, 1024, 1024, used_row);
      for (int i = local_rng.range(9, 13); i >= 0; i--)
        lines.push_back(make_record(bank, line, fresh(local_rng, 0, 256, 256, used_col), 0, 1, 0));
    end
    for (int k = 0; k < mr_cols; k++) begin
      line = fresh(local_rng, 0, 256, 256, used_col);
      for (int i = local_rng.range(9, 13); i >= 0; i--)
        lines.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), line, 0, 1, 0));
    end
    foreach (lines[i]) records.insert(local_rng.range(0, records.size()), lines[i]);
    records[records.size() - 1][0] = 1'b1;
  endfunction

  // Five lines at one threshold: four pass it, a further fail in each is
  // dropped, and the fifth raises the abort as it passes. Rows take every
  // slot of their counter words.
  function automatic void threshold_bank(bira_random local_rng, int bank, int threshold, bit columns,
                                         ref logic [33:0] records[$]);
    bit used_row[int];
    bit used_col[int];
    bit used_word[int];
    int lines[5];
    int other;
    for (int k = 0; k < 5; k++) begin
      if (columns) lines[k] = fresh(local_rng, 0, 256, 256, used_col);
      else lines[k] = 4 * fresh(local_rng, 0, 256, 256, used_word) + (k < 4 ? k : local_rng.range(0, 3));
      if (!columns) used_row[lines[k]] = 1;
    end
    for (int i = 0; i <= threshold + 1; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (columns) records.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), lines[k], 0, 1, 0));
        else records.push_back(make_record(bank, lines[k], fresh(local_rng, 0, 256, 256, used_col), 0, 1, 0));
      end
    end
    for (int i = 0; i <= threshold; i++) begin
      if (columns) records.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), lines[4], 1, 1, 0));
      else records.push_back(make_record(bank, lines[4], fresh(local_rng, 0, 256, 256, used_col), 1, 1, 0));
    end
    records.push_back(make_record(bank, lines[0], lines[0] % 256, 2, 1, 0));
    records.push_back(make_record(bank, 0, 0, 3, 0, 1));
  endfunction

  // Four given rows and four given columns each pass the threshold, a
  // further fail in each is dropped, and one new cell then passes the log
  // limit, which the eight lines fill exactly.
  function automatic void sweep_bank(bira_random local_rng, int bank, int lines_rows[$], int lines_cols[$], int threshold,
                                     ref logic [33:0] records[$]);
    bit          used_row[int];
    bit          used_col[int];
    logic [33:0] extra[$];
    foreach (lines_rows[k]) used_row[lines_rows[k]] = 1;
    foreach (lines_cols[k]) used_col[lines_cols[k]] = 1;
    foreach (lines_rows[k]) begin
      for (int i = 0; i <= threshold; i++)
        records.push_back(make_record(bank, lines_rows[k], fresh(local_rng, 0, 256, 256, used_col), 0, 1, 0));
      extra.push_back(make_record(bank, lines_rows[k], fresh(local_rng, 0, 256, 256, used_col), 1, 1, 0));
    end
    foreach (lines_cols[k]) begin
      for (int i = 0; i <= threshold; i++)
        records.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), lines_cols[k], 0, 1, 0));
      extra.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), lines_cols[k], 1, 1, 0));
    end
    shuffle_records(local_rng, records);
    shuffle_records(local_rng, extra);
    foreach (extra[i]) records.push_back(extra[i]);
    records.push_back(make_record(bank, fresh(local_rng, 0, 1024, 1024, used_row), fresh(local_rng, 0, 256, 256, used_col),
                                  2, 1, 0));
    records.push_back(make_record(bank, 0, 0, 3, 0, 1));
  endfunction

  task automatic wait_engines_idle(logic [3:0] quadrants = 4'hF, int reads = 100);
    logic [31:0] data;
    for (int n = 0; n < reads; n++) begin
      axi_read(ADDR_STATUS, data);
      if ((data[3:0] & quadrants) == 4'h0) return;
    end
    fail($sformatf("engines %b stay busy", quadrants));
  endtask

  // An analysis reads every logged fail at least once, one a cycle, so an
  // engine must still be busy for a STATUS read answered within that many
  // cycles of the bank's close.
  task automatic expect_busy(int q, int logged);
    logic [31:0] data;
    int closed_at;
    closed_at = cycle;
    axi_read(ADDR_STATUS, data);
    if (read_response_cycle - closed_at <= logged && !data[q])
      fail($sformatf("STATUS %08h shows quadrant %0d idle %0d cycles after a bank of %0d fails closed", data, q,
                     read_response_cycle - closed_at, logged));
  endtask

  task automatic tables_quadrant(int q);
    bira_random  local_rng;
    logic [33:0] records[$];
    bit          stopped;
    int          spare_rows;
    int          spare_cols;
    int          threshold;
    local_rng = stream_rng[q];

    // Duplicate table
    configure(q, 4, 4, 14, 14);
    dedup_bank(local_rng, 16, records);
    stream_bank(q, records, 0, 0, local_rng, stopped);
    wait_done(q);

    // Tag tables
    for (int n = 0; n < 2; n++) begin
      spare_rows = (n == 0) ? 4 : local_rng.range(2, 4);
      if (n > 0) configure(q, spare_rows, spare_rows, 14, 14);
      records.delete();
      wide_bank(local_rng, 17 + n, spare_rows, n == 0 ? 90 : 40, records);
      stream_bank(q, records, 0, 0, local_rng, stopped);
      expect_busy(q, records.size());
      wait_done(q);
    end
    for (int n = 0; n < 2; n++) begin
      spare_rows = local_rng.range(1, 4);
      configure(q, spare_rows, spare_rows, 14, 14);
      records.delete();
      excess_bank(local_rng, 27 + n, spare_rows, (q + n) % 2, records);
      stream_bank(q, records, 0, 0, local_rng, stopped);
      wait_done(q);
    end

    // Tags of the first pass must not leak into the second
    configure(q, 4, 4, 14, 14);
    for (int n = 0; n < 2; n++) begin
      records.delete();
      two_pass_bank(local_rng, 13 + n, records);
      stream_bank(q, records, 0, 0, local_rng, stopped);
      wait_done(q);
    end

    // Matching and covers, with up to 21 rows or columns in the matrix
    for (int n = 0; n < 8; n++) begin
      spare_rows = (n < 2) ? 4 : local_rng.range(1, 4);
      spare_cols = (n < 2) ? 4 : local_rng.range(1, 4);
      configure(q, spare_rows, spare_cols, 14, 14);
      records.delete();
      group_bank(local_rng, 19 + n, spare_rows, spare_cols, n < 2 ? n + 1 : 0, records);
      stream_bank(q, records, 0, 0, local_rng, stopped);
      wait_done(q);
    end

    // High counts in rows and columns
    threshold = local_rng.range(7, 14);
    configure(q, 4, 4, threshold, threshold);
    records.delete();
    threshold_bank(local_rng, 29, threshold, q % 2, records);
    stream_bank(q, records, 0, 0, local_rng, stopped);
    records.delete();
    threshold_bank(local_rng, 30, threshold, 1 - q % 2, records);
    stream_bank(q, records, 0, 0, local_rng, stopped);
    wait_done(q);
    configure(q, 4, 4, 4, 4);
  endtask

  int sweep_columns[4][$];
  int sweep_words[4][$];

  task automatic sweep_quadrant(int q, int round);
    logic [33:0] records[$];
    int          rows[$];
    int          cols[$];
    int          index;
    bit          stopped;
    for (int k = 0; k < 2; k++) begin
      index = 2 * round + k;
      rows.delete();
      cols.delete();
      for (int j = 0; j < 4; j++) begin
        rows.push_back(4 * sweep_words[q][4 * index + j] + (index + j) % 4);
        cols.push_back(sweep_columns[q][4 * index + j]);
      end
      records.delete();
      sweep_bank(stream_rng[q], index % 16, rows, cols, 4, records);
      stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    end
  endtask

  // A store word that no later bank writes must hold while other results are stored.
  task automatic hold_check(int round);
    int index;
    int word;
    logic [31:0] data;
    index = (round % 4) * 32 + 17 + (round / 4) % 2;
    word = (round / 8) % 4;
    axi_read(ADDR_STORE + 12'(4 * (4 * index + word)), data);
    if (data !== store_word(model.stored[index], word))
      fail($sformatf("store word %0d of q%0d bank %0d changed to %08h, expected %08h", word, index / 32, index % 32, data,
                     store_word(model.stored[index], word)));
  endtask

  // Every column counter and every row-counter word of each engine, four of
  // each in a bank, two banks per quadrant between STATUS reads.
  // The order of counters is the same in every run, and the two tables runs
  // take alternate rounds, so that together they reach every counter.
  task automatic counter_sweep();
    int swap;
    int j;
    bira_random order_rng;
    for (int q = 0; q < 4; q++) begin
      order_rng = new(101 + q);
      write_qcfg(q, 4, 4, 4, 4);
      for (int i = 0; i < 256; i++) begin
        sweep_columns[q].push_back(i);
        sweep_words[q].push_back(i);
      end
      for (int i = 255; i > 0; i--) begin
        j = order_rng.range(0, i);
        swap = sweep_columns[q][i];
        sweep_columns[q][i] = sweep_columns[q][j];
        sweep_columns[q][j] = swap;
        j = order_rng.range(0, i);
        swap = sweep_words[q][i];
        sweep_words[q][i] = sweep_words[q][j];
        sweep_words[q][j] = swap;
      end
      model.unpolled[q] = 1;
    end
    idle(10);
    for (int round = seed % 2; round < 32; round += 2) begin
      fork
        sweep_quadrant(0, round);
        sweep_quadrant(1, round);
        sweep_quadrant(2, round);
        sweep_quadrant(3, round);
        hold_check(round);
      join
      wait_engines_idle();
    end
    idle(64);
    for (int q = 0; q < 4; q++) model.unpolled[q] = 0;
  endtask

  task automatic test_tables();
    logic [31:0] fuse_status;
    fork
      tables_quadrant(0);
      tables_quadrant(1);
      tables_quadrant(2);
      tables_quadrant(3);
    join
    drain();
    axi_expect(ADDR_STATUS, 32'h0, 32'hF);
    check_fuse_image();
    axi_read(ADDR_FUSE_STATUS, fuse_status);

    counter_sweep();

    // Registers that the traffic must leave as they were
    for (int q = 0; q < 4; q++) axi_expect(ADDR_QCFG + 12'(4 * q), 32'(qcfg_shadow[q]), 32'hFF77);
    axi_expect(ADDR_FUSE_STATUS, fuse_status);
    axi_expect(ADDR_FUSE_CTRL, 32'h0);
    check_bank_table();
  endtask

  // CASE FILES
  // FILES FROM THE REFERENCE MODEL
  string case_files[$] = {
    "tests/cases/fuse_limit.mem",
    "tests/cases/r1_forwarding.mem",
    "tests/cases/r2_bank_boundary.mem",
    "tests/cases/r3_dropped_last.mem",
    "tests/cases/r5_abort_close.mem",
    "tests/cases/r6_thresholds.mem",
    "tests/cases/r7_isolated.mem",
    "tests/cases/random_mixed.mem",
    "tests/cases/s1_repeated_cells.mem",
    "tests/cases/s3_stale_counts.mem"
  };

  logic [63:0] words[0:65535];

  task automatic replay_stream(int q, logic [33:0] records[$], int gaps[$]);
    foreach (records[i]) begin
      idle(gaps[i]);
      send(q, records[i]);
    end
  endtask

  task automatic replay_case(string path);
    logic [63:0] word;
    int          file;
    int          q;
    int          index;
    logic [33:0] stream[4][$];
    int          gaps[4][$];
    logic [31:0] expected_store[int];
    int          expected_status[int];
    logic [31:0] expected_fuse[$];
    logic [31:0] data;
    bit          overflow;
    bit          stopped;
    int          word_read;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 65536; i++) words[i] = {4'h0, 60'h0};
    $readmemh(path, words);
    $display("bira_tb: case %s", path);

    // Parse
    index = 0;
    forever begin
      word = words[index];
      q = int'(word[57:56]);
      case (word[63:60])
        4'h1: axi_write(ADDR_QCFG + 12'(4 * q), {16'h0, word[15:0]}, 4'hF, qcfg_legal(word[15:0]) ? RESP_OKAY : RESP_SLVERR);
        4'h2: begin
          stream[q].push_back(word[33:0]);
          gaps[q].push_back(int'(word[55:40]));
        end
        4'h3: expected_store[q * 128 + int'(word[52:48]) * 4 + int'(word[45:44])] = word[31:0];
        4'h4: expected_status[q * 32 + int'(word[52:48])] = int'(word[2:0]);
        4'h5: expected_fuse.push_back(word[31:0]);
        4'hF: break;
        default: begin
          fail($sformatf("case %s: word %0d has kind %h", path, index, word[63:60]));
          return;
        end
      endcase
      index++;
      if (index >= 65536) begin
        fail($sformatf("case %s has no end word", path));
        return;
      end
    end
    idle(10);

    // Streams, with no reaction to abort. The polling reads every store word
    // against the bench model, whose words are then held to the file.
    for (int n = 0; n < 4; n++) model.overrun_expected[n] = 0;
    fork
      replay_stream(0, stream[0], gaps[0]);
      replay_stream(1, stream[1], gaps[1]);
      replay_stream(2, stream[2], gaps[2]);
      replay_stream(3, stream[3], gaps[3]);
    join
    drain(20000);

    // Expected results, one read for each BANKSTAT word
    word_read = -1;
    foreach (expected_status[i]) begin
      if (i / 8 != word_read) begin
        axi_read(ADDR_BANKSTAT + 12'(4 * (i / 8)), data);
        word_read = i / 8;
      end
      if (int'(data[4 * (i % 8) +: 4]) != expected_status[i])
        fail($sformatf("case %s: q%0d bank %0d status %0d, file expects %0d", path, i / 32, i % 32,
                       data[4 * (i % 8) +: 4], expected_status[i]));
      if (model.status[i] != expected_status[i])
        fail($sformatf("case %s: q%0d bank %0d: the bench model gives status %0d, the file %0d", path, i / 32, i % 32,
                       model.status[i], expected_status[i]));
    end
    foreach (expected_store[a]) begin
      if (!model.stored_valid[a / 4] || store_word(model.stored[a / 4], a % 4) !== expected_store[a])
        fail($sformatf("case %s: the bench model's store word %0d differs from the file's", path, a));
    end

    // Fuse image as the file gives it
    model.fuse_image(fuse_expected, overflow);
    if (expected_fuse.size() > 0 && fuse_expected != expected_fuse)
      fail($sformatf("case %s: the bench model's fuse image differs from the file's", path));
    if (expected_fuse.size() > 0) fuse_expected = expected_fuse;
    fuse_index = 0;
    fuse_end_cycle = -1;
    fuse_ready_percent = 100;
    fuse_active = 1;
    axi_write(ADDR_FUSE_CTRL, 32'h1);
    for (int waited = 0; fuse_active && waited < 5000; waited++) idle(1);
    fuse_ready_percent = 70;
    if (fuse_active) begin
      fail($sformatf("case %s: fuse image stopped after %0d of %0d words", path, fuse_index, fuse_expected.size()));
      fuse_active = 0;
    end
  endtask

  task automatic test_cases();
    string path;
    if ($value$plusargs("case=%s", path)) case_files = '{path};
    if (case_files.size() == 0) fail("no case files are listed");
    foreach (case_files[i]) begin
      if (i > 0) reset_all();
      replay_case(case_files[i]);
    end
  endtask
