// Memory derivative: transpose SRAM chip enable against its stuck-at-1 mutant
//
// The proof of bank_enable_proof.sv on the memory derivative's bank half
// (rtl/m256), whose macros are 256x32: the abstract macro is the 256x32, and
// the half's read registers are its word select and rotation.

// Abstract transpose SRAM
// A read returns a value that the proof top chooses freely in each cycle, the
// same for the original and the mutant. Write data is dropped, and a write
// either holds the read data or also takes the chosen value.
module fakeram7_256x32 #(
  parameter int CHIP_ENABLE = 0
) (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] read_value;
  logic        write_holds;
  logic        enable;
  logic        unused_inputs;

  // Select the enable: 0 as driven, 1 stuck at 1, 2 stuck at 0
  assign enable = (CHIP_ENABLE == 1) ? 1'b1 : (CHIP_ENABLE == 2) ? 1'b0 : ce_in;
  assign unused_inputs = ^{addr_in, wd_in};

  always_ff @(posedge clk) begin
    if (enable && !(we_in && write_holds)) begin
      rd_out <= read_value;
    end
  end

endmodule

// Integrated clock gate of the kit, left open
// With scan_en low every register of a half loads only while the half is busy,
// so the gate changes nothing but the mutant macro. The ungated mutant can
// still hold in any cycle through the free read value, so it covers the gated
// one, and the proof runs on the one clock. The gated registers of the
// sequencer and the transpose write load in every cycle here. That changes
// only the controls that both copies share, and the proof holds the copies
// equal for any controls that keep the read and write of a half apart.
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

// Banks and operand select, as connected in chenab_itx
module transpose_unit #(
  parameter int CHIP_ENABLE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  bank_read,
  input  logic [6:0]  bank_address,
  input  logic [1:0]  bank_row,
  input  logic [1:0]  write_valid,
  input  logic [1:0]  write_macro [2],
  input  logic [6:0]  write_address [2],
  input  logic [63:0] write_data [2],

  input  logic        operand_from_bank,
  input  logic        operand_half,
  input  logic [63:0] buffer_data,

  output logic [63:0] operand
);

  logic [63:0] row_data [2];

  // Apply the mutant to macro 3 of half B
  defparam g_bank[1].u_bank.g_macro[3].u_sram.u_macro.CHIP_ENABLE = CHIP_ENABLE;

  for (genvar h = 0; h < 2; h++) begin : g_bank
    itx_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_valid(bank_read[h]),
      .read_address(bank_address),
      .read_row(bank_row),
      .write_valid(write_valid[h]),
      .write_macro(write_macro[h]),
      .write_address(write_address[h]),
      .write_data(write_data[h]),
      .row_data(row_data[h])
    );
  end

  assign operand = operand_from_bank ? row_data[operand_half] : buffer_data;

endmodule

module bank_enable_m256_proof (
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
  input  logic        beat_release,
  input  logic [63:0] buffer_data,
  input  logic [15:0] lane_result [8],

  input  logic [7:0][31:0] read_value,
  input  logic [7:0]  write_holds
);

`ifdef BAD_VARIANT
  localparam int MUTANT_ENABLE = 2;
`else
  localparam int MUTANT_ENABLE = 1;
