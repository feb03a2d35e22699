// Must-repair reduction passes over the fail log under analysis.
module bira_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ANALYSIS INTERFACE
  input  logic        ana_start,
  input  logic        ana_aborted,
  input  logic [6:0]  ana_count,
  input  logic [2:0]  ana_spare_rows,
  input  logic [2:0]  ana_spare_cols,
  input  logic [3:0]  ana_mr_row_en,
  input  logic [39:0] ana_mr_rows,
  input  logic [3:0]  ana_mr_col_en,
  input  logic [31:0] ana_mr_cols,
  output logic        ana_log_release,

  // LOG READ
  output logic        log_rd_en,
  output logic [8:0]  log_rd_addr,
  input  logic [31:0] log_rd_data,

  // COMPACTION
  output logic        pass_clear,
  output logic        entry_valid,
  output logic [9:0]  entry_row,
  output logic [7:0]  entry_col,
  input  logic        table_overflow,
  input  logic        matrix_overflow,
  output logic        mark_load,
  output logic        mark_pick,
  output logic [2:0]  remaining_rows,
  output logic [2:0]  remaining_cols,
  input  logic        mark_row_valid,
  input  logic        mark_col_valid,
  input  logic [9:0]  row_tag,
  input  logic [7:0]  col_tag,

  // REDUCTION RESULT
  output logic        reduce_done,
  output logic [2:0]  reduce_status,
  output logic [3:0]  repair_row_valid,
  output logic [39:0] repair_rows,
  output logic [3:0]  repair_col_valid,
  output logic [31:0] repair_cols
);

  localparam logic [2:0] STATUS_CLEAN        = 3'd1;
  localparam logic [2:0] STATUS_REPAIRED     = 3'd2;
  localparam logic [2:0] STATUS_UNREPAIRABLE = 3'd3;
  localparam logic [2:0] STATUS_ABORTED      = 3'd4;

  // The pipeline from a log read to the table update is five cycles: two in
  // the log, the input register, the skip register and the table lookup.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
  localparam logic [2:0] MARK_CYCLES  = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CLEAR,
    READ,
    DRAIN,
    MARK,
    DECIDE,
    FINISH
  } state_t;

  state_t     state;
  logic [6:0] entry_count;
  logic [2:0] spare_rows;
  logic [2:0] spare_cols;
  logic [6:0] read_index;
  logic [2:0] step;
  logic       marked;
  logic       row_excess;
  logic       col_excess;

  // BANK CAPTURE AND REPAIR LISTS
  logic       capture;
  logic       list_clk;
  logic [2:0] row_count;
  logic [2:0] col_count;
  logic [3:0] row_free;
  logic [3:0] col_free;
  logic       row_append;
  logic       col_append;

  assign capture = (state == IDLE) && ana_start;

  assign row_count = 3'(repair_row_valid[0]) + 3'(repair_row_valid[1]) + 3'(repair_row_valid[2]) + 3'(repair_row_valid[3]);
  assign col_count = 3'(repair_col_valid[0]) + 3'(repair_col_valid[1]) + 3'(repair_col_valid[2]) + 3'(repair_col_valid[3]);

  assign row_free = ~repair_row_valid & (repair_row_valid + 4'd1);
  assign col_free = ~repair_col_valid & (repair_col_valid + 4'd1);

  assign row_append = (state == MARK) && mark_row_valid && (row_count < spare_rows) && (row_free != 4'd0);
  assign col_append = (state == MARK) && mark_col_valid && (col_count < spare_cols) && (col_free != 4'd0);

  bira_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (capture || row_append || col_append),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count      <= '0;
      spare_rows       <= '0;
      spare_cols       <= '0;
      repair_row_valid <= '0;
      repair_rows      <= '0;
      repair_col_valid <= '0;
      repair_cols      <= '0;
    end else if (capture) begin
      entry_count      <= ana_count;
      spare_rows       <= ana_spare_rows;
      spare_cols       <= ana_spare_cols;
      repair_row_valid <= ana_mr_row_en;
      repair_rows      <= ana_mr_rows;
      repair_col_valid <= ana_mr_col_en;
      repair_cols      <= ana_mr_cols;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (row_append && row_free[k]) begin
          repair_row_valid[k]       <= 1'b1;
          repair_rows[10*k +: 10]   <= row_tag;
        end
        if (col_append && col_free[k]) begin
          repair_col_valid[k]       <= 1'b1;
          repair_cols[8*k +: 8]     <= col_tag;
        end
      end
    end
  end

  // LOG ENTRY PIPELINE
  logic       read_valid_1;
  logic       read_valid_2;
  logic       raw_valid;
  logic [9:0] raw_row;
  logic [7:0] raw_col;
  logic       raw_clk;
  logic       skip;
  logic       entry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      raw_valid    <= 1'b0;
      entry_valid  <= 1'b0;
    end else begin
      read_valid_1 <= log_rd_en;
      read_valid_2 <= read_valid_1;
      raw_valid    <= read_valid_2;
      entry_valid  <= raw_valid && !skip;
    end
  end

  bira_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_valid_2),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_row <= '0;
      raw_col <= '0;
    end else begin
      raw_row <= log_rd_data[9:0];
      raw_col <= log_rd_data[17:10];
    end
  end

  always_comb begin
    skip = 1'b0;
    for (int k = 0; k < 4; k++) begin
      skip = skip || (repair_row_valid[k] && (repair_rows[10*k +: 10] == raw_row));
      skip = skip || (repair_col_valid[k] && (repair_cols[8*k +: 8] == raw_col));
    end
  end

  bira_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_row <= '0;
      entry_col <= '0;
    end else begin
      entry_row <= raw_row;
      entry_col <= raw_col;
    end
  end

  // PASS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      read_index      <= '0;
      step            <= '0;
      marked          <= 1'b0;
      row_excess      <= 1'b0;
      col_excess      <= 1'b0;
      remaining_rows  <= '0;
      remaining_cols  <= '0;
      log_rd_en       <= 1'b0;
      log_rd_addr     <= '0;
      pass_clear      <= 1'b0;
      mark_load       <= 1'b0;
      mark_pick       <= 1'b0;
      reduce_done     <= 1'b0;
      reduce_status   <= '0;
      ana_log_release <= 1'b0;
    end else begin
      pass_clear      <= 1'b0;
      mark_load       <= 1'b0;
      mark_pick       <= 1'b0;
      reduce_done     <= 1'b0;
      ana_log_release <= 1'b0;

      case (state)
        IDLE: begin
          if (ana_start) begin
            row_excess <= 1'b0;
            col_excess <= 1'b0;
            if (ana_aborted) begin
              reduce_status <= STATUS_ABORTED;
              state         <= FINISH;
            end else begin
              state <= CHECK;
            end
          end
        end

        CHECK: begin
          if (row_count > spare_rows || col_count > spare_cols) begin
            reduce_status <= STATUS_UNREPAIRABLE;
            state         <= FINISH;
          end else begin
            remaining_rows <= spare_rows - row_count;
            remaining_cols <= spare_cols - col_count;
            pass_clear     <= 1'b1;
            state          <= CLEAR;
          end
        end

        CLEAR: begin
          marked      <= 1'b0;
          log_rd_en   <= (entry_count != 7'd0);
          log_rd_addr <= '0;
          read_index  <= 7'd1;
          state       <= READ;
        end

        READ: begin
          if (read_index == entry_count || entry_count == 7'd0) begin
            log_rd_en <= 1'b0;
            step      <= '0;
            state     <= DRAIN;
          end else begin
            log_rd_addr <= {2'b00, read_index};
            read_index  <= read_index + 7'd1;
          end
        end

        DRAIN: begin
          step <= step + 3'd1;
          if (step == DRAIN_CYCLES - 3'd1) begin
            mark_load <= 1'b1;
            step      <= '0;
            state     <= MARK;
          end
        end

        // Picks leave the tables at steps 2 to 6, at most five per table,
        // which is enough to see one line more than four spares.
        MARK: begin
          step      <= step + 3'd1;
          mark_pick <= (step < 3'd5);
          if (mark_row_valid || mark_col_valid) begin
            marked <= 1'b1;
          end
          if (mark_row_valid && !row_append) begin
            row_excess <= 1'b1;
          end
          if (mark_col_valid && !col_append) begin
            col_excess <= 1'b1;
          end
          if (step == MARK_CYCLES) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (table_overflow || row_excess || col_excess) begin
            reduce_status <= STATUS_UNREPAIRABLE;
            state         <= FINISH;
          end else if (marked) begin
            remaining_rows <= spare_rows - row_count;
            remaining_cols <= spare_cols - col_count;
            pass_clear     <= 1'b1;
            state          <= CLEAR;
          end else if (matrix_overflow) begin
            reduce_status <= STATUS_UNREPAIRABLE;
            state         <= FINISH;
          end else if (entry_count == 7'd0 && row_count == 3'd0 && col_count == 3'd0) begin
            reduce_status <= STATUS_CLEAN;
            state         <= FINISH;
          end else begin
            reduce_status <= STATUS_REPAIRED;
            state         <= FINISH;
          end
        end

        FINISH: begin
          reduce_done     <= 1'b1;
          ana_log_release <= 1'b1;
          state           <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
