// Transpose bank half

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
  logic [1:0]  row_select;
  logic [3:0]  chip_enable;
  logic [3:0]  write_enable;
  logic [6:0]  address;
  logic [63:0] read_data [4];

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

  // Macro controls
  assign address = write_valid ? write_address : read_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = write_valid && write_macro == 2'(m);
      chip_enable[m] = !scan_en && (read_valid || write_enable[m]);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    itx_sram_128x64 u_sram (
      .clk(gated_clk),
      .chip_enable(chip_enable[m]),
      .write_enable(write_enable[m]),
      .address(address),
      .write_data(write_data),
      .read_data(read_data[m])
    );
  end

  // Select one row of the tile next to the macros
  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      row_select <= read_row;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row_data[16 * m +: 16] = read_data[m][16 * row_select +: 16];
    end
  end

endmodule
