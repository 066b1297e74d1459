// Chenab-ITX inverse transform engine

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

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign scan_out = 9'd0;
  assign unused_scan_in = ^scan_in;

  // Register interface
  logic        fab_req_valid;
  logic        fab_req_write;
  logic [9:0]  fab_req_index;
  logic [31:0] fab_req_wdata;
  logic        fab_rsp_valid;
  logic        fab_rsp_error;
  logic [31:0] fab_rsp_rdata;
  logic        fab_core_in_reset;
  logic        fab_bridge_ready;

  logic        core_req_valid;
  logic        core_req_write;
  logic [9:0]  core_req_index;
  logic [31:0] core_req_wdata;
  logic        core_rsp_error;
  logic [31:0] core_rsp_rdata;

  logic        ctrl_bit_depth;
  logic        irq_core;

  logic        ev_header;
  logic        ev_block_done;
  logic        ev_array_busy;
  logic        ev_array_stall;
  logic        ev_err_header;
  logic        ev_err_short;
  logic        ev_err_long;
  logic        ev_stray_beat;
  logic [2:0]  header_log2_width;
  logic [2:0]  header_log2_height;
  logic        status_busy;
  logic        status_open;

  itx_ahb_slave u_ahb_slave (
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
    .fab_req_valid(fab_req_valid),
    .fab_req_write(fab_req_write),
    .fab_req_index(fab_req_index),
    .fab_req_wdata(fab_req_wdata),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_error(fab_rsp_error),
    .fab_rsp_rdata(fab_rsp_rdata),
    .fab_core_in_reset(fab_core_in_reset),
    .fab_bridge_ready(fab_bridge_ready),
    .scan_en(scan_en)
  );

  itx_reg_bridge u_reg_bridge (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .fab_req_valid(fab_req_valid),
    .fab_req_write(fab_req_write),
    .fab_req_index(fab_req_index),
    .fab_req_wdata(fab_req_wdata),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_error(fab_rsp_error),
    .fab_rsp_rdata(fab_rsp_rdata),
    .fab_core_in_reset(fab_core_in_reset),
    .fab_bridge_ready(fab_bridge_ready),
    .core_req_valid(core_req_valid),
    .core_req_write(core_req_write),
    .core_req_index(core_req_index),
    .core_req_wdata(core_req_wdata),
    .core_rsp_error(core_rsp_error),
    .core_rsp_rdata(core_rsp_rdata)
  );

  itx_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .core_req_valid(core_req_valid),
    .core_req_write(core_req_write),
    .core_req_index(core_req_index),
    .core_req_wdata(core_req_wdata),
    .core_rsp_error(core_rsp_error),
    .core_rsp_rdata(core_rsp_rdata),
    .ev_header(ev_header),
    .ev_block_done(ev_block_done),
    .ev_array_busy(ev_array_busy),
    .ev_array_stall(ev_array_stall),
    .ev_err_header(ev_err_header),
    .ev_err_short(ev_err_short),
    .ev_err_long(ev_err_long),
    .ev_stray_beat(ev_stray_beat),
    .header_log2_width(header_log2_width),
    .header_log2_height(header_log2_height),
    .status_busy(status_busy),
    .status_open(status_open),
    .ctrl_bit_depth(ctrl_bit_depth),
    .irq_core(irq_core)
  );

  itx_sync u_irq_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(irq_core),
    .q(irq)
  );

  // Input buffer and header decode
  logic        header_valid;
  logic [63:0] header_data;
  logic [3:0]  header_beats_log2;
  logic        header_error;

  logic        context_valid;
  logic        context_pop;
  logic        context_ready;
  logic [15:0] context_tag;
  logic [2:0]  context_log2_width;
  logic [2:0]  context_log2_height;
  logic [1:0]  context_type_hor;
  logic [1:0]  context_type_ver;
  logic        context_lfnst;
  logic        context_bit_depth_10;
  logic        context_error;
  logic        context_first_wide;
  logic [2:0]  context_first_beat_last;
  logic [3:0]  context_first_group_last;
  logic [4:0]  context_first_column_last;
  logic        context_second_wide;
  logic [2:0]  context_second_beat_last;
  logic [3:0]  context_second_group_last;
  logic [5:0]  context_second_row_last;

  logic        buffer_read;
  logic [4:0]  buffer_slot;
  logic [63:0] buffer_data;
  logic [4:0]  buffer_head;
  logic [4:0]  buffer_count;
  logic        buffer_pop;
  logic [3:0]  buffer_pop_count;

  logic        block_end;
  logic        block_short;
  logic        block_long;
  logic        stray_beat;

  itx_coef_in u_coef_in (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .coef_valid(coef_valid),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .coef_ready(coef_ready),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_beats_log2(header_beats_log2),
    .context_ready(context_ready),
    .read_enable(buffer_read),
    .read_slot(buffer_slot),
    .read_data(buffer_data),
    .buffer_head(buffer_head),
    .buffer_count(buffer_count),
    .buffer_pop(buffer_pop),
    .buffer_pop_count(buffer_pop_count),
    .block_end(block_end),
    .block_short(block_short),
    .block_long(block_long),
    .stray_beat(stray_beat),
    .block_open(status_open)
  );

  itx_type_resolver u_type_resolver (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header_data(header_data),
    .bit_depth_10(ctrl_bit_depth),
    .header_beats_log2(header_beats_log2),
    .header_error(header_error),
    .context_valid(context_valid),
    .context_pop(context_pop),
    .context_ready(context_ready),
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
    .context_second_row_last(context_second_row_last)
  );

  assign ev_header = header_valid;
  assign ev_err_header = header_valid && header_error;
  assign ev_err_short = block_end && block_short;
  assign ev_err_long = block_end && block_long;
  assign ev_stray_beat = stray_beat;
  assign header_log2_width = header_data[2:0];
  assign header_log2_height = header_data[6:4];

  // Sequencer
  logic        issue_valid;
  logic        issue_wide;
  logic        issue_first;
  logic        issue_second_pass;
  logic        issue_bit_depth_10;
  logic [1:0]  issue_type;
  logic [2:0]  issue_log2_size;
  logic [2:0]  issue_beat;
  logic [3:0]  issue_group;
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
  logic        beat_release;

  itx_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(rst_core_n),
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
    .header_pending(header_valid),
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
    .array_busy(ev_array_busy),
    .array_stall(ev_array_stall)
  );

  // Transpose banks
  logic [63:0] row_data [2];
  logic [1:0]  write_valid;
  logic [1:0]  write_macro [2];
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];

  for (genvar h = 0; h < 2; h++) begin : g_bank
    itx_bank u_bank (
      .clk(clk_core),
      .rst_n(rst_core_n),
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

  // Operand for the array
  logic [63:0] operand;

  assign operand = operand_from_bank ? row_data[operand_half] : buffer_data;

  // Kernel array
  logic [29:0] accumulator [LANES];
  logic [15:0] result [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    itx_lane #(
      .LANE(j)
    ) u_lane (
      .clk(clk_core),
      .rst_n(rst_core_n),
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

    itx_round_clip u_round_clip (
      .accumulator(accumulator[j]),
      .second_pass(result_second_pass),
      .bit_depth_10(result_bit_depth_10),
      .result(result[j])
    );
  end

  // First-pass results to the banks
  itx_transpose_write #(
    .LANES(LANES)
  ) u_transpose_write (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .result(result),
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

  // Residual output
  itx_resid_out #(
    .LANES(LANES)
  ) u_resid_out (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .header_push(header_push),
    .header_word(header_word),
    .result(result),
    .result_output(result_output),
    .result_header(result_header),
    .result_block_last(result_block_last),
    .result_wide(result_wide),
    .result_mirror(result_mirror),
    .resid_valid(resid_valid),
    .resid_last(resid_last),
    .resid_data(resid_data),
    .resid_ready(resid_ready),
    .block_accepted(header_valid),
    .beat_release(beat_release),
    .block_done(ev_block_done),
    .busy(status_busy)
  );

endmodule
