// Memory derivative's bank half against release 4.0's

// Abstract 128x64 SRAM of release 4.0's half
// Only the word at watch_address is stored. A read of any other address
// returns other_word, which the proof top leaves free in every cycle. For any
// run of the full macro there is a run of this one with the same watched word
// and the same read data. The watched address is a free constant, so what the
// proof shows for the watched word holds for every word of the macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [6:0]  watch_address;
  logic [63:0] watch_word;
  logic [63:0] other_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == watch_address) begin
          watch_word <= wd_in;
        end
      end else begin
        rd_out <= (addr_in == watch_address) ? watch_word : other_word;
      end
    end
  end

endmodule

// Abstract 256x32 SRAM of the derivative's half, watched in the same way
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [7:0]  watch_address;
  logic [31:0] watch_word;
  logic [31:0] other_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == watch_address) begin
          watch_word <= wd_in;
        end
      end else begin
        rd_out <= (addr_in == watch_address) ? watch_word : other_word;
      end
    end
  end

endmodule

// Integrated clock gate of the kit
// The enable is latched while the clock is low, as in the cell. The job runs
// with multiclock on and a free clock, so both halves see the gated clock
// exactly as the cell makes it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module bank_m256_proof (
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

  input  logic [3:0][63:0] release_other_word,
  input  logic [3:0][31:0] derivative_other_word,

  input  logic [4:0]  watch_column,
  input  logic [5:0]  watch_row
);

  // Both halves on the same inputs
  logic [63:0] release_row_data;
  logic [63:0] derivative_row_data;

  rel40_itx_bank u_release (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_row(read_row),
    .write_valid(write_valid),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data),
    .row_data(release_row_data)
  );

  itx_bank u_derivative (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_row(read_row),
    .write_valid(write_valid),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data),
    .row_data(derivative_row_data)
  );

  // Never read and write a half in one cycle
  // The sequencer's pass order keeps them apart, and both halves assert it in
  // simulation. It is the only rule the proof takes from the sequencer and the
  // transpose write: any address, row, macro field and data may come.
  always_comb assume (!(read_valid && write_valid));

  // Place the watched intermediate in both halves
  // The job turns watch_column and watch_row into constants that the solver
  // chooses, so every intermediate of every row read is covered by some
  // choice. Release 4.0 keeps rows 4r to 4r+3 of column x in macro x mod 4 at
  // address 16 (x / 4) + r, and the derivative keeps rows 2p and 2p+1 in macro
  // (x + p) mod 4 at address 32 (x / 4) + p.
  logic [4:0] watch_pair;
  logic [6:0] release_address;
  logic [1:0] release_macro;
  logic [7:0] derivative_address;
  logic [1:0] derivative_macro;

  assign watch_pair = watch_row[5:1];
  assign release_address = {watch_column[4:2], watch_row[5:2]};
  assign release_macro = watch_column[1:0];
  assign derivative_address = {watch_column[4:2], watch_pair};
  assign derivative_macro = watch_column[1:0] + watch_pair[1:0];

  for (genvar m = 0; m < 4; m++) begin : g_watch
    assign u_release.g_macro[m].u_sram.u_macro.watch_address = release_address;
    assign u_release.g_macro[m].u_sram.u_macro.other_word = release_other_word[m];
    assign u_derivative.g_macro[m].u_sram.u_macro.watch_address = derivative_address;
    assign u_derivative.g_macro[m].u_sram.u_macro.other_word = derivative_other_word[m];
  end

  // Record the quad writes of the watched intermediate on release 4.0's ports
  // A write in scan shift reaches no macro, and a never-written word holds
  // the macro's power-up contents in either half, so only the value of the
  // last functional write is compared.
  logic        watch_written = 1'b0;
  logic [15:0] watch_value;
  logic        watch_write;

  assign watch_write = write_valid && !scan_en && write_macro == release_macro
                       && write_address == release_address;

  always_ff @(posedge clk) begin
    if (watch_write) begin
      watch_written <= 1'b1;
      watch_value <= write_data[16 * watch_row[1:0] +: 16];
    end
  end

  // Mark the cycle after a functional read of the watched row
  logic watch_read = 1'b0;

  always_ff @(posedge clk) begin
    watch_read <= read_valid && !scan_en && watch_written
                  && read_address == release_address && read_row == watch_row[1:0];
  end

  // Compare the watched column of both row reads with the written value
  logic [15:0] release_lane;
  logic [15:0] derivative_lane;

  assign release_lane = release_row_data[16 * watch_column[1:0] +: 16];
  assign derivative_lane = derivative_row_data[16 * watch_column[1:0] +: 16];

  always_comb begin
    if (watch_read) begin
      assert (derivative_lane == release_lane);
      assert (release_lane == watch_value);
    end
  end

