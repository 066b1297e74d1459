// Lane results against an unknown operand outside its use

module lane_operand_proof (
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_wide,
  input  logic        issue_first,
  input  logic        issue_second_pass,
  input  logic        issue_bit_depth_10,
  input  logic [1:0]  issue_type,
  input  logic [2:0]  issue_log2_size,
  input  logic [2:0]  issue_beat,
  input  logic [3:0]  issue_group,
  input  logic [63:0] operand
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // Ports of the unit after x-propagation: value and unknown mask
  logic        operand_used_d;
  logic        operand_used_x;
  logic [7:0][29:0] accumulator_d;
  logic [7:0][29:0] accumulator_x;
  logic [7:0]  valid_operand_d;
  logic [7:0]  valid_operand_x;
  logic [7:0]  valid_product_d;
  logic [7:0]  valid_product_x;
  logic [7:0][63:0] operand_reg_d;
  logic [7:0][63:0] operand_reg_x;
  logic [7:0][95:0] product_d;
  logic [7:0][95:0] product_x;
  logic [7:0][25:0] sum_d;
  logic [7:0][25:0] sum_x;
  logic [63:0] operand_x;

  // Make the operand unknown in every cycle but the one after an issue
`ifdef BAD_VARIANT
  assign operand_x = issue_valid ? 64'd0 : '1;
`else
  assign operand_x = operand_used_d ? 64'd0 : '1;
`endif

  lane_operand_unit u_unit (
    .clk_d(clk),
    .clk_x(1'b0),
    .rst_n_d(rst_n),
    .rst_n_x(1'b0),
    .scan_en_d(scan_en),
    .scan_en_x(1'b0),
    .issue_valid_d(issue_valid),
    .issue_valid_x(1'b0),
    .issue_wide_d(issue_wide),
    .issue_wide_x(1'b0),
    .issue_first_d(issue_first),
    .issue_first_x(1'b0),
    .issue_second_pass_d(issue_second_pass),
    .issue_second_pass_x(1'b0),
    .issue_bit_depth_10_d(issue_bit_depth_10),
    .issue_bit_depth_10_x(1'b0),
    .issue_type_d(issue_type),
    .issue_type_x(2'd0),
    .issue_log2_size_d(issue_log2_size),
    .issue_log2_size_x(3'd0),
    .issue_beat_d(issue_beat),
    .issue_beat_x(3'd0),
    .issue_group_d(issue_group),
    .issue_group_x(4'd0),
    .operand_d(operand),
    .operand_x(operand_x),
    .operand_used_d(operand_used_d),
    .operand_used_x(operand_used_x),
    .accumulator_d(accumulator_d),
    .accumulator_x(accumulator_x),
    .valid_operand_d(valid_operand_d),
    .valid_operand_x(valid_operand_x),
    .valid_product_d(valid_product_d),
    .valid_product_x(valid_product_x),
    .operand_reg_d(operand_reg_d),
    .operand_reg_x(operand_reg_x),
    .product_d(product_d),
    .product_x(product_x),
    .sum_d(sum_d),
    .sum_x(sum_x)
  );

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // No unknown bit reaches an accumulator
  always_comb begin
    assert (accumulator_x == '0);
  end

`ifndef BAD_VARIANT
  // Keep the operand and product stages known while they are valid
  always_comb begin
    assert (operand_used_x == 1'b0);
    assert (valid_operand_x == '0);
    assert (valid_product_x == '0);
    assert (sum_x == '0);
  end

  for (genvar j = 0; j < 8; j++) begin : g_stage
    always_comb begin
      if (valid_operand_d[j]) begin
        assert (operand_reg_x[j] == '0);
      end
      if (valid_product_d[j]) begin
        assert (product_x[j] == '0);
      end
    end
  end
`endif

endmodule
