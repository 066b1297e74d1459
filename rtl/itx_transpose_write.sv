// Transpose write of first-pass results

module itx_transpose_write #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] result [LANES],
  input  logic        result_write,
  input  logic        result_half,
  input  logic [4:0]  result_column,
  input  logic [3:0]  result_quad,
  input  logic        result_wide,
  input  logic        result_mirror,

  output logic [1:0]  write_valid,
  output logic [1:0]  write_macro [2],
  output logic [6:0]  write_address [2],
  output logic [63:0] write_data [2]
);

  logic [63:0] first_word;
  logic [63:0] second_word;

  logic        primary_valid;
  logic        primary_second;
  logic        primary_half;
  logic [1:0]  primary_macro;
  logic [6:0]  primary_address;
  logic [63:0] primary_first;
  logic [63:0] primary_second_word;

  logic        queued_valid;
  logic        queued_half;
  logic [1:0]  queued_macro;
  logic [6:0]  queued_address;
  logic [63:0] queued_word;

  // Arrange lanes into words, reversed for DCT-8
  always_comb begin
    if (!result_mirror) begin
      first_word = {result[3], result[2], result[1], result[0]};
      second_word = {result[7], result[6], result[5], result[4]};
    end else if (result_wide) begin
      first_word = {result[4], result[5], result[6], result[7]};
      second_word = {result[0], result[1], result[2], result[3]};
    end else begin
      first_word = {result[0], result[1], result[2], result[3]};
      second_word = {result[4], result[5], result[6], result[7]};
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primary_valid <= 1'b0;
    end else begin
      primary_valid <= result_write;
    end
  end

  logic primary_clk;

  itx_clock_gate u_primary_clock_gate (
    .clk(clk),
    .enable(result_write),
    .scan_en(scan_en),
    .gated_clk(primary_clk)
  );

  always_ff @(posedge primary_clk) begin
    primary_second <= result_wide;
    primary_half <= result_half;
    primary_macro <= result_column[1:0];
    primary_address <= {result_column[4:2], result_quad};
    primary_first <= first_word;
    primary_second_word <= second_word;
  end

  // Queue the second word of a wide group for the next cycle
  logic queue_load;

  assign queue_load = primary_valid && primary_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else begin
      queued_valid <= queue_load;
    end
  end

  logic queued_clk;

  itx_clock_gate u_queued_clock_gate (
    .clk(clk),
    .enable(queue_load),
    .scan_en(scan_en),
    .gated_clk(queued_clk)
  );

  always_ff @(posedge queued_clk) begin
    queued_half <= primary_half;
    queued_macro <= primary_macro;
    queued_address <= primary_address + 7'd1;
    queued_word <= primary_second_word;
  end

  // Two words for one half in one cycle would lose one
  word_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(primary_valid && queued_valid && primary_half == queued_half));

  // Route each word to its half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_valid[h] = 1'b0;
      write_macro[h] = queued_macro;
      write_address[h] = queued_address;
      write_data[h] = queued_word;

      if (primary_valid && primary_half == 1'(h)) begin
        write_valid[h] = 1'b1;
        write_macro[h] = primary_macro;
        write_address[h] = primary_address;
        write_data[h] = primary_first;
      end else if (queued_valid && queued_half == 1'(h)) begin
        write_valid[h] = 1'b1;
      end
    end
  end

endmodule
