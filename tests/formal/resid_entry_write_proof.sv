// Output-buffer entry writes against pops of the same entry

// Integrated clock gate of the kit, left open
// The proof looks only at each entry gate's enable, never at the entries'
// contents, so the gate passes the clock and exposes its enable.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic opens;

  assign GCLK = CLK;
  assign opens = ENA || SE;

endmodule

module resid_entry_write_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        context_valid,
  input  logic [15:0] context_tag,
  input  logic [2:0]  context_log2_width,
  input  logic [2:0]  context_log2_height,
  input  logic [1:0]  context_type_hor,
  input  logic [1:0]  context_type_ver,
  input  logic        context_lfnst,
  input  logic        context_bit_depth_10,
  input  logic        context_error,
  input  logic        context_first_wide,
  input  logic [2:0]  context_first_beat_last,
  input  logic [3:0]  context_first_group_last,
  input  logic [4:0]  context_first_column_last,
  input  logic        context_second_wide,
  input  logic [2:0]  context_second_beat_last,
  input  logic [3:0]  context_second_group_last,
  input  logic [5:0]  context_second_row_last,
  input  logic        header_pending,
  input  logic [4:0]  buffer_head,
  input  logic [4:0]  buffer_count,
  input  logic        block_end,
  input  logic        block_short,
  input  logic        block_long,
  input  logic [15:0] lane_result [8],
  input  logic        resid_ready,
  input  logic        block_accepted
);

  // Sequencer outputs
  logic        context_pop;
  logic        buffer_pop;
  logic [3:0]  buffer_pop_count;
  logic        issue_valid;
  logic        issue_wide;
  logic        issue_first;
  logic        issue_second_pass;
  logic        issue_bit_depth_10;
  logic [1:0]  issue_type;
  logic [2:0]  issue_log2_size;
  logic [2:0]  issue_beat;
  logic [3:0]  issue_group;
  logic        buffer_read;
  logic [4:0]  buffer_slot;
  logic [1:0]  bank_read;
  logic [6:0]  bank_address;
  logic [1:0]  bank_row;
  logic        operand_from_bank;
  logic        operand_half;
  logic        result_second_pass;
  logic        result_bit_depth_10;
  logic        result_write;
  logic        result_output;
  logic        result_header;
  logic        result_block_last;
  logic        result_half;
  logic [4:0]  result_column;
  logic [3:0]  result_quad;
  logic        result_wide;
  logic        result_mirror;
  logic        header_push;
  logic [63:0] header_word;
  logic        array_busy;
  logic        array_stall;

  // Output buffer outputs
  logic        resid_valid;
  logic        resid_last;
  logic [63:0] resid_data;
  logic        beat_release;
  logic        block_done;
  logic        busy;

  // Mark the cycles after the first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Return credits as connected in chenab_itx
  // The bad variant also hands the sequencer one spare credit in the first
  // cycle after reset, which is the same as starting from 17 credits. It
  // holds reset in the first cycle only, so the conflict it finds is one that
  // reaches the ports.
  logic credit_return;

`ifdef BAD_VARIANT
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  assign credit_return = beat_release || (started && rst_n && in_reset);
`else
  assign credit_return = beat_release;
