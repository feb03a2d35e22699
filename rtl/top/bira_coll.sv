// Result collector and the port arbiter of the solution store.
module bira_coll (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      res_valid,
  input  logic [3:0][7:0] res_data,
  output logic [3:0]      res_ready,

  output logic            result_valid,    // with the result's last store write
  output logic [1:0]      result_quadrant,
  output logic [4:0]      result_bank,
  output logic [2:0]      result_status,
  output logic            write_window,    // from a result's first store write to its last
  output logic [6:0]      write_bank,      // {quadrant, bank} of those writes

  input  logic            fmt_read,
  input  logic [8:0]      fmt_addr,
  output logic            fmt_grant,
  input  logic            bus_read,
  input  logic [8:0]      bus_addr,
  output logic            bus_grant,

  output logic            store_en,
  output logic            store_we,
  output logic [8:0]      store_addr,
  output logic [31:0]     store_wdata
);

  localparam int RESULT_BEATS = 11;

  // RESULT PORT REGISTERS
  // The engines' result ports are far from the store, so valid, data and the
  // ready that was driven are all registered here. A beat was transferred at
  // the engine port when both registered bits are set.
  logic [3:0]      port_valid;
  logic [3:0]      port_taken;
  logic [3:0][7:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_taken <= '0;
    end else begin
      port_valid <= res_valid;
      port_taken <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= res_data;
  end

  // ROUND-ROBIN GRANT
  // An engine holds res_valid from its first beat to its last, so ready is
  // raised for exactly eleven cycles and every one of them moves a beat.
  logic [3:0] candidate;
  logic [1:0] grant;
  logic [1:0] next_grant;
  logic       pick;
  logic [3:0] ready_count;

  assign candidate = port_valid & ~port_taken;
  assign pick      = res_ready == '0 && candidate != '0;

  always_comb begin
    next_grant = grant;
    for (int step = 4; step >= 1; step--) begin
      if (candidate[2'(grant + step)]) begin
        next_grant = 2'(grant + step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant       <= '0;
      res_ready   <= '0;
      ready_count <= '0;
    end else if (pick) begin
      grant       <= next_grant;
      res_ready   <= 4'b0001 << next_grant;
      ready_count <= '0;
    end else if (res_ready != '0) begin
      ready_count <= ready_count + 4'd1;
      if (ready_count == 4'(RESULT_BEATS - 1)) begin
        res_ready <= '0;
      end
    end
  end

  // BEAT ASSEMBLY
  logic        beat;
  logic [7:0]  beat_data;
  logic [3:0]  beat_index;
  logic        beat_clk;
  logic [31:0] beat_shift;     // last four beats, newest in the top byte
  logic [4:0]  header_bank;
  logic [2:0]  header_status;
  logic [23:0] row_bytes;

  assign beat      = (port_valid[grant] && port_taken[grant]);
  assign beat_data = port_data[grant];
  assign row_bytes = {beat_data, beat_shift[31:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat) begin
      if (beat_index == 4'(RESULT_BEATS - 1)) begin
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  bira_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_shift <= {beat_data, beat_shift[31:8]};
    if (beat_index == 4'd0) begin
      header_status <= beat_data[2:0];
      header_bank   <= beat_data[7:3];
    end
  end

  // STORE WRITES
  logic        write_next;
  logic [1:0]  write_word;
  logic [31:0] write_value;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_clk;

  always_comb begin
    write_next  = 1'b0;
    write_word  = 2'd0;
    write_value = '0;
    if (beat) begin
      case (beat_index)
        4'd1: begin
          write_next  = 1'b1;
          write_word  = 2'd0;
          write_value = {16'd0, beat_data, header_bank, header_status};
        end
        4'd4: begin
          write_next  = 1'b1;
          write_word  = 2'd1;
          write_value = {6'd0, row_bytes[19:10], 6'd0, row_bytes[9:0]};
        end
        4'd6: begin
          write_next  = 1'b1;
          write_word  = 2'd2;
          write_value = {6'd0, row_bytes[23:14], 6'd0, row_bytes[13:4]};
        end
        4'd10: begin
          write_next  = 1'b1;
          write_word  = 2'd3;
          write_value = {beat_data, beat_shift[31:8]};
        end
        default: begin
          write_next = 1'b0;
        end
      endcase
    end
  end

  bira_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {grant, header_bank, write_word};
    write_data <= write_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      write_en     <= write_next;
      result_valid <= write_next && write_word == 2'd3;
    end
  end

  // WRITE WINDOW
  // High from the cycle of a result's first store write (word 0) to the cycle
  // of its last (word 3). write_addr holds the result's quadrant and bank
  // through the window, so the formatter can tell that a bank it reads is
  // being rewritten.
  logic window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else if (write_next && write_word == 2'd0) begin
      window <= 1'b1;
    end else if (write_en && write_addr[1:0] == 2'd3) begin
      window <= 1'b0;
    end
  end

  assign write_window = window;
  assign write_bank   = write_addr[8:2];

  assign result_quadrant = write_addr[8:7];
  assign result_bank     = write_addr[6:2];
  assign result_status   = header_status;

  // STORE PORT
  assign fmt_grant   = fmt_read && !write_en;
  assign bus_grant   = bus_read && !write_en && !fmt_read;
  assign store_en    = write_en || fmt_read || bus_read;
  assign store_we    = write_en;
  assign store_wdata = write_data;

  always_comb begin
    if (write_en) begin
      store_addr = write_addr;
    end else if (fmt_read) begin
      store_addr = fmt_addr;
    end else begin
      store_addr = bus_addr;
    end
  end

endmodule
