// Bridge response register against its load-every-cycle mutant

module bridge_capture_proof (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,

  input  logic        read_error,
  input  logic [31:0] read_value
);

  logic        original_req_valid;
  logic        original_req_write;
  logic [9:0]  original_req_index;
  logic [31:0] original_req_wdata;
  logic        original_rsp_valid;
  logic        original_rsp_error;
  logic [31:0] original_rsp_rdata;
  logic [31:0] original_slave_rdata;
  logic        original_core_in_reset;
  logic        original_bridge_ready;
  logic        original_core_req_valid;
  logic        original_hreadyout;
  logic        original_hresp;
  logic [31:0] original_hrdata;

  logic        mutant_req_valid;
  logic        mutant_req_write;
  logic [9:0]  mutant_req_index;
  logic [31:0] mutant_req_wdata;
  logic        mutant_rsp_valid;
  logic        mutant_rsp_error;
  logic [31:0] mutant_rsp_rdata;
  logic [31:0] mutant_slave_rdata;
  logic        mutant_core_in_reset;
  logic        mutant_bridge_ready;
  logic        mutant_core_req_valid;
  logic        mutant_hreadyout;
  logic        mutant_hresp;
  logic [31:0] mutant_hrdata;

  // Register file response, shared by both copies
  // The response register of the register file has no reset and loads only
  // with a request. Its next value is left free.
  logic        core_rsp_error;
  logic [31:0] core_rsp_rdata;

  always_ff @(posedge clk_core) begin
    if (original_core_req_valid) begin
      core_rsp_error <= read_error;
      core_rsp_rdata <= read_value;
    end
  end

  // Original and mutant
  itx_reg_bridge original_bridge (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .fab_req_valid(original_req_valid),
    .fab_req_write(original_req_write),
    .fab_req_index(original_req_index),
    .fab_req_wdata(original_req_wdata),
    .fab_rsp_valid(original_rsp_valid),
    .fab_rsp_error(original_rsp_error),
    .fab_rsp_rdata(original_rsp_rdata),
    .fab_core_in_reset(original_core_in_reset),
    .fab_bridge_ready(original_bridge_ready),
    .core_req_valid(original_core_req_valid),
    .core_req_write(),
    .core_req_index(),
    .core_req_wdata(),
    .core_rsp_error(core_rsp_error),
    .core_rsp_rdata(core_rsp_rdata)
  );

  itx_reg_bridge_mutant mutant_bridge (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .fab_req_valid(mutant_req_valid),
    .fab_req_write(mutant_req_write),
    .fab_req_index(mutant_req_index),
    .fab_req_wdata(mutant_req_wdata),
    .fab_rsp_valid(mutant_rsp_valid),
    .fab_rsp_error(mutant_rsp_error),
    .fab_rsp_rdata(mutant_rsp_rdata),
    .fab_core_in_reset(mutant_core_in_reset),
    .fab_bridge_ready(mutant_bridge_ready),
    .core_req_valid(mutant_core_req_valid),
    .core_req_write(),
    .core_req_index(),
    .core_req_wdata(),
    .core_rsp_error(core_rsp_error),
    .core_rsp_rdata(core_rsp_rdata)
  );

  assign original_slave_rdata = original_rsp_rdata;
`ifdef BAD_VARIANT
  assign mutant_slave_rdata = mutant_rsp_rdata ^ 32'd1;
`else
  assign mutant_slave_rdata = mutant_rsp_rdata;
