// Fail-stream input stages and abort output stages of one quadrant.
module bira_ingress #(
  parameter int IN_STAGES  = 1,
  parameter int OUT_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        port_valid,
  input  logic [33:0] port_data,
  output logic        port_abort,

  output logic        first_valid,   // after the port stage, for bank sequencing
  output logic [33:0] first_data,

  output logic        engine_valid,
  output logic [33:0] engine_data,
  input  logic        engine_abort
);

  logic        stage_valid [IN_STAGES+1];
  logic [33:0] stage_data  [IN_STAGES+1];
  logic        abort_stage [OUT_STAGES+1];

  assign stage_valid[0] = port_valid;
  assign stage_data[0]  = port_data;

  // FAIL STREAM STAGES
  for (genvar s = 0; s < IN_STAGES; s++) begin : g_in
    logic        stage_clk;
    logic        valid;
    logic [33:0] data;

    bira_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[s];
      end
    end

    always_ff @(posedge stage_clk) begin
      data <= stage_data[s];
    end

    assign stage_valid[s+1] = valid;
    assign stage_data[s+1]  = data;
  end

  assign first_valid  = stage_valid[1];
  assign first_data   = stage_data[1];
  assign engine_valid = stage_valid[IN_STAGES];
  assign engine_data  = stage_data[IN_STAGES];

  // ABORT STAGES
  assign abort_stage[0] = engine_abort;

  for (genvar s = 0; s < OUT_STAGES; s++) begin : g_out
    logic abort;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        abort <= 1'b0;
      end else begin
        abort <= abort_stage[s];
      end
    end

    assign abort_stage[s+1] = abort;
  end

  assign port_abort = abort_stage[OUT_STAGES];

endmodule
