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

    // Nine reduction passes
    records.delete();
    chain_bank(25, records);
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
    wait_done(q);
    expect_result(q, 25, STATUS_REPAIRED, '{400, 401, 402, 403}, '{200, 201, 202, 203});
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

    // Again at full speed
    check_fuse_image(100);
    check_bank_table();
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

  task automatic wait_engines_idle(logic [3:0] quadrants = 4'hF);
    logic [31:0] data;
    for (int n = 0; n < 100; n++) begin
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