`endif

  itx_ahb_slave original_slave (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(original_hreadyout),
    .ahb_hresp(original_hresp),
    .ahb_hrdata(original_hrdata),
    .fab_req_valid(original_req_valid),
    .fab_req_write(original_req_write),
    .fab_req_index(original_req_index),
    .fab_req_wdata(original_req_wdata),
    .fab_rsp_valid(original_rsp_valid),
    .fab_rsp_error(original_rsp_error),
    .fab_rsp_rdata(original_slave_rdata),
    .fab_core_in_reset(original_core_in_reset),
    .fab_bridge_ready(original_bridge_ready),
    .scan_en(1'b0)
  );

  itx_ahb_slave mutant_slave (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(mutant_hreadyout),
    .ahb_hresp(mutant_hresp),
    .ahb_hrdata(mutant_hrdata),
    .fab_req_valid(mutant_req_valid),
    .fab_req_write(mutant_req_write),
    .fab_req_index(mutant_req_index),
    .fab_req_wdata(mutant_req_wdata),
    .fab_rsp_valid(mutant_rsp_valid),
    .fab_rsp_error(mutant_rsp_error),
    .fab_rsp_rdata(mutant_slave_rdata),
    .fab_core_in_reset(mutant_core_in_reset),
    .fab_bridge_ready(mutant_bridge_ready),
    .scan_en(1'b0)
  );

  // Power up in the same state, then reset both domains
  logic fabric_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  logic started;

  assign started = fabric_reset_seen && core_reset_seen;

  always_comb begin
    if (!started) begin
      assume (!rst_fabric_n);
      assume (!rst_core_n);
    end
  end

  logic fabric_edge_seen = 1'b0;
  logic core_edge_seen = 1'b0;
  logic first_step;

  always_ff @(posedge clk_fabric) begin
    fabric_edge_seen <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    core_edge_seen <= 1'b1;
  end

  assign first_step = !fabric_edge_seen && !core_edge_seen;

  always_comb begin
    if (first_step) begin
      assume (original_bridge.request == mutant_bridge.request);
      assume (original_bridge.request_write == mutant_bridge.request_write);
      assume (original_bridge.request_index == mutant_bridge.request_index);
      assume (original_bridge.request_wdata == mutant_bridge.request_wdata);
      assume (original_bridge.acknowledge == mutant_bridge.acknowledge);
      assume (original_bridge.response_error == mutant_bridge.response_error);
      assume (original_bridge.core_in_reset == mutant_bridge.core_in_reset);
      assume (original_bridge.armed == mutant_bridge.armed);
      assume (original_bridge.issue == mutant_bridge.issue);
      assume (original_bridge.capture == mutant_bridge.capture);
      assume (original_bridge.acknowledge_sync.first_stage == mutant_bridge.acknowledge_sync.first_stage);
      assume (original_bridge.acknowledge_sync.q == mutant_bridge.acknowledge_sync.q);
      assume (original_bridge.status_sync.first_stage == mutant_bridge.status_sync.first_stage);
      assume (original_bridge.status_sync.q == mutant_bridge.status_sync.q);
      assume (original_bridge.request_sync.first_stage == mutant_bridge.request_sync.first_stage);
      assume (original_bridge.request_sync.q == mutant_bridge.request_sync.q);
      assume (original_bridge.response_rdata == mutant_bridge.response_rdata);
      assume (original_bridge.u_request_gate.u_cell.enable_latched ==
              mutant_bridge.u_request_gate.u_cell.enable_latched);
      assume (original_bridge.u_response_gate.u_cell.enable_latched ==
              mutant_bridge.u_response_gate.u_cell.enable_latched);
      assume (original_slave.u_read_data_gate.u_cell.enable_latched ==
              mutant_slave.u_read_data_gate.u_cell.enable_latched);
      assume (original_slave.pending == mutant_slave.pending);
      assume (original_slave.waiting == mutant_slave.waiting);
      assume (original_slave.refill == mutant_slave.refill);
      assume (original_slave.access_write == mutant_slave.access_write);
      assume (original_slave.access_index == mutant_slave.access_index);
      assume (original_slave.access_bad == mutant_slave.access_bad);
      assume (original_slave.error_tail == mutant_slave.error_tail);
      assume (original_slave.ahb_hreadyout == mutant_slave.ahb_hreadyout);
      assume (original_slave.ahb_hresp == mutant_slave.ahb_hresp);
      assume (original_slave.ahb_hrdata == mutant_slave.ahb_hrdata);
    end
  end

  // Compare the AHB outputs
  always_comb begin
    assert (original_hreadyout == mutant_hreadyout);
    assert (original_hresp == mutant_hresp);
    assert (original_hrdata == mutant_hrdata);
  end

`ifndef OUTPUTS_ONLY
  // Keep all other state equal
  always_comb begin
    assert (original_bridge.request == mutant_bridge.request);
    assert (original_bridge.request_write == mutant_bridge.request_write);
    assert (original_bridge.request_index == mutant_bridge.request_index);
    assert (original_bridge.request_wdata == mutant_bridge.request_wdata);
    assert (original_bridge.acknowledge == mutant_bridge.acknowledge);
    assert (original_bridge.response_error == mutant_bridge.response_error);
    assert (original_bridge.core_in_reset == mutant_bridge.core_in_reset);
    assert (original_bridge.armed == mutant_bridge.armed);
    assert (original_bridge.issue == mutant_bridge.issue);
    assert (original_bridge.capture == mutant_bridge.capture);
    assert (original_bridge.acknowledge_sync.first_stage == mutant_bridge.acknowledge_sync.first_stage);
    assert (original_bridge.acknowledge_sync.q == mutant_bridge.acknowledge_sync.q);
    assert (original_bridge.status_sync.first_stage == mutant_bridge.status_sync.first_stage);
    assert (original_bridge.status_sync.q == mutant_bridge.status_sync.q);
    assert (original_bridge.request_sync.first_stage == mutant_bridge.request_sync.first_stage);
    assert (original_bridge.request_sync.q == mutant_bridge.request_sync.q);
    assert (original_slave.pending == mutant_slave.pending);
    assert (original_slave.waiting == mutant_slave.waiting);
    assert (original_slave.refill == mutant_slave.refill);
    assert (original_slave.access_write == mutant_slave.access_write);
    assert (original_slave.access_index == mutant_slave.access_index);
    assert (original_slave.access_bad == mutant_slave.access_bad);
    assert (original_slave.error_tail == mutant_slave.error_tail);
    assert (original_slave.ahb_hreadyout == mutant_slave.ahb_hreadyout);
    assert (original_slave.ahb_hresp == mutant_slave.ahb_hresp);
    assert (original_slave.ahb_hrdata == mutant_slave.ahb_hrdata);
  end

  // Hold the response fields equal while the fabric can take them
  logic [31:0] original_response;
  logic [31:0] mutant_response;

  assign original_response = original_bridge.response_rdata;
  assign mutant_response = mutant_bridge.response_rdata;

  always_comb begin
    if (started) begin
      if (original_bridge.capture) begin
        assert (!original_bridge.issue);
      end
      if (original_bridge.acknowledge) begin
        assert (!original_bridge.issue);
        assert (original_response == core_rsp_rdata);
        assert (mutant_response == core_rsp_rdata);
      end
      if (rst_fabric_n && original_slave.waiting && original_bridge.request
          && (original_bridge.acknowledge_sync.first_stage || original_bridge.acknowledge_sync.q)) begin
        assert (original_response == mutant_response);
      end
    end
  end
`endif

endmodule

// Integrated clock gate of the kit
// The enable is latched while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
