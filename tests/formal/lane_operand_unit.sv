// Kernel array lanes with their register taps

// Integrated clock gate of the kit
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

// Eight lanes as connected in chenab_itx
module lane_operand_unit (
  input  logic        clk,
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
  input  logic [63:0] operand,

  output logic        operand_used,
  output logic [7:0][29:0] accumulator,
  output logic [7:0]  valid_operand,
  output logic [7:0]  valid_product,
  output logic [7:0][63:0] operand_reg,
  output logic [7:0][95:0] product,
  output logic [7:0][25:0] sum
);

  // Lanes take the operand in the cycle after an issue
  always_ff @(posedge clk) begin
    operand_used <= rst_n && issue_valid;
  end

  for (genvar j = 0; j < 8; j++) begin : g_lane
    itx_lane #(
      .LANE(j)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .issue_valid(issue_valid),
      .issue_wide(issue_wide),
      .issue_first(issue_first),
      .issue_second_pass(issue_second_pass),
      .issue_bit_depth_10(issue_bit_depth_10),
      .issue_type(issue_type),
      .issue_log2_size(issue_log2_size),
      .issue_beat(issue_beat),
      .issue_group(issue_group),
      .operand(operand),
      .accumulator(accumulator[j])
    );

    // Tap the operand and product stages
    assign valid_operand[j] = u_lane.valid_operand;
    assign valid_product[j] = u_lane.valid_product;
    assign operand_reg[j] = u_lane.operand_reg;
    assign product[j] = {u_lane.product[3], u_lane.product[2], u_lane.product[1], u_lane.product[0]};
    assign sum[j] = u_lane.sum_reg;
  end

endmodule
