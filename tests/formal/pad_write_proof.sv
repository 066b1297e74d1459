// Padding never meets a data write in the input buffer

// Integrated clock gate of the kit, left open
// The entries' contents reach no asserted signal, and the port register keeps
// its whole load condition in its select, so an open gate changes nothing
// here, and the proof runs on the one clock.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic unused_enable;

  assign GCLK = CLK;
  assign unused_enable = ENA ^ SE;

endmodule

module pad_write_proof (
  input logic clk, input logic rst_n, input logic scan_en,
  input logic coef_valid, input logic coef_first, input logic coef_last, input logic [63:0] coef_data,
  input logic [3:0] header_beats_log2, input logic context_ready,
  input logic read_enable, input logic [4:0] read_slot,
  input logic buffer_pop, input logic [3:0] buffer_pop_count
);
  logic coef_ready, header_valid, block_end, block_short, block_long, stray_beat, block_open;
  logic [63:0] header_data, read_data;
  logic [4:0] buffer_head, buffer_count;

  itx_coef_in dut (.*);

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);


  // Invariants that make the induction step provable
  always_comb if (started) assert (dut.received <= dut.expected);
  always_comb if (started && coef_ready) assert (dut.pad_remaining == 10'd0);
  always_comb if (started && header_valid) assert (!coef_ready);
  always_comb if (started && dut.in_valid && !dut.in_first && block_open) assert (dut.pad_remaining == 10'd0);

  always_comb if (started && rst_n) assert (!(dut.data_write && dut.pad_remaining != 10'd0));
endmodule