`endif

  // Sequencer and write controls, shared by both copies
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
    .beat_release(beat_release),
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

  logic [1:0]  write_valid;
  logic [1:0]  write_macro [2];
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] original_operand;
  logic [63:0] mutant_operand;

  // Write data only reaches the dropped SRAM contents
  itx_transpose_write #(
    .LANES(8)
  ) u_transpose_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result(lane_result),
    .result_write(result_write),
    .result_half(result_half),
    .result_column(result_column),
    .result_quad(result_quad),
    .result_wide(result_wide),
    .result_mirror(result_mirror),
    .write_valid(write_valid),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data)
  );

  // Original and mutant
  transpose_unit #(
    .CHIP_ENABLE(0)
  ) original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_read(bank_read),
    .bank_address(bank_address),
    .bank_row(bank_row),
    .write_valid(write_valid),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data),
    .operand_from_bank(operand_from_bank),
    .operand_half(operand_half),
    .buffer_data(buffer_data),
    .operand(original_operand)
  );

  transpose_unit #(
    .CHIP_ENABLE(MUTANT_ENABLE)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_read(bank_read),
    .bank_address(bank_address),
    .bank_row(bank_row),
    .write_valid(write_valid),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data),
    .operand_from_bank(operand_from_bank),
    .operand_half(operand_half),
    .buffer_data(buffer_data),
    .operand(mutant_operand)
  );

  // Give each macro the same read value in both copies
  for (genvar h = 0; h < 2; h++) begin : g_read_half
    for (genvar m = 0; m < 4; m++) begin : g_read_macro
      assign original.g_bank[h].u_bank.g_macro[m].u_sram.u_macro.read_value = read_value[4 * h + m];
      assign mutant.g_bank[h].u_bank.g_macro[m].u_sram.u_macro.read_value = read_value[4 * h + m];
      assign original.g_bank[h].u_bank.g_macro[m].u_sram.u_macro.write_holds = write_holds[4 * h + m];
      assign mutant.g_bank[h].u_bank.g_macro[m].u_sram.u_macro.write_holds = write_holds[4 * h + m];
    end
  end

  // Start from reset, in the same state in both copies
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

`define SAME(path) (original.path == mutant.path)

  for (genvar h = 0; h < 2; h++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (`SAME(g_bank[h].u_bank.word_select));
        assume (`SAME(g_bank[h].u_bank.rotation));
        assume (`SAME(g_bank[h].u_bank.g_macro[0].u_sram.u_macro.rd_out));
        assume (`SAME(g_bank[h].u_bank.g_macro[1].u_sram.u_macro.rd_out));
        assume (`SAME(g_bank[h].u_bank.g_macro[2].u_sram.u_macro.rd_out));
        assume (`SAME(g_bank[h].u_bank.g_macro[3].u_sram.u_macro.rd_out));
      end
    end
  end

  // Hold scan_en low
  // The functional bench and the integration guide keep it low. In shift mode
  // the mutant macro is enabled and can be written, which this proof omits.
  always_comb assume (!scan_en);

  // Never read and write a half in one cycle
  // This is the bank's own read_write_exclusive assertion, taken here as an
  // assumption. A write in a read cycle would leave a stale word in the
  // mutant macro.
  always_comb begin
    if (started && rst_n) begin
      assume (!(bank_read[0] && write_valid[0]));
      assume (!(bank_read[1] && write_valid[1]));
    end
  end

  // Keep every other register equal in both copies
  for (genvar h = 0; h < 2; h++) begin : g_same
    always_comb begin
      if (started) begin
        assert (`SAME(g_bank[h].u_bank.word_select));
        assert (`SAME(g_bank[h].u_bank.rotation));
        assert (`SAME(g_bank[h].u_bank.g_macro[0].u_sram.u_macro.rd_out));
        assert (`SAME(g_bank[h].u_bank.g_macro[1].u_sram.u_macro.rd_out));
        assert (`SAME(g_bank[h].u_bank.g_macro[2].u_sram.u_macro.rd_out));
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (`SAME(g_bank[0].u_bank.g_macro[3].u_sram.u_macro.rd_out));
    end
  end

  // Compare the mutant macro after each read of half B
  // A read loads all four macros of the half in both copies. Reads in a reset
  // cycle are left out, because the lanes drop them.
  logic [1:0] read_previous;

  always_ff @(posedge clk) begin
    read_previous <= rst_n ? bank_read : 2'b00;
  end

  always_comb begin
    if (started && read_previous[1]) begin
      assert (`SAME(g_bank[1].u_bank.g_macro[3].u_sram.u_macro.rd_out));
    end
  end

  // Lanes take the operand in the cycle after an issue
  logic operand_used;

  always_ff @(posedge clk) begin
    operand_used <= rst_n && issue_valid;
  end

  // Read each half only in the cycle after its own read
  always_comb begin
    if (started && issue_valid && u_sequencer.tag_stage[0].second_pass) begin
      assert (bank_read[u_sequencer.tag_stage[0].half]);
    end
    if (started && operand_used && operand_from_bank) begin
      assert (read_previous[operand_half]);
    end
  end

  // Compare the operand the lanes take
  always_comb begin
    if (started && operand_used) begin
      assert (original_operand == mutant_operand);
    end
  end

`ifdef COVER_READ
  always_comb cover (started && operand_used && operand_from_bank && operand_half);
`endif

endmodule