`ifdef COVER_READ
  always_comb cover (watch_read && watch_column[1:0] == 2'd2 && watch_row == 6'd37 && watch_value != 16'd0);
`endif

  // Keep the watched words equal to the written value
  // These are the induction's invariants: with them every later read is
  // decided by the step that makes it.
  logic [63:0] release_words [4];
  logic [31:0] derivative_words [4];
  logic [63:0] release_word;
  logic [31:0] derivative_word;

  for (genvar m = 0; m < 4; m++) begin : g_words
    assign release_words[m] = u_release.g_macro[m].u_sram.u_macro.watch_word;
    assign derivative_words[m] = u_derivative.g_macro[m].u_sram.u_macro.watch_word;
  end

  assign release_word = release_words[release_macro];
  assign derivative_word = derivative_words[derivative_macro];

  always_comb begin
    if (watch_written) begin
      assert (release_word[16 * watch_row[1:0] +: 16] == watch_value);
      assert (derivative_word[16 * watch_row[0] +: 16] == watch_value);
    end
  end

  // Check that a quad write reaches exactly its two macros
  // The quad holds row pairs 2r and 2r+1 of column x, which the map places in
  // two different macros. Each of them must take exactly its own pair at its
  // own address, and no other macro of the half may be enabled.
  logic [4:0] write_column;
  logic [4:0] low_pair;
  logic [4:0] high_pair;
  logic [1:0] low_macro;
  logic [1:0] high_macro;
  logic [3:0] chip_enable;
  logic [3:0] write_enable;
  logic [7:0] macro_address [4];
  logic [31:0] macro_write_data [4];

  assign write_column = {write_address[6:4], write_macro};
  assign low_pair = {write_address[3:0], 1'b0};
  assign high_pair = {write_address[3:0], 1'b1};
  assign low_macro = write_column[1:0] + low_pair[1:0];
  assign high_macro = write_column[1:0] + high_pair[1:0];

  for (genvar m = 0; m < 4; m++) begin : g_pins
    assign chip_enable[m] = u_derivative.g_macro[m].u_sram.u_macro.ce_in;
    assign write_enable[m] = u_derivative.g_macro[m].u_sram.u_macro.we_in;
    assign macro_address[m] = u_derivative.g_macro[m].u_sram.u_macro.addr_in;
    assign macro_write_data[m] = u_derivative.g_macro[m].u_sram.u_macro.wd_in;
  end

  always_comb begin
    assert (low_macro != high_macro);

    for (int m = 0; m < 4; m++) begin
      if (scan_en) begin
        assert (!chip_enable[m]);
      end else if (write_valid && low_macro == 2'(m)) begin
        assert (chip_enable[m] && write_enable[m]);
        assert (macro_address[m] == {write_column[4:2], low_pair});
        assert (macro_write_data[m] == write_data[31:0]);
      end else if (write_valid && high_macro == 2'(m)) begin
        assert (chip_enable[m] && write_enable[m]);
        assert (macro_address[m] == {write_column[4:2], high_pair});
        assert (macro_write_data[m] == write_data[63:32]);
      end else if (write_valid) begin
        assert (!chip_enable[m]);
      end else begin
        assert (!(chip_enable[m] && write_enable[m]));
      end
    end
  end

endmodule
