// Maximum matching on the fail matrix by breadth-first augmenting-path search.
module bira_match #(
  parameter int MATRIX_N = 32,
  parameter int INDEX_W  = $clog2(MATRIX_N)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // REDUCTION RESULT
  input  logic                         reduce_done,
  input  logic [2:0]                   reduce_status,
  input  logic [2:0]                   remaining_rows,
  input  logic [2:0]                   remaining_cols,
  input  logic [MATRIX_N*MATRIX_N-1:0] matrix,

  // MATCHING
  output logic                         match_done,
  output logic [2:0]                   match_status,
  output logic [MATRIX_N-1:0]          col_matched,
  output logic [MATRIX_N*INDEX_W-1:0]  col_partner,   // row of column j
  output logic [MATRIX_N-1:0]          reached_rows,  // reach of the last search from the unmatched rows
  output logic [MATRIX_N-1:0]          visited_cols
);

  localparam logic [2:0] STATUS_REPAIRED     = 3'd2;
  localparam logic [2:0] STATUS_UNREPAIRABLE = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SEARCH,
    LEVEL,
    PICK,
    FLIP
  } state_t;

  state_t                      state;
  logic [3:0]                  match_size;
  logic [MATRIX_N-1:0]         row_matched;
  logic [MATRIX_N*INDEX_W-1:0] row_partner;  // column of row i in bits i*INDEX_W +: INDEX_W
  logic [INDEX_W-1:0]          flip_col;
  logic [MATRIX_N-1:0]         frontier;
  logic [MATRIX_N-1:0]         end_cols;      // unmatched columns reached by the last level

  // LOWEST SET BIT
  // A tree of two-way picks gives the index of the lowest set bit in
  // log2(MATRIX_N) mux levels.
  function automatic logic [INDEX_W-1:0] lowest_index(input logic [MATRIX_N-1:0] bits);
    logic [(1<<INDEX_W)-1:0]              found;
    logic [(1<<INDEX_W)-1:0][INDEX_W-1:0] index;
    found = (1 << INDEX_W)'(bits);
    for (int k = 0; k < (1 << INDEX_W); k++) begin
      index[k] = INDEX_W'(k);
    end
    for (int width = (1 << INDEX_W); width > 1; width = width / 2) begin
      for (int k = 0; k < width / 2; k++) begin
        index[k] = found[2*k] ? index[2*k] : index[2*k+1];
        found[k] = found[2*k] || found[2*k+1];
      end
    end
    return index[0];
  endfunction

  // BFS LEVEL
  logic [MATRIX_N-1:0]              reach_cols;
  logic [MATRIX_N-1:0]              new_cols;
  logic [MATRIX_N-1:0]              free_cols;
  logic [MATRIX_N-1:0]              next_frontier;
  logic [MATRIX_N-1:0][INDEX_W-1:0] parent_next;

  always_comb begin
    for (int j = 0; j < MATRIX_N; j++) begin
      logic [MATRIX_N-1:0] column_hits;
      for (int i = 0; i < MATRIX_N; i++) begin
        column_hits[i] = frontier[i] && matrix[i*MATRIX_N + j];
      end
      reach_cols[j] = |column_hits;
    end
  end

  assign new_cols  = reach_cols & ~visited_cols;
  assign free_cols = new_cols & ~col_matched;

  // A pointer register can hold all 2^INDEX_W codes, so each table that a
  // pointer indexes is zero-extended to that many entries. A code past
  // MATRIX_N then reads 0 rather than x, and the equivalence check needs no
  // don't-care there.
  logic [(1 << INDEX_W)-1:0] new_cols_padded;

  assign new_cols_padded = (1 << INDEX_W)'(new_cols);

  always_comb begin
    for (int i = 0; i < MATRIX_N; i++) begin
      next_frontier[i] = row_matched[i] && new_cols_padded[row_partner[i*INDEX_W +: INDEX_W]];
    end
  end

  // PARENT POINTERS
  // Parents are written one cycle after their level, from a copy of that
  // level's frontier, so the priority pick stays off the level's own path.
  // The pick of the unmatched column takes that cycle too, so a parent is
  // always written before the path is flipped.
  logic [MATRIX_N-1:0]              level_frontier;
  logic [MATRIX_N-1:0]              level_cols;
  logic [MATRIX_N-1:0][INDEX_W-1:0] parent;

  always_comb begin
    for (int j = 0; j < MATRIX_N; j++) begin
      logic [MATRIX_N-1:0] column_hits;
      for (int i = 0; i < MATRIX_N; i++) begin
        column_hits[i] = level_frontier[i] && matrix[i*MATRIX_N + j];
      end
      parent_next[j] = lowest_index(column_hits);
    end
  end

  for (genvar j = 0; j < MATRIX_N; j++) begin : g_parent
    logic               parent_clk;
    logic [INDEX_W-1:0] row;

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      (((state == LEVEL) || (state == PICK)) && level_cols[j]),
      .test_enable (scan_en),
      .gated_clk   (parent_clk)
    );

    always_ff @(posedge parent_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= parent_next[j];
      end
    end

    assign parent[j] = row;
  end

  // PATH FLIP
  logic [(1 << INDEX_W)-1:0][INDEX_W-1:0] parent_padded;
  logic [(1 << INDEX_W)*INDEX_W-1:0]      row_partner_padded;
  logic [(1 << INDEX_W)-1:0]              row_matched_padded;
  logic [INDEX_W-1:0]                     flip_row;
  logic [INDEX_W-1:0]                     old_col;
  logic                                   old_matched;

  assign parent_padded      = ((1 << INDEX_W)*INDEX_W)'(parent);
  assign row_partner_padded = ((1 << INDEX_W)*INDEX_W)'(row_partner);
  assign row_matched_padded = (1 << INDEX_W)'(row_matched);

  assign flip_row    = parent_padded[flip_col];
  assign old_col     = row_partner_padded[flip_row*INDEX_W +: INDEX_W];
  assign old_matched = row_matched_padded[flip_row];

  for (genvar i = 0; i < MATRIX_N; i++) begin : g_row_pointer
    logic               pointer_clk;
    logic               write;
    logic               matched;
    logic [INDEX_W-1:0] partner;

    assign write = (state == FLIP) && (flip_row == INDEX_W'(i));

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      ((state == CLEAR) || write),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        matched <= 1'b0;
        partner <= '0;
      end else begin
        matched <= write;
        partner <= flip_col;
      end
    end

    assign row_matched[i]                   = matched;
    assign row_partner[i*INDEX_W +: INDEX_W] = partner;
  end

  for (genvar j = 0; j < MATRIX_N; j++) begin : g_col_pointer
    logic               pointer_clk;
    logic               write;
    logic               matched;
    logic [INDEX_W-1:0] partner;

    assign write = (state == FLIP) && (flip_col == INDEX_W'(j));

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      ((state == CLEAR) || write),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        matched <= 1'b0;
        partner <= '0;
      end else begin
        matched <= write;
        partner <= flip_row;
      end
    end

    assign col_matched[j]                   = matched;
    assign col_partner[j*INDEX_W +: INDEX_W] = partner;
  end

  // SEARCH STATE
  logic search_clk;

  bira_clock_gate u_search_gate (
    .clk         (clk),
    .enable      ((state == SEARCH) || (state == LEVEL)),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      frontier     <= '0;
      reached_rows <= '0;
      visited_cols <= '0;
    end else if (state == SEARCH) begin
      frontier     <= ~row_matched;
      reached_rows <= ~row_matched;
      visited_cols <= '0;
    end else begin
      frontier     <= next_frontier;
      reached_rows <= reached_rows | next_frontier;
      visited_cols <= visited_cols | new_cols;
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_frontier <= '0;
      level_cols     <= '0;
      end_cols       <= '0;
    end else begin
      level_frontier <= frontier;
      level_cols     <= (state == LEVEL) ? new_cols : '0;
      end_cols       <= free_cols;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      match_size   <= '0;
      flip_col     <= '0;
      match_done   <= 1'b0;
      match_status <= '0;
    end else begin
      match_done <= 1'b0;

      case (state)
        IDLE: begin
          if (reduce_done) begin
            match_status <= reduce_status;
            if (reduce_status == STATUS_REPAIRED) begin
              state <= CLEAR;
            end else begin
              match_done <= 1'b1;
            end
          end
        end

        CLEAR: begin
          match_size <= '0;
          state      <= SEARCH;
        end

        SEARCH: begin
          state <= LEVEL;
        end

        LEVEL: begin
          if (new_cols == '0) begin
            match_done <= 1'b1;
            state      <= IDLE;
          end else if (free_cols != '0) begin
            state <= PICK;
          end
        end

        PICK: begin
          flip_col <= lowest_index(end_cols);
          state    <= FLIP;
        end

        // The search stops once the matching needs more lines than the
        // remaining spares, since no cover can then fit.
        FLIP: begin
          if (old_matched) begin
            flip_col <= old_col;
          end else if (match_size + 4'd1 > {1'b0, remaining_rows} + {1'b0, remaining_cols}) begin
            match_size   <= match_size + 4'd1;
            match_status <= STATUS_UNREPAIRABLE;
            match_done   <= 1'b1;
            state        <= IDLE;
          end else begin
            match_size <= match_size + 4'd1;
            state      <= SEARCH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
