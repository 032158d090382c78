// Factor store of the matrix array, shared by the Gram write-back, the LDL and the substitution.
module ullapool_factor_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ldl_active,

  input  logic        array_read_enable,
  input  logic [5:0]  array_read_address,
  input  logic        array_write_enable,
  input  logic [5:0]  array_write_address,
  input  logic [63:0] array_write_data,

  input  logic        ldl_read_enable,
  input  logic [5:0]  ldl_read_address,
  input  logic        ldl_write_enable,
  input  logic [5:0]  ldl_write_address,
  input  logic [63:0] ldl_write_data,

  output logic [63:0] read_data
);

  // WORD LAYOUT
  // Address i*8+j, I in [31:0] and Q in [63:32] of 32 bits each.
  //   i > j  A_ij from the Gram phase, then L_ij sign-extended from 16 bits
  //   i < j  E_ji, with E_j0 left in place as A_j0
  //   i = j  A_ii, then the reciprocal: r in [14:0], n in [20:16], other bits zero

  // PORT SELECT
  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  assign read_enable   = ldl_active ? ldl_read_enable : array_read_enable;
  assign read_address  = ldl_active ? ldl_read_address : array_read_address;
  assign write_enable  = ldl_active ? ldl_write_enable : array_write_enable;
  assign write_address = ldl_active ? ldl_write_address : array_write_address;
  assign write_data    = ldl_active ? ldl_write_data : array_write_data;

  ullapool_regfile_64x64 u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // The two ports are clocked through separate gates, so a read never meets a write of its word
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(read_enable && write_enable && read_address == write_address));
  end

endmodule
