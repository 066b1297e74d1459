// Register file

module itx_regs #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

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
  input  logic        status_busy,
  input  logic        status_open,

  output logic        ctrl_bit_depth,
  output logic        irq_core
);

  localparam logic [31:0] IDENTITY = 32'h4954_0100 | 32'(LANES);

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd3;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'd4;
  localparam logic [9:0] INDEX_BLOCKS_IN = 10'd5;
  localparam logic [9:0] INDEX_BLOCKS_OUT = 10'd6;
  localparam logic [9:0] INDEX_ARRAY_BUSY = 10'd7;
  localparam logic [9:0] INDEX_ARRAY_STALL = 10'd8;

  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic [31:0] array_busy_cycles;
  logic [31:0] array_stall_cycles;

  // Decode the access
  logic index_valid;
  logic write;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign index_valid = core_req_index <= INDEX_ARRAY_STALL;
  assign write = core_req_valid && core_req_write && index_valid;

  assign irq_events = {ev_err_long, ev_err_short, ev_err_header, ev_block_done};
  assign irq_clear = (write && core_req_index == INDEX_IRQ_STATUS) ? core_req_wdata[3:0] : 4'd0;

  // Update control and interrupt registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ctrl_bit_depth <= 1'b0;
      irq_enable <= 4'd0;
      irq_status <= 4'd0;
      irq_core <= 1'b0;
    end else begin
      if (write && core_req_index == INDEX_CTRL) begin
        ctrl_bit_depth <= core_req_wdata[0];
      end

      if (write && core_req_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= core_req_wdata[3:0];
      end

      // A new event wins over a clear of the same bit.
      irq_status <= (irq_status & ~irq_clear) | irq_events;

      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Count events
  // A write clears a counter and wins over a count in the same cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      blocks_in <= 32'd0;
      blocks_out <= 32'd0;
      array_busy_cycles <= 32'd0;
      array_stall_cycles <= 32'd0;
    end else begin
      if (write && core_req_index == INDEX_BLOCKS_IN) begin
        blocks_in <= 32'd0;
      end else if (ev_header) begin
        blocks_in <= blocks_in + 32'd1;
      end

      if (write && core_req_index == INDEX_BLOCKS_OUT) begin
        blocks_out <= 32'd0;
      end else if (ev_block_done) begin
        blocks_out <= blocks_out + 32'd1;
      end

      if (write && core_req_index == INDEX_ARRAY_BUSY) begin
        array_busy_cycles <= 32'd0;
      end else if (ev_array_busy) begin
        array_busy_cycles <= array_busy_cycles + 32'd1;
      end

      if (write && core_req_index == INDEX_ARRAY_STALL) begin
        array_stall_cycles <= 32'd0;
      end else if (ev_array_stall) begin
        array_stall_cycles <= array_stall_cycles + 32'd1;
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (core_req_index)
      INDEX_ID: read_value = IDENTITY;
      INDEX_CTRL: read_value = {31'd0, ctrl_bit_depth};
      INDEX_STATUS: read_value = {30'd0, status_open, status_busy};
      INDEX_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
      INDEX_BLOCKS_IN: read_value = blocks_in;
      INDEX_BLOCKS_OUT: read_value = blocks_out;
      INDEX_ARRAY_BUSY: read_value = array_busy_cycles;
      INDEX_ARRAY_STALL: read_value = array_stall_cycles;
      default: read_value = 32'd0;
    endcase
  end

  // Register the response
  // The response is only read in the cycle after a request, so it needs no reset.
  always_ff @(posedge clk_core) begin
    if (core_req_valid) begin
      core_rsp_error <= !index_valid;
      core_rsp_rdata <= read_value;
    end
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

endmodule
