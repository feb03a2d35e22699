// Fail-record front end: row and column counters, duplicate check and drop decision.
module bira_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ENGINE INPUT REGISTER
  input  logic        fail_valid_q,
  input  logic [33:0] fail_data_q,

  // RECORD AT S3, TO BANK CONTROL AND LOGS
  output logic        rec_valid,
  output logic        rec_opens,    // first record of a bank
  output logic        rec_last,
  output logic [4:0]  rec_bank,
  output logic        rec_accept,   // fail neither dropped nor duplicate
  output logic        rec_mr_row,   // accepted fail takes its row past the threshold
  output logic        rec_mr_col,
  output logic [9:0]  rec_row,
  output logic [7:0]  rec_col,
  output logic [8:0]  rec_step,

  // FROM BANK CONTROL
  input  logic [3:0]  thr_rows,     // thresholds of the record's bank
  input  logic [3:0]  thr_cols,
  input  logic        log_wr_en,    // the S3 record is logged
  input  logic [6:0]  log_addr      // logged count of the S3 record's bank
);

  // RECORD FIELDS
  logic [4:0] in_bank;
  logic [9:0] in_row;
  logic [7:0] in_col;
  logic [8:0] in_step;
  logic       in_fail;
  logic       in_last;

  assign in_bank = fail_data_q[33:29];
  assign in_row  = fail_data_q[28:19];
  assign in_col  = fail_data_q[18:11];
  assign in_step = fail_data_q[10:2];
  assign in_fail = fail_data_q[1];
  assign in_last = fail_data_q[0];

  // PIPELINE REGISTERS
  logic       s2_valid;
  logic       s2_opens;
  logic       s2_last;
  logic       s2_fail;
  logic [4:0] s2_bank;
  logic [9:0] s2_row;
  logic [7:0] s2_col;
  logic [8:0] s2_step;
  logic       s2_forward2;
  logic       s2_match2;
  logic [14:0] s2_table_groups;
  logic       s2_table_ok;
  logic       s2_word_valid;
  logic [3:0] s2_col_count;

  logic       s3_valid;
  logic       s3_opens;
  logic       s3_last;
  logic       s3_fail;
  logic [4:0] s3_bank;
  logic [9:0] s3_row;
  logic [7:0] s3_col;
  logic [8:0] s3_step;
  logic       s3_forward1;
  logic       s3_forward2;
  logic       s3_match1;
  logic       s3_match2;
  logic       s3_table_hit;
  logic       s3_word_valid;
  logic [3:0] s3_col_count;
  logic       s3_write;

  logic [15:0] written1_word;   // word written back one edge ago
  logic [15:0] written2_word;
  logic        logged1;         // record one ahead was logged
  logic        logged2;

  logic [15:0] word_new;

  // BANK TRACKER
  logic       bank_open;
  logic [4:0] open_bank;
  logic       s1_opens;

  assign s1_opens = fail_valid_q && (!bank_open || in_bank != open_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= 1'b0;
      open_bank <= '0;
    end else if (fail_valid_q) begin
      bank_open <= !in_last;
      open_bank <= in_bank;
    end
  end

  // S1 COUNTER READ AND TABLE COMPARE
  logic        s1_forward2;
  logic        s1_match2;
  logic        s1_table_ok;
  logic [14:0] table_groups;
  logic [15:0] row_word_read;

  // The record two ahead writes its word back at the edge where this record
  // reads. The macro leaves a read of the word being written undefined, so
  // the read is suppressed and the word comes from the write history.
  assign s1_forward2 = s3_write && in_row[9:2] == s3_row[9:2];

  // The table holds entries written up to three edges ago, and the two
  // records ahead are compared at S3. Until a bank's first record reaches S3
  // the table count is still the previous bank's, so its hit is ignored.
  assign s1_match2 = in_row == s3_row && in_col == s3_col && !s1_opens && !s2_opens;
  assign s1_table_ok = !s1_opens && !s2_opens;

  bira_sram_2p256x16 u_rowcnt (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (fail_valid_q && in_fail && !s1_forward2),
    .rd_addr (in_row[9:2]),
    .rd_data (row_word_read),
    .wr_en   (rec_accept),
    .wr_addr (s3_row[9:2]),
    .wr_data (word_new)
  );

  bira_dedup u_dedup (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cmp_row   (in_row),
    .cmp_col   (in_col),
    .group_hit (table_groups),
    .count     (log_addr),
    .wr_en     (log_wr_en),
    .wr_row    (s3_row),
    .wr_col    (s3_col)
  );

  // S2
  logic s2_clk;
  logic s2_forward1;
  logic s2_same_col;
  logic s2_match1;
  logic s2_table_hit;

  bira_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (fail_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_opens <= 1'b0;
    end else begin
      s2_valid <= fail_valid_q;
      s2_opens <= s1_opens;
    end
  end

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_last      <= 1'b0;
      s2_fail      <= 1'b0;
      s2_bank      <= '0;
      s2_row       <= '0;
      s2_col       <= '0;
      s2_step      <= '0;
      s2_forward2     <= 1'b0;
      s2_match2       <= 1'b0;
      s2_table_groups <= '0;
      s2_table_ok     <= 1'b0;
    end else begin
      s2_last      <= in_last;
      s2_fail      <= in_fail;
      s2_bank      <= in_bank;
      s2_row       <= in_row;
      s2_col       <= in_col;
      s2_step      <= in_step;
      s2_forward2     <= s1_forward2;
      s2_match2       <= s1_match2;
      s2_table_groups <= table_groups;
      s2_table_ok     <= s1_table_ok;
    end
  end

  assign s2_forward1 = s3_write && s2_row[9:2] == s3_row[9:2];
  assign s2_same_col = s2_col == s3_col;
  assign s2_match1 = s2_row == s3_row && s2_same_col && !s2_opens;
  assign s2_table_hit = s2_table_ok && |s2_table_groups;

  // S3
  logic s3_clk;

  bira_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_opens <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_opens <= s2_opens;
    end
  end

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_last      <= 1'b0;
      s3_fail      <= 1'b0;
      s3_bank      <= '0;
      s3_row       <= '0;
      s3_col       <= '0;
      s3_step      <= '0;
      s3_forward1  <= 1'b0;
      s3_forward2  <= 1'b0;
      s3_match1    <= 1'b0;
      s3_match2    <= 1'b0;
      s3_table_hit  <= 1'b0;
      s3_word_valid <= 1'b0;
      s3_col_count  <= '0;
    end else begin
      s3_last      <= s2_last;
      s3_fail      <= s2_fail;
      s3_bank      <= s2_bank;
      s3_row       <= s2_row;
      s3_col       <= s2_col;
      s3_step      <= s2_step;
      s3_forward1  <= s2_forward1;
      s3_forward2  <= s2_forward2;
      s3_match1    <= s2_match1;
      s3_match2    <= s2_match2;
      s3_table_hit  <= s2_table_hit;
      s3_word_valid <= s2_word_valid;
      s3_col_count  <= s2_col_count;
    end
  end

  // Only an accepted fail writes its word back and marks it valid: a dropped
  // or duplicate fail leaves the word as it read it (zero for a word not yet
  // valid), so the memory is not written for it. The forwarding selects
  // still take every fail record and never wait for the decision, since the
  // history then holds the word that the memory holds or that a word not yet
  // valid reads as.
  assign s3_write = s3_valid && s3_fail;

  // COUNTER CLEAR
  // Valid flops and column counters clear at the edge where a bank's first
  // record enters S3, so it and every later record of its bank see zeros.
  logic clear_all;

  assign clear_all = s2_opens;

  // ROW WORD VALID FLOPS
  logic [255:0] row_valid;

  for (genvar group = 0; group < 16; group++) begin : g_valid
    logic        group_clk;
    logic [15:0] valid_q;

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_all || (rec_accept && s3_row[9:6] == 4'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else if (clear_all) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_q | (16'd1 << s3_row[5:2]);
      end
    end

    assign row_valid[16*group +: 16] = valid_q;
  end

  // COLUMN COUNTERS
  logic [3:0] col_counter [256];
  logic [3:0] col_count;
  logic [3:0] col_next;
  logic [3:0] col_load;

  for (genvar column = 0; column < 256; column++) begin : g_column
    logic       counter_clk;
    logic [3:0] counter_q;

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_all || (rec_accept && s3_col == 8'(column))),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_q <= '0;
      end else begin
        counter_q <= col_load;
      end
    end

    assign col_counter[column] = counter_q;
  end

  // S2 VALID AND COLUMN READS
  // Both are read a cycle early and corrected for the clear and the update
  // at the edge into S3, to keep the 256-way reads out of the S3 decision.
  assign s2_word_valid = !s2_opens && (row_valid[s2_row[9:2]] || s2_forward1);

  always_comb begin
    if (s2_opens) begin
      s2_col_count = 4'd0;
    end else if (s2_same_col && rec_accept) begin
      s2_col_count = col_next;
    end else begin
      s2_col_count = col_counter[s2_col];
    end
  end

  // S3 COUNTS
  logic [15:0] word_read;
  logic [15:0] word_now;
  logic [3:0]  row_count;
  logic [3:0]  row_next;

  always_comb begin
    if (s3_forward1) begin
      word_read = written1_word;
    end else if (s3_forward2) begin
      word_read = written2_word;
    end else begin
      word_read = row_word_read;
    end
  end

  assign word_now = s3_word_valid ? word_read : '0;
  assign row_count = word_now[4*s3_row[1:0] +: 4];
  assign col_count = s3_col_count;

  // S3 DECISION
  logic duplicate;
  logic dropped;

  assign duplicate = s3_table_hit || (s3_match1 && logged1) || (s3_match2 && logged2);
  assign dropped = row_count > thr_rows || col_count > thr_cols;
  assign rec_accept = s3_write && !dropped && !duplicate;
  assign rec_mr_row = rec_accept && row_count == thr_rows;
  assign rec_mr_col = rec_accept && col_count == thr_cols;

  // S3 UPDATE
  // A count grows only while it is at most its threshold, and thresholds
  // stop at 14, so the 4-bit counters never wrap.
  assign row_next = row_count + 4'd1;
  assign col_next = col_count + 4'd1;
  assign col_load = clear_all ? 4'd0 : col_next;

  // Constant slices only. Synthesis turns a variable slice on the left into a
  // select that starts below bit 0, which the simulator reads as all zeros.
  always_comb begin
    word_new = word_now;
    for (int slot = 0; slot < 4; slot++) begin
      if (rec_accept && s3_row[1:0] == 2'(slot)) begin
        word_new[4*slot +: 4] = row_next;
      end
    end
  end

  // WRITE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written1_word <= '0;
      written2_word <= '0;
      logged1       <= 1'b0;
      logged2       <= 1'b0;
    end else begin
      written1_word <= word_new;
      written2_word <= written1_word;
      logged1       <= log_wr_en;
      logged2       <= logged1;
    end
  end

  // RECORD OUT
  assign rec_valid = s3_valid;
  assign rec_opens = s3_opens;
  assign rec_last  = s3_last;
  assign rec_bank  = s3_bank;
  assign rec_row   = s3_row;
  assign rec_col   = s3_col;
  assign rec_step  = s3_step;

endmodule
