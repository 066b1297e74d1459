// Kernel array lane

module itx_lane #(
  parameter int LANE = 0
) (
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

  output logic [29:0] accumulator
);

  localparam logic [2:0] LANE_INDEX = 3'(LANE);

  logic active;

  logic valid_index;
  logic valid_operand;
  logic valid_product;
  logic valid_sum;
  logic first_index;
  logic first_operand;
  logic first_product;
  logic first_sum;

  logic gated_clk;
  logic lane_busy;

  logic [2:0]  group_high;
  logic [1:0]  index_type;
  logic [2:0]  index_log2_size;
  logic [2:0]  index_beat;
  logic [2:0]  index_group_high;
  logic [1:0]  index_round;
  logic [5:0]  index_position;
  logic [31:0] rom_coefficients;
  logic [11:0] booth_digits [4];

  logic [63:0] operand_reg;
  logic [11:0] coefficient_reg [4];
  logic [1:0]  operand_round;

  logic signed [23:0] product_next [4];
  logic signed [23:0] product [4];
  logic [1:0]  product_round;

  logic [25:0] round_offset;
  logic signed [25:0] product_sum;
  logic signed [25:0] sum_reg;
  logic [29:0] feedback;

  // Narrow groups use lanes 0 to 3 only
  assign active = issue_valid && (issue_wide || LANE < 4);

  // Control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_index <= 1'b0;
      valid_operand <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_index <= active;
      valid_operand <= valid_index;
      valid_product <= valid_operand;
      valid_sum <= valid_product;
    end
  end

  always_ff @(posedge clk) begin
    first_index <= issue_first;
    first_operand <= first_index;
    first_product <= first_operand;
    first_sum <= valid_product && first_product;
  end

  // Gate the data registers while the lane is idle
  assign lane_busy = active || valid_index || valid_operand || valid_product || valid_sum;

  itx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(lane_busy),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Local copy of the coefficient index. The output position is the group
  // number followed by the lane number. Only the group bits are registered,
  // so the constant lane bits reach the ROM slice and trim it to the outputs
  // of this lane.
  assign group_high = issue_wide ? issue_group[2:0] : issue_group[3:1];

  always_ff @(posedge gated_clk) begin
    index_type <= issue_type;
    index_log2_size <= issue_log2_size;
    index_beat <= issue_beat;
    index_group_high <= group_high;
    index_round <= {issue_second_pass && !issue_bit_depth_10, issue_second_pass && issue_bit_depth_10};
  end

  // Lanes 4 to 7 work in groups of eight only
  if (LANE >= 4) begin : g_wide_only
    assign index_position = {index_group_high, LANE_INDEX};
  end else begin : g_any_width
    logic index_group_low;

    always_ff @(posedge gated_clk) begin
      index_group_low <= !issue_wide && issue_group[0];
    end

    assign index_position = {index_group_high, index_group_low, LANE_INDEX[1:0]};
  end

  itx_coef_rom u_coef_rom (
    .transform_type(index_type),
    .log2_size(index_log2_size),
    .beat(index_beat),
    .position(index_position),
    .coefficients(rom_coefficients)
  );

  // Recode each coefficient into four radix-4 Booth digits (negative, two,
  // one) ahead of the coefficient register, to keep the recoding out of the
  // multiply stage
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 4; i++) begin
        logic high;
        logic middle;
        logic low;

        high = rom_coefficients[8 * m + 2 * i + 1];
        middle = rom_coefficients[8 * m + 2 * i];
        low = (i == 0) ? 1'b0 : rom_coefficients[8 * m + 2 * i - 1];
        booth_digits[m][3 * i + 2] = high && !(middle && low);
        booth_digits[m][3 * i + 1] = (high && !middle && !low) || (!high && middle && low);
        booth_digits[m][3 * i] = middle ^ low;
      end
    end
  end

  // Operand and coefficient registers
  always_ff @(posedge gated_clk) begin
    operand_reg <= operand;
    coefficient_reg <= booth_digits;
    operand_round <= index_round;
  end

  // Four products from the Booth digits. A negative digit takes the ones'
  // complement of its multiple and adds the missing one in a separate row.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic signed [15:0] multiplicand;
      logic signed [23:0] total;
      logic [23:0] correction;

      multiplicand = $signed(operand_reg[16 * m +: 16]);
      total = 24'sd0;
      correction = 24'd0;

      for (int i = 0; i < 4; i++) begin
        logic negative;
        logic two;
        logic one;
        logic signed [16:0] multiple;
        logic signed [17:0] flipped;

        negative = coefficient_reg[m][3 * i + 2];
        two = coefficient_reg[m][3 * i + 1];
        one = coefficient_reg[m][3 * i];

        if (two) begin
          multiple = {multiplicand, 1'b0};
        end else if (one) begin
          multiple = 17'(multiplicand);
        end else begin
          multiple = 17'sd0;
        end

        flipped = 18'(multiple) ^ {18{negative}};
        total = total + (24'(flipped) <<< (2 * i));
        correction[2 * i] = negative;
      end

      product_next[m] = total + $signed(correction);
    end
  end

  always_ff @(posedge gated_clk) begin
    product <= product_next;
    product_round <= operand_round;
  end

  // Sum of the products, zero when no operation is in the stage. The first
  // beat of a group also adds the rounding offset of the final shift, which
  // keeps a carry chain out of the round stage.
  always_comb begin
    case (product_round)
      2'd1: round_offset = 26'd512;
      2'd2: round_offset = 26'd2048;
      default: round_offset = 26'd64;
    endcase
  end

  assign product_sum = 26'(product[0]) + 26'(product[1]) + 26'(product[2]) + 26'(product[3])
                       + (first_product ? round_offset : 26'd0);

  always_ff @(posedge gated_clk) begin
    if (valid_product) begin
      sum_reg <= product_sum;
    end else begin
      sum_reg <= 26'sd0;
    end
  end

  // Accumulate. The load flag clears the feedback operand with an AND, so
  // the loop is the gate, the adder and the register.
  assign feedback = accumulator & {30{!first_sum}};

  always_ff @(posedge gated_clk) begin
    accumulator <= feedback + 30'($signed(sum_reg));
  end

endmodule
