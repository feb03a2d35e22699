// Row and column tag tables and the fail matrix of the analysis.
module bira_compact #(
  parameter int MATRIX_N = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // ENTRIES FROM REDUCTION
  input  logic                         pass_clear,
  input  logic                         entry_valid,
  input  logic [9:0]                   entry_row,
  input  logic [7:0]                   entry_col,
  output logic                         table_overflow,   // a table went past 64 tags in this pass
  output logic                         matrix_overflow,  // more than MATRIX_N tags in a table

  // MUST-REPAIR MARKING
  input  logic                         mark_load,
  input  logic                         mark_pick,
  input  logic [2:0]                   remaining_rows,
  input  logic [2:0]                   remaining_cols,
  output logic                         mark_row_valid,
  output logic                         mark_col_valid,

  // TAG READ
  input  logic [MATRIX_N-1:0]          read_row_select,  // one-hot, zero when idle
  input  logic [MATRIX_N-1:0]          read_col_select,
  output logic [9:0]                   row_tag,
  output logic [7:0]                   col_tag,

  output logic [MATRIX_N*MATRIX_N-1:0] matrix            // row i in bits i*MATRIX_N +: MATRIX_N
);

  localparam int TAGS = 64;

  // TABLE LOOKUP
  logic [TAGS-1:0][9:0] row_tags;
  logic [TAGS-1:0][2:0] row_counts;
  logic [TAGS-1:0]      row_used;                    // thermometer, tags fill from entry 0
  logic [TAGS-1:0]      row_hit;
  logic [TAGS-1:0]      row_write;
  logic                 row_new;

  logic [TAGS-1:0][7:0] col_tags;
  logic [TAGS-1:0][2:0] col_counts;
  logic [TAGS-1:0]      col_used;
  logic [TAGS-1:0]      col_hit;
  logic [TAGS-1:0]      col_write;
  logic                 col_new;

  always_comb begin
    for (int k = 0; k < TAGS; k++) begin
      row_hit[k] = row_used[k] && (row_tags[k] == entry_row);
      col_hit[k] = col_used[k] && (col_tags[k] == entry_col);
    end
  end

  assign row_new = entry_valid && !(|row_hit);
  assign col_new = entry_valid && !(|col_hit);

  assign row_write = ({TAGS{entry_valid}} & row_hit) | ({TAGS{row_new}} & ~row_used & {row_used[TAGS-2:0], 1'b1});
  assign col_write = ({TAGS{entry_valid}} & col_hit) | ({TAGS{col_new}} & ~col_used & {col_used[TAGS-2:0], 1'b1});

  // ROW TAG TABLE
  for (genvar k = 0; k < TAGS; k++) begin : g_row_tag
    logic       entry_clk;
    logic [9:0] tag;
    logic [2:0] count;

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag   <= '0;
        count <= '0;
      end else begin
        tag <= entry_row;
        if (!row_used[k]) begin
          count <= 3'd1;
        end else if (count != 3'd7) begin
          count <= count + 3'd1;
        end
      end
    end

    assign row_tags[k]   = tag;
    assign row_counts[k] = count;
  end

  // COLUMN TAG TABLE
  for (genvar k = 0; k < TAGS; k++) begin : g_col_tag
    logic       entry_clk;
    logic [7:0] tag;
    logic [2:0] count;

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      (col_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag   <= '0;
        count <= '0;
      end else begin
        tag <= entry_col;
        if (!col_used[k]) begin
          count <= 3'd1;
        end else if (count != 3'd7) begin
          count <= count + 3'd1;
        end
      end
    end

    assign col_tags[k]   = tag;
    assign col_counts[k] = count;
  end

  // TAG FILL AND OVERFLOW
  logic used_clk;
  logic used_enable;

  assign used_enable = pass_clear || row_new || col_new;

  bira_clock_gate u_used_gate (
    .clk         (clk),
    .enable      (used_enable),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_used <= '0;
      col_used <= '0;
    end else if (pass_clear) begin
      row_used <= '0;
      col_used <= '0;
    end else begin
      if (row_new) begin
        row_used <= {row_used[TAGS-2:0], 1'b1};
      end
      if (col_new) begin
        col_used <= {col_used[TAGS-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_overflow <= 1'b0;
    end else if (pass_clear) begin
      table_overflow <= 1'b0;
    end else if ((row_new && row_used[TAGS-1]) || (col_new && col_used[TAGS-1])) begin
      table_overflow <= 1'b1;
    end
  end

  assign matrix_overflow = row_used[MATRIX_N] || col_used[MATRIX_N];

  // MATRIX WRITE
  logic                select_clk;
  logic                select_valid;
  logic [MATRIX_N-1:0] row_select;
  logic [MATRIX_N-1:0] col_select;

  bira_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (entry_valid || select_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      row_select   <= '0;
      col_select   <= '0;
    end else begin
      select_valid <= entry_valid;
      row_select   <= row_write[MATRIX_N-1:0];
      col_select   <= col_write[MATRIX_N-1:0];
    end
  end

  for (genvar i = 0; i < MATRIX_N; i++) begin : g_matrix_row
    logic                row_clk;
    logic [MATRIX_N-1:0] fails;

    bira_clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_clear || row_select[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        fails <= '0;
      end else if (pass_clear) begin
        fails <= '0;
      end else begin
        fails <= fails | col_select;
      end
    end

    assign matrix[i*MATRIX_N +: MATRIX_N] = fails;
  end

  // MARK VECTORS
  // Prefix OR in log steps, since an incrementer chain over 64 bits does not
  // leave room for the tag read in the same cycle.
  function automatic logic [TAGS-1:0] lowest_one(input logic [TAGS-1:0] bits);
    logic [TAGS-1:0] below;
    below = bits;
    for (int shift = 1; shift < TAGS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~(below << 1);
  endfunction

  logic            mark_clk;
  logic [TAGS-1:0] row_mark;
  logic [TAGS-1:0] col_mark;
  logic [TAGS-1:0] row_over;
  logic [TAGS-1:0] col_over;
  logic [TAGS-1:0] row_lowest;
  logic [TAGS-1:0] col_lowest;

  always_comb begin
    for (int k = 0; k < TAGS; k++) begin
      row_over[k] = row_used[k] && (row_counts[k] > remaining_cols);
      col_over[k] = col_used[k] && (col_counts[k] > remaining_rows);
    end
  end

  assign row_lowest = lowest_one(row_mark);
  assign col_lowest = lowest_one(col_mark);

  bira_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_load || mark_pick),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_mark <= '0;
      col_mark <= '0;
    end else if (mark_load) begin
      row_mark <= row_over;
      col_mark <= col_over;
    end else begin
      row_mark <= row_mark & ~row_lowest;
      col_mark <= col_mark & ~col_lowest;
    end
  end

  // TAG READ PORT
  // Marking and the result read share one AND-OR per table. The result
  // reads only while no pass runs, so the selects never overlap.
  logic [TAGS-1:0] row_read;
  logic [TAGS-1:0] col_read;
  logic [9:0]      row_value;
  logic [7:0]      col_value;
  logic            tag_clk;
  logic            tag_enable;

  assign row_read = (mark_pick ? row_lowest : '0) | TAGS'(read_row_select);
  assign col_read = (mark_pick ? col_lowest : '0) | TAGS'(read_col_select);

  always_comb begin
    row_value = '0;
    col_value = '0;
    for (int k = 0; k < TAGS; k++) begin
      row_value = row_value | (row_tags[k] & {10{row_read[k]}});
      col_value = col_value | (col_tags[k] & {8{col_read[k]}});
    end
  end

  assign tag_enable = mark_pick || mark_row_valid || mark_col_valid || (|read_row_select) || (|read_col_select);

  bira_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag        <= '0;
      col_tag        <= '0;
      mark_row_valid <= 1'b0;
      mark_col_valid <= 1'b0;
    end else begin
      row_tag        <= row_value;
      col_tag        <= col_value;
      mark_row_valid <= mark_pick && (|row_mark);
      mark_col_valid <= mark_pick && (|col_mark);
    end
  end

endmodule
