// Bank control: bank state, log ping-pong, abort and overrun.
module bira_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION, REGISTERED AT THE ENGINE INPUT
  input  logic [2:0]  cfg_spare_rows,
  input  logic [2:0]  cfg_spare_cols,
  input  logic [3:0]  cfg_thr_rows,
  input  logic [3:0]  cfg_thr_cols,

  // RECORD AT S3
  input  logic        rec_valid,
  input  logic        rec_opens,
  input  logic        rec_last,
  input  logic [4:0]  rec_bank,
  input  logic        rec_accept,
  input  logic        rec_mr_row,
  input  logic        rec_mr_col,
  input  logic [9:0]  rec_row,
  input  logic [7:0]  rec_col,

  // TO THE FRONT END AND LOGS
  output logic [3:0]  thr_rows,
  output logic [3:0]  thr_cols,
  output logic        log_wr_en,
  output logic        log_wr_sel,
  output logic [6:0]  log_addr,
  output logic        log_rd_sel,

  // ENGINE OUTPUTS, REGISTERED
  output logic        abort,
  output logic        stat_busy,

  // ANALYSIS INTERFACE
  output logic        ana_start,
  output logic [4:0]  ana_bank,
  output logic        ana_aborted,
  output logic [6:0]  ana_count,
  output logic [2:0]  ana_spare_rows,
  output logic [2:0]  ana_spare_cols,
  output logic [3:0]  ana_mr_row_en,
  output logic [39:0] ana_mr_rows,
  output logic [3:0]  ana_mr_col_en,
  output logic [31:0] ana_mr_cols,
  input  logic        ana_busy,
  input  logic        ana_fixed,
  output logic        ana_overrun,
  input  logic        ana_log_release,
  output logic        ovr_valid,
  output logic [4:0]  ovr_bank,
  input  logic        ovr_taken
);

  typedef enum logic [1:0] {
    LOG_FREE,
    LOG_FILLING,
    LOG_WAITING,
    LOG_ANALYZED
  } log_state_t;

  // LOG STATE AND OPEN BANK
  log_state_t log_state [2];
  logic       overrun_open;     // the open bank found no free log
  logic [4:0] open_bank;
  logic       abort_state;      // the open bank is aborted
  logic [3:0] bank_thr_rows;
  logic [3:0] bank_thr_cols;
  logic [6:0] bank_limit;
  logic       last_closed;      // log of the most recent close
  logic       ana_log;          // log under analysis

  // BANK RECORDS, ONE PER LOG
  logic [4:0] slot_bank       [2];
  logic       slot_aborted    [2];
  logic [6:0] slot_count      [2];
  logic [2:0] slot_spare_rows [2];
  logic [2:0] slot_spare_cols [2];
  logic [2:0] slot_row_count  [2];
  logic [2:0] slot_col_count  [2];
  logic [3:0][9:0] slot_rows [2];
  logic [3:0][7:0] slot_cols [2];

  // OPENING AND CLOSING
  logic filling;
  logic fill_log;
  logic opens;
  logic change_close;
  logic has_free;
  logic new_log;
  logic cur_log;
  logic blocked;

  // ANALYSIS IN PROGRESS
  // From ana_start until the last beat of the analysis result: ana_busy also
  // covers overrun results, so it counts only after an analysis started.
  logic waiting0;
  logic waiting1;
  logic ana_running_q;
  logic ana_running;
  logic queue_full;

  assign waiting0 = log_state[0] == LOG_WAITING;
  assign waiting1 = log_state[1] == LOG_WAITING;
  assign ana_running = ana_start || (ana_running_q && ana_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ana_running_q <= 1'b0;
    end else if (ana_start) begin
      ana_running_q <= 1'b1;
    end else if (!ana_busy) begin
      ana_running_q <= 1'b0;
    end
  end

  // A bank takes a free log only while at most one bank is ahead of it:
  // with a bank analyzed and another waiting it is overrun, even though the
  // analyzed bank's log may be free (specification, Cycle budgets).
  assign queue_full = ana_running && (waiting0 || waiting1);

  assign filling = log_state[0] == LOG_FILLING || log_state[1] == LOG_FILLING;
  assign fill_log = log_state[1] == LOG_FILLING;
  assign opens = rec_valid && rec_opens;
  assign change_close = opens && (filling || overrun_open);
  assign has_free = (log_state[0] == LOG_FREE || log_state[1] == LOG_FREE) && !queue_full;
  assign new_log = log_state[0] != LOG_FREE;
  assign cur_log = opens ? new_log : fill_log;
  assign blocked = opens ? !has_free : (overrun_open || abort_state);

  // CONFIGURATION OF THE RECORD'S BANK
  logic [6:0] cfg_limit;
  logic [2:0] spare_rows_now;
  logic [2:0] spare_cols_now;

  assign cfg_limit = {4'd0, cfg_spare_rows} * ({3'd0, cfg_thr_rows} + 7'd1) + {4'd0, cfg_spare_cols} * ({3'd0, cfg_thr_cols} + 7'd1);
  assign thr_rows = opens ? cfg_thr_rows : bank_thr_rows;
  assign thr_cols = opens ? cfg_thr_cols : bank_thr_cols;
  assign spare_rows_now = opens ? cfg_spare_rows : slot_spare_rows[fill_log];
  assign spare_cols_now = opens ? cfg_spare_cols : slot_spare_cols[fill_log];

  // LOGGING AND ABORT
  logic [6:0] count_now;
  logic [2:0] row_count_now;
  logic [2:0] col_count_now;
  logic       limit_hit;
  logic       row_cross;
  logic       col_cross;
  logic       row_full;
  logic       col_full;
  logic       new_abort;
  logic       aborted_after;

  assign count_now = opens ? 7'd0 : slot_count[fill_log];
  assign row_count_now = opens ? 3'd0 : slot_row_count[fill_log];
  assign col_count_now = opens ? 3'd0 : slot_col_count[fill_log];

  // A bank's first record finds the log empty, so it reaches the limit only
  // when there are no spares at all. This keeps the limit product out of
  // the S3 path.
  assign limit_hit = opens ? (cfg_spare_rows == 3'd0 && cfg_spare_cols == 3'd0) : (count_now >= bank_limit);
  assign log_wr_en = rec_accept && !blocked && !limit_hit;
  assign log_wr_sel = cur_log;
  assign log_addr = count_now;

  assign row_cross = log_wr_en && rec_mr_row;
  assign col_cross = log_wr_en && rec_mr_col;
  assign row_full = row_count_now >= spare_rows_now;
  assign col_full = col_count_now >= spare_cols_now;
  assign new_abort = (rec_accept && !blocked && limit_hit) || (row_cross && row_full) || (col_cross && col_full);
  assign aborted_after = (abort_state && !opens) || new_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_state  <= 1'b0;
      overrun_open <= 1'b0;
    end else if (rec_valid) begin
      abort_state  <= aborted_after && !rec_last;
      overrun_open <= (opens ? !has_free : overrun_open) && !rec_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_bank     <= '0;
      bank_thr_rows <= '0;
      bank_thr_cols <= '0;
      bank_limit    <= '0;
    end else if (opens) begin
      open_bank     <= rec_bank;
      bank_thr_rows <= cfg_thr_rows;
      bank_thr_cols <= cfg_thr_cols;
      bank_limit    <= cfg_limit;
    end
  end

  // ANALYSIS START
  logic start_log;
  logic start_now;

  assign start_log = (waiting0 && waiting1) ? !last_closed : waiting1;
  assign start_now = (waiting0 || waiting1) && !ana_busy && !ana_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ana_start <= 1'b0;
      ana_log   <= 1'b0;
    end else begin
      ana_start <= start_now;
      if (start_now) begin
        ana_log <= start_log;
      end
    end
  end

  // LOG STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_closed <= 1'b0;
    end else if (opens && has_free && rec_last) begin
      last_closed <= new_log;
    end else if (filling && rec_valid && (rec_last || opens)) begin
      last_closed <= fill_log;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_log
    logic is_new;
    logic closes;
    logic frees;
    logic slot_clk;
    logic slot_write;

    assign is_new = opens && has_free && new_log == 1'(index);
    assign closes = log_state[index] == LOG_FILLING && rec_valid && (rec_last || opens);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        log_state[index] <= LOG_FREE;
      end else if (is_new) begin
        log_state[index] <= rec_last ? LOG_WAITING : LOG_FILLING;
      end else if (closes) begin
        log_state[index] <= LOG_WAITING;
      end else if (start_now && start_log == 1'(index)) begin
        log_state[index] <= LOG_ANALYZED;
      end else if (frees) begin
        log_state[index] <= LOG_FREE;
      end
    end

    // The analyzed log is freed when its must-repair passes end.
    assign frees = log_state[index] == LOG_ANALYZED && ana_log_release && ana_log == 1'(index);

    // The bank record is written only when a record opens the bank or
    // changes its count, lists or abort flag.
    assign slot_write = is_new || (log_state[index] == LOG_FILLING && !opens && (log_wr_en || new_abort));

    bira_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [4:0]      bank_q;
    logic [2:0]      spare_rows_q;
    logic [2:0]      spare_cols_q;
    logic            aborted_q;
    logic [6:0]      count_q;
    logic [2:0]      row_count_q;
    logic [2:0]      col_count_q;
    logic [3:0][9:0] rows_q;
    logic [3:0][7:0] cols_q;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q       <= '0;
        spare_rows_q <= '0;
        spare_cols_q <= '0;
        aborted_q    <= 1'b0;
        count_q      <= '0;
        row_count_q  <= '0;
        col_count_q  <= '0;
        rows_q       <= '0;
        cols_q       <= '0;
      end else begin
        if (opens) begin
          bank_q       <= rec_bank;
          spare_rows_q <= cfg_spare_rows;
          spare_cols_q <= cfg_spare_cols;
        end
        aborted_q <= aborted_after;
        count_q   <= count_now + 7'(log_wr_en);
        if (row_cross && row_count_now != 3'd4) begin
          rows_q[row_count_now[1:0]] <= rec_row;
          row_count_q                <= row_count_now + 3'd1;
        end else begin
          row_count_q <= row_count_now;
        end
        if (col_cross && col_count_now != 3'd4) begin
          cols_q[col_count_now[1:0]] <= rec_col;
          col_count_q                <= col_count_now + 3'd1;
        end else begin
          col_count_q <= col_count_now;
        end
      end
    end

    assign slot_bank[index]       = bank_q;
    assign slot_spare_rows[index] = spare_rows_q;
    assign slot_spare_cols[index] = spare_cols_q;
    assign slot_aborted[index]    = aborted_q;
    assign slot_count[index]      = count_q;
    assign slot_row_count[index]  = row_count_q;
    assign slot_col_count[index]  = col_count_q;
    assign slot_rows[index]       = rows_q;
    assign slot_cols[index]       = cols_q;
  end

  // ANALYSIS FIELDS
  assign log_rd_sel     = ana_log;
  assign ana_bank       = slot_bank[ana_log];
  assign ana_aborted    = slot_aborted[ana_log];
  assign ana_count      = slot_count[ana_log];
  assign ana_spare_rows = slot_spare_rows[ana_log];
  assign ana_spare_cols = slot_spare_cols[ana_log];

  assign ana_mr_rows    = slot_rows[ana_log];
  assign ana_mr_cols    = slot_cols[ana_log];

  for (genvar entry = 0; entry < 4; entry++) begin : g_mr
    assign ana_mr_row_en[entry] = slot_row_count[ana_log] > 3'(entry);
    assign ana_mr_col_en[entry] = slot_col_count[ana_log] > 3'(entry);
  end

  // OVERRUN RESULTS
  // A bank's results leave in the order of its tests. An overrun bank that
  // closes while an earlier test of its number waits in a log, or is analyzed
  // and its first beat is not yet formed, turns the youngest such test's
  // result into its own overrun result, so the earlier test has no result of
  // its own. Any other overrun bank is owed, and owed banks are sent in
  // round-robin order of their numbers. A bank that opens in a log clears its
  // owed bit, since its own result comes later.
  logic [31:0] ovr_owed;
  logic [31:0] ovr_set;
  logic [31:0] ovr_clear;
  logic        close_open;      // the open overrun bank closes, replaced
  logic        close_rec;       // the record's overrun bank closes
  logic [1:0]  slot_hit_open;
  logic [1:0]  slot_hit_rec;
  logic        act_hit_open;
  logic        act_hit_rec;
  logic        owe_open;
  logic        owe_rec;
  logic [1:0]  slot_overrun;
  logic [1:0]  slot_take;
  logic        act_valid;
  logic [4:0]  act_bank;
  logic        act_overrun;
  logic        act_open;
  logic [4:0]  ovr_next;

  // An opening record with its last bit set can end two overrun banks at
  // once: the one it replaces and its own.
  assign close_open = change_close && overrun_open;
  assign close_rec  = rec_valid && rec_last && (opens ? !has_free : overrun_open);

  // The analyzed test can still be turned until its first beat is formed.
  assign act_open = act_valid && !ana_fixed;

  // The youngest waiting test of the closing bank's number is found first:
  // with both logs waiting, the one that closed last.
  function automatic logic [1:0] youngest_hit(logic [1:0] hits, logic newer);
    if (hits == 2'b11) begin
      return newer ? 2'b10 : 2'b01;
    end
    return hits;
  endfunction

  always_comb begin
    logic [1:0] hits_open;
    logic [1:0] hits_rec;
    for (int index = 0; index < 2; index++) begin
      hits_open[index] = log_state[index] == LOG_WAITING && slot_bank[index] == open_bank;
      hits_rec[index]  = log_state[index] == LOG_WAITING && slot_bank[index] == rec_bank;
    end
    slot_hit_open = close_open ? youngest_hit(hits_open, last_closed) : 2'b00;
    slot_hit_rec  = close_rec ? youngest_hit(hits_rec, last_closed) : 2'b00;
    act_hit_open  = close_open && slot_hit_open == 2'b00 && act_open && act_bank == open_bank;
    act_hit_rec   = close_rec && slot_hit_rec == 2'b00 && act_open && act_bank == rec_bank;
    owe_open      = close_open && slot_hit_open == 2'b00 && !act_hit_open;
    owe_rec       = close_rec && slot_hit_rec == 2'b00 && !act_hit_rec;
  end

  for (genvar index = 0; index < 2; index++) begin : g_turn
    assign slot_take[index] = start_now && start_log == 1'(index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_overrun[index] <= 1'b0;
      end else if (opens && has_free && new_log == 1'(index)) begin
        slot_overrun[index] <= 1'b0;
      end else if (slot_hit_open[index] || slot_hit_rec[index]) begin
        slot_overrun[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_valid   <= 1'b0;
      act_bank    <= '0;
      act_overrun <= 1'b0;
    end else if (start_now) begin
      act_valid   <= 1'b1;
      act_bank    <= slot_bank[start_log];
      act_overrun <= slot_overrun[start_log] || slot_hit_open[start_log] || slot_hit_rec[start_log];
    end else begin
      if (ana_fixed) begin
        act_valid <= 1'b0;
      end
      if (act_hit_open || act_hit_rec) begin
        act_overrun <= 1'b1;
      end
    end
  end

  assign ana_overrun = act_overrun;

  assign ovr_set = (owe_open ? (32'd1 << open_bank) : 32'd0) | (owe_rec ? (32'd1 << rec_bank) : 32'd0);
  assign ovr_clear = (ovr_taken ? (32'd1 << ovr_bank) : 32'd0)
                   | ((opens && has_free) ? (32'd1 << rec_bank) : 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovr_owed <= '0;
    end else begin
      ovr_owed <= (ovr_owed & ~ovr_clear) | ovr_set;
    end
  end

  // Round robin: the first owed bank at or after ovr_next, the number after
  // the last bank sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovr_next <= '0;
    end else if (ovr_taken && ovr_valid) begin
      ovr_next <= ovr_bank + 5'd1;
    end
  end

  always_comb begin
    logic [31:0] ahead;
    logic        found;
    ahead = ovr_owed & ~((32'd1 << ovr_next) - 32'd1);
    ovr_bank = '0;
    found = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (ahead[bit_index] && !found) begin
        ovr_bank = 5'(bit_index);
        found = 1'b1;
      end
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (ovr_owed[bit_index] && !found) begin
        ovr_bank = 5'(bit_index);
        found = 1'b1;
      end
    end
  end

  assign ovr_valid = |ovr_owed;

  // OUTPUT REGISTERS
  logic busy_next;

  assign busy_next = log_state[0] inside {LOG_WAITING, LOG_ANALYZED} || log_state[1] inside {LOG_WAITING, LOG_ANALYZED} || ana_busy
                  || ovr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort     <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      abort     <= abort_state;
      stat_busy <= busy_next;
    end
  end

endmodule
