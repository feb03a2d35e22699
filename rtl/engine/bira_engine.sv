// Redundancy analysis engine of one quadrant.
module bira_engine #(
  parameter int MATRIX_N = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // QUADRANT SIDE
  input  logic        fail_valid,
  input  logic [33:0] fail_data,
  output logic        abort,

  // TOP SIDE
  input  logic [2:0]  cfg_spare_rows,
  input  logic [2:0]  cfg_spare_cols,
  input  logic [3:0]  cfg_thr_rows,
  input  logic [3:0]  cfg_thr_cols,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [7:0]  res_data,
  output logic        stat_busy,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,   // unused until the chains are stitched
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int INDEX_W = $clog2(MATRIX_N);

  // INPUT REGISTERS
  logic        fail_valid_q;
  logic [33:0] fail_data_q;
  logic        fail_clk;
  logic [2:0]  cfg_spare_rows_q;
  logic [2:0]  cfg_spare_cols_q;
  logic [3:0]  cfg_thr_rows_q;
  logic [3:0]  cfg_thr_cols_q;

  bira_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_valid),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_data_q <= '0;
    end else begin
      fail_data_q <= fail_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid_q     <= 1'b0;
      cfg_spare_rows_q <= '0;
      cfg_spare_cols_q <= '0;
      cfg_thr_rows_q   <= '0;
      cfg_thr_cols_q   <= '0;
    end else begin
      fail_valid_q     <= fail_valid;
      cfg_spare_rows_q <= cfg_spare_rows;
      cfg_spare_cols_q <= cfg_spare_cols;
      cfg_thr_rows_q   <= cfg_thr_rows;
      cfg_thr_cols_q   <= cfg_thr_cols;
    end
  end

  // Chains are stitched in layout, which replaces this tie.
  assign scan_out = 2'b00;

  // FRONT END
  logic        rec_valid;
  logic        rec_opens;
  logic        rec_last;
  logic [4:0]  rec_bank;
  logic        rec_accept;
  logic        rec_mr_row;
  logic        rec_mr_col;
  logic [9:0]  rec_row;
  logic [7:0]  rec_col;
  logic [8:0]  rec_step;
  logic [3:0]  thr_rows;
  logic [3:0]  thr_cols;
  logic        log_wr_en;
  logic        log_wr_sel;
  logic [6:0]  log_addr;
  logic        log_rd_sel;

  bira_front u_front (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fail_valid_q (fail_valid_q),
    .fail_data_q  (fail_data_q),
    .rec_valid    (rec_valid),
    .rec_opens    (rec_opens),
    .rec_last     (rec_last),
    .rec_bank     (rec_bank),
    .rec_accept   (rec_accept),
    .rec_mr_row   (rec_mr_row),
    .rec_mr_col   (rec_mr_col),
    .rec_row      (rec_row),
    .rec_col      (rec_col),
    .rec_step     (rec_step),
    .thr_rows     (thr_rows),
    .thr_cols     (thr_cols),
    .log_wr_en    (log_wr_en),
    .log_addr     (log_addr)
  );

  // BANK CONTROL
  logic        ana_start;
  logic [4:0]  ana_bank;
  logic        ana_aborted;
  logic [6:0]  ana_count;
  logic [2:0]  ana_spare_rows;
  logic [2:0]  ana_spare_cols;
  logic [3:0]  ana_mr_row_en;
  logic [39:0] ana_mr_rows;
  logic [3:0]  ana_mr_col_en;
  logic [31:0] ana_mr_cols;
  logic        ana_busy;
  logic        ana_fixed;
  logic        ana_overrun;
  logic        ana_log_release;
  logic        ovr_valid;
  logic [4:0]  ovr_bank;
  logic        ovr_taken;

  bira_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_spare_rows  (cfg_spare_rows_q),
    .cfg_spare_cols  (cfg_spare_cols_q),
    .cfg_thr_rows    (cfg_thr_rows_q),
    .cfg_thr_cols    (cfg_thr_cols_q),
    .rec_valid       (rec_valid),
    .rec_opens       (rec_opens),
    .rec_last        (rec_last),
    .rec_bank        (rec_bank),
    .rec_accept      (rec_accept),
    .rec_mr_row      (rec_mr_row),
    .rec_mr_col      (rec_mr_col),
    .rec_row         (rec_row),
    .rec_col         (rec_col),
    .thr_rows        (thr_rows),
    .thr_cols        (thr_cols),
    .log_wr_en       (log_wr_en),
    .log_wr_sel      (log_wr_sel),
    .log_addr        (log_addr),
    .log_rd_sel      (log_rd_sel),
    .abort           (abort),
    .stat_busy       (stat_busy),
    .ana_start       (ana_start),
    .ana_bank        (ana_bank),
    .ana_aborted     (ana_aborted),
    .ana_count       (ana_count),
    .ana_spare_rows  (ana_spare_rows),
    .ana_spare_cols  (ana_spare_cols),
    .ana_mr_row_en   (ana_mr_row_en),
    .ana_mr_rows     (ana_mr_rows),
    .ana_mr_col_en   (ana_mr_col_en),
    .ana_mr_cols     (ana_mr_cols),
    .ana_busy        (ana_busy),
    .ana_fixed       (ana_fixed),
    .ana_overrun     (ana_overrun),
    .ana_log_release (ana_log_release),
    .ovr_valid       (ovr_valid),
    .ovr_bank        (ovr_bank),
    .ovr_taken       (ovr_taken)
  );

  // FAIL LOGS
  logic        log_rd_en;
  logic [8:0]  log_rd_addr;
  logic [31:0] log_rd_data;

  bira_log u_log (
    .clk         (clk),
    .rst_n       (rst_n),
    .log_wr_en   (log_wr_en),
    .log_wr_sel  (log_wr_sel),
    .log_addr    (log_addr),
    .rec_row     (rec_row),
    .rec_col     (rec_col),
    .rec_step    (rec_step),
    .log_rd_sel  (log_rd_sel),
    .log_rd_en   (log_rd_en),
    .log_rd_addr (log_rd_addr),
    .log_rd_data (log_rd_data)
  );

  // REDUCTION
  logic        pass_clear;
  logic        entry_valid;
  logic [9:0]  entry_row;
  logic [7:0]  entry_col;
  logic        table_overflow;
  logic        matrix_overflow;
  logic        mark_load;
  logic        mark_pick;
  logic [2:0]  remaining_rows;
  logic [2:0]  remaining_cols;
  logic        mark_row_valid;
  logic        mark_col_valid;
  logic [9:0]  row_tag;
  logic [7:0]  col_tag;
  logic        reduce_done;
  logic [2:0]  reduce_status;
  logic [3:0]  repair_row_valid;
  logic [39:0] repair_rows;
  logic [3:0]  repair_col_valid;
  logic [31:0] repair_cols;

  bira_reduce u_reduce (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ana_start        (ana_start),
    .ana_aborted      (ana_aborted),
    .ana_count        (ana_count),
    .ana_spare_rows   (ana_spare_rows),
    .ana_spare_cols   (ana_spare_cols),
    .ana_mr_row_en    (ana_mr_row_en),
    .ana_mr_rows      (ana_mr_rows),
    .ana_mr_col_en    (ana_mr_col_en),
    .ana_mr_cols      (ana_mr_cols),
    .ana_log_release  (ana_log_release),
    .log_rd_en        (log_rd_en),
    .log_rd_addr      (log_rd_addr),
    .log_rd_data      (log_rd_data),
    .pass_clear       (pass_clear),
    .entry_valid      (entry_valid),
    .entry_row        (entry_row),
    .entry_col        (entry_col),
    .table_overflow   (table_overflow),
    .matrix_overflow  (matrix_overflow),
    .mark_load        (mark_load),
    .mark_pick        (mark_pick),
    .remaining_rows   (remaining_rows),
    .remaining_cols   (remaining_cols),
    .mark_row_valid   (mark_row_valid),
    .mark_col_valid   (mark_col_valid),
    .row_tag          (row_tag),
    .col_tag          (col_tag),
    .reduce_done      (reduce_done),
    .reduce_status    (reduce_status),
    .repair_row_valid (repair_row_valid),
    .repair_rows      (repair_rows),
    .repair_col_valid (repair_col_valid),
    .repair_cols      (repair_cols)
  );

  // COMPACTION
  logic [MATRIX_N*MATRIX_N-1:0] matrix;
  logic [MATRIX_N-1:0]          read_row_select;
  logic [MATRIX_N-1:0]          read_col_select;

  bira_compact #(
    .MATRIX_N (MATRIX_N)
  ) u_compact (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pass_clear      (pass_clear),
    .entry_valid     (entry_valid),
    .entry_row       (entry_row),
    .entry_col       (entry_col),
    .table_overflow  (table_overflow),
    .matrix_overflow (matrix_overflow),
    .mark_load       (mark_load),
    .mark_pick       (mark_pick),
    .remaining_rows  (remaining_rows),
    .remaining_cols  (remaining_cols),
    .mark_row_valid  (mark_row_valid),
    .mark_col_valid  (mark_col_valid),
    .read_row_select (read_row_select),
    .read_col_select (read_col_select),
    .row_tag         (row_tag),
    .col_tag         (col_tag),
    .matrix          (matrix)
  );

  // MATCHING
  logic                        match_done;
  logic [2:0]                  match_status;
  logic [MATRIX_N-1:0]         col_matched;
  logic [MATRIX_N*INDEX_W-1:0] col_partner;
  logic [MATRIX_N-1:0]         reached_rows;
  logic [MATRIX_N-1:0]         visited_cols;

  bira_match #(
    .MATRIX_N (MATRIX_N)
  ) u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reduce_done    (reduce_done),
    .reduce_status  (reduce_status),
    .remaining_rows (remaining_rows),
    .remaining_cols (remaining_cols),
    .matrix         (matrix),
    .match_done     (match_done),
    .match_status   (match_status),
    .col_matched    (col_matched),
    .col_partner    (col_partner),
    .reached_rows   (reached_rows),
    .visited_cols   (visited_cols)
  );

  // COVERS
  logic                cover_done;
  logic [2:0]          cover_status;
  logic [MATRIX_N-1:0] cover_rows;
  logic [MATRIX_N-1:0] cover_cols;

  bira_cover #(
    .MATRIX_N (MATRIX_N)
  ) u_cover (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .match_done     (match_done),
    .match_status   (match_status),
    .remaining_rows (remaining_rows),
    .remaining_cols (remaining_cols),
    .matrix         (matrix),
    .col_matched    (col_matched),
    .col_partner    (col_partner),
    .reached_rows   (reached_rows),
    .visited_cols   (visited_cols),
    .cover_done     (cover_done),
    .cover_status   (cover_status),
    .cover_rows     (cover_rows),
    .cover_cols     (cover_cols)
  );

  // RESULT
  bira_result #(
    .MATRIX_N (MATRIX_N)
  ) u_result (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ana_start        (ana_start),
    .ana_bank         (ana_bank),
    .ana_busy         (ana_busy),
    .ana_fixed        (ana_fixed),
    .ana_overrun      (ana_overrun),
    .ovr_valid        (ovr_valid),
    .ovr_bank         (ovr_bank),
    .ovr_taken        (ovr_taken),
    .cover_done       (cover_done),
    .cover_status     (cover_status),
    .cover_rows       (cover_rows),
    .cover_cols       (cover_cols),
    .repair_row_valid (repair_row_valid),
    .repair_rows      (repair_rows),
    .repair_col_valid (repair_col_valid),
    .repair_cols      (repair_cols),
    .read_row_select  (read_row_select),
    .read_col_select  (read_col_select),
    .row_tag          (row_tag),
    .col_tag          (col_tag),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data)
  );

endmodule
