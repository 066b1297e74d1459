// Header decode and block context queue

module itx_type_resolver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        header_valid,
  input  logic [63:0] header_data,
  input  logic        bit_depth_10,
  output logic [3:0]  header_beats_log2,
  output logic        header_error,

  output logic        context_valid,
  input  logic        context_pop,
  output logic        context_ready,
  output logic [15:0] context_tag,
  output logic [2:0]  context_log2_width,
  output logic [2:0]  context_log2_height,
  output logic [1:0]  context_type_hor,
  output logic [1:0]  context_type_ver,
  output logic        context_lfnst,
  output logic        context_bit_depth_10,
  output logic        context_error,
  output logic        context_first_wide,
  output logic [2:0]  context_first_beat_last,
  output logic [3:0]  context_first_group_last,
  output logic [4:0]  context_first_column_last,
  output logic        context_second_wide,
  output logic [2:0]  context_second_beat_last,
  output logic [3:0]  context_second_group_last,
  output logic [5:0]  context_second_row_last
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 56;

  localparam logic [1:0] DCT2 = 2'd0;
  localparam logic [1:0] DST7 = 2'd1;
  localparam logic [1:0] DCT8 = 2'd2;

  // Header fields
  logic [2:0]  field_log2_width;
  logic [2:0]  field_log2_height;
  logic [1:0]  field_cidx;
  logic [1:0]  field_tree_type;
  logic        field_intra;
  logic        field_mip;
  logic [1:0]  field_isp;
  logic        field_sbt;
  logic        field_sbt_horizontal;
  logic        field_sbt_position;
  logic [1:0]  field_lfnst_index;
  logic [2:0]  field_mts_index;
  logic        field_mts_enable;
  logic        field_mts_intra_enable;

  assign field_log2_width = header_data[2:0];
  assign field_log2_height = header_data[6:4];
  assign field_cidx = header_data[9:8];
  assign field_tree_type = header_data[11:10];
  assign field_intra = header_data[12];
  assign field_mip = header_data[13];
  assign field_isp = header_data[15:14];
  assign field_sbt = header_data[16];
  assign field_sbt_horizontal = header_data[17];
  assign field_sbt_position = header_data[18];
  assign field_lfnst_index = header_data[21:20];
  assign field_mts_index = header_data[26:24];
  assign field_mts_enable = header_data[28];
  assign field_mts_intra_enable = header_data[29];

  // Reserved bits and the inter MTS enable are not read
  logic unused_header_bits;

  assign unused_header_bits = ^{header_data[47:30], header_data[27], header_data[23:22],
                                header_data[19], header_data[7], header_data[3]};

  // Substitute codes the standard cannot produce
  logic [2:0]  log2_width;
  logic [2:0]  log2_height;
  logic [1:0]  cidx;
  logic [1:0]  tree_type;
  logic [1:0]  isp;
  logic [1:0]  lfnst_index;
  logic [2:0]  mts_index;
  logic        code_error;

  always_comb begin
    log2_width = field_log2_width;
    log2_height = field_log2_height;
    cidx = field_cidx;
    tree_type = field_tree_type;
    isp = field_isp;
    lfnst_index = field_lfnst_index;
    mts_index = field_mts_index;
    code_error = 1'b0;

    if (field_log2_width > 3'd6) begin
      log2_width = 3'd6;
      code_error = 1'b1;
    end else if (field_log2_width < 3'd2) begin
      log2_width = 3'd2;
      code_error = 1'b1;
    end

    if (field_log2_height > 3'd6) begin
      log2_height = 3'd6;
      code_error = 1'b1;
    end else if (field_log2_height < 3'd2) begin
      log2_height = 3'd2;
      code_error = 1'b1;
    end

    if (field_cidx == 2'd3) begin
      cidx = 2'd2;
      code_error = 1'b1;
    end

    if (field_tree_type == 2'd3) begin
      tree_type = 2'd0;
      code_error = 1'b1;
    end

    if (field_isp == 2'd3) begin
      isp = 2'd0;
      code_error = 1'b1;
    end

    if (field_lfnst_index == 2'd3) begin
      lfnst_index = 2'd0;
      code_error = 1'b1;
    end

    if (field_mts_index > 3'd4) begin
      mts_index = 3'd0;
      code_error = 1'b1;
    end
  end

  // Derive the kernels as ITU-T H.266, clause 8.7.4.1
  logic implicit_mts;
  logic [1:0] derived_hor;
  logic [1:0] derived_ver;
  logic max_side_32;

  assign max_side_32 = log2_width <= 3'd5 && log2_height <= 3'd5;

  assign implicit_mts = field_mts_enable && (isp != 2'd0
                                             || (field_sbt && max_side_32)
                                             || (!field_mts_intra_enable && field_intra
                                                 && lfnst_index == 2'd0 && !field_mip));

  always_comb begin
    derived_hor = DCT2;
    derived_ver = DCT2;

    if (cidx != 2'd0 || (isp != 2'd0 && lfnst_index != 2'd0)) begin
      derived_hor = DCT2;
      derived_ver = DCT2;
    end else if (implicit_mts && field_sbt) begin
      derived_hor = DST7;
      derived_ver = DST7;

      if (!field_sbt_horizontal && !field_sbt_position) begin
        derived_hor = DCT8;
      end

      if (field_sbt_horizontal && !field_sbt_position) begin
        derived_ver = DCT8;
      end
    end else if (implicit_mts) begin
      derived_hor = (log2_width <= 3'd4) ? DST7 : DCT2;
      derived_ver = (log2_height <= 3'd4) ? DST7 : DCT2;
    end else begin
      case (mts_index)
        3'd1: begin
          derived_hor = DST7;
          derived_ver = DST7;
        end
        3'd2: begin
          derived_hor = DCT8;
          derived_ver = DST7;
        end
        3'd3: begin
          derived_hor = DST7;
          derived_ver = DCT8;
        end
        3'd4: begin
          derived_hor = DCT8;
          derived_ver = DCT8;
        end
        default: begin
          derived_hor = DCT2;
          derived_ver = DCT2;
        end
      endcase
    end
  end

  // Take DCT-2 on a 64-sample side
  logic [1:0] type_hor;
  logic [1:0] type_ver;
  logic size_error;

  always_comb begin
    type_hor = derived_hor;
    type_ver = derived_ver;
    size_error = 1'b0;

    if (log2_width == 3'd6 && derived_hor != DCT2) begin
      type_hor = DCT2;
      size_error = 1'b1;
    end

    if (log2_height == 3'd6 && derived_ver != DCT2) begin
      type_ver = DCT2;
      size_error = 1'b1;
    end
  end

  // Nonzero region
  logic lfnst;
  logic [2:0] nonzero_log2_width;
  logic [2:0] nonzero_log2_height;
  logic [2:0] limit_width;
  logic [2:0] limit_height;

  assign lfnst = (tree_type == 2'd0) ? (lfnst_index != 2'd0 && cidx == 2'd0) : (lfnst_index != 2'd0);
  assign limit_width = (type_hor != DCT2) ? 3'd4 : 3'd5;
  assign limit_height = (type_ver != DCT2) ? 3'd4 : 3'd5;

  always_comb begin
    if (lfnst) begin
      if (log2_width == 3'd2 || log2_height == 3'd2) begin
        nonzero_log2_width = 3'd2;
        nonzero_log2_height = 3'd2;
      end else begin
        nonzero_log2_width = 3'd3;
        nonzero_log2_height = 3'd3;
      end
    end else begin
      nonzero_log2_width = (log2_width < limit_width) ? log2_width : limit_width;
      nonzero_log2_height = (log2_height < limit_height) ? log2_height : limit_height;
    end
  end

  assign header_beats_log2 = 4'(nonzero_log2_width) + 4'(nonzero_log2_height) - 4'd2;
  assign header_error = code_error || size_error;

  // Loop bounds of both passes. A pass uses groups of four outputs when its
  // vectors have only four nonzero inputs, else groups of eight.
  logic       first_wide;
  logic [2:0] first_beat_last;
  logic [3:0] first_group_last;
  logic [4:0] first_column_last;
  logic       second_wide;
  logic [2:0] second_beat_last;
  logic [3:0] second_group_last;
  logic [5:0] second_row_last;

  assign first_wide = nonzero_log2_height != 3'd2;
  assign first_beat_last = 3'((4'd1 << (nonzero_log2_height - 3'd2)) - 4'd1);
  assign first_group_last = 4'((5'd1 << (log2_height - (first_wide ? 3'd3 : 3'd2))) - 5'd1);
  assign first_column_last = 5'((6'd1 << nonzero_log2_width) - 6'd1);
  assign second_wide = nonzero_log2_width != 3'd2;
  assign second_beat_last = 3'((4'd1 << (nonzero_log2_width - 3'd2)) - 4'd1);
  assign second_group_last = 4'((5'd1 << (log2_width - (second_wide ? 3'd3 : 3'd2))) - 5'd1);
  assign second_row_last = 6'((7'd1 << log2_height) - 7'd1);

  // Context queue. Entries move down on a pop, so the head comes straight
  // from a register.
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0] new_entry;
  logic [2:0] count;

  assign new_entry = {header_data[63:48], log2_width, log2_height, type_hor, type_ver, lfnst,
                      bit_depth_10, header_error, first_wide, first_beat_last, first_group_last,
                      first_column_last, second_wide, second_beat_last, second_group_last,
                      second_row_last};

  // Clock each entry only when it takes a new context or the one behind it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             push_here;
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign push_here = header_valid && count == (context_pop ? 3'(i + 1) : 3'(i));

    if (i < DEPTH - 1) begin : g_shift
      assign entry_load = push_here || context_pop;

      always_ff @(posedge entry_clk) begin
        word <= push_here ? new_entry : entry[i + 1];
      end
    end else begin : g_last
      assign entry_load = push_here;

      always_ff @(posedge entry_clk) begin
        word <= new_entry;
      end
    end

    itx_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(header_valid) - 3'(context_pop);
    end
  end

  // Ready ignores a pop in the same cycle, to keep the issue logic off the
  // path to the port register
  assign context_valid = count != 3'd0;
  assign context_ready = count + 3'(header_valid) < 3'(DEPTH);

  assign {context_tag, context_log2_width, context_log2_height, context_type_hor, context_type_ver,
          context_lfnst, context_bit_depth_10, context_error, context_first_wide,
          context_first_beat_last, context_first_group_last, context_first_column_last,
          context_second_wide, context_second_beat_last, context_second_group_last,
          context_second_row_last} = entry[0];

endmodule
