// Limestone-BIRA assembled block: four engines and the shared top logic.
module bira_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        q0_fail_valid,
  input  logic [33:0] q0_fail_data,
  output logic        q0_abort,
  input  logic        q1_fail_valid,
  input  logic [33:0] q1_fail_data,
  output logic        q1_abort,
  input  logic        q2_fail_valid,
  input  logic [33:0] q2_fail_data,
  output logic        q2_abort,
  input  logic        q3_fail_valid,
  input  logic [33:0] q3_fail_data,
  output logic        q3_abort,

  input  logic        axi_clk_en,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        fuse_valid,
  input  logic        fuse_ready,
  output logic [31:0] fuse_data,
  output logic [8:0]  fuse_addr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic clk_rst_n;
  logic axi_rst_n;

  bira_clkrst u_clkrst (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .axi_clk       (axi_clk),
    .clk_rst_n     (clk_rst_n),
    .axi_rst_n     (axi_rst_n)
  );

  // FAIL STREAMS AND ABORTS
  // Quadrant 3 is farthest from the south edge and takes a second input
  // stage, so the others take a third output stage to keep the abort
  // latency the same in every quadrant.
  logic [3:0]       port_valid;
  logic [3:0][33:0] port_data;
  logic [3:0]       port_abort;
  logic [3:0]       first_valid;
  logic [3:0][33:0] first_data;
  logic [3:0]       engine_valid;
  logic [3:0][33:0] engine_data;
  logic [3:0]       engine_abort;

  assign port_valid = {q3_fail_valid, q2_fail_valid, q1_fail_valid, q0_fail_valid};
  assign port_data  = {q3_fail_data, q2_fail_data, q1_fail_data, q0_fail_data};
  assign q0_abort   = port_abort[0];
  assign q1_abort   = port_abort[1];
  assign q2_abort   = port_abort[2];
  assign q3_abort   = port_abort[3];

  bira_ingress #(
    .IN_STAGES  (1),
    .OUT_STAGES (3)
  ) u_ingress0 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .port_valid   (port_valid[0]),
    .port_data    (port_data[0]),
    .port_abort   (port_abort[0]),
    .first_valid  (first_valid[0]),
    .first_data   (first_data[0]),
    .engine_valid (engine_valid[0]),
    .engine_data  (engine_data[0]),
    .engine_abort (engine_abort[0])
  );

  bira_ingress #(
    .IN_STAGES  (1),
    .OUT_STAGES (3)
  ) u_ingress1 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .port_valid   (port_valid[1]),
    .port_data    (port_data[1]),
    .port_abort   (port_abort[1]),
    .first_valid  (first_valid[1]),
    .first_data   (first_data[1]),
    .engine_valid (engine_valid[1]),
    .engine_data  (engine_data[1]),
    .engine_abort (engine_abort[1])
  );

  bira_ingress #(
    .IN_STAGES  (1),
    .OUT_STAGES (3)
  ) u_ingress2 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .port_valid   (port_valid[2]),
    .port_data    (port_data[2]),
    .port_abort   (port_abort[2]),
    .first_valid  (first_valid[2]),
    .first_data   (first_data[2]),
    .engine_valid (engine_valid[2]),
    .engine_data  (engine_data[2]),
    .engine_abort (engine_abort[2])
  );

  bira_ingress #(
    .IN_STAGES  (2),
    .OUT_STAGES (2)
  ) u_ingress3 (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .port_valid   (port_valid[3]),
    .port_data    (port_data[3]),
    .port_abort   (port_abort[3]),
    .first_valid  (first_valid[3]),
    .first_data   (first_data[3]),
    .engine_valid (engine_valid[3]),
    .engine_data  (engine_data[3]),
    .engine_abort (engine_abort[3])
  );

  // ENGINES
  logic [3:0][2:0] cfg_spare_rows;
  logic [3:0][2:0] cfg_spare_cols;
  logic [3:0][3:0] cfg_thr_rows;
  logic [3:0][3:0] cfg_thr_cols;
  logic [3:0]      res_valid;
  logic [3:0]      res_ready;
  logic [3:0][7:0] res_data;
  logic [3:0]      engine_busy;
  logic [2:0]      q3_spare_rows;
  logic [2:0]      q3_spare_cols;
  logic [3:0]      q3_thr_rows;
  logic [3:0]      q3_thr_cols;

  // Quadrant 3's records pass a second input stage in u_ingress3, so its
  // configuration takes one register too. Every engine then takes a bank's
  // QCFG value at the same edge after the port samples its first record.
  always_ff @(posedge clk) begin
    q3_spare_rows <= cfg_spare_rows[3];
    q3_spare_cols <= cfg_spare_cols[3];
    q3_thr_rows   <= cfg_thr_rows[3];
    q3_thr_cols   <= cfg_thr_cols[3];
  end

  bira_engine u_eng0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fail_valid     (engine_valid[0]),
    .fail_data      (engine_data[0]),
    .abort          (engine_abort[0]),
    .cfg_spare_rows (cfg_spare_rows[0]),
    .cfg_spare_cols (cfg_spare_cols[0]),
    .cfg_thr_rows   (cfg_thr_rows[0]),
    .cfg_thr_cols   (cfg_thr_cols[0]),
    .res_valid      (res_valid[0]),
    .res_ready      (res_ready[0]),
    .res_data       (res_data[0]),
    .stat_busy      (engine_busy[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  bira_engine u_eng1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fail_valid     (engine_valid[1]),
    .fail_data      (engine_data[1]),
    .abort          (engine_abort[1]),
    .cfg_spare_rows (cfg_spare_rows[1]),
    .cfg_spare_cols (cfg_spare_cols[1]),
    .cfg_thr_rows   (cfg_thr_rows[1]),
    .cfg_thr_cols   (cfg_thr_cols[1]),
    .res_valid      (res_valid[1]),
    .res_ready      (res_ready[1]),
    .res_data       (res_data[1]),
    .stat_busy      (engine_busy[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  bira_engine u_eng2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fail_valid     (engine_valid[2]),
    .fail_data      (engine_data[2]),
    .abort          (engine_abort[2]),
    .cfg_spare_rows (cfg_spare_rows[2]),
    .cfg_spare_cols (cfg_spare_cols[2]),
    .cfg_thr_rows   (cfg_thr_rows[2]),
    .cfg_thr_cols   (cfg_thr_cols[2]),
    .res_valid      (res_valid[2]),
    .res_ready      (res_ready[2]),
    .res_data       (res_data[2]),
    .stat_busy      (engine_busy[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  bira_engine u_eng3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fail_valid     (engine_valid[3]),
    .fail_data      (engine_data[3]),
    .abort          (engine_abort[3]),
    .cfg_spare_rows (q3_spare_rows),
    .cfg_spare_cols (q3_spare_cols),
    .cfg_thr_rows   (q3_thr_rows),
    .cfg_thr_cols   (q3_thr_cols),
    .res_valid      (res_valid[3]),
    .res_ready      (res_ready[3]),
    .res_data       (res_data[3]),
    .stat_busy      (engine_busy[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // AXI SLAVE
  logic            bus_req;
  logic            bus_write;
  logic [9:0]      bus_addr;
  logic            bus_start;
  logic            bus_ack;
  logic            bus_idle;
  logic [31:0]     bus_rdata;

  bira_axi u_axi (
    .axi_clk        (axi_clk),
    .rst_n          (axi_rst_n),
    .scan_en        (scan_en),
    .clk_rst_n      (clk_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_start      (bus_start),
    .bus_ack        (bus_ack),
    .bus_idle       (bus_idle),
    .bus_rdata      (bus_rdata),
    .cfg_spare_rows (cfg_spare_rows),
    .cfg_spare_cols (cfg_spare_cols),
    .cfg_thr_rows   (cfg_thr_rows),
    .cfg_thr_cols   (cfg_thr_cols)
  );

  // CLK DOMAIN REGISTER ACCESS
  logic            fmt_start;
  logic            fmt_busy;
  logic            fmt_done;
  logic            fmt_overflow;
  logic            fmt_incomplete;
  logic [8:0]      fmt_lines;
  logic [3:0][4:0] open_bank;
  logic [3:0]      bank_open;
  logic [3:0]      row_index;
  logic [31:0]     row_status;
  logic            bus_read;
  logic [8:0]      bus_read_addr;
  logic            bus_grant;
  logic [31:0]     store_rdata;

  bira_axi_bridge u_bridge (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_start    (bus_start),
    .bus_ack      (bus_ack),
    .bus_idle     (bus_idle),
    .bus_rdata    (bus_rdata),
    .engine_busy  (engine_busy),
    .fmt_busy     (fmt_busy),
    .fmt_done     (fmt_done),
    .fmt_overflow (fmt_overflow),
    .fmt_incomplete (fmt_incomplete),
    .fmt_lines    (fmt_lines),
    .fmt_start    (fmt_start),
    .open_bank    (open_bank),
    .bank_open    (bank_open),
    .row_index    (row_index),
    .row_status   (row_status),
    .store_read   (bus_read),
    .store_addr   (bus_read_addr),
    .store_grant  (bus_grant),
    .store_rdata  (store_rdata)
  );

  // BANK SEQUENCING
  logic [3:0]      record_last;
  logic [3:0][4:0] record_bank;
  logic            result_valid;
  logic [1:0]      result_quadrant;
  logic [4:0]      result_bank;
  logic [2:0]      result_status;
  logic            write_window;
  logic [6:0]      write_bank;
  logic [6:0]      entry_index;
  logic [2:0]      entry_status;

  for (genvar q = 0; q < 4; q++) begin : g_record
    assign record_bank[q] = first_data[q][33:29];
    assign record_last[q] = first_data[q][0];
  end

  bira_seq u_seq (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .record_valid    (first_valid),
    .record_bank     (record_bank),
    .record_last     (record_last),
    .result_valid    (result_valid),
    .result_quadrant (result_quadrant),
    .result_bank     (result_bank),
    .result_status   (result_status),
    .open_bank       (open_bank),
    .bank_open       (bank_open),
    .row_index       (row_index),
    .row_status      (row_status),
    .entry_index     (entry_index),
    .entry_status    (entry_status)
  );

  // RESULT COLLECTOR AND SOLUTION STORE
  logic        fmt_read;
  logic [8:0]  fmt_read_addr;
  logic        fmt_grant;
  logic        store_en;
  logic        store_we;
  logic [8:0]  store_addr;
  logic [31:0] store_wdata;

  bira_coll u_coll (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .result_valid    (result_valid),
    .result_quadrant (result_quadrant),
    .result_bank     (result_bank),
    .result_status   (result_status),
    .write_window    (write_window),
    .write_bank      (write_bank),
    .fmt_read        (fmt_read),
    .fmt_addr        (fmt_read_addr),
    .fmt_grant       (fmt_grant),
    .bus_read        (bus_read),
    .bus_addr        (bus_read_addr),
    .bus_grant       (bus_grant),
    .store_en        (store_en),
    .store_we        (store_we),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata)
  );

  bira_sram_1p512x32 u_store (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .en    (store_en),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // FUSE IMAGE
  logic        stage_en;
  logic        stage_we;
  logic [7:0]  stage_addr;
  logic [31:0] stage_wdata;
  logic [31:0] stage_rdata;

  bira_fmt u_fmt (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .start        (fmt_start),
    .entry_index  (entry_index),
    .entry_status (entry_status),
    .write_window (write_window),
    .write_bank   (write_bank),
    .result_stored (result_valid),
    .bank_open    (bank_open),
    .engine_busy  (engine_busy),
    .store_read   (fmt_read),
    .store_addr   (fmt_read_addr),
    .store_grant  (fmt_grant),
    .store_rdata  (store_rdata),
    .stage_en     (stage_en),
    .stage_we     (stage_we),
    .stage_addr   (stage_addr),
    .stage_wdata  (stage_wdata),
    .stage_rdata  (stage_rdata),
    .fuse_valid   (fuse_valid),
    .fuse_ready   (fuse_ready),
    .fuse_data    (fuse_data),
    .fuse_addr    (fuse_addr),
    .busy         (fmt_busy),
    .done         (fmt_done),
    .overflow     (fmt_overflow),
    .incomplete   (fmt_incomplete),
    .image_lines  (fmt_lines)
  );

  bira_sram_1p256x32 u_stage (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .en    (stage_en),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata),
    .rdata (stage_rdata)
  );

endmodule
