// Register bridge between the fabric and core clocks

module itx_reg_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        fab_req_valid,
  input  logic        fab_req_write,
  input  logic [9:0]  fab_req_index,
  input  logic [31:0] fab_req_wdata,
  output logic        fab_rsp_valid,
  output logic        fab_rsp_error,
  output logic [31:0] fab_rsp_rdata,
  output logic        fab_core_in_reset,
  output logic        fab_bridge_ready,

  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [9:0]  core_req_index,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp_error,
  input  logic [31:0] core_rsp_rdata
);

  logic request;
  logic request_write;
  logic [9:0] request_index;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_rdata;
  logic core_in_reset;

  // Synchronize into the fabric clock
  // Both reset to 1, so that after a fabric reset no request starts before the
  // acknowledge has been seen low and no transfer is taken on a stale status.
  logic fabric_acknowledge;

  itx_sync #(
    .RESET_VALUE(1'b1)
  ) acknowledge_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(acknowledge),
    .q(fabric_acknowledge)
  );

  itx_sync #(
    .RESET_VALUE(1'b1)
  ) status_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(core_in_reset),
    .q(fab_core_in_reset)
  );

  // Run the fabric handshake
  logic start;
  logic complete;
  logic withdraw;

  assign fab_bridge_ready = !request && !fabric_acknowledge;
  assign start = fab_req_valid && fab_bridge_ready;
  assign complete = request && fabric_acknowledge;
  assign withdraw = request && !fabric_acknowledge && fab_core_in_reset;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete || withdraw) begin
      request <= 1'b0;
    end
  end

  // Hold the request fields
  // No reset, and loaded only while the request and the acknowledge are both
  // low, so a fabric reset never changes a field the core may be using.
  logic request_clk;

  itx_clock_gate u_request_gate (
    .clk(clk_fabric),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= fab_req_write;
    request_index <= fab_req_index;
    request_wdata <= fab_req_wdata;
  end

  // Answer the slave
  // The holding register is steady while the acknowledge is high.
  assign fab_rsp_valid = complete || withdraw;
  assign fab_rsp_error = fabric_acknowledge ? response_error : 1'b1;
  assign fab_rsp_rdata = response_rdata;

  // Flag the core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Synchronize the request into the core clock
  // It resets to 1, so the core arms only once it has really seen the
  // request low. A request withdrawn during a core reset can still show high
  // here after the reset and must not be performed.
  logic core_request;

  itx_sync #(
    .RESET_VALUE(1'b1)
  ) request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(core_request)
  );

  // Run the core handshake
  logic armed;
  logic issue;
  logic capture;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
      issue <= 1'b0;
      capture <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!core_request) begin
        armed <= 1'b1;
      end

      issue <= core_request && armed && !issue && !capture && !acknowledge;
      capture <= issue;
      acknowledge <= capture || (acknowledge && core_request);
    end
  end

  // Hold the response
  // No reset, so a core reset cannot change data the fabric has been told to take.
  logic response_clk;

  itx_clock_gate u_response_gate (
    .clk(clk_core),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= core_rsp_error;
    response_rdata <= core_rsp_rdata;
  end

  // Drive the registers
  assign core_req_valid = issue;
  assign core_req_write = request_write;
  assign core_req_index = request_index;
  assign core_req_wdata = request_wdata;

endmodule
