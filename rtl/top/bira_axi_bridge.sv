// Clk-domain end of the AXI register accesses.
module bira_axi_bridge (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bus_req,
  input  logic            bus_write,
  input  logic [9:0]      bus_addr,      // word address
  input  logic            bus_start,
  output logic            bus_ack,
  output logic            bus_idle,
  output logic [31:0]     bus_rdata,

  input  logic [3:0]      engine_busy,
  input  logic            fmt_busy,
  input  logic            fmt_done,
  input  logic            fmt_overflow,
  input  logic            fmt_incomplete,
  input  logic [8:0]      fmt_lines,
  output logic            fmt_start,
  input  logic [3:0][4:0] open_bank,
  input  logic [3:0]      bank_open,
  output logic [3:0]      row_index,
  input  logic [31:0]     row_status,

  output logic            store_read,
  output logic [8:0]      store_addr,
  input  logic            store_grant,
  input  logic [31:0]     store_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    STORE_READ,
    STORE_WAIT,
    STORE_LOAD,
    START_WAIT,
    ACK
  } state_t;

  state_t     state;
  logic [9:0] addr;
  logic [3:0] busy_flags;

  assign bus_ack    = state == ACK;
  assign bus_idle   = state == IDLE;
  assign row_index  = addr[3:0];
  assign store_read = state == STORE_READ;
  assign store_addr = addr[8:0];

  // ENGINE BUSY FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_flags <= '0;
    end else begin
      busy_flags <= engine_busy;
    end
  end

  // READ SELECT
  logic [31:0] select_data;

  always_comb begin
    select_data = '0;
    if (addr == 10'h001) begin
      select_data = {28'd0, busy_flags};
    end else if (addr == 10'h003) begin
      select_data = {7'd0, fmt_lines, 12'd0, fmt_incomplete, fmt_overflow, fmt_done, fmt_busy};
    end else if (addr[9:2] == 8'h02) begin
      select_data = {23'd0, bank_open[addr[1:0]], 3'd0, open_bank[addr[1:0]]};
    end else if (addr[9:4] == 6'h02) begin
      select_data = row_status;
    end
  end

  // HANDSHAKE
  // The start pulse is one cycle ahead of the acknowledge, so a status read
  // that follows a start always sees the formatter busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      addr      <= '0;
      fmt_start <= 1'b0;
      bus_rdata <= '0;
    end else begin
      fmt_start <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_req) begin
            addr <= bus_addr;
            if (bus_write) begin
              fmt_start <= bus_start;
              state     <= START_WAIT;
            end else if (bus_addr[9]) begin
              state <= STORE_READ;
            end else begin
              state <= SELECT;
            end
          end
        end

        SELECT: begin
          bus_rdata <= select_data;
          state     <= ACK;
        end

        STORE_READ: begin
          if (store_grant) begin
            state <= STORE_WAIT;
          end
        end

        STORE_WAIT: begin
          state <= STORE_LOAD;
        end

        STORE_LOAD: begin
          bus_rdata <= store_rdata;
          state     <= ACK;
        end

        START_WAIT: begin
          state <= ACK;
        end

        ACK: begin
          if (!bus_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
