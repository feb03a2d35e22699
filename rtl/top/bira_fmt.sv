// Fuse-image formatter, staged through a 256-word memory.
module bira_fmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,

  output logic [6:0]  entry_index,     // bank status table
  input  logic [2:0]  entry_status,

  input  logic        write_window,    // the collector is writing a result
  input  logic [6:0]  write_bank,      // of this {quadrant, bank}
  input  logic        result_stored,   // a result's last word is written
  input  logic [3:0]  bank_open,
  input  logic [3:0]  engine_busy,

  output logic        store_read,
  output logic [8:0]  store_addr,
  input  logic        store_grant,
  input  logic [31:0] store_rdata,

  output logic        stage_en,
  output logic        stage_we,
  output logic [7:0]  stage_addr,
  output logic [31:0] stage_wdata,
  input  logic [31:0] stage_rdata,

  output logic        fuse_valid,
  input  logic        fuse_ready,
  output logic [31:0] fuse_data,
  output logic [8:0]  fuse_addr,

  output logic        busy,
  output logic        done,
  output logic        overflow,
  output logic        incomplete,
  output logic [8:0]  image_lines
);

  localparam logic [2:0] STATUS_REPAIRED = 3'd2;
  localparam logic [2:0] STATUS_IN_TEST  = 3'd6;
  localparam logic [8:0] LINE_LIMIT      = 9'd511;

  typedef enum logic [3:0] {
    IDLE,
    STATUS,
    LOAD,
    EMIT,
    FINISH,
    DRAIN_START,
    DRAIN_READ,
    DRAIN_WAIT,
    DRAIN_LOAD,
    DRAIN_SEND,
    END_LOAD,
    END_SEND,
    REREAD
  } state_t;

  function automatic logic [7:0] crc8(input logic [23:0] message);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  state_t     state;
  state_t     resume;
  logic [6:0] bank_index;
  logic [2:0] line;
  logic [8:0] line_count;
  logic [8:0] batch_base;
  logic [8:0] drain_addr;

  assign busy        = state != IDLE;
  assign entry_index = bank_index;

  // COLLISION
  // The bank being read is also being written by the collector. Its words
  // are then read again, status first, once the result's last word is in.
  logic collide;

  assign collide = write_window && write_bank == bank_index;

  // INCOMPLETE IMAGE
  // Any test activity during a run may leave the image behind the status
  // table, so it marks the image as a bank in test does. The flag is final
  // when the end word is loaded, which carries it.
  logic activity;
  logic watching;

  assign activity = result_stored || bank_open != '0 || engine_busy != '0;
  assign watching = state != IDLE && state != END_LOAD && state != END_SEND;

  // STORE READS
  logic [2:0] load_issued;
  logic       return_valid [2];
  logic [1:0] return_word  [2];

  assign store_read = state == LOAD && !load_issued[2];
  assign store_addr = {bank_index, load_issued[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
      return_word[0]  <= '0;
      return_word[1]  <= '0;
    end else begin
      return_valid[0] <= store_grant;
      return_valid[1] <= return_valid[0];
      return_word[0]  <= load_issued[1:0];
      return_word[1]  <= return_word[0];
    end
  end

  // REPAIR OF ONE BANK
  logic            capture_clk;
  logic [3:0]      row_enable;
  logic [3:0]      column_enable;
  logic [3:0][9:0] rows;
  logic [3:0][7:0] columns;

  bira_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (return_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    case (return_word[1])
      2'd0: begin
        row_enable    <= store_rdata[11:8];
        column_enable <= store_rdata[15:12];
      end
      2'd1: begin
        rows[0] <= store_rdata[9:0];
        rows[1] <= store_rdata[25:16];
      end
      2'd2: begin
        rows[2] <= store_rdata[9:0];
        rows[3] <= store_rdata[25:16];
      end
      default: begin
        columns <= store_rdata;
      end
    endcase
  end

  // LINE WORDS
  logic        line_enabled;
  logic [23:0] line_word;     // bits 31:8 of the fuse word
  logic [23:0] end_word;

  always_comb begin
    if (!line[2]) begin
      line_enabled = row_enable[line[1:0]];
      line_word    = {2'b10, bank_index, rows[line[1:0]], 5'd0};
    end else begin
      line_enabled = column_enable[line[1:0]];
      line_word    = {2'b11, bank_index, 2'b00, columns[line[1:0]], 5'd0};
    end
  end

  assign end_word = {2'b01, incomplete, 11'd0, 1'b0, line_count};

  // STAGE WRITES
  logic        stage_write;
  logic        stage_write_next;
  logic [7:0]  stage_write_addr;
  logic [31:0] stage_write_data;
  logic        stage_write_clk;

  assign stage_write_next = state == EMIT && line_enabled && line_count != LINE_LIMIT;

  bira_clock_gate u_stage_write_gate (
    .clk         (clk),
    .enable      (stage_write_next),
    .test_enable (scan_en),
    .gated_clk   (stage_write_clk)
  );

  always_ff @(posedge stage_write_clk) begin
    stage_write_addr <= line_count[7:0];
    stage_write_data <= {line_word, crc8(line_word)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= stage_write_next;
    end
  end

  // Writes happen only while filling and reads only while draining, and
  // DRAIN_START keeps the last write of a batch apart from the first read.
  assign stage_en    = stage_write || state == DRAIN_READ;
  assign stage_we    = stage_write;
  assign stage_addr  = stage_write ? stage_write_addr : drain_addr[7:0];
  assign stage_wdata = stage_write_data;

  // SEQUENCE
  state_t     after_line;
  logic [6:0] after_bank;
  logic [2:0] after_line_index;

  always_comb begin
    after_bank       = bank_index;
    after_line_index = line + 3'd1;
    after_line       = EMIT;
    if (line == 3'd7) begin
      if (bank_index == 7'd127) begin
        after_line = FINISH;
      end else begin
        after_line = STATUS;
        after_bank = bank_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      resume      <= IDLE;
      bank_index  <= '0;
      line        <= '0;
      line_count  <= '0;
      batch_base  <= '0;
      drain_addr  <= '0;
      load_issued <= '0;
      done        <= 1'b0;
      overflow    <= 1'b0;
      incomplete  <= 1'b0;
      image_lines <= '0;
    end else begin
      if (watching && activity) begin
        incomplete <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state      <= STATUS;
            bank_index <= '0;
            line_count <= '0;
            batch_base <= '0;
            done       <= 1'b0;
            overflow   <= 1'b0;
            incomplete <= 1'b0;
          end
        end

        // A bank in test at its turn is left out and marks the image
        // incomplete.
        STATUS: begin
          if (entry_status == STATUS_REPAIRED && collide) begin
            state <= REREAD;
          end else if (entry_status == STATUS_REPAIRED) begin
            state       <= LOAD;
            load_issued <= '0;
          end else begin
            if (entry_status == STATUS_IN_TEST) begin
              incomplete <= 1'b1;
            end
            if (bank_index == 7'd127) begin
              state <= FINISH;
            end else begin
              bank_index <= bank_index + 7'd1;
            end
          end
        end

        LOAD: begin
          if (collide) begin
            state <= REREAD;
          end else begin
            if (store_grant) begin
              load_issued <= load_issued + 3'd1;
            end
            if (return_valid[1] && return_word[1] == 2'd3) begin
              state <= EMIT;
              line  <= '0;
            end
          end
        end

        // Wait for the end of the result's writes; the status table has the
        // result's code one cycle after the last write, when STATUS reads it.
        REREAD: begin
          if (!collide) begin
            state <= STATUS;
          end
        end

        EMIT: begin
          bank_index <= after_bank;
          line       <= after_line_index;
          if (line_enabled && line_count == LINE_LIMIT) begin
            overflow <= 1'b1;
            state    <= FINISH;
          end else if (line_enabled) begin
            line_count <= line_count + 9'd1;
            if (line_count[7:0] == 8'hFF) begin
              state  <= DRAIN_START;
              resume <= after_line;
            end else begin
              state <= after_line;
            end
          end else begin
            state <= after_line;
          end
        end

        FINISH: begin
          state  <= DRAIN_START;
          resume <= END_LOAD;
        end

        DRAIN_START: begin
          drain_addr <= batch_base;
          if (batch_base == line_count) begin
            state <= resume;
          end else begin
            state <= DRAIN_READ;
          end
        end

        DRAIN_READ: begin
          state <= DRAIN_WAIT;
        end

        DRAIN_WAIT: begin
          state <= DRAIN_LOAD;
        end

        DRAIN_LOAD: begin
          state <= DRAIN_SEND;
        end

        DRAIN_SEND: begin
          if (fuse_ready) begin
            drain_addr <= drain_addr + 9'd1;
            if (drain_addr + 9'd1 == line_count) begin
              batch_base <= line_count;
              state      <= resume;
            end else begin
              state <= DRAIN_READ;
            end
          end
        end

        END_LOAD: begin
          state <= END_SEND;
        end

        END_SEND: begin
          if (fuse_ready) begin
            done        <= 1'b1;
            image_lines <= line_count;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // FUSE PORT
  logic fuse_load;
  logic fuse_clk;

  assign fuse_load = state == DRAIN_LOAD || state == END_LOAD;

  bira_clock_gate u_fuse_gate (
    .clk         (clk),
    .enable      (fuse_load),
    .test_enable (scan_en),
    .gated_clk   (fuse_clk)
  );

  always_ff @(posedge fuse_clk) begin
    if (state == END_LOAD) begin
      fuse_data <= {end_word, crc8(end_word)};
      fuse_addr <= line_count;
    end else begin
      fuse_data <= stage_rdata;
      fuse_addr <= drain_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fuse_valid <= 1'b0;
    end else if (fuse_load) begin
      fuse_valid <= 1'b1;
    end else if (fuse_ready) begin
      fuse_valid <= 1'b0;
    end
  end

endmodule
