// ==========================================================================
// fbwc_slice_storage.v : write stage, tile and mask macros
// ==========================================================================
module fbwc_slice_storage #(
  parameter ENTRIES    = 32,
  parameter ENTRY_BITS = 5
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  load,
  input  wire [ENTRY_BITS-1:0] load_entry,
  input  wire [ENTRIES-1:0]    load_target,
  input  wire [1:0]            load_column,
  input  wire                  load_evicting,
  input  wire [1:0]            load_row,
  input  wire [127:0]          load_data,
  input  wire [15:0]           load_byte_mask,
  output wire                  stall,
  output reg                   write_valid,
  input  wire                  install,
  input  wire [ENTRIES-1:0]    install_entry,
  input  wire [ENTRIES-1:0]    victim,
  output reg  [3:0]            victim_fresh,
  input  wire                  read_enable,
  input  wire [ENTRY_BITS-1:0] read_entry,
  input  wire [1:0]            read_column,
  input  wire [3:0]            read_pending,
  output reg  [511:0]          read_data,
  output reg  [63:0]           read_mask
);

  localparam WORDS = 4 * ENTRIES;
  localparam BANKS = (WORDS + 127) / 128;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  reg [ENTRY_BITS-1:0] write_entry;
  reg [1:0]            write_column;
  reg [1:0]            write_row;
  reg [127:0]          write_data;
  reg [63:0]           write_pair_mask;
  reg                  write_evicting;
  reg [3:0]            write_column_select;
  reg [ENTRIES-1:0]    write_target;

  // A write to the entry under eviction waits until its word has been read.
  // The stall and the fresh flags use their own one-hot copies of the entry
  // and column, because write_entry and write_column drive the address pins
  // of every macro.
  assign stall = write_valid & write_evicting & (|(read_pending & write_column_select));

  wire fire = write_valid & ~stall;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (!stall) begin
      write_valid <= load;
    end
  end

  wire write_clk;

  fbwc_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk) begin
    write_entry         <= load_entry;
    write_column        <= load_column;
    write_row           <= load_row;
    write_data          <= load_data;
    write_pair_mask     <= {load_byte_mask & {16{load_row == 2'd3}},
                            load_byte_mask & {16{load_row == 2'd2}},
                            load_byte_mask & {16{load_row == 2'd1}},
                            load_byte_mask & {16{load_row == 2'd0}}};
    write_evicting      <= load_evicting;
    write_column_select <= 4'b0001 << load_column;
    write_target        <= load_target;
  end

  // --------------------------------------------------------------------------
  // Fresh mask words
  // --------------------------------------------------------------------------

  // A fresh word still holds the mask of an earlier tile. Its first write
  // stores all 64 bits, and an eviction reads it as zero.
  reg  [WORDS-1:0] fresh;
  reg  [WORDS-1:0] fresh_clear;
  reg  [WORDS-1:0] fresh_set;
  reg              first;
  integer          word;
  integer          victim_entry;
  integer          write_entry_index;

  always @(*) begin
    for (word = 0; word < WORDS; word = word + 1) begin
      fresh_clear[word] = fire & write_target[word/4] & write_column_select[word%4];
      fresh_set[word]   = install & install_entry[word/4];
    end
  end

  always @(posedge clk) begin
    fresh <= (fresh & ~fresh_clear) | fresh_set;
  end

  always @(*) begin
    first = 1'b0;
    for (write_entry_index = 0; write_entry_index < ENTRIES; write_entry_index = write_entry_index + 1) begin
      first = first | (write_target[write_entry_index] & (|(fresh[write_entry_index*4 +: 4] & write_column_select)));
    end
  end

  // Flags of the victim. The write stage never writes the victim on the
  // edge an eviction starts: a replaced entry is the least recent one while
  // the write stage holds the most recent, and a flush waits for an empty
  // write stage.
  always @(*) begin
    victim_fresh = 4'd0;
    for (victim_entry = 0; victim_entry < ENTRIES; victim_entry = victim_entry + 1) begin
      victim_fresh = victim_fresh | ({4{victim[victim_entry]}} & fresh[victim_entry*4 +: 4]);
    end
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  wire [6:0] write_address = {write_entry[4:0], write_column};
  wire [6:0] read_address  = {read_entry[4:0], read_column};

  wire [BANKS-1:0] write_bank;
  wire [BANKS-1:0] read_bank;

  genvar bank;
  genvar row;
  genvar bit_index;

  generate
    if (BANKS == 1) begin : g_single_bank
      assign write_bank = 1'b1;
      assign read_bank  = 1'b1;
    end else begin : g_bank_select
      for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_number
        localparam [ENTRY_BITS-6:0] NUMBER = bank;
        assign write_bank[bank] = (write_entry[ENTRY_BITS-1:5] == NUMBER);
        assign read_bank[bank]  = (read_entry[ENTRY_BITS-1:5] == NUMBER);
      end
    end
  endgenerate

  // Byte masks to bit masks. The byte mask is kept once per row pair and
  // zero for the pairs not written, which is also the layout of the mask
  // word, so every copy drives the pins of one data macro and 16 bits of
  // the mask macro.
  wire [3:0]   write_row_select = 4'b0001 << write_row;
  wire [511:0] row_mask;

  generate
    for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1) begin : g_mask_bit
      assign row_mask[bit_index] = write_pair_mask[bit_index/8];
    end
  endgenerate

  wire [63:0] mask_write_bits = first ? {64{1'b1}} : write_pair_mask;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  wire [BANKS*512-1:0] bank_data;
  wire [BANKS*64-1:0]  bank_mask;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      for (row = 0; row < 8; row = row + 1) begin : g_row
        fbwc_ram_128x64 u_data (
          .clk     (clk),
          .wr_en   (fire & write_bank[bank] & write_row_select[row/2]),
          .wr_addr (write_address),
          .wr_data (write_data[(row%2)*64 +: 64]),
          .wr_mask (row_mask[row*64 +: 64]),
          .rd_en   (read_enable & read_bank[bank]),
          .rd_addr (read_address),
          .rd_data (bank_data[bank*512+row*64 +: 64])
        );
      end

      fbwc_ram_128x64 u_mask (
        .clk     (clk),
        .wr_en   (fire & write_bank[bank]),
        .wr_addr (write_address),
        .wr_data (write_pair_mask),
        .wr_mask (mask_write_bits),
        .rd_en   (read_enable & read_bank[bank]),
        .rd_addr (read_address),
        .rd_data (bank_mask[bank*64 +: 64])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  reg [BANKS-1:0] read_select;
  integer         select_bank;

  always @(posedge clk) begin
    if (read_enable) begin
      read_select <= read_bank;
    end
  end

  always @(*) begin
    read_data = 512'd0;
    read_mask = 64'd0;
    for (select_bank = 0; select_bank < BANKS; select_bank = select_bank + 1) begin
      read_data = read_data | ({512{read_select[select_bank]}} & bank_data[select_bank*512 +: 512]);
      read_mask = read_mask | ({64{read_select[select_bank]}}  & bank_mask[select_bank*64 +: 64]);
    end
  end

endmodule
