// Lockstep of the current RTL with release 2.2

module chenab_itx #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        coef_valid,
  input  logic        coef_first,
  input  logic        coef_last,
  input  logic [63:0] coef_data,
  output logic        coef_ready,

  output logic        resid_valid,
  output logic        resid_last,
  output logic [63:0] resid_data,
  input  logic        resid_ready,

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
  output logic        irq,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int PRINT_LIMIT = 20;

  // Release 2.2 outputs
  logic        reference_coef_ready;
  logic        reference_resid_valid;
  logic        reference_resid_last;
  logic [63:0] reference_resid_data;
  logic        reference_ahb_hreadyout;
  logic        reference_ahb_hresp;
  logic [31:0] reference_ahb_hrdata;
  logic        reference_irq;
  logic [8:0]  reference_scan_out;

  // Current design, which answers the testbench
  current_chenab_itx #(
    .LANES(LANES)
  ) u_current (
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

  // Release 2.2 on the same drivers
  r22_chenab_itx #(
    .LANES(LANES)
  ) u_reference (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .coef_valid(coef_valid),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .coef_ready(reference_coef_ready),
    .resid_valid(reference_resid_valid),
    .resid_last(reference_resid_last),
    .resid_data(reference_resid_data),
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
    .ahb_hreadyout(reference_ahb_hreadyout),
    .ahb_hresp(reference_ahb_hresp),
    .ahb_hrdata(reference_ahb_hrdata),
    .irq(reference_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(reference_scan_out)
  );

  // Differences and compared cycles
  int differences [string];
  longint handshake_cycles;
  longint interrupt_cycles;
  longint response_cycles;
  longint residual_cycles;
  longint read_data_cycles;
  longint scan_cycles;

  function automatic void compare(string port, logic [63:0] current, logic [63:0] reference);
    if (current === reference)
      return;
    if (!differences.exists(port))
      differences[port] = 0;
    differences[port]++;
    if (differences[port] <= PRINT_LIMIT)
      $error("lockstep difference at %0.3f ns on %s: current %0h, release 2.2 %0h",
             $realtime, port, current, reference);
    if (differences[port] == PRINT_LIMIT)
      $display("lockstep: further differences on %s are counted, not printed", port);
  endfunction

  // Core clock ports, sampled as they stand at the edge
  always @(posedge clk_core) begin
    compare("coef_ready", 64'(coef_ready), 64'(reference_coef_ready));
    compare("resid_valid", 64'(resid_valid), 64'(reference_resid_valid));
    handshake_cycles++;
    if (reference_resid_valid === 1'b1) begin
      compare("resid_last", 64'(resid_last), 64'(reference_resid_last));
      compare("resid_data", resid_data, reference_resid_data);
      residual_cycles++;
    end
    compare("scan_out", 64'(scan_out), 64'(reference_scan_out));
    scan_cycles++;
  end

  // Fabric clock ports
  // A data phase opens with a transfer taken at an edge and closes at the
  // first edge with ahb_hreadyout high. Read data counts only at that edge
  // with an OKAY response, as AHB-Lite defines it.
  bit data_phase;
  bit data_phase_read;

  always @(posedge clk_fabric) begin
    compare("irq", 64'(irq), 64'(reference_irq));
    interrupt_cycles++;
    compare("ahb_hreadyout", 64'(ahb_hreadyout), 64'(reference_ahb_hreadyout));
    compare("ahb_hresp", 64'(ahb_hresp), 64'(reference_ahb_hresp));
    response_cycles++;
    if (data_phase && reference_ahb_hreadyout === 1'b1) begin
      if (data_phase_read && reference_ahb_hresp === 1'b0) begin
        compare("ahb_hrdata", 64'(ahb_hrdata), 64'(reference_ahb_hrdata));
        read_data_cycles++;
      end
      data_phase = 1'b0;
    end
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
      data_phase = 1'b1;
      data_phase_read = (ahb_hwrite !== 1'b1);
    end
  end

  // Counts and verdict once the testbench finishes
  final begin
    bit empty_class;

    $display("lockstep: compared cycles: handshake %0d, interrupt %0d, response %0d, residual data %0d, read data %0d, scan %0d",
             handshake_cycles, interrupt_cycles, response_cycles, residual_cycles, read_data_cycles, scan_cycles);
    empty_class = handshake_cycles == 0 || interrupt_cycles == 0 || response_cycles == 0 ||
                  residual_cycles == 0 || read_data_cycles == 0 || scan_cycles == 0;
    if (empty_class)
      $error("lockstep: a port class compared no cycle");
    foreach (differences[port])
      $display("lockstep: %0d differences on %s", differences[port], port);
    if (differences.num() != 0 || empty_class)
      $display("LOCKSTEP FAIL");
    else
      $display("LOCKSTEP PASS");
  end

endmodule
