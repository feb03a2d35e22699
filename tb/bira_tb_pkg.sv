package bira_tb_pkg;

  // BANK STATUS CODES
  localparam int STATUS_NOT_TESTED   = 0;
  localparam int STATUS_CLEAN        = 1;
  localparam int STATUS_REPAIRED     = 2;
  localparam int STATUS_UNREPAIRABLE = 3;
  localparam int STATUS_ABORTED      = 4;
  localparam int STATUS_OVERRUN      = 5;
  localparam int STATUS_IN_TEST      = 6;

  localparam int MATRIX_N       = 24;
  localparam int TAG_ENTRIES    = 64;
  localparam int ABORT_LATENCY  = 9;
  localparam int ABORT_BOUND    = 11;
  localparam int ANALYSIS_BOUND = 2000;
  localparam int FUSE_MAX_LINES = 511;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_FUSE_CTRL   = 12'h008;
  localparam logic [11:0] ADDR_FUSE_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_QCFG        = 12'h010;
  localparam logic [11:0] ADDR_QSTATE      = 12'h020;
  localparam logic [11:0] ADDR_BANKSTAT    = 12'h080;
  localparam logic [11:0] ADDR_STORE       = 12'h800;
  localparam logic [31:0] ID_VALUE         = 32'h4249_5241;
  localparam logic [15:0] QCFG_RESET       = 16'h4444;
  localparam logic [15:0] QCFG_NO_SPARE_ROWS = 16'hE440;   // S_r 0, S_c 4, T_r 4, T_c 14

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    int spare_rows;
    int spare_cols;
    int thr_rows;
    int thr_cols;
  } config_t;

  typedef struct {
    int      status;
    int      bank;
    int      rows[$];
    int      cols[$];
    int      passes;     // reduction passes, each of which reads the whole log
  } result_t;

  // Own generator, so that every simulator draws the same stimulus for a seed.
  class bira_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0) state = 32'h1;
    endfunction

    function int next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return int'(state[30:0]);
    endfunction

    function int range(int low, int high);
      return low + next() % (high - low + 1);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // RECORD FIELDS
  function automatic logic [33:0] make_record(int bank, int row, int col, int step, bit fail, bit last);
    logic [33:0] rec;
    rec[33:29] = bank[4:0];
    rec[28:19] = row[9:0];
    rec[18:11] = col[7:0];
    rec[10:2]  = step[8:0];
    rec[1]     = fail;
    rec[0]     = last;
    return rec;
  endfunction

  function automatic int record_bank(logic [33:0] rec);
    return int'(rec[33:29]);
  endfunction

  function automatic int record_row(logic [33:0] rec);
    return int'(rec[28:19]);
  endfunction

  function automatic int record_col(logic [33:0] rec);
    return int'(rec[18:11]);
  endfunction

  // CONFIGURATION
  function automatic config_t unpack_qcfg(logic [15:0] value);
    config_t cfg;
    cfg.spare_rows = int'(value[2:0]);
    cfg.spare_cols = int'(value[6:4]);
    cfg.thr_rows   = int'(value[11:8]);
    cfg.thr_cols   = int'(value[15:12]);
    return cfg;
  endfunction

  function automatic logic [15:0] pack_qcfg(int spare_rows, int spare_cols, int thr_rows, int thr_cols);
    logic [15:0] value;
    value        = '0;
    value[2:0]   = spare_rows[2:0];
    value[6:4]   = spare_cols[2:0];
    value[11:8]  = thr_rows[3:0];
    value[15:12] = thr_cols[3:0];
    return value;
  endfunction

  // Reserved bits 3 and 7 are not fields, so only the four fields are judged.
  function automatic bit qcfg_legal(logic [15:0] value);
    config_t cfg;
    cfg = unpack_qcfg(value);
    if (cfg.spare_rows > 4 || cfg.spare_cols > 4) return 0;
    if (cfg.thr_rows < cfg.spare_cols || cfg.thr_rows > 14) return 0;
    if (cfg.thr_cols < cfg.spare_rows || cfg.thr_cols > 14) return 0;
    return 1;
  endfunction

  // STORE AND FUSE WORDS
  function automatic logic [31:0] store_word(result_t res, int word);
    logic [31:0] value;
    bit repaired;
    repaired = (res.status == STATUS_REPAIRED);
    value = '0;
    case (word)
      0: begin
        value[2:0] = res.status[2:0];
        value[7:3] = res.bank[4:0];
        if (repaired) begin
          for (int i = 0; i < res.rows.size(); i++) value[8 + i] = 1'b1;
          for (int i = 0; i < res.cols.size(); i++) value[12 + i] = 1'b1;
        end
      end
      1: begin
        if (repaired && res.rows.size() > 0) value[9:0] = res.rows[0][9:0];
        if (repaired && res.rows.size() > 1) value[25:16] = res.rows[1][9:0];
      end
      2: begin
        if (repaired && res.rows.size() > 2) value[9:0] = res.rows[2][9:0];
        if (repaired && res.rows.size() > 3) value[25:16] = res.rows[3][9:0];
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          if (repaired && res.cols.size() > i) value[8 * i +: 8] = res.cols[i][7:0];
        end
      end
    endcase
    return value;
  endfunction

  function automatic logic [7:0] crc8(logic [23:0] data);
    logic [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [31:0] fuse_line_word(bit is_col, int quadrant, int bank, int line);
    logic [31:0] value;
    value = '0;
    value[31:30] = is_col ? 2'd3 : 2'd2;
    value[29:28] = quadrant[1:0];
    value[27:23] = bank[4:0];
    if (is_col) value[20:13] = line[7:0];
    else value[22:13] = line[9:0];
    value[7:0] = crc8(value[31:8]);
    return value;
  endfunction

  function automatic logic [31:0] fuse_end_word(int count, bit incomplete);
    logic [31:0] value;
    value = '0;
    value[31:30] = 2'd1;
    value[29] = incomplete;
    value[17:8] = count[9:0];
    value[7:0] = crc8(value[31:8]);
    return value;
  endfunction

  function automatic void result_lines(result_t res, int index, ref logic [31:0] lines[$]);
    lines.delete();
    if (res.status != STATUS_REPAIRED) return;
    foreach (res.rows[k]) lines.push_back(fuse_line_word(0, index / 32, index % 32, res.rows[k]));
    foreach (res.cols[k]) lines.push_back(fuse_line_word(1, index / 32, index % 32, res.cols[k]));
  endfunction

  // ANALYSIS OF A CLOSED BANK
  // One breadth-first search for an augmenting path from a free row.
  function automatic bit augment(int start_row, int cols, ref bit adjacency[MATRIX_N][MATRIX_N],
                                 ref int match_of_col[MATRIX_N], ref int match_of_row[MATRIX_N]);
    int parent[MATRIX_N];
    bit visited[MATRIX_N];
    int frontier[$];
    int row;
    int col;
    int next_col;
    for (int c = 0; c < MATRIX_N; c++) visited[c] = 0;
    frontier.push_back(start_row);
    while (frontier.size() > 0) begin
      row = frontier.pop_front();
      for (int c = 0; c < cols; c++) begin
        if (adjacency[row][c] && !visited[c]) begin
          visited[c] = 1;
          parent[c] = row;
          if (match_of_col[c] < 0) begin
            col = c;
            while (col >= 0) begin
              row = parent[col];
              next_col = match_of_row[row];
              match_of_row[row] = col;
              match_of_col[col] = row;
              col = next_col;
            end
            return 1;
          end
          frontier.push_back(match_of_col[c]);
        end
      end
    end
    return 0;
  endfunction

  function automatic result_t analyze(int bank, config_t cfg, int log_rows[$], int log_cols[$], int mr_rows[$],
                                      int mr_cols[$]);
    result_t res;
    int remaining_rows;
    int remaining_cols;
    bit row_is_mr[int];
    bit col_is_mr[int];
    int survivor_rows[$];
    int survivor_cols[$];
    int row_tags[$];
    int col_tags[$];
    bit adjacency[MATRIX_N][MATRIX_N];
    int match_of_col[MATRIX_N];
    int match_of_row[MATRIX_N];
    int matching;
    bit row_reach[MATRIX_N];
    bit col_reach[MATRIX_N];
    int cover_rows[$];
    int cover_cols[$];
    bit changed;

    res.bank = bank;
    res.passes = 0;
    if (log_rows.size() == 0 && mr_rows.size() == 0 && mr_cols.size() == 0) begin
      res.status = STATUS_CLEAN;
      return res;
    end
    res.status = STATUS_UNREPAIRABLE;

    // Must-repair reduction
    foreach (mr_rows[i]) row_is_mr[mr_rows[i]] = 1;
    foreach (mr_cols[i]) col_is_mr[mr_cols[i]] = 1;
    remaining_rows = cfg.spare_rows - mr_rows.size();
    remaining_cols = cfg.spare_cols - mr_cols.size();
    if (remaining_rows < 0 || remaining_cols < 0) return res;
    do begin
      int row_count[int];
      int col_count[int];
      int new_rows[$];
      int new_cols[$];
      foreach (log_rows[i]) begin
        if (!row_is_mr.exists(log_rows[i]) && !col_is_mr.exists(log_cols[i])) begin
          row_count[log_rows[i]] = row_count.exists(log_rows[i]) ? row_count[log_rows[i]] + 1 : 1;
          col_count[log_cols[i]] = col_count.exists(log_cols[i]) ? col_count[log_cols[i]] + 1 : 1;
        end
      end
      res.passes++;
      if (row_count.num() > TAG_ENTRIES || col_count.num() > TAG_ENTRIES) return res;
      foreach (row_count[r]) if (row_count[r] > remaining_cols) new_rows.push_back(r);
      foreach (col_count[c]) if (col_count[c] > remaining_rows) new_cols.push_back(c);
      changed = (new_rows.size() + new_cols.size()) > 0;
      foreach (new_rows[i]) begin
        row_is_mr[new_rows[i]] = 1;
        mr_rows.push_back(new_rows[i]);
      end
      foreach (new_cols[i]) begin
        col_is_mr[new_cols[i]] = 1;
        mr_cols.push_back(new_cols[i]);
      end
      remaining_rows -= new_rows.size();
      remaining_cols -= new_cols.size();
      if (remaining_rows < 0 || remaining_cols < 0) return res;
    end while (changed);

    // Compaction
    foreach (log_rows[i]) begin
      if (!row_is_mr.exists(log_rows[i]) && !col_is_mr.exists(log_cols[i])) begin
        int found_row[$];
        int found_col[$];
        survivor_rows.push_back(log_rows[i]);
        survivor_cols.push_back(log_cols[i]);
        found_row = row_tags.find_first_index(x) with (x == log_rows[i]);
        if (found_row.size() == 0) row_tags.push_back(log_rows[i]);
        found_col = col_tags.find_first_index(x) with (x == log_cols[i]);
        if (found_col.size() == 0) col_tags.push_back(log_cols[i]);
      end
    end
    if (row_tags.size() > MATRIX_N || col_tags.size() > MATRIX_N) return res;
    for (int r = 0; r < MATRIX_N; r++) begin
      for (int c = 0; c < MATRIX_N; c++) adjacency[r][c] = 0;
      match_of_col[r] = -1;
      match_of_row[r] = -1;
    end
    foreach (survivor_rows[i]) begin
      int row_index[$];
      int col_index[$];
      row_index = row_tags.find_first_index(x) with (x == survivor_rows[i]);
      col_index = col_tags.find_first_index(x) with (x == survivor_cols[i]);
      adjacency[row_index[0]][col_index[0]] = 1;
    end

    // Matching
    matching = 0;
    for (int r = 0; r < row_tags.size(); r++) begin
      if (augment(r, col_tags.size(), adjacency, match_of_col, match_of_row)) matching++;
    end
    if (matching > remaining_rows + remaining_cols) return res;

    // Row-heavy cover from the unmatched rows
    for (int i = 0; i < MATRIX_N; i++) begin
      row_reach[i] = (i < row_tags.size()) && (match_of_row[i] < 0);
      col_reach[i] = 0;
    end
    do begin
      changed = 0;
      for (int r = 0; r < row_tags.size(); r++) begin
        if (row_reach[r]) begin
          for (int c = 0; c < col_tags.size(); c++) begin
            if (adjacency[r][c] && !col_reach[c]) begin
              col_reach[c] = 1;
              changed = 1;
              if (match_of_col[c] >= 0 && !row_reach[match_of_col[c]]) row_reach[match_of_col[c]] = 1;
            end
          end
        end
      end
    end while (changed);
    for (int r = 0; r < row_tags.size(); r++) if (!row_reach[r]) cover_rows.push_back(row_tags[r]);
    for (int c = 0; c < col_tags.size(); c++) if (col_reach[c]) cover_cols.push_back(col_tags[c]);

    // Column-heavy cover from the unmatched columns
    if (cover_rows.size() > remaining_rows || cover_cols.size() > remaining_cols) begin
      cover_rows.delete();
      cover_cols.delete();
      for (int i = 0; i < MATRIX_N; i++) begin
        col_reach[i] = (i < col_tags.size()) && (match_of_col[i] < 0);
        row_reach[i] = 0;
      end
      do begin
        changed = 0;
        for (int c = 0; c < col_tags.size(); c++) begin
          if (col_reach[c]) begin
            for (int r = 0; r < row_tags.size(); r++) begin
              if (adjacency[r][c] && !row_reach[r]) begin
                row_reach[r] = 1;
                changed = 1;
                if (match_of_row[r] >= 0 && !col_reach[match_of_row[r]]) col_reach[match_of_row[r]] = 1;
              end
            end
          end
        end
      end while (changed);
      for (int c = 0; c < col_tags.size(); c++) if (!col_reach[c]) cover_cols.push_back(col_tags[c]);
      for (int r = 0; r < row_tags.size(); r++) if (row_reach[r]) cover_rows.push_back(row_tags[r]);
      if (cover_rows.size() > remaining_rows || cover_cols.size() > remaining_cols) return res;
    end

    // Repair
    res.rows = mr_rows;
    foreach (cover_rows[i]) res.rows.push_back(cover_rows[i]);
    res.cols = mr_cols;
    foreach (cover_cols[i]) res.cols.push_back(cover_cols[i]);
    res.rows.sort();
    res.cols.sort();
    res.status = STATUS_REPAIRED;
    return res;
  endfunction

  // ONE BANK AS STREAMED
  class bira_bank;
    int          quadrant;
    int          bank;
    config_t     cfg;
    bit          overrun;
    bit          overrun_unknown;  // may have opened overrun: logged as if not, until the test reads its status
    bit          aborted;
    int          open_cycle;
    int          close_cycle;
    int          latency;        // close to the first read that showed the final status, -1 until then
    int          seen_cycle;     // a read for an earlier bank of the quadrant showed the final status
    int          seen_status;
    bit          engine_idle;    // no earlier bank of the quadrant was waiting at the close
    bit          retest;         // follows a test of the same bank whose result was still pending
    int          raise_cycle;    // edge that sampled the record raising the abort
    bit          alt_valid;      // the configuration may be either cfg or alt_cfg
    config_t     alt_cfg;
    bira_bank    waiting_same;   // overrun test: the waiting test of the same bank at its open, if any
    int          log_rows[$];
    int          log_cols[$];
    int          mr_rows[$];
    int          mr_cols[$];
    logic [33:0] records[$];
    int          row_count[int];
    int          col_count[int];
    bit          logged_cell[int];

    function new(int quadrant, int bank, config_t cfg, bit overrun, int cycle);
      this.quadrant = quadrant;
      this.bank = bank;
      this.cfg = cfg;
      this.overrun = overrun;
      this.overrun_unknown = 0;
      this.aborted = 0;
      this.open_cycle = cycle;
      this.close_cycle = -1;
      this.latency = -1;
      this.seen_cycle = -1;
      this.engine_idle = 0;
      this.raise_cycle = -1;
      this.alt_valid = 0;
      this.waiting_same = null;
    endfunction

    function int log_limit();
      return cfg.spare_rows * (cfg.thr_rows + 1) + cfg.spare_cols * (cfg.thr_cols + 1);
    endfunction

    // Returns 1 when this record raises the abort.
    function bit take(logic [33:0] rec, int cycle);
      int row;
      int col;
      int rows_now;
      int cols_now;
      bit new_mr_row;
      bit new_mr_col;
      records.push_back(rec);
      if (overrun || aborted || !rec[1]) return 0;
      row = record_row(rec);
      col = record_col(rec);
      rows_now = row_count.exists(row) ? row_count[row] : 0;
      cols_now = col_count.exists(col) ? col_count[col] : 0;
      if (rows_now > cfg.thr_rows || cols_now > cfg.thr_cols) return 0;
      if (logged_cell.exists(row * 256 + col)) return 0;
      new_mr_row = (rows_now + 1 > cfg.thr_rows);
      new_mr_col = (cols_now + 1 > cfg.thr_cols);
      if (log_rows.size() + 1 > log_limit() || mr_rows.size() + new_mr_row > cfg.spare_rows ||
          mr_cols.size() + new_mr_col > cfg.spare_cols) begin
        aborted = 1;
        raise_cycle = cycle;
        return 1;
      end
      row_count[row] = rows_now + 1;
      col_count[col] = cols_now + 1;
      logged_cell[row * 256 + col] = 1;
      log_rows.push_back(row);
      log_cols.push_back(col);
      if (new_mr_row) mr_rows.push_back(row);
      if (new_mr_col) mr_cols.push_back(col);
      return 0;
    endfunction

    function result_t result();
      result_t res;
      res.bank = bank;
      if (overrun) res.status = STATUS_OVERRUN;
      else if (aborted) res.status = STATUS_ABORTED;
      else res = analyze(bank, cfg, log_rows, log_cols, mr_rows, mr_cols);
      return res;
    endfunction
  endclass

  // Replays a bank's records with another configuration.
  function automatic result_t result_with(bira_bank original, config_t cfg);
    bira_bank copy;
    copy = new(original.quadrant, original.bank, cfg, original.overrun, original.open_cycle);
    foreach (original.records[i]) void'(copy.take(original.records[i], 0));
    return copy.result();
  endfunction

  // RANDOM BANKS
  // Cells are sent step by step, as a march test would find them again.
  function automatic void cells_to_records(int bank, int rows[$], int cols[$], int steps, bit shuffle,
                                           bira_random rng, ref logic [33:0] records[$]);
    int order[$];
    for (int step = 0; step < steps; step++) begin
      order.delete();
      foreach (rows[i]) order.push_back(i);
      if (shuffle) begin
        for (int i = order.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = rng.range(0, i);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
      foreach (order[i]) records.push_back(make_record(bank, rows[order[i]], cols[order[i]], step, 1, 0));
    end
  endfunction

  // Kinds: 0 clean, 1 isolated cells, 2 row failure, 3 column failure,
  // 4 cluster, 5 too many lines, 6 scattered, 7 rows of one counter word.
  function automatic void random_bank(bira_random rng, int bank, int kind, ref logic [33:0] records[$]);
    int rows[$];
    int cols[$];
    int count;
    int base_row;
    int base_col;
    case (kind)
      0: begin
        count = rng.range(0, 3);
        for (int i = 0; i < count; i++) records.push_back(make_record(bank, rng.range(0, 1023), rng.range(0, 255), i, 0, 0));
        return;
      end
      1: begin
        count = rng.range(1, 8);
        for (int i = 0; i < count; i++) begin
          rows.push_back(rng.range(0, 1023));
          cols.push_back(rng.range(0, 255));
        end
      end
      2, 3: begin
        base_row = rng.range(0, 1023);
        base_col = rng.range(0, 255);
        count = rng.range(3, 40);
        for (int i = 0; i < count; i++) begin
          rows.push_back(kind == 2 ? base_row : (base_row + i) % 1024);
          cols.push_back(kind == 2 ? (base_col + i) % 256 : base_col);
        end
        count = rng.range(0, 4);
        for (int i = 0; i < count; i++) begin
          rows.push_back(rng.range(0, 1023));
          cols.push_back(rng.range(0, 255));
        end
      end
      4: begin
        base_row = rng.range(0, 1016);
        base_col = rng.range(0, 248);
        count = rng.range(3, 14);
        for (int i = 0; i < count; i++) begin
          rows.push_back(base_row + rng.range(0, 6));
          cols.push_back(base_col + rng.range(0, 6));
        end
      end
      5: begin
        count = rng.range(5, 7);
        for (int line = 0; line < count; line++) begin
          base_row = rng.range(0, 1023);
          for (int i = 0; i < 16; i++) begin
            rows.push_back(base_row);
            cols.push_back(rng.range(0, 255));
          end
        end
      end
      6: begin
        count = rng.range(10, 45);
        for (int i = 0; i < count; i++) begin
          rows.push_back(rng.range(0, 1023));
          cols.push_back(rng.range(0, 255));
        end
      end
      default: begin
        base_row = 4 * rng.range(0, 255);
        base_col = rng.range(0, 200);
        count = rng.range(6, 30);
        for (int i = 0; i < count; i++) begin
          rows.push_back(base_row + rng.range(0, 3));
          cols.push_back(base_col + rng.range(0, 40));
        end
      end
    endcase
    cells_to_records(bank, rows, cols, rng.range(1, 3), rng.chance(50), rng, records);
  endfunction

  // QUADRANT STREAMS AND BANK TABLE
  class bira_model;
    config_t  qcfg[4];
    bit       open[4];
    bira_bank current[4];
    bira_bank pending[4][$];     // closed with a log, final status not yet seen over AXI
    bira_bank closed[4][$];      // closed, result not yet checked
    int       status[128];
    result_t  stored[128];
    bit       stored_valid[128];
    int       overrun_expected[4];  // banks that the test knows will open with both logs taken
    int       overrun_possible[4];  // banks that may open overrun; the test reads which did
    bit       skipped[128];         // banks that read in test at the formatter's turn
    bit       activity;             // a bank open, an engine busy or a result stored during the run
    bit       unpolled[4];          // closed banks go straight to the table, checked only at the end
    int       errors;

    function new();
      for (int q = 0; q < 4; q++) begin
        qcfg[q] = unpack_qcfg(QCFG_RESET);
        open[q] = 0;
        overrun_expected[q] = 0;
        overrun_possible[q] = 0;
        unpolled[q] = 0;
      end
      for (int i = 0; i < 128; i++) begin
        status[i] = STATUS_NOT_TESTED;
        stored_valid[i] = 0;
        skipped[i] = 0;
      end
      errors = 0;
      activity = 0;
    endfunction

    function bit abort_state(int q);
      return open[q] && current[q].aborted;
    endfunction

    // Clock-domain reset: banks in flight are lost, the store keeps its words.
    function void clear();
      for (int q = 0; q < 4; q++) begin
        open[q] = 0;
        pending[q].delete();
        closed[q].delete();
      end
      for (int i = 0; i < 128; i++) status[i] = STATUS_NOT_TESTED;
    endfunction

    function void close_bank(int q, int cycle);
      bira_bank b;
      result_t  res;
      b = current[q];
      b.close_cycle = cycle;
      b.engine_idle = (pending[q].size() == 0);
      if (unpolled[q]) begin
        res = b.result();
        status[q * 32 + b.bank] = res.status;
        stored[q * 32 + b.bank] = res;
        stored_valid[q * 32 + b.bank] = 1;
        open[q] = 0;
        return;
      end
      if (!b.overrun) pending[q].push_back(b);
      closed[q].push_back(b);
      open[q] = 0;
    endfunction

    function void open_bank(int q, int bank, int cycle);
      bit overrun;
      bit unknown;
      overrun = 0;
      unknown = 0;
      if (pending[q].size() >= 2) begin
        if (overrun_expected[q] > 0) begin
          overrun = 1;
          overrun_expected[q]--;
        end else if (overrun_possible[q] > 0) begin
          unknown = 1;
          overrun_possible[q]--;
        end else begin
          $error("model: quadrant %0d bank %0d opens at cycle %0d with two logs possibly taken", q, bank, cycle);
          errors++;
        end
      end
      current[q] = new(q, bank, qcfg[q], overrun, cycle);
      current[q].overrun_unknown = unknown;
      // Interface page, section Whole banks: an overrun test that finds an
      // earlier test of its bank waiting takes over that test's result. With
      // two logs taken the later of the two tests waits.
      if (overrun && pending[q].size() >= 2 && pending[q][pending[q].size() - 1].bank == bank)
        current[q].waiting_same = pending[q][pending[q].size() - 1];
      status[q * 32 + bank] = STATUS_IN_TEST;
      open[q] = 1;
    endfunction

    // Returns 1 when the record raises the abort.
    function bit take(int q, logic [33:0] rec, int cycle);
      int bank;
      bank = record_bank(rec);
      if (open[q] && current[q].bank != bank) close_bank(q, cycle);
      if (!open[q]) open_bank(q, bank, cycle);
      take = current[q].take(rec, cycle);
      if (rec[0]) close_bank(q, cycle);
    endfunction

    // The bank's final status was read over AXI, so its log is free.
    function void observed_final(int q, bira_bank b);
      result_t res;
      for (int i = 0; i < pending[q].size(); i++) begin
        if (pending[q][i] == b) begin
          pending[q].delete(i);
          break;
        end
      end
      res = b.result();
      status[q * 32 + b.bank] = res.status;
      stored[q * 32 + b.bank] = res;
      stored_valid[q * 32 + b.bank] = 1;
    endfunction

    function void fuse_image(ref logic [31:0] words[$], output bit overflow);
      int count;
      words.delete();
      count = 0;
      overflow = 0;
      for (int i = 0; i < 128; i++) begin
        if (status[i] == STATUS_REPAIRED && !skipped[i]) begin
          foreach (stored[i].rows[k]) begin
            if (count < FUSE_MAX_LINES) words.push_back(fuse_line_word(0, i / 32, i % 32, stored[i].rows[k]));
            else overflow = 1;
            count++;
          end
          foreach (stored[i].cols[k]) begin
            if (count < FUSE_MAX_LINES) words.push_back(fuse_line_word(1, i / 32, i % 32, stored[i].cols[k]));
            else overflow = 1;
            count++;
          end
        end
      end
      words.push_back(fuse_end_word(words.size(), incomplete()));
    endfunction

    function bit incomplete();
      foreach (skipped[i]) if (skipped[i]) return 1;
      return activity;
    endfunction
  endclass

endpackage
