// Row-heavy and column-heavy minimum covers of the maximum matching.
module bira_cover #(
  parameter int MATRIX_N = 32,
  parameter int INDEX_W  = $clog2(MATRIX_N)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // MATCHING
  input  logic                         match_done,
  input  logic [2:0]                   match_status,
  input  logic [2:0]                   remaining_rows,
  input  logic [2:0]                   remaining_cols,
  input  logic [MATRIX_N*MATRIX_N-1:0] matrix,
  input  logic [MATRIX_N-1:0]          col_matched,
  input  logic [MATRIX_N*INDEX_W-1:0]  col_partner,
  input  logic [MATRIX_N-1:0]          reached_rows,
  input  logic [MATRIX_N-1:0]          visited_cols,

  // CHOSEN COVER
  output logic                         cover_done,
  output logic [2:0]                   cover_status,
  output logic [MATRIX_N-1:0]          cover_rows,
  output logic [MATRIX_N-1:0]          cover_cols
);

  localparam logic [2:0] STATUS_REPAIRED     = 3'd2;
  localparam logic [2:0] STATUS_UNREPAIRABLE = 3'd3;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    LEVEL,
    CHOOSE
  } state_t;

  state_t              state;
  logic [MATRIX_N-1:0] frontier_cols;
  logic [MATRIX_N-1:0] reached_cols;
  logic [MATRIX_N-1:0] visited_rows;

  // REACH FROM THE UNMATCHED COLUMNS
  // The row-heavy reach is the last search of the matching, so only the
  // column side is searched here.
  logic [MATRIX_N-1:0] reach_rows;
  logic [MATRIX_N-1:0] new_rows;
  logic [MATRIX_N-1:0] next_cols;

  always_comb begin
    for (int i = 0; i < MATRIX_N; i++) begin
      reach_rows[i] = |(frontier_cols & matrix[i*MATRIX_N +: MATRIX_N]);
    end
  end

  assign new_rows = reach_rows & ~visited_rows;

  // The rows are zero-extended to all 2^INDEX_W partner codes, so a code
  // past MATRIX_N reads 0, not x.
  logic [(1 << INDEX_W)-1:0] new_rows_padded;

  assign new_rows_padded = (1 << INDEX_W)'(new_rows);

  always_comb begin
    for (int j = 0; j < MATRIX_N; j++) begin
      next_cols[j] = col_matched[j] && new_rows_padded[col_partner[j*INDEX_W +: INDEX_W]];
    end
  end

  logic search_clk;

  bira_clock_gate u_search_gate (
    .clk         (clk),
    .enable      ((state == SEARCH) || (state == LEVEL)),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      frontier_cols <= '0;
      reached_cols  <= '0;
      visited_rows  <= '0;
    end else if (state == SEARCH) begin
      frontier_cols <= ~col_matched;
      reached_cols  <= ~col_matched;
      visited_rows  <= '0;
    end else begin
      frontier_cols <= next_cols;
      reached_cols  <= reached_cols | next_cols;
      visited_rows  <= visited_rows | new_rows;
    end
  end

  // COVER CHOICE
  logic [MATRIX_N-1:0] row_heavy_rows;
  logic [MATRIX_N-1:0] row_heavy_cols;
  logic [MATRIX_N-1:0] col_heavy_rows;
  logic [MATRIX_N-1:0] col_heavy_cols;
  logic [5:0]          row_heavy_row_count;
  logic [5:0]          row_heavy_col_count;
  logic [5:0]          col_heavy_row_count;
  logic [5:0]          col_heavy_col_count;
  logic                row_heavy_fits;
  logic                col_heavy_fits;

  assign row_heavy_rows = ~reached_rows;
  assign row_heavy_cols = visited_cols;
  assign col_heavy_rows = visited_rows;
  assign col_heavy_cols = ~reached_cols;

  always_comb begin
    row_heavy_row_count = '0;
    row_heavy_col_count = '0;
    col_heavy_row_count = '0;
    col_heavy_col_count = '0;
    for (int k = 0; k < MATRIX_N; k++) begin
      row_heavy_row_count = row_heavy_row_count + 6'(row_heavy_rows[k]);
      row_heavy_col_count = row_heavy_col_count + 6'(row_heavy_cols[k]);
      col_heavy_row_count = col_heavy_row_count + 6'(col_heavy_rows[k]);
      col_heavy_col_count = col_heavy_col_count + 6'(col_heavy_cols[k]);
    end
  end

  assign row_heavy_fits = (row_heavy_row_count <= 6'(remaining_rows)) && (row_heavy_col_count <= 6'(remaining_cols));
  assign col_heavy_fits = (col_heavy_row_count <= 6'(remaining_rows)) && (col_heavy_col_count <= 6'(remaining_cols));

  logic cover_clk;

  bira_clock_gate u_cover_gate (
    .clk         (clk),
    .enable      (state == CHOOSE || (state == IDLE && match_done)),
    .test_enable (scan_en),
    .gated_clk   (cover_clk)
  );

  always_ff @(posedge cover_clk or negedge rst_n) begin
    if (!rst_n) begin
      cover_rows <= '0;
      cover_cols <= '0;
    end else if (state == CHOOSE && row_heavy_fits) begin
      cover_rows <= row_heavy_rows;
      cover_cols <= row_heavy_cols;
    end else if (state == CHOOSE && col_heavy_fits) begin
      cover_rows <= col_heavy_rows;
      cover_cols <= col_heavy_cols;
    end else begin
      cover_rows <= '0;
      cover_cols <= '0;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      cover_done   <= 1'b0;
      cover_status <= '0;
    end else begin
      cover_done <= 1'b0;

      case (state)
        IDLE: begin
          if (match_done) begin
            cover_status <= match_status;
            if (match_status == STATUS_REPAIRED) begin
              state <= SEARCH;
            end else begin
              cover_done <= 1'b1;
            end
          end
        end

        SEARCH: begin
          state <= LEVEL;
        end

        LEVEL: begin
          if (new_rows == '0) begin
            state <= CHOOSE;
          end
        end

        CHOOSE: begin
          if (!row_heavy_fits && !col_heavy_fits) begin
            cover_status <= STATUS_UNREPAIRABLE;
          end
          cover_done <= 1'b1;
          state      <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
