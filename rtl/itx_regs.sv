// Register file

module itx_regs #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        core_req_valid,
  input  logic        core_req_write,
  input  logic [9:0]  core_req_index,
  input  logic [31:0] core_req_wdata,
  output logic        core_rsp_error,
  output logic [31:0] core_rsp_rdata,

  input  logic        ev_header,
  input  logic        ev_block_done,
  input  logic        ev_array_busy,
  input  logic        ev_array_stall,
  input  logic        ev_err_header,
  input  logic        ev_err_short,
  input  logic        ev_err_long,
  input  logic        ev_stray_beat,
  input  logic [2:0]  header_log2_width,
  input  logic [2:0]  header_log2_height,
  input  logic        status_busy,
  input  logic        status_open,

  output logic        ctrl_bit_depth,
  output logic        irq_core
);

  localparam logic [31:0] IDENTITY = 32'h4954_0300 | 32'(LANES);

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd3;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'd4;
  localparam logic [9:0] INDEX_BLOCKS_IN = 10'd5;
  localparam logic [9:0] INDEX_BLOCKS_OUT = 10'd6;
  localparam logic [9:0] INDEX_ARRAY_BUSY = 10'd7;
  localparam logic [9:0] INDEX_ARRAY_STALL = 10'd8;
  localparam logic [9:0] INDEX_ERR_BLOCK = 10'd9;

  logic        done_on_idle;
  logic        done_on_idle_delayed;
  logic        busy_previous;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic [31:0] array_busy_cycles;
  logic [31:0] array_stall_cycles;
  logic        err_valid;
  logic [2:0]  err_kinds;
  logic [2:0]  err_log2_width;
  logic [2:0]  err_log2_height;
  logic [15:0] err_number;

  // Decode the access
  logic index_valid;
  logic write;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;
  logic idle;
  logic block_done_event;

  assign index_valid = core_req_index <= INDEX_ERR_BLOCK;
  assign write = core_req_valid && core_req_write && index_valid;

  // Select the BLOCK_DONE event
  // The idle term comes a cycle after ev_block_done, so it takes the mode bit
  // of a cycle earlier. A CTRL write around a block's end then neither loses
  // nor doubles the event.
  assign idle = busy_previous && !status_busy;
  assign block_done_event = (done_on_idle_delayed && idle) || (!done_on_idle && ev_block_done);

  assign irq_events = {ev_err_long || ev_stray_beat, ev_err_short, ev_err_header, block_done_event};
  assign irq_clear = (write && core_req_index == INDEX_IRQ_STATUS) ? core_req_wdata[3:0] : 4'd0;

  // Update control and interrupt registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ctrl_bit_depth <= 1'b0;
      done_on_idle <= 1'b0;
      irq_enable <= 4'd0;
      irq_status <= 4'd0;
      irq_core <= 1'b0;
    end else begin
      if (write && core_req_index == INDEX_CTRL) begin
        ctrl_bit_depth <= core_req_wdata[0];
        done_on_idle <= core_req_wdata[1];
      end

      if (write && core_req_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= core_req_wdata[3:0];
      end

      // A new event wins over a clear of the same bit.
      irq_status <= (irq_status & ~irq_clear) | irq_events;

      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Delay the mode bit and the busy flag
  // Both follow their inputs during reset, which are low by then.
  always_ff @(posedge clk_core) begin
    done_on_idle_delayed <= done_on_idle;
    busy_previous <= status_busy;
  end

  // Copy the core reset for the gated registers
  // A gate's enable must not come from a port, so the gated registers clear
  // from this copy, in their enables and their loads. They leave reset a
  // cycle after the port, in which the same reset still holds every source
  // of their loads low.
  logic reset_delayed;

  always_ff @(posedge clk_core) begin
    reset_delayed <= !rst_core_n;
  end

  // Gate the counters
  // The write decode reads the request fields, held on the fabric clock, so
  // it stays in the load select and the gates open on every access.
  logic blocks_in_enable;
  logic blocks_out_enable;
  logic array_stall_enable;
  logic blocks_in_clk;
  logic blocks_out_clk;
  logic array_stall_clk;

  assign blocks_in_enable = reset_delayed || core_req_valid || ev_header;
  assign blocks_out_enable = reset_delayed || core_req_valid || ev_block_done;
  assign array_stall_enable = reset_delayed || core_req_valid || ev_array_stall;

  itx_clock_gate u_blocks_in_gate (
    .clk(clk_core),
    .enable(blocks_in_enable),
    .scan_en(scan_en),
    .gated_clk(blocks_in_clk)
  );

  itx_clock_gate u_blocks_out_gate (
    .clk(clk_core),
    .enable(blocks_out_enable),
    .scan_en(scan_en),
    .gated_clk(blocks_out_clk)
  );

  itx_clock_gate u_array_stall_gate (
    .clk(clk_core),
    .enable(array_stall_enable),
    .scan_en(scan_en),
    .gated_clk(array_stall_clk)
  );

  // Count events
  // A write clears a counter and wins over a count in the same cycle.
  always_ff @(posedge blocks_in_clk) begin
    if (reset_delayed) begin
      blocks_in <= 32'd0;
    end else begin
      if (write && core_req_index == INDEX_BLOCKS_IN) begin
        blocks_in <= 32'd0;
      end else if (ev_header) begin
        blocks_in <= blocks_in + 32'd1;
      end
    end
  end

  always_ff @(posedge blocks_out_clk) begin
    if (reset_delayed) begin
      blocks_out <= 32'd0;
    end else begin
      if (write && core_req_index == INDEX_BLOCKS_OUT) begin
        blocks_out <= 32'd0;
      end else if (ev_block_done) begin
        blocks_out <= blocks_out + 32'd1;
      end
    end
  end

  always_ff @(posedge array_stall_clk) begin
    if (reset_delayed) begin
      array_stall_cycles <= 32'd0;
    end else begin
      if (write && core_req_index == INDEX_ARRAY_STALL) begin
        array_stall_cycles <= 32'd0;
      end else if (ev_array_stall) begin
        array_stall_cycles <= array_stall_cycles + 32'd1;
      end
    end
  end

  // The array is busy in most cycles, so this counter stays ungated.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      array_busy_cycles <= 32'd0;
    end else begin
      if (write && core_req_index == INDEX_ARRAY_BUSY) begin
        array_busy_cycles <= 32'd0;
      end else if (ev_array_busy) begin
        array_busy_cycles <= array_busy_cycles + 32'd1;
      end
    end
  end

  // Gate the error capture and the open block size
  logic [2:0] open_log2_width;
  logic [2:0] open_log2_height;
  logic       header_in_block;
  logic       error_raised;
  logic       capture_enable;
  logic       capture_clk;

  assign error_raised = ev_err_header || ev_err_short || ev_err_long;
  assign capture_enable = reset_delayed || core_req_valid || ev_header || error_raised;

  itx_clock_gate u_capture_gate (
    .clk(clk_core),
    .enable(capture_enable),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  // Hold the size of the open block
  // The header of the next block can arrive in the cycle that ends this one.
  always_ff @(posedge capture_clk) begin
    if (reset_delayed) begin
      open_log2_width <= 3'd0;
      open_log2_height <= 3'd0;
    end else if (ev_header) begin
      open_log2_width <= header_log2_width;
      open_log2_height <= header_log2_height;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      header_in_block <= 1'b0;
    end else begin
      header_in_block <= ev_header && status_open;
    end
  end

  // Find the block of the first error in a cycle
  // A header with coef_last that arrives inside a block ends its own block
  // one cycle later. That cycle shows as a header inside a block followed by
  // no open block, and its end error belongs to the held block. An end error
  // in the cycle of a header belongs to the header's own block only when no
  // earlier block ends then.
  logic end_error;
  logic end_pending;
  logic header_block;
  logic err_clear;
  logic err_capture;

  assign end_error = ev_err_short || ev_err_long;
  assign end_pending = header_in_block && !status_open;
  assign header_block = ev_header && !(end_error && (status_open || end_pending));
  assign err_clear = write && core_req_index == INDEX_ERR_BLOCK;
  assign err_capture = error_raised && (!err_valid || err_clear);

  // Capture the first error
  // A new error wins over a clear in the same cycle.
  always_ff @(posedge capture_clk) begin
    if (reset_delayed) begin
      err_valid <= 1'b0;
      err_kinds <= 3'd0;
      err_log2_width <= 3'd0;
      err_log2_height <= 3'd0;
      err_number <= 16'd0;
    end else if (err_capture) begin
      err_valid <= 1'b1;
      err_kinds <= {ev_err_long, ev_err_short, ev_err_header};
      err_log2_width <= header_block ? header_log2_width : open_log2_width;
      err_log2_height <= header_block ? header_log2_height : open_log2_height;
      err_number <= header_block ? blocks_in[15:0] + 16'd1 : blocks_in[15:0];
    end else if (err_clear) begin
      err_valid <= 1'b0;
      err_kinds <= 3'd0;
      err_log2_width <= 3'd0;
      err_log2_height <= 3'd0;
      err_number <= 16'd0;
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (core_req_index)
      INDEX_ID: read_value = IDENTITY;
      INDEX_CTRL: read_value = {30'd0, done_on_idle, ctrl_bit_depth};
      INDEX_STATUS: read_value = {30'd0, status_open, status_busy};
      INDEX_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
      INDEX_BLOCKS_IN: read_value = blocks_in;
      INDEX_BLOCKS_OUT: read_value = blocks_out;
      INDEX_ARRAY_BUSY: read_value = array_busy_cycles;
      INDEX_ARRAY_STALL: read_value = array_stall_cycles;
      INDEX_ERR_BLOCK: read_value = {err_number, 5'd0, err_log2_height, 1'b0, err_log2_width, err_kinds, err_valid};
      default: read_value = 32'd0;
    endcase
  end

  // Register the response
  // The response is only read in the cycle after a request, so it needs no reset.
  logic response_clk;

  itx_clock_gate u_response_gate (
    .clk(clk_core),
    .enable(core_req_valid),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_rsp_error <= !index_valid;
    core_rsp_rdata <= read_value;
  end

  // Ignore upper write bits
  logic unused_wdata;

  assign unused_wdata = ^core_req_wdata[31:4];

  // Check where requests meet
  // A write of 1 to IRQ_STATUS leaves a bit set that a new event sets in the
  // same cycle, a counter reads 0 after every write, and a counter read
  // returns all 32 bits of the request cycle.
  assert_event_wins: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    |(irq_clear & irq_events) |=> (irq_status & $past(irq_clear & irq_events)) == $past(irq_clear & irq_events));

  assert_blocks_in_clear: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_BLOCKS_IN |=> blocks_in == 32'd0);
  assert_blocks_out_clear: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_BLOCKS_OUT |=> blocks_out == 32'd0);
  assert_array_busy_clear: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_ARRAY_BUSY |=> array_busy_cycles == 32'd0);
  assert_array_stall_clear: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_ARRAY_STALL |=> array_stall_cycles == 32'd0);

  assert_blocks_in_read: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_BLOCKS_IN |=> core_rsp_rdata == $past(blocks_in));
  assert_blocks_out_read: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_BLOCKS_OUT |=> core_rsp_rdata == $past(blocks_out));
  assert_array_busy_read: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_ARRAY_BUSY |=>
    core_rsp_rdata == $past(array_busy_cycles));
  assert_array_stall_read: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_ARRAY_STALL |=>
    core_rsp_rdata == $past(array_stall_cycles));

  // Check the first-error capture where requests meet
  // A write in the cycle of a new error leaves that error captured, errors
  // of one cycle are captured together with the earlier block's number, a
  // later error leaves the capture alone, a beat outside any block sets
  // ERR_LONG in IRQ_STATUS only, and the core reset clears the capture.
  assert_err_write_loses: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    err_clear && error_raised |=> err_valid && err_kinds == $past({ev_err_long, ev_err_short, ev_err_header}));
  assert_err_two_errors: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    err_capture && ev_err_header && end_error && status_open |=>
    err_kinds[0] && err_kinds[2:1] != 2'd0 && err_number == $past(blocks_in[15:0]));
  assert_err_kept: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    err_valid && !err_clear |=>
    err_valid && {err_kinds, err_log2_width, err_log2_height, err_number} ==
    $past({err_kinds, err_log2_width, err_log2_height, err_number}));
  assert_err_stray_beat: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    ev_stray_beat && !error_raised && !err_clear |=> irq_status[3] &&
    {err_valid, err_kinds, err_log2_width, err_log2_height, err_number} ==
    $past({err_valid, err_kinds, err_log2_width, err_log2_height, err_number}));
  assert_err_reset: assert property (@(posedge clk_core)
    !rst_core_n && reset_delayed |=>
    !err_valid && {err_kinds, err_log2_width, err_log2_height, err_number} == 25'd0);

  // Check that nothing loads a gated register in the cycle after a reset
  // These registers leave reset a cycle after the port, so an access or an
  // event in that cycle would be lost.
  assert_quiet_after_reset: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    reset_delayed |-> !(core_req_valid || ev_header || ev_block_done || ev_array_stall || error_raised));

  // Cover each meeting
  cover_block_done_clear: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    irq_clear[0] && ev_block_done);
  cover_err_header_clear: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    irq_clear[1] && ev_err_header);
  cover_err_short_clear: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    irq_clear[2] && ev_err_short);
  cover_err_long_clear: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    irq_clear[3] && ev_err_long);

  cover_blocks_in_write: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_BLOCKS_IN && ev_header);
  cover_blocks_out_write: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_BLOCKS_OUT && ev_block_done);
  cover_array_busy_write: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_ARRAY_BUSY && ev_array_busy);
  cover_array_stall_write: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_ARRAY_STALL && ev_array_stall);

  cover_blocks_in_read: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_BLOCKS_IN && ev_header);
  cover_blocks_out_read: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_BLOCKS_OUT && ev_block_done);
  cover_array_busy_read: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_ARRAY_BUSY && ev_array_busy);
  cover_array_stall_read: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    core_req_valid && !core_req_write && core_req_index == INDEX_ARRAY_STALL && ev_array_stall);

  cover_err_write_error: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    err_clear && error_raised);
  cover_err_two_errors: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    err_capture && ev_err_header && end_error);
  cover_err_while_valid: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    err_valid && error_raised && !err_clear);
  cover_err_stray_beat: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    ev_stray_beat && !err_clear);
  cover_err_reset: cover property (@(posedge clk_core)
    !rst_core_n && err_valid);

  cover_idle_event: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    done_on_idle_delayed && idle);
  cover_mode_set_at_end: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_CTRL && core_req_wdata[1] && !done_on_idle && ev_block_done);
  cover_mode_clear_at_end: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    write && core_req_index == INDEX_CTRL && !core_req_wdata[1] && done_on_idle && ev_block_done);
  cover_busy_after_end: cover property (@(posedge clk_core) disable iff (!rst_core_n)
    done_on_idle_delayed && $past(ev_block_done) && status_busy);

endmodule
