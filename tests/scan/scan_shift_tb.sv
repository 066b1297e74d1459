// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int PRINT_LIMIT = 10;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  wire coef_ready;
  wire resid_valid;
  wire resid_last;
  wire [63:0] resid_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  chenab_itx dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .coef_valid(1'b0),
    .coef_first(1'b0),
    .coef_last(1'b0),
    .coef_data(64'd0),
    .coef_ready(coef_ready),
    .resid_valid(resid_valid),
    .resid_last(resid_last),
    .resid_data(resid_data),
    .resid_ready(1'b0),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and the output of every scan flop, in chain order
  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST + 8;
  localparam int LOADED_CYCLE = LONGEST + 3;
  // Two neighbours swapped in the chain file show only where their bits differ, so the
  // flops are checked over 18 cycles. The 16-bit pattern never alternates that long.
  localparam int CHECKED_CYCLES = 18;

  // Run both clocks at 100 MHz
  // The fabric clock rises a quarter period after the core clock, so a chain that crossed from one
  // domain to the other would lose a stage.
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // Patterns and results
  bit pattern [CHAINS][CYCLES];
  int errors;
  int compared [CHAINS];
  int first_out [CHAINS];

  task automatic report_mismatch(input int chain, input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("scan shift: FAIL chain %0d: %s", chain, text);
    end
  endtask

  // Check every flop against the bit it must hold
  // Flop position p (from the scan input) holds the bit shifted in p cycles earlier, inverted p + 1 times.
  task automatic check_flops(input int cycle);
    int wrong;
    int spares;
    int spares_wrong;

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      spares = 0;
      spares_wrong = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;

        expected = pattern[chain][cycle - position] ^ ((position % 2) == 0);
        spares += SPARE_FLOPS[chain][position];
        if (chain_state[chain][position] !== expected) begin
          wrong++;
          spares_wrong += SPARE_FLOPS[chain][position];
          if (wrong <= 3) begin
            report_mismatch(chain, $sformatf("flop %0d holds %b after cycle %0d, expected %b", position,
              chain_state[chain][position], cycle, expected));
          end
        end
      end
      if (cycle == LOADED_CYCLE || wrong > 0) begin
        $display("scan shift: chain %0d, %0d of %0d flops hold their bit after cycle %0d", chain,
          CHAIN_LENGTH[chain] - wrong, CHAIN_LENGTH[chain], cycle);
      end

      // Spare flops, counted apart
      if (cycle == LOADED_CYCLE) begin
        $display("scan shift: chain %0d, %0d of %0d spare flops hold their bit after cycle %0d", chain,
          spares - spares_wrong, spares, cycle);
      end
    end
  endtask

  // Shift and compare
  // After rising edge k the output shows the bit driven before edge k - length + 1, inverted once for each
  // flop, and it is unknown before that because every flop starts unknown.
  initial begin
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    errors = 0;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, LONGEST, CYCLES, PERIOD);

    // Make each chain's pattern from a 16-bit LFSR, one seed a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;

      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      compared[chain] = 0;
      first_out[chain] = -1;
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;

        length = CHAIN_LENGTH[chain];
        if (edge_index < length - 1) begin
          expected = 1'bx;
        end else begin
          expected = pattern[chain][edge_index - length + 1] ^ (length % 2 == 1);
        end
        if (first_out[chain] < 0 && scan_out[chain] !== 1'bx) begin
          first_out[chain] = edge_index + 1;
        end
        if (scan_out[chain] !== expected) begin
          report_mismatch(chain, $sformatf("scan_out is %b after edge %0d, expected %b", scan_out[chain],
            edge_index, expected));
        end else if (expected !== 1'bx) begin
          compared[chain]++;
        end
      end
      if (edge_index >= LOADED_CYCLE && edge_index < LOADED_CYCLE + CHECKED_CYCLES) begin
        check_flops(edge_index);
      end
      if (edge_index + 1 < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][edge_index + 1];
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, first known bit out after %0d clocks, %0d bits matched",
        chain, CHAIN_LENGTH[chain], first_out[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("scan shift: PASS");
    end else begin
      $error("scan shift: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
