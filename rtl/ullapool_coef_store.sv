// Coefficient store of 32 slots in two SRAMs, read by the IDFT and written by the unpacker.
module ullapool_coef_store (
  input  logic        clk,
  input  logic        scan_en,

  // UNPACKER WRITE
  input  logic        cs_write_valid,
  input  logic [8:0]  cs_write_address,   // {slot, word}
  input  logic [63:0] cs_write_data,
  output logic        cs_write_ready,

  // IDFT READ
  input  logic        cs_read_enable,
  input  logic [8:0]  cs_read_address,
  output logic [63:0] cs_read_data
);

  logic [63:0] bank_data [2];
  logic        read_bank;

  // The IDFT always wins its SRAM, and a write to the other one goes ahead
  assign cs_write_ready = !(cs_read_enable && cs_read_address[8] == cs_write_address[8]);

  // SRAMS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = cs_read_enable && cs_read_address[8] == 1'(b);
    assign bank_write = cs_write_valid && cs_write_address[8] == 1'(b) && !bank_read;

    ullapool_sram_256x64 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (bank_read || bank_write),
      .write     (bank_write),
      .address   (bank_read ? cs_read_address[7:0] : cs_write_address[7:0]),
      .write_data(cs_write_data),
      .read_data (bank_data[b])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (cs_read_enable)
      read_bank <= cs_read_address[8];
  end

  assign cs_read_data = bank_data[read_bank];

endmodule
