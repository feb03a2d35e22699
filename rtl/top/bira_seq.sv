// Bank sequencing per quadrant and the bank status table.
module bira_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      record_valid,     // per quadrant, after the port stage
  input  logic [3:0][4:0] record_bank,
  input  logic [3:0]      record_last,

  input  logic            result_valid,     // a result's last store word is written
  input  logic [1:0]      result_quadrant,
  input  logic [4:0]      result_bank,
  input  logic [2:0]      result_status,

  output logic [3:0][4:0] open_bank,        // last bank opened
  output logic [3:0]      bank_open,

  input  logic [3:0]      row_index,        // BANKSTAT word
  output logic [31:0]     row_status,
  input  logic [6:0]      entry_index,      // one bank, for the formatter
  output logic [2:0]      entry_status
);

  localparam logic [2:0] STATUS_IN_TEST = 3'd6;

  logic [15:0][7:0][2:0] status_table;   // {quadrant, bank[4:3]} by bank[2:0]
  logic [3:0]            opening;

  // OPEN AND CLOSE
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    assign opening[q] = record_valid[q] && (!bank_open[q] || record_bank[q] != open_bank[q]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open_bank[q] <= '0;
        bank_open[q] <= 1'b0;
      end else if (record_valid[q]) begin
        open_bank[q] <= record_bank[q];
        bank_open[q] <= !record_last[q];
      end
    end
  end

  // STATUS TABLE
  for (genvar r = 0; r < 16; r++) begin : g_row
    localparam int QUADRANT = r / 4;
    localparam int GROUP    = r % 4;

    logic            row_clk;
    logic            open_hit;
    logic            result_hit;
    logic [7:0]      open_select;
    logic [7:0]      result_select;
    logic [7:0][2:0] entries;

    assign status_table[r] = entries;

    assign open_hit   = opening[QUADRANT] && record_bank[QUADRANT][4:3] == GROUP[1:0];
    assign result_hit = result_valid && {result_quadrant, result_bank[4:3]} == r[3:0];

    // Open during reset, since a simulator may start with the reset already low.
    bira_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (open_hit || result_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar e = 0; e < 8; e++) begin : g_entry
      assign open_select[e]   = open_hit && record_bank[QUADRANT][2:0] == e[2:0];
      assign result_select[e] = result_hit && result_bank[2:0] == e[2:0];

      // A reopened bank shows in test even if the previous test's result
      // lands in the same cycle.
      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          entries[e] <= '0;
        end else if (open_select[e]) begin
          entries[e] <= STATUS_IN_TEST;
        end else if (result_select[e]) begin
          entries[e] <= result_status;
        end
      end
    end
  end

  // TABLE READS
  for (genvar e = 0; e < 8; e++) begin : g_read
    assign row_status[4*e+3]  = 1'b0;
    assign row_status[4*e+:3] = status_table[row_index][e];
  end

  assign entry_status = status_table[entry_index[6:3]][entry_index[2:0]];

endmodule
