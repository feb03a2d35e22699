// Repair lists in address order and the result beats of a bank.
module bira_result #(
  parameter int MATRIX_N = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ANALYSIS INTERFACE
  input  logic                ana_start,
  input  logic [4:0]          ana_bank,
  output logic                ana_busy,
  output logic                ana_fixed,
  input  logic                ana_overrun,
  input  logic                ovr_valid,
  input  logic [4:0]          ovr_bank,
  output logic                ovr_taken,

  // ANALYSIS RESULT
  input  logic                cover_done,
  input  logic [2:0]          cover_status,
  input  logic [MATRIX_N-1:0] cover_rows,
  input  logic [MATRIX_N-1:0] cover_cols,
  input  logic [3:0]          repair_row_valid,
  input  logic [39:0]         repair_rows,
  input  logic [3:0]          repair_col_valid,
  input  logic [31:0]         repair_cols,

  // TAG READ
  output logic [MATRIX_N-1:0] read_row_select,
  output logic [MATRIX_N-1:0] read_col_select,
  input  logic [9:0]          row_tag,
  input  logic [7:0]          col_tag,

  // RESULT PORT
  output logic                res_valid,
  input  logic                res_ready,
  output logic [7:0]          res_data
);

  localparam logic [2:0] STATUS_REPAIRED = 3'd2;
  localparam logic [2:0] STATUS_OVERRUN  = 3'd5;
  localparam logic [3:0] LAST_BEAT       = 4'd10;
  // While banks are owed, an analysis result is collected only this many
  // cycles or more after the previous one was (specification, Cycle
  // budgets).
  localparam logic [8:0] ANALYSIS_SPACING = 9'd384;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    OVERRUN,
    SEND
  } state_t;

  state_t     state;
  logic       analysis_active;
  logic       analysis_waiting;
  logic       sending_analysis;
  logic       send_lists;
  logic [8:0] spacing_left;     // cycles until the next analysis result may be collected
  logic [4:0] analysis_bank;
  logic [3:0] beat;

  logic       spaced;
  logic       collect_start;
  logic       overrun_start;
  logic       take;
  logic       collected;

  // A finished analysis is collected when no overrun bank is owed, or once
  // ANALYSIS_SPACING cycles have passed since the previous analysis result
  // was collected; owed overrun results go whenever the unit is otherwise
  // idle.
  assign spaced        = spacing_left == '0;
  assign collect_start = (state == IDLE) && analysis_waiting && (!ovr_valid || spaced);
  assign overrun_start = (state == IDLE) && ovr_valid && !collect_start;
  assign take          = res_valid && res_ready;
  assign ana_fixed     = sending_analysis && (state == SEND || (state == COLLECT && collected));

  // LINE SOURCES
  logic [3:0]          pending_mr_rows;
  logic [3:0]          pending_mr_cols;
  logic [MATRIX_N-1:0] pending_cover_rows;
  logic [MATRIX_N-1:0] pending_cover_cols;
  logic [3:0]          mr_row_pick;
  logic [3:0]          mr_col_pick;
  logic [MATRIX_N-1:0] cover_row_pick;
  logic [MATRIX_N-1:0] cover_col_pick;
  logic                row_read_issued;
  logic                col_read_issued;
  logic                row_tag_ready;
  logic                col_tag_ready;
  logic                pending_clk;

  assign mr_row_pick    = pending_mr_rows & (~pending_mr_rows + 4'd1);
  assign mr_col_pick    = pending_mr_cols & (~pending_mr_cols + 4'd1);
  assign cover_row_pick = (pending_mr_rows == 4'd0) ? (pending_cover_rows & (~pending_cover_rows + 1'b1)) : '0;
  assign cover_col_pick = (pending_mr_cols == 4'd0) ? (pending_cover_cols & (~pending_cover_cols + 1'b1)) : '0;

  bira_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (collect_start || (state == COLLECT)),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_mr_rows    <= '0;
      pending_mr_cols    <= '0;
      pending_cover_rows <= '0;
      pending_cover_cols <= '0;
      read_row_select    <= '0;
      read_col_select    <= '0;
      row_read_issued    <= 1'b0;
      col_read_issued    <= 1'b0;
      row_tag_ready      <= 1'b0;
      col_tag_ready      <= 1'b0;
    end else if (collect_start) begin
      if (cover_status == STATUS_REPAIRED && !ana_overrun) begin
        pending_mr_rows    <= repair_row_valid;
        pending_mr_cols    <= repair_col_valid;
        pending_cover_rows <= cover_rows;
        pending_cover_cols <= cover_cols;
      end else begin
        pending_mr_rows    <= '0;
        pending_mr_cols    <= '0;
        pending_cover_rows <= '0;
        pending_cover_cols <= '0;
      end
    end else begin
      pending_mr_rows    <= pending_mr_rows & ~mr_row_pick;
      pending_mr_cols    <= pending_mr_cols & ~mr_col_pick;
      pending_cover_rows <= pending_cover_rows & ~cover_row_pick;
      pending_cover_cols <= pending_cover_cols & ~cover_col_pick;
      read_row_select    <= cover_row_pick;
      read_col_select    <= cover_col_pick;
      row_read_issued    <= (cover_row_pick != '0);
      col_read_issued    <= (cover_col_pick != '0);
      row_tag_ready      <= row_read_issued;
      col_tag_ready      <= col_read_issued;
    end
  end

  assign collected = (pending_mr_rows == 4'd0) && (pending_mr_cols == 4'd0)
                  && (pending_cover_rows == '0) && (pending_cover_cols == '0)
                  && !row_read_issued && !col_read_issued && !row_tag_ready && !col_tag_ready;

  // SORTED INSERTION
  // Lines arrive in tag order, so each one is inserted at its place in
  // ascending address order as it comes.
  logic       row_insert;
  logic       col_insert;
  logic [9:0] row_value;
  logic [7:0] col_value;
  logic [3:0] row_enable;
  logic [3:0] col_enable;
  logic [3:0][9:0] rows;
  logic [3:0][7:0] cols;
  logic [3:0] row_less;
  logic [3:0] col_less;
  logic       list_clk;

  always_comb begin
    row_value = row_tag;
    col_value = col_tag;
    for (int k = 0; k < 4; k++) begin
      if (mr_row_pick[k]) begin
        row_value = repair_rows[10*k +: 10];
      end
      if (mr_col_pick[k]) begin
        col_value = repair_cols[8*k +: 8];
      end
    end
  end

  assign row_insert = (state == COLLECT) && ((mr_row_pick != 4'd0) || row_tag_ready);
  assign col_insert = (state == COLLECT) && ((mr_col_pick != 4'd0) || col_tag_ready);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_less[k] = row_enable[k] && (rows[k] < row_value);
      col_less[k] = col_enable[k] && (cols[k] < col_value);
    end
  end

  bira_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (collect_start || row_insert || col_insert),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows       <= '0;
      cols       <= '0;
      row_enable <= '0;
      col_enable <= '0;
    end else if (collect_start) begin
      rows       <= '0;
      cols       <= '0;
      row_enable <= '0;
      col_enable <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (row_insert && !row_less[k]) begin
          if (k == 0 || row_less[k-1]) begin
            rows[k]       <= row_value;
            row_enable[k] <= 1'b1;
          end else begin
            rows[k]       <= rows[k-1];
            row_enable[k] <= row_enable[k-1];
          end
        end
        if (col_insert && !col_less[k]) begin
          if (k == 0 || col_less[k-1]) begin
            cols[k]       <= col_value;
            col_enable[k] <= 1'b1;
          end else begin
            cols[k]       <= cols[k-1];
            col_enable[k] <= col_enable[k-1];
          end
        end
      end
    end
  end

  // BEATS
  logic [39:0] row_field;
  logic [7:0]  next_byte;
  logic [3:0]  next_beat;

  assign row_field = {rows[3], rows[2], rows[1], rows[0]};
  assign next_beat = beat + 4'd1;

  // An overrun result, and an analysis result turned into one, sends zeros
  // after its first beat.
  always_comb begin
    if (!send_lists) begin
      next_byte = 8'd0;
    end else case (next_beat)
      4'd1:    next_byte = {col_enable, row_enable};
      4'd2:    next_byte = row_field[7:0];
      4'd3:    next_byte = row_field[15:8];
      4'd4:    next_byte = row_field[23:16];
      4'd5:    next_byte = row_field[31:24];
      4'd6:    next_byte = row_field[39:32];
      4'd7:    next_byte = cols[0];
      4'd8:    next_byte = cols[1];
      4'd9:    next_byte = cols[2];
      4'd10:   next_byte = cols[3];
      default: next_byte = 8'd0;
    endcase
  end

  // SEQUENCE
  // res_ready acts on the beat registers in the cycle that it is sampled,
  // because a beat is taken in every cycle with res_valid and res_ready high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      analysis_active  <= 1'b0;
      analysis_waiting <= 1'b0;
      sending_analysis <= 1'b0;
      send_lists       <= 1'b0;
      spacing_left     <= '0;
      analysis_bank    <= '0;
      beat             <= '0;
      res_valid        <= 1'b0;
      res_data         <= '0;
      ana_busy         <= 1'b0;
      ovr_taken        <= 1'b0;
    end else begin
      ovr_taken <= 1'b0;

      if (cover_done) begin
        analysis_waiting <= 1'b1;
      end

      if (collect_start) begin
        spacing_left <= ANALYSIS_SPACING - 9'd1;
      end else if (!spaced) begin
        spacing_left <= spacing_left - 9'd1;
      end

      case (state)
        IDLE: begin
          if (collect_start) begin
            analysis_waiting <= 1'b0;
            sending_analysis <= 1'b1;
            state            <= COLLECT;
          end else if (overrun_start) begin
            sending_analysis <= 1'b0;
            ovr_taken        <= 1'b1;
            ana_busy         <= 1'b1;
            state            <= OVERRUN;
          end
        end

        // The bank is read in the cycle of ovr_taken, which is the cycle in
        // which bank control clears the bit of the bank on ovr_bank. A bank
        // that opened in a log since then has cleared its bit; with none left
        // owed, nothing is sent.
        OVERRUN: begin
          if (ovr_valid) begin
            res_valid  <= 1'b1;
            res_data   <= {ovr_bank, STATUS_OVERRUN};
            send_lists <= 1'b0;
            beat       <= '0;
            state      <= SEND;
          end else begin
            ana_busy <= analysis_active;
            state    <= IDLE;
          end
        end

        COLLECT: begin
          if (collected) begin
            res_valid  <= 1'b1;
            res_data   <= {analysis_bank, ana_overrun ? STATUS_OVERRUN : cover_status};
            send_lists <= !ana_overrun;
            beat       <= '0;
            state      <= SEND;
          end
        end

        SEND: begin
          if (take) begin
            res_data <= next_byte;
            beat     <= next_beat;
            if (beat == LAST_BEAT) begin
              res_valid <= 1'b0;
              state     <= IDLE;
              if (sending_analysis) begin
                analysis_active <= 1'b0;
                ana_busy        <= 1'b0;
              end else begin
                ana_busy <= analysis_active;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (ana_start) begin
        analysis_active <= 1'b1;
        analysis_bank   <= ana_bank;
        ana_busy        <= 1'b1;
      end
    end
  end

endmodule
