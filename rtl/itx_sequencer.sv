// Array sequencer

module itx_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        context_valid,
  output logic        context_pop,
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
  output logic        buffer_pop,
  output logic [3:0]  buffer_pop_count,

  input  logic        block_end,
  input  logic        block_short,
  input  logic        block_long,

  input  logic        beat_release,

  output logic        issue_valid,
  output logic        issue_wide,
  output logic        issue_first,
  output logic        issue_second_pass,
  output logic        issue_bit_depth_10,
  output logic [1:0]  issue_type,
  output logic [2:0]  issue_log2_size,
  output logic [2:0]  issue_beat,
  output logic [3:0]  issue_group,
  output logic        buffer_read,
  output logic [4:0]  buffer_slot,
  output logic [1:0]  bank_read,
  output logic [6:0]  bank_address,
  output logic [1:0]  bank_row,

  output logic        operand_from_bank,
  output logic        operand_half,

  output logic        result_second_pass,
  output logic        result_bit_depth_10,
  output logic        result_write,
  output logic        result_output,
  output logic        result_header,
  output logic        result_block_last,
  output logic        result_half,
  output logic [4:0]  result_column,
  output logic [3:0]  result_quad,
  output logic        result_wide,
  output logic        result_mirror,

  output logic        header_push,
  output logic [63:0] header_word,

  output logic        array_busy,
  output logic        array_stall
);

  localparam int BUFFER_DEPTH = 24;
  localparam int OUTPUT_CREDITS = 16;
  localparam logic [1:0] DCT8 = 2'd2;

  typedef struct packed {
    logic [15:0] tag;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [1:0]  type_hor;
    logic [1:0]  type_ver;
    logic        lfnst;
    logic        bit_depth_10;
    logic        error;
    logic        first_wide;
    logic [2:0]  first_beat_last;
    logic [3:0]  first_group_last;
    logic [4:0]  first_column_last;
    logic        second_wide;
    logic [2:0]  second_beat_last;
    logic [3:0]  second_group_last;
    logic [5:0]  second_row_last;
  } block_context_t;

  block_context_t queue_context;

  assign queue_context = '{
    tag: context_tag,
    log2_width: context_log2_width,
    log2_height: context_log2_height,
    type_hor: context_type_hor,
    type_ver: context_type_ver,
    lfnst: context_lfnst,
    bit_depth_10: context_bit_depth_10,
    error: context_error,
    first_wide: context_first_wide,
    first_beat_last: context_first_beat_last,
    first_group_last: context_first_group_last,
    first_column_last: context_first_column_last,
    second_wide: context_second_wide,
    second_beat_last: context_second_beat_last,
    second_group_last: context_second_group_last,
    second_row_last: context_second_row_last
  };

  // Block in pass 1 and block in pass 2
  logic           first_valid;
  logic           first_done;
  block_context_t first_context;
  logic [4:0]     first_column;
  logic           first_half;

  logic           second_valid;
  logic           second_started;
  block_context_t second_context;
  logic [5:0]     second_row;
  logic           second_half;

  logic           next_half;
  logic [2:0]     retire_wait [2];

  // Vector in progress
  logic           vector_active;
  logic           vector_pass;
  logic [3:0]     vector_index;
  logic [2:0]     vector_beat;

  // Block ends not yet taken by pass 2
  logic [1:0]     end_flags [8];
  logic [2:0]     end_write_pointer;
  logic [2:0]     end_read_pointer;
  logic [3:0]     end_count;

  logic [4:0]     credits;

  // Next pass-1 operation, from the block in pass 1 or the queue head
  logic [2:0]     source_log2_height;
  logic [1:0]     source_type_ver;
  logic           source_bit_depth_10;
  logic           source_first_wide;
  logic [2:0]     source_first_beat_last;
  logic [3:0]     source_first_group_last;
  logic [4:0]     source_first_column_last;
  logic           first_wanted;
  logic           first_ready;
  logic [4:0]     first_op_column;
  logic [3:0]     first_op_index;
  logic [2:0]     first_op_beat;
  logic           first_op_half;
  logic           first_beat_last;
  logic           first_index_last;
  logic           first_vector_last;
  logic           first_block_last;
  logic           first_mirror;
  logic           first_continues;

  assign source_log2_height = first_valid ? first_context.log2_height : queue_context.log2_height;
  assign source_type_ver = first_valid ? first_context.type_ver : queue_context.type_ver;
  assign source_bit_depth_10 = first_valid ? first_context.bit_depth_10 : queue_context.bit_depth_10;
  assign source_first_wide = first_valid ? first_context.first_wide : queue_context.first_wide;
  assign source_first_beat_last = first_valid ? first_context.first_beat_last : queue_context.first_beat_last;
  assign source_first_group_last = first_valid ? first_context.first_group_last : queue_context.first_group_last;
  assign source_first_column_last = first_valid ? first_context.first_column_last : queue_context.first_column_last;
  assign first_wanted = first_valid ? !first_done : context_valid;
  assign first_ready = first_wanted && buffer_count > 5'(source_first_beat_last);
  assign first_continues = vector_active && !vector_pass;
  assign first_op_column = first_valid ? first_column : 5'd0;
  assign first_op_index = first_continues ? vector_index : 4'd0;
  assign first_op_beat = first_continues ? vector_beat : 3'd0;
  assign first_op_half = first_valid ? first_half : next_half;
  assign first_beat_last = first_op_beat == source_first_beat_last;
  assign first_index_last = first_op_index == source_first_group_last;
  assign first_vector_last = first_beat_last && first_index_last;
  assign first_block_last = first_vector_last && first_op_column == source_first_column_last;
  assign first_mirror = source_type_ver == DCT8;

  // Next pass-2 operation
  logic           second_allowed;
  logic [3:0]     second_op_index;
  logic [2:0]     second_op_beat;
  logic           second_beat_last;
  logic           second_index_last;
  logic           second_vector_last;
  logic           second_block_last;
  logic           second_mirror;
  logic           second_continues;
  logic           second_header;
  logic [1:0]     second_credit_need;
  logic           second_credit_ok;

  assign second_allowed = second_valid
                          && (second_started || (end_count != 4'd0 && retire_wait[second_half] == 3'd0));
  assign second_continues = vector_active && vector_pass;
  assign second_op_index = second_continues ? vector_index : 4'd0;
  assign second_op_beat = second_continues ? vector_beat : 3'd0;
  assign second_beat_last = second_op_beat == second_context.second_beat_last;
  assign second_index_last = second_op_index == second_context.second_group_last;
  assign second_vector_last = second_beat_last && second_index_last;
  assign second_block_last = second_vector_last && second_row == second_context.second_row_last;
  assign second_mirror = second_context.type_hor == DCT8;

  // Output credit for every item the operation adds
  assign second_header = !second_started;
  assign second_credit_need = 2'(second_header)
                              + (second_beat_last ? (second_context.second_wide ? 2'd2 : 2'd1) : 2'd0);
  assign second_credit_ok = credits >= 5'(second_credit_need);

  // Issue. Pass 1 has priority at a vector boundary.
  logic issue;
  logic op_pass;
  logic issuing_first_pass;
  logic issuing_second_pass;

  always_comb begin
    if (vector_active) begin
      issue = !vector_pass || second_credit_ok;
    end else begin
      issue = first_ready || (second_allowed && second_credit_ok);
    end
  end

  assign op_pass = vector_active ? vector_pass : !first_ready;
  assign issuing_first_pass = issue && !op_pass;
  assign issuing_second_pass = issue && op_pass;

  // A cycle without issue is a stall when the write retirement holds the
  // preferred operation
  logic preferred_first;

  assign preferred_first = first_valid ? !first_done : (context_valid || header_pending);
  assign array_busy = issue;
  assign array_stall = !issue && !vector_active && !preferred_first && second_valid && !second_started
                       && retire_wait[second_half] != 3'd0;

  // Operation fields
  logic [3:0] op_index;
  logic [2:0] op_beat;
  logic       op_beat_last;
  logic       op_index_last;
  logic       op_wide;
  logic       op_mirror;
  logic [3:0] op_group_last;
  logic [1:0] op_type;
  logic [2:0] op_log2_size;
  logic       op_half;
  logic       op_bit_depth_10;
  logic [5:0] slot_sum;

  always_comb begin
    if (op_pass) begin
      op_index = second_op_index;
      op_beat = second_op_beat;
      op_beat_last = second_beat_last;
      op_index_last = second_index_last;
      op_wide = second_context.second_wide;
      op_mirror = second_mirror;
      op_group_last = second_context.second_group_last;
      op_type = second_context.type_hor;
      op_log2_size = second_context.log2_width;
      op_half = second_half;
      op_bit_depth_10 = second_context.bit_depth_10;
    end else begin
      op_index = first_op_index;
      op_beat = first_op_beat;
      op_beat_last = first_beat_last;
      op_index_last = first_index_last;
      op_wide = source_first_wide;
      op_mirror = first_mirror;
      op_group_last = source_first_group_last;
      op_type = source_type_ver;
      op_log2_size = source_log2_height;
      op_half = first_op_half;
      op_bit_depth_10 = source_bit_depth_10;
    end
  end

  // Buffer handling
  assign context_pop = issuing_first_pass && !first_valid;
  assign buffer_pop = issuing_first_pass && first_vector_last;
  assign buffer_pop_count = 4'(source_first_beat_last) + 4'd1;
  assign slot_sum = 6'(buffer_head) + 6'(first_op_beat);

  // Slot state
  logic second_free_next;
  logic first_done_next;
  logic move;

  assign second_free_next = !second_valid || (issuing_second_pass && second_block_last);
  assign first_done_next = first_valid && (first_done || (issuing_first_pass && first_block_last));
  assign move = second_free_next && first_done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_done <= 1'b0;
      first_column <= 5'd0;
      first_half <= 1'b0;
      second_valid <= 1'b0;
      second_started <= 1'b0;
      second_row <= 6'd0;
      second_half <= 1'b0;
      next_half <= 1'b0;
    end else begin
      // Take a new block into pass 1
      if (context_pop) begin
        first_valid <= 1'b1;
        first_done <= 1'b0;
        first_column <= 5'd0;
        first_half <= next_half;
        next_half <= !next_half;
      end

      if (issuing_first_pass && first_vector_last) begin
        first_column <= first_op_column + 5'd1;
      end

      if (issuing_first_pass && first_block_last) begin
        first_done <= 1'b1;
      end

      // Pass 2 progress
      if (issuing_second_pass && second_header) begin
        second_started <= 1'b1;
      end

      if (issuing_second_pass && second_vector_last) begin
        second_row <= second_row + 6'd1;
      end

      if (issuing_second_pass && second_block_last) begin
        second_valid <= 1'b0;
      end

      // Move a finished pass-1 block on once pass 2 is free
      if (move) begin
        second_valid <= 1'b1;
        second_started <= 1'b0;
        second_row <= 6'd0;
        second_half <= first_half;
        first_valid <= 1'b0;
        first_done <= 1'b0;
      end
    end
  end

  // Clock each block context only when it loads
  logic first_context_clk;
  logic second_context_clk;

  itx_clock_gate u_first_clock_gate (
    .clk(clk),
    .enable(context_pop),
    .scan_en(scan_en),
    .gated_clk(first_context_clk)
  );

  itx_clock_gate u_second_clock_gate (
    .clk(clk),
    .enable(move),
    .scan_en(scan_en),
    .gated_clk(second_context_clk)
  );

  always_ff @(posedge first_context_clk) begin
    first_context <= queue_context;
  end

  always_ff @(posedge second_context_clk) begin
    second_context <= first_context;
  end

  // Write retirement per half. The last word of a pass-1 operation issued in
  // cycle t is written at the end of cycle t + 8, and a pass-2 read issued in
  // cycle t reaches the macros at the end of cycle t + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_wait[0] <= 3'd0;
      retire_wait[1] <= 3'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (issuing_first_pass && first_op_half == 1'(h)) begin
          retire_wait[h] <= 3'd7;
        end else if (retire_wait[h] != 3'd0) begin
          retire_wait[h] <= retire_wait[h] - 3'd1;
        end
      end
    end
  end

  // Vector counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_active <= 1'b0;
      vector_pass <= 1'b0;
      vector_index <= 4'd0;
      vector_beat <= 3'd0;
    end else if (issue) begin
      vector_pass <= op_pass;

      if (!op_beat_last) begin
        vector_active <= 1'b1;
        vector_index <= op_index;
        vector_beat <= op_beat + 3'd1;
      end else if (!op_index_last) begin
        vector_active <= 1'b1;
        vector_index <= op_index + 4'd1;
        vector_beat <= 3'd0;
      end else begin
        vector_active <= 1'b0;
        vector_index <= 4'd0;
        vector_beat <= 3'd0;
      end
    end
  end

  // Block end records
  logic end_pop;

  assign end_pop = issuing_second_pass && second_header;

  always_ff @(posedge clk) begin
    if (block_end) begin
      end_flags[end_write_pointer] <= {block_long, block_short};
    end
  end

  // The issue decision comes late in the cycle, so it only selects between
  // counts prepared without it
  logic [3:0] end_count_pushed;
  logic [4:0] credits_released;

  assign end_count_pushed = end_count + 4'(block_end);
  assign credits_released = credits + 5'(beat_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_write_pointer <= 3'd0;
      end_read_pointer <= 3'd0;
      end_count <= 4'd0;
    end else begin
      end_write_pointer <= end_write_pointer + 3'(block_end);

      if (end_pop) begin
        end_read_pointer <= end_read_pointer + 3'd1;
        end_count <= end_count_pushed - 4'd1;
      end else begin
        end_count <= end_count_pushed;
      end
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(OUTPUT_CREDITS);
    end else if (issuing_second_pass) begin
      credits <= credits_released - 5'(second_credit_need);
    end else begin
      credits <= credits_released;
    end
  end

  // Output header
  logic [1:0] end_head;
  logic       unused_second_bits;

  assign end_head = end_flags[end_read_pointer];
  assign unused_second_bits = ^{second_context.first_wide, second_context.first_beat_last,
                                second_context.first_group_last, second_context.first_column_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_push <= 1'b0;
    end else begin
      header_push <= end_pop;
    end
  end

  logic header_clk;

  itx_clock_gate u_header_clock_gate (
    .clk(clk),
    .enable(end_pop),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_word <= {28'd0, end_head[1], end_head[0], second_context.error,
                    second_context.error || end_head[1] || end_head[0], 2'd0,
                    second_context.bit_depth_10, second_context.lfnst,
                    second_context.type_ver, second_context.type_hor,
                    1'b0, second_context.log2_height, 1'b0, second_context.log2_width,
                    second_context.tag};
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      buffer_read <= 1'b0;
      bank_read <= 2'b00;
    end else begin
      issue_valid <= issue;
      buffer_read <= issuing_first_pass;
      bank_read[0] <= issuing_second_pass && !second_half;
      bank_read[1] <= issuing_second_pass && second_half;
    end
  end

  // DCT-8 runs the groups in descending order
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_wide <= op_wide;
      issue_first <= op_beat == 3'd0;
      issue_second_pass <= op_pass;
      issue_bit_depth_10 <= op_bit_depth_10;
      issue_type <= op_type;
      issue_log2_size <= op_log2_size;
      issue_beat <= op_beat;
      issue_group <= op_mirror ? (op_group_last & ~op_index) : op_index;
      buffer_slot <= (slot_sum >= 6'(BUFFER_DEPTH)) ? 5'(slot_sum - 6'(BUFFER_DEPTH)) : 5'(slot_sum);
      bank_address <= {second_op_beat, second_row[5:2]};
      bank_row <= second_row[1:0];
    end
  end

  // Result tags, carried to the round stage
  localparam int STAGES = 6;

  typedef struct packed {
    logic       second_pass;
    logic       bit_depth_10;
    logic       write;
    logic       output_beats;
    logic       header;
    logic       block_last;
    logic       half;
    logic [4:0] column;
    logic [3:0] quad;
    logic       wide;
    logic       mirror;
  } result_tag_t;

  result_tag_t tag_stage [STAGES];
  logic [STAGES-1:0] tag_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[0] <= '{
      second_pass: op_pass,
      bit_depth_10: op_bit_depth_10,
      write: !op_pass && first_beat_last,
      output_beats: op_pass && second_beat_last,
      header: op_pass && second_header,
      block_last: op_pass && second_block_last,
      half: op_half,
      column: first_op_column,
      quad: op_wide ? {op_index[2:0], 1'b0} : op_index,
      wide: op_wide,
      mirror: op_mirror
    };

    for (int s = 1; s < STAGES; s++) begin
      tag_stage[s] <= tag_stage[s - 1];
    end
  end

  assign operand_from_bank = tag_stage[1].second_pass;
  assign operand_half = tag_stage[1].half;

  assign result_second_pass = tag_stage[STAGES-1].second_pass;
  assign result_bit_depth_10 = tag_stage[STAGES-1].bit_depth_10;
  assign result_write = tag_valid[STAGES-1] && tag_stage[STAGES-1].write;
  assign result_output = tag_valid[STAGES-1] && tag_stage[STAGES-1].output_beats;
  assign result_header = tag_valid[STAGES-1] && tag_stage[STAGES-1].header;
  assign result_block_last = tag_stage[STAGES-1].block_last;
  assign result_half = tag_stage[STAGES-1].half;
  assign result_column = tag_stage[STAGES-1].column;
  assign result_quad = tag_stage[STAGES-1].quad;
  assign result_wide = tag_stage[STAGES-1].wide;
  assign result_mirror = tag_stage[STAGES-1].mirror;

endmodule
