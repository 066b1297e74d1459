// Transpose bank half on 256x32 SRAMs

module itx_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [6:0]  read_address,
  input  logic [1:0]  read_row,

  input  logic        write_valid,
  input  logic [1:0]  write_macro,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  output logic [63:0] row_data
);

  logic        gated_clk;
  logic        bank_busy;
  logic [1:0]  low_macro;
  logic [1:0]  high_macro;
  logic [6:0]  shared_address;
  logic        word_select;
  logic [1:0]  rotation;
  logic [3:0]  chip_enable;
  logic [3:0]  write_enable;
  logic [3:0]  high_pair;
  logic [7:0]  address [4];
  logic [31:0] macro_write_data [4];
  logic [31:0] read_data [4];
  logic [15:0] selected [4];

  // Single-port macros cannot read and write in one cycle
  read_write_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && write_valid));

  // Gate the half while it is neither read nor written
  assign bank_busy = read_valid || write_valid;

  itx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(bank_busy),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Place the two pairs of a quad in adjacent macros
  // Column x and row pair p live in macro (x + p) mod 4. The quad's low pair
  // has p = 2r, and r[0] is the write address's low bit.
  assign low_macro = write_macro + {write_address[0], 1'b0};
  assign high_macro = low_macro + 2'd1;

  // Macro controls
  assign shared_address = write_valid ? write_address : read_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      high_pair[m] = high_macro == 2'(m);
      write_enable[m] = write_valid && (low_macro == 2'(m) || high_pair[m]);
      chip_enable[m] = !scan_en && (read_valid || write_enable[m]);
      address[m] = {shared_address, write_valid ? high_pair[m] : read_row[1]};
      macro_write_data[m] = high_pair[m] ? write_data[63:32] : write_data[31:0];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    itx_sram_256x32 u_sram (
      .clk(gated_clk),
      .chip_enable(chip_enable[m]),
      .write_enable(write_enable[m]),
      .address(address[m]),
      .write_data(macro_write_data[m]),
      .read_data(read_data[m])
    );

    // Select the row's intermediate next to the macro
    assign selected[m] = word_select ? read_data[m][31:16] : read_data[m][15:0];
  end

  // Hold the row and rotation of a read for its data cycle
  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      word_select <= read_row[0];
      rotation <= {read_address[0], read_row[1]};
    end
  end

  // Rotate the four words back into column order
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_data[16 * c +: 16] = selected[rotation + 2'(c)];
    end
  end

endmodule
