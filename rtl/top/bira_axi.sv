// AXI4-Lite slave and the registers of the axi_clk domain.
module bira_axi (
  input  logic            axi_clk,
  input  logic            rst_n,          // axi_clk domain
  input  logic            scan_en,
  input  logic            clk_rst_n,      // clk domain, read as a level

  input  logic [11:0]     s_axi_awaddr,
  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [31:0]     s_axi_wdata,
  input  logic [3:0]      s_axi_wstrb,
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  output logic [1:0]      s_axi_bresp,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  input  logic [11:0]     s_axi_araddr,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,

  output logic            bus_req,        // four-phase request to the clk domain
  output logic            bus_write,
  output logic [9:0]      bus_addr,
  output logic            bus_start,
  input  logic            bus_ack,
  input  logic            bus_idle,
  input  logic [31:0]     bus_rdata,

  output logic [3:0][2:0] cfg_spare_rows,
  output logic [3:0][2:0] cfg_spare_cols,
  output logic [3:0][3:0] cfg_thr_rows,
  output logic [3:0][3:0] cfg_thr_cols
);

  localparam logic [31:0] ID_VALUE = 32'h4249_5241;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_FUSE_CTRL   = 10'h002;
  localparam logic [9:0] ADDR_FUSE_STATUS = 10'h003;

  function automatic logic is_qcfg(input logic [9:0] addr);
    return addr[9:2] == 8'h01;
  endfunction

  // Served by the clk domain
  function automatic logic is_remote_read(input logic [9:0] addr);
    return addr == ADDR_STATUS || addr == ADDR_FUSE_STATUS || addr[9:2] == 8'h02
        || addr[9:4] == 6'h02 || addr[9];
  endfunction

  // WRITE ADDRESS AND DATA
  logic        write_pending;
  logic [9:0]  write_addr;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_capture_clk;

  assign s_axi_wready = s_axi_awready;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
    end else if (s_axi_awready) begin
      s_axi_awready <= 1'b0;
    end else if (!write_pending && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid) begin
      s_axi_awready <= 1'b1;
    end
  end

  bira_clock_gate u_write_capture_gate (
    .clk         (axi_clk),
    .enable      (s_axi_awready),
    .test_enable (scan_en),
    .gated_clk   (write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_addr   <= s_axi_awaddr[11:2];
    write_data   <= s_axi_wdata[15:0];
    write_strobe <= s_axi_wstrb[1:0];
  end

  // READ ADDRESS
  logic       read_pending;
  logic [9:0] read_addr;
  logic       read_capture_clk;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
    end else if (s_axi_arready) begin
      s_axi_arready <= 1'b0;
    end else if (!read_pending && !s_axi_rvalid && s_axi_arvalid) begin
      s_axi_arready <= 1'b1;
    end
  end

  bira_clock_gate u_read_capture_gate (
    .clk         (axi_clk),
    .enable      (s_axi_arready),
    .test_enable (scan_en),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_addr <= s_axi_araddr[11:2];
  end

  // QUADRANT CONFIGURATION
  // The complete set left by the strobes is checked, so a write that raises
  // a spare count above a threshold is refused as a whole.
  logic [1:0]  qcfg_index;
  logic [15:0] qcfg_current;
  logic [15:0] qcfg_merged;
  logic        qcfg_legal;
  logic        qcfg_write;

  assign qcfg_index   = write_addr[1:0];
  assign qcfg_current = {cfg_thr_cols[qcfg_index], cfg_thr_rows[qcfg_index],
                         1'b0, cfg_spare_cols[qcfg_index], 1'b0, cfg_spare_rows[qcfg_index]};
  assign qcfg_merged[7:0]  = write_strobe[0] ? write_data[7:0] : qcfg_current[7:0];
  assign qcfg_merged[15:8] = write_strobe[1] ? write_data[15:8] : qcfg_current[15:8];

  assign qcfg_legal = qcfg_merged[2:0] <= 3'd4
                   && qcfg_merged[6:4] <= 3'd4
                   && qcfg_merged[11:8] >= {1'b0, qcfg_merged[6:4]}
                   && qcfg_merged[11:8] <= 4'd14
                   && qcfg_merged[15:12] >= {1'b0, qcfg_merged[2:0]}
                   && qcfg_merged[15:12] <= 4'd14;

  assign qcfg_write = write_pending && is_qcfg(write_addr) && qcfg_legal;

  for (genvar q = 0; q < 4; q++) begin : g_qcfg
    logic       qcfg_clk;
    logic [2:0] spare_rows;
    logic [2:0] spare_cols;
    logic [3:0] thr_rows;
    logic [3:0] thr_cols;

    // The reset value is loaded through the gate while the slave is in
    // reset, so it lands one axi_clk cycle after the reset takes effect, as a
    // write taken at that edge would. A bank that opened before the reset
    // then keeps the old value, because it takes the value that QCFG holds
    // two clk edges after its first record is sampled at the port.
    bira_clock_gate u_qcfg_gate (
      .clk         (axi_clk),
      .enable      ((qcfg_write && qcfg_index == q[1:0]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (qcfg_clk)
    );

    always_ff @(posedge qcfg_clk) begin
      if (!rst_n) begin
        spare_rows <= 3'd4;
        spare_cols <= 3'd4;
        thr_rows   <= 4'd4;
        thr_cols   <= 4'd4;
      end else begin
        spare_rows <= qcfg_merged[2:0];
        spare_cols <= qcfg_merged[6:4];
        thr_rows   <= qcfg_merged[11:8];
        thr_cols   <= qcfg_merged[15:12];
      end
    end

    assign cfg_spare_rows[q] = spare_rows;
    assign cfg_spare_cols[q] = spare_cols;
    assign cfg_thr_rows[q]   = thr_rows;
    assign cfg_thr_cols[q]   = thr_cols;
  end

  // LOCAL READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (read_addr == ADDR_ID) begin
      local_rdata = ID_VALUE;
    end else if (is_qcfg(read_addr)) begin
      local_rdata = {16'd0, cfg_thr_cols[read_addr[1:0]], cfg_thr_rows[read_addr[1:0]],
                     1'b0, cfg_spare_cols[read_addr[1:0]], 1'b0, cfg_spare_rows[read_addr[1:0]]};
    end
  end

  // CLK DOMAIN REQUESTS
  // A pending write is served before a pending read, which gives the
  // write-first order of a write and a read taken in the same cycle. While
  // the clk domain is in reset its requests end at once with SLVERR.
  logic remote_write;
  logic remote_read;
  logic remote_start;
  logic remote_done;
  logic remote_error;

  assign remote_write = write_pending && write_addr == ADDR_FUSE_CTRL;
  assign remote_read  = read_pending && !write_pending && is_remote_read(read_addr);
  assign remote_start = !bus_req && (remote_write || remote_read);
  assign remote_error = !clk_rst_n && (bus_req || remote_start);
  assign remote_done  = remote_error || (bus_req && bus_ack);

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req   <= 1'b0;
      bus_write <= 1'b0;
      bus_addr  <= '0;
      bus_start <= 1'b0;
    end else if (remote_done) begin
      bus_req <= 1'b0;
    end else if (remote_start && bus_idle) begin
      bus_req   <= 1'b1;
      bus_write <= remote_write;
      bus_addr  <= remote_write ? write_addr : read_addr;
      bus_start <= write_data[0] && write_strobe[0];
    end
  end

  // WRITE RESPONSE
  logic remote_write_done;
  logic remote_read_done;

  assign remote_write_done = remote_done && (bus_req ? bus_write : remote_write);
  assign remote_read_done  = remote_done && !remote_write_done;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
    end else begin
      if (s_axi_awready) begin
        write_pending <= 1'b1;
      end else if (remote_write_done) begin
        write_pending <= 1'b0;
        s_axi_bvalid  <= 1'b1;
        s_axi_bresp   <= remote_error ? SLVERR : OKAY;
      end else if (write_pending && !remote_write) begin
        write_pending <= 1'b0;
        s_axi_bvalid  <= 1'b1;
        s_axi_bresp   <= (is_qcfg(write_addr) && !qcfg_legal) ? SLVERR : OKAY;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // READ RESPONSE
  logic        local_read_done;
  logic        read_done;
  logic        read_data_clk;

  assign local_read_done = read_pending && !write_pending && !is_remote_read(read_addr);
  assign read_done       = local_read_done || remote_read_done;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
    end else begin
      if (s_axi_arready) begin
        read_pending <= 1'b1;
      end else if (read_done) begin
        read_pending <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= (remote_read_done && remote_error) ? SLVERR : OKAY;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  bira_clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (local_read_done) begin
      s_axi_rdata <= local_rdata;
    end else if (remote_error) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= bus_rdata;
    end
  end

endmodule
