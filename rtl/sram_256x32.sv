// Cluster-state memory with one write port and one read port.
module sram_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic write_select_n;
  logic read_select_n;

  assign write_select_n = !write_enable;
  assign read_select_n = !read_enable;

  // Port 0 only writes, so its read data output stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
