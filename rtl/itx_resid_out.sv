// Residual output assembly and buffer

module itx_resid_out #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        header_push,
  input  logic [63:0] header_word,

  input  logic [15:0] result [LANES],
  input  logic        result_output,
  input  logic        result_header,
  input  logic        result_block_last,
  input  logic        result_wide,
  input  logic        result_mirror,

  output logic        resid_valid,
  output logic        resid_last,
  output logic [63:0] resid_data,
  input  logic        resid_ready,

  input  logic        block_accepted,
  output logic        beat_release,
  output logic        block_done,
  output logic        busy
);

  localparam int DEPTH = 16;

  // Pending output headers
  logic [1:0][63:0] header_entry;
  logic        header_write_pointer;
  logic        header_read_pointer;

  // Clock each pending header only when it is written
  for (genvar k = 0; k < 2; k++) begin : g_header
    logic        header_write;
    logic        header_clk;
    logic [63:0] word;

    assign header_write = header_push && header_write_pointer == 1'(k);

    itx_clock_gate u_clock_gate (
      .clk(clk),
      .enable(header_write),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      word <= header_word;
    end

    assign header_entry[k] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_pointer <= 1'b0;
      header_read_pointer <= 1'b0;
    end else begin
      header_write_pointer <= header_write_pointer ^ header_push;
      header_read_pointer <= header_read_pointer ^ result_header;
    end
  end

  // Arrange lanes into beats, reversed for DCT-8
  logic [63:0] first_beat;
  logic [63:0] second_beat;

  always_comb begin
    if (!result_mirror) begin
      first_beat = {result[3], result[2], result[1], result[0]};
      second_beat = {result[7], result[6], result[5], result[4]};
    end else if (result_wide) begin
      first_beat = {result[4], result[5], result[6], result[7]};
      second_beat = {result[0], result[1], result[2], result[3]};
    end else begin
      first_beat = {result[0], result[1], result[2], result[3]};
      second_beat = {result[4], result[5], result[6], result[7]};
    end
  end

  // Assembly register. An operation adds up to two items: two beats of a
  // group of eight, or the block header and the beat of a narrow group, so
  // the buffer takes two writes a cycle.
  logic [1:0]  item_count;
  logic [64:0] item [2];
  logic [1:0]  item_count_next;
  logic [64:0] item_next [2];

  always_comb begin
    item_count_next = 2'd0;
    item_next[0] = {result_block_last && !result_wide, first_beat};
    item_next[1] = {result_block_last, second_beat};

    if (result_header) begin
      item_next[0] = {1'b0, header_entry[header_read_pointer]};
      item_next[1] = {result_block_last, first_beat};
      item_count_next = result_output ? 2'd2 : 2'd1;
    end else if (result_output) begin
      item_count_next = result_wide ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_count <= 2'd0;
    end else begin
      item_count <= item_count_next;
    end
  end

  logic item_load;
  logic item_clk;

  assign item_load = item_count_next != 2'd0;

  itx_clock_gate u_item_clock_gate (
    .clk(clk),
    .enable(item_load),
    .scan_en(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    item[0] <= item_next[0];
    item[1] <= item_next[1];
  end

  // Output buffer with two write ports
  logic [DEPTH-1:0][64:0] entry;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        pop;

  // Clock each entry only when one of the two ports writes it
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        first_slot;
    logic        entry_write;
    logic        entry_clk;
    logic [64:0] word;

    assign first_slot = write_pointer == 4'(k);
    assign entry_write = (item_count != 2'd0 && first_slot) || (item_count == 2'd2 && write_pointer + 4'd1 == 4'(k));

    itx_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= first_slot ? item[0] : item[1];
    end

    assign entry[k] = word;
  end

  // The ready input arrives late, so it only selects between counts and
  // pointers prepared without it
  logic [4:0] count_pushed;
  logic [3:0] read_pointer_next;

  assign pop = count != 5'd0 && (!resid_valid || resid_ready);
  assign count_pushed = count + 5'(item_count);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 4'(item_count);

      if (pop) begin
        read_pointer <= read_pointer_next;
        count <= count_pushed - 5'd1;
      end else begin
        count <= count_pushed;
      end
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resid_valid <= 1'b0;
      resid_last <= 1'b0;
    end else if (pop) begin
      resid_valid <= 1'b1;
      resid_last <= entry[read_pointer][64];
    end else if (resid_ready) begin
      resid_valid <= 1'b0;
      resid_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      resid_data <= entry[read_pointer][63:0];
    end
  end

  // Return credits and count finished blocks one cycle late, to keep the
  // ready input off the sequencer and the register file
  logic transfer_last;

  assign transfer_last = resid_valid && resid_ready && resid_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_release <= 1'b0;
      block_done <= 1'b0;
    end else begin
      beat_release <= pop;
      block_done <= transfer_last;
    end
  end

  // Blocks accepted and not yet output
  logic [4:0] blocks_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_in_flight <= 5'd0;
    end else begin
      blocks_in_flight <= blocks_in_flight + 5'(block_accepted) - 5'(block_done);
    end
  end

  assign busy = blocks_in_flight != 5'd0;

endmodule
