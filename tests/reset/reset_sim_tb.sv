// Four-state reset testbench

`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CORE_HIGH = 0.416;
  localparam real CORE_LOW = 0.417;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.61;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_CYCLES_AFTER = 200;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic coef_valid;
  logic coef_first;
  logic coef_last;
  logic [63:0] coef_data;
  wire coef_ready;
  wire resid_valid;
  wire resid_last;
  wire [63:0] resid_data;
  logic resid_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  chenab_itx dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .coef_valid(coef_valid),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .coef_ready(coef_ready),
    .resid_valid(resid_valid),
    .resid_last(resid_last),
    .resid_data(resid_data),
    .resid_ready(resid_ready),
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
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_LOW) clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // Idle inputs
  // Handshake and select inputs are idle, and every data input is left unknown, because no
  // control output may depend on data that is not offered.
  initial begin
    coef_valid = 1'b0;
    coef_first = 1'b0;
    coef_last = 1'b0;
    coef_data = 'x;
    resid_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hready = 1'b1;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    ahb_hwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  int errors;
  int core_checks;
  int fabric_checks;
  bit core_checking;
  bit fabric_checking;
  int unknown_edges [string];

  // Report the first unknown edge of each output and count the rest
  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_edges.exists(name)) begin
        unknown_edges[name] = 0;
        $display("reset sim: FAIL %s is %0b at %0.3f ns", name, value, $realtime);
      end
      unknown_edges[name]++;
    end
  endtask

  // Check the core-clock outputs at each core edge
  // resid_data may be unknown while resid_valid is low, since no beat is offered then.
  always @(posedge clk_core) begin
    if (core_checking) begin
      core_checks++;
      check_known("coef_ready", coef_ready);
      check_known("resid_valid", resid_valid);
      check_known("resid_last", resid_last);
      check_known("scan_out[7:0]", scan_out[7:0]);
      if (resid_valid === 1'b1) begin
        check_known("resid_data", resid_data);
      end
    end
  end

  // Check the fabric-clock outputs at each fabric edge
  // ahb_hrdata may be unknown outside the data phase of a read, and no transfer is issued here.
  always @(posedge clk_fabric) begin
    if (fabric_checking) begin
      fabric_checks++;
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
      check_known("irq", irq);
      check_known("scan_out[8]", scan_out[8]);
    end
  end

  // Hold each reset for its minimum length, then run on
  // Each domain's outputs are checked from the first edge after its reset is released.
  initial begin
    errors = 0;
    core_checks = 0;
    fabric_checks = 0;
    core_checking = 1'b0;
    fabric_checking = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    $display("reset sim: both resets low from an unknown state");

    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
        #0.1;
        rst_fabric_n = 1'b1;
        fabric_checking = 1'b1;
        $display("reset sim: rst_fabric_n high after %0d fabric cycles, at %0.3f ns", FABRIC_RESET_CYCLES,
          $realtime);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b1;
        core_checking = 1'b1;
        $display("reset sim: rst_core_n high after %0d core cycles, at %0.3f ns", CORE_RESET_CYCLES,
          $realtime);
      end
    join

    repeat (CORE_CYCLES_AFTER) @(posedge clk_core);
    $display("reset sim: %0d core and %0d fabric edges checked", core_checks, fabric_checks);
    $display("reset sim: coef_ready %b, resid_valid %b, ahb_hreadyout %b, ahb_hresp %b, irq %b, scan_out %b",
      coef_ready, resid_valid, ahb_hreadyout, ahb_hresp, irq, scan_out);
    foreach (unknown_edges[name]) begin
      $display("reset sim: FAIL %s unknown at %0d edges", name, unknown_edges[name]);
    end
    if (errors == 0) begin
      $display("reset sim: PASS");
    end else begin
      $error("reset sim: FAIL, %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