`endif

  itx_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .context_valid(context_valid),
    .context_pop(context_pop),
    .context_tag(context_tag),
    .context_log2_width(context_log2_width),
    .context_log2_height(context_log2_height),
    .context_type_hor(context_type_hor),
    .context_type_ver(context_type_ver),
    .context_lfnst(context_lfnst),
    .context_bit_depth_10(context_bit_depth_10),
    .context_error(context_error),
    .context_first_wide(context_first_wide),
    .context_first_beat_last(context_first_beat_last),
    .context_first_group_last(context_first_group_last),
    .context_first_column_last(context_first_column_last),
    .context_second_wide(context_second_wide),
    .context_second_beat_last(context_second_beat_last),
    .context_second_group_last(context_second_group_last),
    .context_second_row_last(context_second_row_last),
    .header_pending(header_pending),
    .buffer_head(buffer_head),
    .buffer_count(buffer_count),
    .buffer_pop(buffer_pop),
    .buffer_pop_count(buffer_pop_count),
    .block_end(block_end),
    .block_short(block_short),
    .block_long(block_long),
    .beat_release(credit_return),
    .issue_valid(issue_valid),
    .issue_wide(issue_wide),
    .issue_first(issue_first),
    .issue_second_pass(issue_second_pass),
    .issue_bit_depth_10(issue_bit_depth_10),
    .issue_type(issue_type),
    .issue_log2_size(issue_log2_size),
    .issue_beat(issue_beat),
    .issue_group(issue_group),
    .buffer_read(buffer_read),
    .buffer_slot(buffer_slot),
    .bank_read(bank_read),
    .bank_address(bank_address),
    .bank_row(bank_row),
    .operand_from_bank(operand_from_bank),
    .operand_half(operand_half),
    .result_second_pass(result_second_pass),
    .result_bit_depth_10(result_bit_depth_10),
    .result_write(result_write),
    .result_output(result_output),
    .result_header(result_header),
    .result_block_last(result_block_last),
    .result_half(result_half),
    .result_column(result_column),
    .result_quad(result_quad),
    .result_wide(result_wide),
    .result_mirror(result_mirror),
    .header_push(header_push),
    .header_word(header_word),
    .array_busy(array_busy),
    .array_stall(array_stall)
  );

  itx_resid_out #(
    .LANES(8)
  ) u_resid_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .header_push(header_push),
    .header_word(header_word),
    .result(lane_result),
    .result_output(result_output),
    .result_header(result_header),
    .result_block_last(result_block_last),
    .result_wide(result_wide),
    .result_mirror(result_mirror),
    .resid_valid(resid_valid),
    .resid_last(resid_last),
    .resid_data(resid_data),
    .resid_ready(resid_ready),
    .block_accepted(block_accepted),
    .beat_release(beat_release),
    .block_done(block_done),
    .busy(busy)
  );

  // Reset in the first cycle
  // The block's state is defined only from a reset, and every other input,
  // resid_ready included, stays free, so no valid or ready rule is assumed.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifdef BAD_VARIANT
    else begin
      assume (rst_n);
    end
`endif
  end

  // Hold scan_en low
  // Chenab-ITX interface (Ports) requires it low in functional operation.
  // High, it opens every entry gate in every cycle.
  always_comb assume (!scan_en);

  // Count the items that hold an output credit
  // A pass-2 operation takes its credits at issue and carries them down the
  // six tag stages into the assembly register. A header with a wide beat takes
  // three credits for two items, which only loses a credit.
  logic [7:0] stage_credits [6];
  logic [7:0] held_credits;

  for (genvar s = 0; s < 6; s++) begin : g_stage
    assign stage_credits[s] = !u_sequencer.tag_valid[s] ? 8'd0
                            : 8'(u_sequencer.tag_stage[s].header)
                              + (!u_sequencer.tag_stage[s].output_beats ? 8'd0
                                 : u_sequencer.tag_stage[s].wide ? 8'd2 : 8'd1);
  end

  always_comb begin
    held_credits = 8'(u_sequencer.credits) + 8'(beat_release)
                   + 8'(u_resid_out.item_count) + 8'(u_resid_out.count);
    for (int s = 0; s < 6; s++) begin
      held_credits += stage_credits[s];
    end
  end

  // Keep the credits and the buffer pointers consistent
  // The bad variant leaves these out, so that only an entry conflict fails it.
`ifndef BAD_VARIANT
  always_comb begin
    if (started) begin
      assert (held_credits <= 8'd16);
      assert (u_resid_out.item_count != 2'd3);
      assert (u_resid_out.write_pointer - u_resid_out.read_pointer == u_resid_out.count[3:0]);
    end
  end
`endif

  // Never open an entry's gate in a cycle that pops the same entry
  // Reset cycles are checked as well, although a pop in them reaches no port.
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic entry_opens;
    logic entry_popped;

    assign entry_opens = u_resid_out.g_entry[k].u_clock_gate.u_cell.opens;
    assign entry_popped = u_resid_out.pop && u_resid_out.read_pointer == 4'(k);

    always_comb begin
      if (started) begin
        assert (!(entry_opens && entry_popped));
      end
    end
  end

endmodule
