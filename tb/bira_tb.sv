`timescale 1ns/1ps

module bira_tb;
  import bira_tb_pkg::*;

  // RUN OPTIONS
  real   period_ns = 8.51;
  string test_name = "random";
  int    seed = 1;
  int    phase = 0;
  int    errors = 0;

  // CLOCKS
  logic clk = 1'b0;
  logic master_clk = 1'b0;       // the AXI master's own 58.75 MHz clock
  logic axi_clk_en = 1'b0;
  int   cycle = 0;               // rising edges of clk
  int   axi_cycle = 0;           // rising edges of master_clk

  // BENCH DRIVES
  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic [3:0]  fail_valid = '0;
  logic [33:0] fail_data[4];
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic        fuse_ready = 1'b0;

  // OUTPUTS AS SAMPLED
  logic [3:0]  q_abort;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        fuse_valid;
  logic [31:0] fuse_data;
  logic [8:0]  fuse_addr;

  // Inputs reach the pins 1 ns after the clock edge, and outputs are sampled
  // at the falling edge. The gated AXI clock is evaluated after the bench's
  // nonblocking updates in Verilator, so drives at the edge would race it.
  wire         pin_rst_n;
  wire         pin_s_axi_aresetn;
  wire         pin_axi_clk_en;
  wire  [3:0]  pin_fail_valid;
  wire  [33:0] pin_fail_data[4];
  wire  [11:0] pin_s_axi_awaddr;
  wire         pin_s_axi_awvalid;
  wire  [31:0] pin_s_axi_wdata;
  wire  [3:0]  pin_s_axi_wstrb;
  wire         pin_s_axi_wvalid;
  wire         pin_s_axi_bready;
  wire  [11:0] pin_s_axi_araddr;
  wire         pin_s_axi_arvalid;
  wire         pin_s_axi_rready;
  wire         pin_fuse_ready;
  wire  [3:0]  pin_q_abort;
  wire         pin_s_axi_awready;
  wire         pin_s_axi_wready;
  wire  [1:0]  pin_s_axi_bresp;
  wire         pin_s_axi_bvalid;
  wire         pin_s_axi_arready;
  wire  [31:0] pin_s_axi_rdata;
  wire  [1:0]  pin_s_axi_rresp;
  wire         pin_s_axi_rvalid;
  wire         pin_fuse_valid;
  wire  [31:0] pin_fuse_data;
  wire  [8:0]  pin_fuse_addr;
  wire  [7:0]  scan_out;

  assign #1 pin_rst_n = rst_n;
  assign #1 pin_s_axi_aresetn = s_axi_aresetn;
  assign #1 pin_axi_clk_en = axi_clk_en;
  assign #1 pin_fail_valid = fail_valid;
  assign #1 pin_fail_data[0] = fail_data[0];
  assign #1 pin_fail_data[1] = fail_data[1];
  assign #1 pin_fail_data[2] = fail_data[2];
  assign #1 pin_fail_data[3] = fail_data[3];
  assign #1 pin_s_axi_awaddr = s_axi_awaddr;
  assign #1 pin_s_axi_awvalid = s_axi_awvalid;
  assign #1 pin_s_axi_wdata = s_axi_wdata;
  assign #1 pin_s_axi_wstrb = s_axi_wstrb;
  assign #1 pin_s_axi_wvalid = s_axi_wvalid;
  assign #1 pin_s_axi_bready = s_axi_bready;
  assign #1 pin_s_axi_araddr = s_axi_araddr;
  assign #1 pin_s_axi_arvalid = s_axi_arvalid;
  assign #1 pin_s_axi_rready = s_axi_rready;
  assign #1 pin_fuse_ready = fuse_ready;

  bira_top dut (
    .clk           (clk),
    .rst_n         (pin_rst_n),
    .q0_fail_valid (pin_fail_valid[0]),
    .q0_fail_data  (pin_fail_data[0]),
    .q0_abort      (pin_q_abort[0]),
    .q1_fail_valid (pin_fail_valid[1]),
    .q1_fail_data  (pin_fail_data[1]),
    .q1_abort      (pin_q_abort[1]),
    .q2_fail_valid (pin_fail_valid[2]),
    .q2_fail_data  (pin_fail_data[2]),
    .q2_abort      (pin_q_abort[2]),
    .q3_fail_valid (pin_fail_valid[3]),
    .q3_fail_data  (pin_fail_data[3]),
    .q3_abort      (pin_q_abort[3]),
    .axi_clk_en    (pin_axi_clk_en),
    .s_axi_aresetn (pin_s_axi_aresetn),
    .s_axi_awaddr  (pin_s_axi_awaddr),
    .s_axi_awvalid (pin_s_axi_awvalid),
    .s_axi_awready (pin_s_axi_awready),
    .s_axi_wdata   (pin_s_axi_wdata),
    .s_axi_wstrb   (pin_s_axi_wstrb),
    .s_axi_wvalid  (pin_s_axi_wvalid),
    .s_axi_wready  (pin_s_axi_wready),
    .s_axi_bresp   (pin_s_axi_bresp),
    .s_axi_bvalid  (pin_s_axi_bvalid),
    .s_axi_bready  (pin_s_axi_bready),
    .s_axi_araddr  (pin_s_axi_araddr),
    .s_axi_arvalid (pin_s_axi_arvalid),
    .s_axi_arready (pin_s_axi_arready),
    .s_axi_rdata   (pin_s_axi_rdata),
    .s_axi_rresp   (pin_s_axi_rresp),
    .s_axi_rvalid  (pin_s_axi_rvalid),
    .s_axi_rready  (pin_s_axi_rready),
    .fuse_valid    (pin_fuse_valid),
    .fuse_ready    (pin_fuse_ready),
    .fuse_data     (pin_fuse_data),
    .fuse_addr     (pin_fuse_addr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // The divider's phase is a run option. master_clk rises with the clk edge
  // that follows each cycle in which axi_clk_en is high.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", phase));
    phase = phase % 2;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle++;
      master_clk = ((cycle + phase) % 2 == 0);
      if (master_clk) axi_cycle++;
      axi_clk_en <= ((cycle + 1 + phase) % 2 == 0);
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // MODEL AND SHARED STATE
  bira_model  model = new();
  bira_random rng;
  bira_random stream_rng[4];
  bit         rst_port[3] = '{1, 1, 1};     // rst_n at this edge and the two before
  bit         clk_checking = 0;              // a clk-domain reset has acted
  int         last_clear = -1000;            // last edge after which the clk domain was in reset
  bit         abort_history[4][64];
  int         raise_edge[4] = '{-1, -1, -1, -1};
  int         abort_figure = 0;
  int         analysis_figure = 0;       // every bank
  int         idle_figure = 0;           // banks that closed with no earlier bank pending
  int         waiting_figure = 0;        // banks that closed behind another
  int         records_taken[4] = '{0, 0, 0, 0};
  bit         abort_seen_high[4];
  logic [33:0] idle_data;

  // FUSE PORT STATE
  logic [31:0] fuse_expected[$];
  bit          fuse_active = 0;
  int          fuse_index = 0;
  int          fuse_end_cycle = -1;
  bit          fuse_hold = 0;
  logic [40:0] fuse_held;
  int          fuse_ready_percent = 70;
  bit          fuse_capture = 0;         // collect the image instead of comparing it word by word
  logic [31:0] fuse_seen[$];
  logic        axi_clk_en_last = 1'b0;

  // CLK-DOMAIN MONITOR
  // Edge t checks the outputs sampled at t, then feeds the records sampled
  // at t to the model. A record is taken when rst_n was high at t, t-1 and t-2.
  function automatic void clk_monitor(int edge_now);
    bit in_reset;
    bit record_ok;
    bit expected;

    rst_port[2] = rst_port[1];
    rst_port[1] = rst_port[0];
    rst_port[0] = pin_rst_n;
    in_reset = !rst_port[1];
    record_ok = rst_port[0] && rst_port[1] && rst_port[2];
    if (edge_now > 2) assert (pin_axi_clk_en != axi_clk_en_last) else fail("axi_clk_en does not alternate");
    axi_clk_en_last = pin_axi_clk_en;

    // Abort outputs, every edge_now
    if (clk_checking) begin
      for (int q = 0; q < 4; q++) begin
        expected = (last_clear >= edge_now - ABORT_LATENCY) ? 1'b0 : abort_history[q][(edge_now - ABORT_LATENCY) % 64];
        if (q_abort[q] !== expected) fail($sformatf("q%0d_abort is %b, expected %b", q, q_abort[q], expected));
        if (q_abort[q] === 1'b1) abort_seen_high[q] = 1;
        if (raise_edge[q] >= 0 && q_abort[q] === 1'b1) begin
          if (edge_now - raise_edge[q] > abort_figure) abort_figure = edge_now - raise_edge[q];
          if (edge_now - raise_edge[q] > ABORT_BOUND) fail($sformatf("q%0d abort after %0d cycles", q, edge_now - raise_edge[q]));
          raise_edge[q] = -1;
        end else if (raise_edge[q] >= 0 && edge_now - raise_edge[q] > ABORT_BOUND) begin
          fail($sformatf("q%0d abort not raised within %0d cycles", q, ABORT_BOUND));
          raise_edge[q] = -1;
        end
      end
    end

    // Fuse port
    if (clk_checking) begin
      if (!rst_port[2] && fuse_valid !== 1'b0) fail("fuse_valid high while rst_n is in effect");
      if (fuse_hold && rst_port[2] && rst_port[1]) begin
        if (fuse_valid !== 1'b1 || {fuse_addr, fuse_data} !== fuse_held)
          fail("fuse port did not hold its word while fuse_ready was low");
      end
      fuse_hold = (fuse_valid === 1'b1) && !pin_fuse_ready;
      fuse_held = {fuse_addr, fuse_data};
      if (fuse_valid === 1'b1 && !fuse_active) fail("fuse_valid without a started image");
      if (fuse_valid === 1'b1 && pin_fuse_ready && fuse_active && fuse_capture) begin
        if (fuse_addr !== fuse_index[8:0]) fail($sformatf("fuse word %0d at addr %0d", fuse_index, fuse_addr));
        fuse_seen.push_back(fuse_data);
        fuse_index++;
        if (fuse_data[31:30] == 2'b01 || fuse_index > FUSE_MAX_LINES) begin
          fuse_active = 0;
          fuse_end_cycle = edge_now;
        end
      end else if (fuse_valid === 1'b1 && pin_fuse_ready && fuse_active) begin
        if (fuse_addr !== fuse_index[8:0] || fuse_data !== fuse_expected[fuse_index])
          fail($sformatf("fuse word %0d: addr %0d data %08h, expected %08h", fuse_index, fuse_addr, fuse_data,
                         fuse_expected[fuse_index]));
        fuse_index++;
        if (fuse_index == fuse_expected.size()) begin
          fuse_active = 0;
          fuse_end_cycle = edge_now;
        end
      end
    end

    // Records
    for (int q = 0; q < 4; q++) begin
      if (pin_fail_valid[q] && record_ok) begin
        records_taken[q]++;
        if (model.take(q, pin_fail_data[q], edge_now) && model.abort_state(q)) raise_edge[q] = edge_now;
      end
      abort_history[q][edge_now % 64] = model.abort_state(q);
    end

    if (in_reset) begin
      model.clear();
      clk_checking = 1;
      last_clear = edge_now;
      for (int q = 0; q < 4; q++) begin
        abort_history[q][edge_now % 64] = 0;
        raise_edge[q] = -1;
      end
    end
  endfunction

  // AXI MONITOR
  bit axi_port[3] = '{1, 1, 1};
  bit axi_checking = 0;
  bit axi_prev_bvalid = 0;
  bit axi_prev_rvalid = 0;
  bit axi_prev_bready = 0;
  bit axi_prev_rready = 0;
  logic [1:0]  axi_prev_bresp;
  logic [33:0] axi_prev_r;
  bit trace_axi = $test$plusargs("trace_axi");
  int writes_open = 0;
  int reads_open = 0;

  function automatic void axi_monitor();
    bit in_reset;
    axi_port[2] = axi_port[1];
    axi_port[1] = axi_port[0];
    axi_port[0] = pin_s_axi_aresetn;
    in_reset = !axi_port[2];
    // Checking starts once the reset has taken effect, since the outputs
    // before that hold whatever state the block powered up in.
    if (!axi_port[2]) axi_checking = 1;
    if (axi_checking) begin
      if (in_reset) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail("AXI ready or valid high while s_axi_aresetn is in effect");
        writes_open = 0;
        reads_open = 0;
      end else begin
        if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
        if (axi_prev_bvalid && !axi_prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_prev_bresp))
          fail("write response changed before it was taken");
        if (axi_prev_rvalid && !axi_prev_rready && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_prev_r))
          fail("read response changed before it was taken");
        if (pin_s_axi_awvalid && pin_s_axi_wvalid && s_axi_awready === 1'b1) writes_open++;
        if (pin_s_axi_arvalid && s_axi_arready === 1'b1) reads_open++;
        if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("write response without a write");
        if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("read response without a read");
        if (s_axi_bvalid === 1'b1 && pin_s_axi_bready) writes_open--;
        if (s_axi_rvalid === 1'b1 && pin_s_axi_rready) reads_open--;
      end
    end
    if (trace_axi) $display("axi %0d cyc %0d rstn %b aw %b%b w %b%b b %b%b %b ar %b%b %03h r %b%b %b %08h", axi_cycle, cycle,
                            s_axi_aresetn, pin_s_axi_awvalid, s_axi_awready, pin_s_axi_wvalid, s_axi_wready, s_axi_bvalid,
                            pin_s_axi_bready, s_axi_bresp, pin_s_axi_arvalid, s_axi_arready, pin_s_axi_araddr, s_axi_rvalid,
                            pin_s_axi_rready, s_axi_rresp, s_axi_rdata);
    axi_prev_bvalid = (s_axi_bvalid === 1'b1) && !in_reset;
    axi_prev_rvalid = (s_axi_rvalid === 1'b1) && !in_reset;
    axi_prev_bready = pin_s_axi_bready;
    axi_prev_rready = pin_s_axi_rready;
    axi_prev_bresp = s_axi_bresp;
    axi_prev_r = {s_axi_rresp, s_axi_rdata};
  endfunction

  // SAMPLING
  // Every check runs at the falling edge of clk on what the next rising edge samples.
  initial forever begin
    @(negedge clk);
    q_abort = pin_q_abort;
    s_axi_awready = pin_s_axi_awready;
    s_axi_wready = pin_s_axi_wready;
    s_axi_bresp = pin_s_axi_bresp;
    s_axi_bvalid = pin_s_axi_bvalid;
    s_axi_arready = pin_s_axi_arready;
    s_axi_rdata = pin_s_axi_rdata;
    s_axi_rresp = pin_s_axi_rresp;
    s_axi_rvalid = pin_s_axi_rvalid;
    fuse_valid = pin_fuse_valid;
    fuse_data = pin_fuse_data;
    fuse_addr = pin_fuse_addr;
    clk_monitor(cycle + 1);
    if ((cycle + 1 + phase) % 2 == 0) axi_monitor();
  end

  always @(posedge clk) fuse_ready <= ($urandom_range(0, 99) < fuse_ready_percent);


  // AXI MASTER
  realtime     transfer_end = -1.0;    // master_clk edge at which the last transfer completed
  int          axi_ticket_next = 0;
  int          axi_ticket_serving = 0;
  logic [15:0] qcfg_shadow[4] = '{QCFG_RESET, QCFG_RESET, QCFG_RESET, QCFG_RESET};
  int          read_response_cycle;
  int          write_accept_cycle;     // clk edge that took the last write
  int          read_accept_cycle;

  // Callers take turns in the order that they asked.
  task automatic axi_acquire();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (axi_ticket_serving != ticket) @(posedge master_clk);
  endtask

  task automatic axi_release();
    axi_ticket_serving++;
  endtask

  // A transfer starts at the next rising edge of master_clk, or at once at
  // the edge where the previous transfer completed, so that back-to-back
  // transfers leave no idle cycle between them.
  task automatic axi_align();
    if ($realtime != transfer_end) @(posedge master_clk);
  endtask

  task automatic axi_idle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  // done is 0 when s_axi_aresetn cut the transfer short.
  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_lead, output logic [1:0] resp, output bit done);
    int waited;
    bit address_taken;
    done = 0;
    resp = 2'bxx;
    axi_acquire();
    axi_align();
    if (!s_axi_aresetn) begin
      axi_release();
      return;
    end
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    if (address_lead == 0) s_axi_wvalid <= 1'b1;
    waited = 0;
    address_taken = 0;
    forever begin
      @(posedge master_clk);
      if (!s_axi_aresetn) begin
        axi_idle();
        axi_release();
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        if (!s_axi_wvalid) fail("write address taken without its data");
        address_taken = 1;
      end
      if (address_taken || (s_axi_wvalid && s_axi_wready === 1'b1)) break;
      waited++;
      if (waited == address_lead) s_axi_wvalid <= 1'b1;
      if (waited > 300) begin
        fail($sformatf("write to %03h not taken", addr));
        axi_idle();
        axi_release();
        return;
      end
    end
    write_accept_cycle = cycle;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= rng.chance(70);
    waited = 0;
    forever begin
      @(posedge master_clk);
      if (!s_axi_aresetn) begin
        axi_idle();
        axi_release();
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) break;
      s_axi_bready <= rng.chance(70);
      waited++;
      if (waited > 300) begin
        fail($sformatf("no write response from %03h", addr));
        axi_idle();
        axi_release();
        return;
      end
    end
    resp = s_axi_bresp;
    s_axi_bready <= 1'b0;
    done = 1;
    transfer_end = $realtime;
    axi_release();
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output bit done);
    int waited;
    done = 0;
    data = 'x;
    resp = 2'bxx;
    axi_acquire();
    axi_align();
    if (!s_axi_aresetn) begin
      axi_release();
      return;
    end
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    forever begin
      @(posedge master_clk);
      if (!s_axi_aresetn) begin
        axi_idle();
        axi_release();
        return;
      end
      if (s_axi_arready === 1'b1) break;
      waited++;
      if (waited > 300) begin
        fail($sformatf("read of %03h not taken", addr));
        axi_idle();
        axi_release();
        return;
      end
    end
    read_accept_cycle = cycle;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= rng.chance(70);
    waited = 0;
    forever begin
      @(posedge master_clk);
      if (!s_axi_aresetn) begin
        axi_idle();
        axi_release();
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) break;
      s_axi_rready <= rng.chance(70);
      waited++;
      if (waited > 300) begin
        fail($sformatf("no read response from %03h", addr));
        axi_idle();
        axi_release();
        return;
      end
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    read_response_cycle = cycle;
    s_axi_rready <= 1'b0;
    done = 1;
    transfer_end = $realtime;
    axi_release();
  endtask

  // Keeps the configuration shadow that the model takes at each bank's first record.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    bit done;
    axi_write_raw(addr, data, strobe, 0, resp, done);
    if (!done) fail($sformatf("write to %03h cut short", addr));
    else if (resp !== expected) fail($sformatf("write to %03h: response %b, expected %b", addr, resp, expected));
    if (done && resp === RESP_OKAY && addr >= ADDR_QCFG && addr < ADDR_QCFG + 16) begin
      int q;
      q = (addr - ADDR_QCFG) / 4;
      if (strobe[0]) qcfg_shadow[q][7:0] = data[7:0] & 8'h77;
      if (strobe[1]) qcfg_shadow[q][15:8] = data[15:8];
      model.qcfg[q] = unpack_qcfg(qcfg_shadow[q]);
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read_raw(addr, data, resp, done);
    if (!done) fail($sformatf("read of %03h cut short", addr));
    else if (resp !== RESP_OKAY) fail($sformatf("read of %03h: response %b", addr, resp));
  endtask

  task automatic axi_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h", addr, data & mask, expected & mask));
  endtask

  task automatic write_qcfg(int q, int spare_rows, int spare_cols, int thr_rows, int thr_cols);
    axi_write(ADDR_QCFG + 12'(4 * q), 32'(pack_qcfg(spare_rows, spare_cols, thr_rows, thr_cols)));
  endtask

  // STREAMS
  // Every stream task starts and ends just after a rising edge of clk.
  task automatic send(int q, logic [33:0] rec);
    fail_valid[q] <= 1'b1;
    fail_data[q] <= rec;
    @(posedge clk);
    fail_valid[q] <= 1'b0;
    fail_data[q] <= idle_data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic int pending_except(int q, int bank);
    int count;
    count = 0;
    for (int i = 0; i < model.pending[q].size(); i++) if (model.pending[q][i].bank != bank) count++;
    return count;
  endfunction

  // A bank opens only while a log is known to be free: every bank before
  // the previous one has shown its final status.
  task automatic wait_for_log(int q, int previous_bank, output int stalls);
    stalls = 0;
    while (pending_except(q, previous_bank) > 0) begin
      @(posedge clk);
      stalls++;
      if (stalls > 20000) begin
        fail($sformatf("q%0d: no free log after %0d cycles", q, stalls));
        return;
      end
    end
  endtask

  // Sends a bank as its BIST controller would. With react set, an abort
  // that refers to a record of this bank stops it with a bare end marker.
  task automatic stream_bank(int q, logic [33:0] records[$], bit react, int gap_percent, bira_random gaps,
                             output bit stopped);
    int start_edge;
    int bank;
    stopped = 0;
    start_edge = -1;
    foreach (records[i]) begin
      bank = record_bank(records[i]);
      if (gap_percent > 0 && gaps.chance(gap_percent)) idle(gaps.range(1, 3));
      if (react && start_edge >= 0 && q_abort[q] === 1'b1 && cycle - ABORT_LATENCY >= start_edge) begin
        send(q, make_record(bank, gaps.range(0, 1023), gaps.range(0, 255), 0, 0, 1));
        stopped = 1;
        return;
      end
      if (start_edge < 0) start_edge = cycle + 1;
      send(q, records[i]);
    end
  endtask

  task automatic send_cells(int q, int bank, int rows[$], int cols[$], int steps, bit last);
    logic [33:0] records[$];
    bit stopped;
    cells_to_records(bank, rows, cols, steps, 0, stream_rng[q], records);
    if (last) records[records.size() - 1][0] = 1'b1;
    stream_bank(q, records, 0, 0, stream_rng[q], stopped);
  endtask

  // Four must-repair rows and four must-repair columns at thresholds thr.
  function automatic void full_bank(int bank, int thr, ref logic [33:0] records[$]);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c <= thr; c++) records.push_back(make_record(bank, 100 + r, c, 0, 1, 0));
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r <= thr; r++) records.push_back(make_record(bank, 500 + r, 200 + c, 0, 1, 0));
    end
    records[records.size() - 1][0] = 1'b1;
  endfunction

  // RESULT CHECKS
  bit poll_stop = 0;
  bit poll_hold = 0;       // no AXI reads while a run steers its own timing
  bit poll_busy = 0;       // a bank's reads are under way
  bit store_checks = 1;
  bit verbose = $test$plusargs("verbose");
  int poll_count = 0;

  function automatic bit result_equal(result_t a, result_t b);
    if (a.status != b.status || a.bank != b.bank) return 0;
    if (a.status != STATUS_REPAIRED) return 1;
    return a.rows == b.rows && a.cols == b.cols;
  endfunction

  function automatic string result_text(result_t res);
    string text;
    text = $sformatf("status %0d rows", res.status);
    foreach (res.rows[i]) text = {text, $sformatf(" %0d", res.rows[i])};
    text = {text, " cols"};
    foreach (res.cols[i]) text = {text, $sformatf(" %0d", res.cols[i])};
    return text;
  endfunction

  function automatic void mark_retest(int q, int bank);
    if (model.open[q] && model.current[q].bank == bank) model.current[q].retest = 1;
    foreach (model.closed[q][i]) begin
      if (model.closed[q][i].bank == bank) model.closed[q][i].retest = 1;
    end
  endfunction

  function automatic bit superseded(int q, bira_bank b);
    if (model.open[q] && model.current[q].bank == b.bank) return 1;
    for (int i = 1; i < model.closed[q].size(); i++) begin
      if (model.closed[q][i].bank == b.bank) return 1;
    end
    return 0;
  endfunction

  // A BANKSTAT word holds eight banks of one quadrant, so a poll for the
  // oldest bank also times the final statuses of later banks in that word.
  // A bank with another test of its number in flight, or after one, can show
  // that test's code and is left to its own poll.
  function automatic void note_later_banks(int q, int word, logic [31:0] data, int start);
    bira_bank later;
    int       index;
    int       tests;
    for (int i = 1; i < model.closed[q].size(); i++) begin
      later = model.closed[q][i];
      index = q * 32 + later.bank;
      if (index / 8 != word || later.seen_cycle >= 0 || start < later.close_cycle + 4) continue;
      if (later.retest || later.waiting_same != null) continue;
      tests = (model.open[q] && model.current[q].bank == later.bank) ? 1 : 0;
      foreach (model.closed[q][k]) if (model.closed[q][k].bank == later.bank) tests++;
      if (tests > 1 || int'(data[4 * (index % 8) +: 4]) == STATUS_IN_TEST) continue;
      later.seen_cycle = read_response_cycle;
      later.seen_status = int'(data[4 * (index % 8) +: 4]);
    end
  endfunction

  // The latency of a bank's final status, from its close to the read
  // response that showed it, feeds the figures and the bound.
  function automatic void judge_latency(int q, bira_bank b, int latency);
    b.latency = latency;
    if (latency > analysis_figure) analysis_figure = latency;
    if (b.engine_idle && latency > idle_figure) idle_figure = latency;
    if (!b.engine_idle && latency > waiting_figure) waiting_figure = latency;
    if (latency > ANALYSIS_BOUND)
      fail($sformatf("q%0d bank %0d: analysis took %0d cycles%s", q, b.bank, latency,
                     b.engine_idle ? "" : ", closed behind another bank"));
  endfunction

  // Reads the oldest closed bank of quadrant q until its final status shows,
  // then its four store words.
  task automatic check_bank(int q);
    bira_bank   b;
    result_t    expected;
    result_t    other;
    logic [31:0] data;
    logic [1:0] resp;
    bit         done;
    int         index;
    int         status;
    int         start;
    int         latency;
    b = model.closed[q][0];
    index = q * 32 + b.bank;
    start = cycle;
    axi_read_raw(ADDR_BANKSTAT + 12'(4 * (index / 8)), data, resp, done);
    poll_count++;
    if (!done || model.closed[q].size() == 0 || model.closed[q][0] != b) return;
    if (resp !== RESP_OKAY) begin
      if (last_clear < start - 4) fail($sformatf("BANKSTAT read for q%0d bank %0d: response %b", q, b.bank, resp));
      return;
    end
    status = int'(data[4 * (index % 8) +: 4]);
    note_later_banks(q, index / 8, data, start);

    if (status == STATUS_IN_TEST) return;

    // A later test of the same bank overwrites this one's status and words,
    // and both results may land before either is read, so only the last test
    // of a bank is compared.
    if (superseded(q, b)) begin
      model.closed[q].pop_front();
      model.observed_final(q, b);
      mark_retest(q, b.bank);
      return;
    end

    // After a retest the earlier result may still be the one shown, so the
    // quadrant's engine must be idle before the status is taken as final.
    if (b.retest) begin
      axi_read_raw(ADDR_STATUS, data, resp, done);
      if (!done || resp !== RESP_OKAY || data[q]) return;
      idle(64);
      axi_read_raw(ADDR_BANKSTAT + 12'(4 * (index / 8)), data, resp, done);
      if (!done || resp !== RESP_OKAY || model.closed[q].size() == 0 || model.closed[q][0] != b) return;
      status = int'(data[4 * (index % 8) +: 4]);
    end
    expected = b.result();
    if (b.alt_valid) begin
      other = result_with(b, b.alt_cfg);
      if (status == other.status && status != expected.status) expected = other;
    end
    latency = read_response_cycle - b.close_cycle;
    if (b.seen_cycle >= 0) begin
      if (status != b.seen_status)
        fail($sformatf("q%0d bank %0d: status %0d read at %0d changed to %0d with no new test", q, b.bank, b.seen_status,
                       b.seen_cycle, status));
      latency = b.seen_cycle - b.close_cycle;
    end
    if (status != expected.status) begin
      fail($sformatf("q%0d bank %0d: status %0d, expected %0d", q, b.bank, status, expected.status));
    end
    // Each reduction pass reads the whole log through its one port, so the
    // final status cannot show before every pass has had that many cycles.
    if (latency < expected.passes * b.log_rows.size())
      fail($sformatf("q%0d bank %0d: final status %0d cycles after the close, before %0d passes over %0d fails", q, b.bank,
                     latency, expected.passes, b.log_rows.size()));
    judge_latency(q, b, latency);
    if (verbose)
      $display("bira_tb: q%0d bank %0d %s, closed at %0d, final status seen at %0d", q, b.bank, result_text(expected),
               b.close_cycle, b.close_cycle + latency);
    model.closed[q].pop_front();
    model.observed_final(q, b);
    model.stored[index] = expected;
    model.status[index] = expected.status;
    for (int word = 0; word < 4 && store_checks; word++) begin
      start = cycle;
      axi_read_raw(ADDR_STORE + 12'(4 * (4 * index + word)), data, resp, done);
      if (!done || last_clear >= start - 4) return;
      if (resp !== RESP_OKAY || data !== store_word(expected, word)) begin
        fail($sformatf("q%0d bank %0d store word %0d: %08h (%b), expected %08h; expected %s", q, b.bank, word, data,
                       resp, store_word(expected, word), result_text(expected)));
        if (b.alt_valid) $display("  alternative %s", result_text(other));
      end
    end
  endtask

  task automatic poll_results();
    while (!poll_stop) begin
      bit any;
      any = 0;
      for (int q = 0; q < 4; q++) begin
        if (!poll_hold && model.closed[q].size() > 0 && cycle >= model.closed[q][0].close_cycle + 4) begin
          any = 1;
          poll_busy = 1;
          check_bank(q);
          poll_busy = 0;
        end
      end
      if (!any) @(posedge clk);
    end
  endtask

  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while (model.closed[0].size() + model.closed[1].size() + model.closed[2].size() + model.closed[3].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int q = 0; q < 4; q++) begin
          if (model.closed[q].size() > 0)
            fail($sformatf("q%0d bank %0d shows no final status after %0d cycles", q, model.closed[q][0].bank, limit));
        end
        for (int q = 0; q < 4; q++) model.closed[q].delete();
        return;
      end
    end
  endtask

  int no_lines[$];

  task automatic expect_result(int q, int bank, int status, int rows[$] = no_lines, int cols[$] = no_lines);
    result_t res;
    res = model.stored[q * 32 + bank];
    if (!model.stored_valid[q * 32 + bank] || res.status != status || (status == STATUS_REPAIRED &&
        (res.rows != rows || res.cols != cols)))
      fail($sformatf("q%0d bank %0d: model gives %s against the worked case", q, bank, result_text(res)));
  endtask

  task automatic check_bank_table();
    logic [31:0] data;
    logic [31:0] expected;
    for (int i = 0; i < 16; i++) begin
      expected = '0;
      for (int k = 0; k < 8; k++) expected[4 * k +: 4] = model.status[8 * i + k][3:0];
      axi_expect(ADDR_BANKSTAT + 12'(4 * i), expected);
    end
  endtask

  // Runs the formatter on what the model holds and checks the port and FUSE_STATUS.
  task automatic check_fuse_image(int ready_percent = 70);
    logic [31:0] data;
    bit overflow;
    int waited;
    model.fuse_image(fuse_expected, overflow);
    fuse_index = 0;
    fuse_end_cycle = -1;
    fuse_ready_percent = ready_percent;
    fuse_active = 1;
    axi_write(ADDR_FUSE_CTRL, 32'h1);
    waited = 0;
    forever begin
      axi_read(ADDR_FUSE_STATUS, data);
      if (data[1]) break;
      waited++;
      if (waited > 400) begin
        fail("formatter never done");
        fuse_active = 0;
        return;
      end
    end
    if (fuse_end_cycle < 0) fail("FUSE_STATUS done before the end word was taken");
    if (data !== {7'b0, 9'(fuse_expected.size() - 1), 13'b0, overflow, 2'b10})
      fail($sformatf("FUSE_STATUS %08h after an image of %0d lines", data, fuse_expected.size() - 1));
    axi_expect(ADDR_FUSE_CTRL, 32'h0);
  endtask

  // RESETS
  // Drives rst_n low for the specified minimum length.
  task automatic pulse_rst(int cycles = 4);
    rst_n <= 1'b0;
    idle(cycles);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_axi_reset(int cycles = 4);
    @(posedge master_clk);
    s_axi_aresetn <= 1'b0;
    repeat (cycles) @(posedge master_clk);
    s_axi_aresetn <= 1'b1;
    for (int q = 0; q < 4; q++) qcfg_shadow[q] = QCFG_RESET;
  endtask

  // Both resets at their minimum lengths, from whatever state the design starts in.
  task automatic reset_all();
    fork
      pulse_rst(4);
      pulse_axi_reset(4);
    join
    for (int q = 0; q < 4; q++) model.qcfg[q] = unpack_qcfg(QCFG_RESET);
    idle(4);
  endtask

  `include "bira_tb_tests.svh"

  // MAIN
  initial begin
    for (int q = 0; q < 4; q++) fail_data[q] = '0;
    @(posedge clk);
    rng = new(seed);
    for (int q = 0; q < 4; q++) stream_rng[q] = new(seed * 16 + q + 1);
    idle_data = 34'(rng.next());
    $display("bira_tb: test %s seed %0d phase %0d period %.3f ns", test_name, seed, phase, period_ns);
    idle(3);
    reset_all();

    fork
      poll_results();
    join_none

    case (test_name)
      "registers": test_registers();
      "directed":  test_directed();
      "abort":     test_abort();
      "overrun":   test_overrun();
      "resets":    test_resets();
      "random":    test_random();
      "fuse":      test_fuse();
      "workload":  test_workload();
      "tables":    test_tables();
      "cases":     test_cases();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    poll_stop = 1;
    idle(20);
    $display("FIGURE abort_cycles %0d", abort_figure);
    $display("FIGURE analysis_cycles %0d", analysis_figure);
    $display("bira_tb: %0d records taken, %0d status polls",
             records_taken[0] + records_taken[1] + records_taken[2] + records_taken[3], poll_count);
    $display("bira_tb: longest analysis %0d cycles on an idle engine, %0d cycles behind another bank", idle_figure,
             waiting_figure);
    $display("bira_tb: %0d cycles of clk", cycle);
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + model.errors);
      $error("bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit || errors >= 30);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
