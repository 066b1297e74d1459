// AHB-Lite register slave

module itx_ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        fab_req_valid,
  output logic        fab_req_write,
  output logic [9:0]  fab_req_index,
  output logic [31:0] fab_req_wdata,
  input  logic        fab_rsp_valid,
  input  logic        fab_rsp_error,
  input  logic [31:0] fab_rsp_rdata,
  input  logic        fab_core_in_reset,
  input  logic        fab_bridge_ready,

  input  logic        scan_en
);

  // Decode the address phase
  logic start;
  logic bad_access;

  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad_access = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;

  // Track the transfer
  logic pending;
  logic waiting;
  logic [1:0] refill;
  logic refilled;
  logic access_write;
  logic [9:0] access_index;
  logic access_bad;
  logic launch;
  logic refuse;
  logic finish;

  assign refilled = refill[1];
  assign launch = pending && refilled && !access_bad && !fab_core_in_reset && fab_bridge_ready;
  assign refuse = pending && refilled && (access_bad || fab_core_in_reset);
  assign finish = waiting && fab_rsp_valid;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      refill <= 2'b00;
    end else begin
      refill <= {refill[0], 1'b1};

      if (start) begin
        pending <= 1'b1;
      end else if (launch || refuse) begin
        pending <= 1'b0;
      end

      if (launch) begin
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (start) begin
      access_write <= ahb_hwrite;
      access_index <= ahb_haddr[11:2];
      access_bad <= bad_access;
    end
  end

  // Drive the bridge request
  assign fab_req_valid = launch;
  assign fab_req_write = access_write;
  assign fab_req_index = access_index;
  assign fab_req_wdata = ahb_hwdata;

  // Track the response
  // These flops have no reset, because they must give the ERROR response to
  // transfers met by the fabric reset. From any start state with the reset low
  // they hold no open response after two edges and are idle after three.
  logic error_tail;
  logic next_ready;
  logic next_error;
  logic next_tail;

  always_comb begin
    next_ready = 1'b1;
    next_error = 1'b0;
    next_tail = 1'b0;

    if (error_tail) begin
      next_error = 1'b1;
    end else if (!rst_fabric_n) begin
      if (start || pending || waiting) begin
        next_ready = 1'b0;
        next_error = 1'b1;
        next_tail = 1'b1;
      end
    end else if (refuse || (finish && fab_rsp_error)) begin
      next_ready = 1'b0;
      next_error = 1'b1;
      next_tail = 1'b1;
    end else if (finish) begin
      next_ready = 1'b1;
    end else if (start || pending || waiting || !refilled) begin
      next_ready = 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    ahb_hreadyout <= next_ready;
    ahb_hresp <= next_error;
    error_tail <= next_tail;
  end

  // Capture the read data
  // The gate takes only finish. The fabric reset is a port and the error flag
  // is held on the core clock, so both stay in the load select.
  logic read_data_clk;

  itx_clock_gate u_read_data_gate (
    .clk(clk_fabric),
    .enable(finish),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst_fabric_n && !fab_rsp_error) begin
      ahb_hrdata <= fab_rsp_rdata;
    end
  end

  // Ignore burst, protection and SEQ
  logic unused_inputs;

  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot};

endmodule
