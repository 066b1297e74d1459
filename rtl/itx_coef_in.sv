// Coefficient input buffer and block framing

module itx_coef_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        coef_valid,
  input  logic        coef_first,
  input  logic        coef_last,
  input  logic [63:0] coef_data,
  output logic        coef_ready,

  output logic        header_valid,
  output logic [63:0] header_data,
  input  logic [3:0]  header_beats_log2,
  input  logic        context_ready,

  input  logic        read_enable,
  input  logic [4:0]  read_slot,
  output logic [63:0] read_data,
  output logic [4:0]  buffer_head,
  output logic [4:0]  buffer_count,
  input  logic        buffer_pop,
  input  logic [3:0]  buffer_pop_count,

  output logic        block_end,
  output logic        block_short,
  output logic        block_long,
  output logic        stray_beat,
  output logic        block_open
);

  localparam int DEPTH = 24;

  // Port register
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [63:0] in_data;
  logic        accepted;

  assign accepted = coef_valid && coef_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accepted;
    end
  end

  // Clock the port register only while ready is high. coef_valid stays in
  // the load select, because a port may not drive a gate's enable.
  logic port_clk;

  itx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(coef_ready),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (accepted) begin
      in_first <= coef_first;
      in_last <= coef_last;
      in_data <= coef_data;
    end
  end

  assign header_valid = in_valid && in_first;
  assign header_data = in_data;

  // Block framing
  logic [8:0] expected;
  logic [8:0] received;
  logic       long_seen;
  logic [9:0] pad_remaining;
  logic       end_pending;

  logic [8:0] header_expected;
  logic       data_beat;
  logic       data_write;
  logic       pad_write;

  logic       open_next;
  logic [8:0] expected_next;
  logic [8:0] received_next;
  logic       long_next;
  logic [9:0] pad_next;
  logic       pending_next;

  assign header_expected = 9'd1 << header_beats_log2;
  assign data_beat = in_valid && !in_first;

  always_comb begin
    open_next = block_open;
    expected_next = expected;
    received_next = received;
    long_next = long_seen;
    pad_next = pad_remaining - 10'(pad_write);
    pending_next = 1'b0;
    block_end = 1'b0;
    block_short = 1'b0;
    block_long = 1'b0;
    stray_beat = 1'b0;
    data_write = 1'b0;

    // Report a header that ended at once, one cycle after the block before it
    if (end_pending) begin
      block_end = 1'b1;
      block_short = 1'b1;
    end

    if (header_valid) begin
      // End the open block at the next header
      if (block_open) begin
        block_end = 1'b1;
        block_short = received < expected;
        block_long = long_seen;
        pad_next = pad_next + 10'(expected - received);
      end

      expected_next = header_expected;
      received_next = 9'd0;
      long_next = 1'b0;
      open_next = !in_last;

      // A header with the last flag ends its block with every beat missing
      if (in_last) begin
        pad_next = pad_next + 10'(header_expected);

        if (block_open) begin
          pending_next = 1'b1;
        end else begin
          block_end = 1'b1;
          block_short = 1'b1;
        end
      end
    end else if (data_beat && !block_open) begin
      stray_beat = 1'b1;
    end else if (data_beat) begin
      if (received < expected) begin
        data_write = 1'b1;
        received_next = received + 9'd1;
      end else begin
        long_next = 1'b1;
      end

      if (in_last) begin
        block_end = 1'b1;
        block_short = received + 9'd1 < expected;
        block_long = long_next;
        pad_next = pad_next + 10'(expected - received_next);
        open_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      expected <= 9'd0;
      received <= 9'd0;
      long_seen <= 1'b0;
      pad_remaining <= 10'd0;
      end_pending <= 1'b0;
    end else begin
      block_open <= open_next;
      expected <= expected_next;
      received <= received_next;
      long_seen <= long_next;
      pad_remaining <= pad_next;
      end_pending <= pending_next;
    end
  end

  // Data buffer
  logic [DEPTH-1:0][63:0] buffer;
  logic [63:0] write_word;
  logic [4:0]  write_pointer;
  logic [4:0]  count_next;
  logic [4:0]  head_sum;

  assign pad_write = pad_remaining != 10'd0 && !data_write && buffer_count < 5'(DEPTH);
  assign write_word = data_write ? in_data : 64'd0;

  // Clock each entry only when it is written
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [63:0] word;

    assign entry_write = (data_write || pad_write) && write_pointer == 5'(k);

    itx_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign buffer[k] = word;
  end

  assign count_next = buffer_count + 5'(data_write || pad_write) - (buffer_pop ? 5'(buffer_pop_count) : 5'd0);
  assign head_sum = buffer_head + 5'(buffer_pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      buffer_head <= 5'd0;
      buffer_count <= 5'd0;
    end else begin
      if (data_write || pad_write) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      end

      if (buffer_pop) begin
        buffer_head <= (head_sum >= 5'(DEPTH)) ? head_sum - 5'(DEPTH) : head_sum;
      end

      buffer_count <= count_next;
    end
  end

  // Read one beat for the array
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= buffer[read_slot];
    end
  end

  // Ready for the next cycle. Drop it for one cycle after a header, so the
  // header is decoded before its first data beat, and while padding. Pops in
  // this cycle are not counted, to keep the issue logic off the path to the
  // port register.
  logic space_next;
  logic pad_continues;
  logic pad_starts;

  assign space_next = 6'(buffer_count) + 6'(data_write || pad_write) + 6'(accepted) < 6'(DEPTH);
  assign pad_continues = pad_remaining > 10'd1 || (pad_remaining == 10'd1 && !pad_write);
  assign pad_starts = (header_valid && ((block_open && received < expected) || in_last))
                      || (data_beat && block_open && in_last && received + 9'd1 < expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= !(accepted && coef_first) && !pad_continues && !pad_starts && space_next && context_ready;
    end
  end

endmodule
