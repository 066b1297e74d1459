// Round and clip of one lane result

module itx_round_clip (
  input  logic [29:0] accumulator,
  input  logic        second_pass,
  input  logic        bit_depth_10,
  output logic [15:0] result
);

  logic signed [29:0] shifted;

  // Shift by 7 after the first pass, by 20 minus the bit depth after the
  // second. The lane has already added the rounding offset.
  always_comb begin
    if (!second_pass) begin
      shifted = $signed(accumulator) >>> 7;
    end else if (bit_depth_10) begin
      shifted = $signed(accumulator) >>> 10;
    end else begin
      shifted = $signed(accumulator) >>> 12;
    end
  end

  // Clip to 16 bits
  always_comb begin
    if (shifted > 30'sd32767) begin
      result = 16'h7FFF;
    end else if (shifted < -30'sd32768) begin
      result = 16'h8000;
    end else begin
      result = shifted[15:0];
    end
  end

endmodule
