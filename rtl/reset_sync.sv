// Core reset synchronizer in clk_core.
module reset_sync (
  input  logic clk,
  input  logic core_rst_n,
  input  logic clk_rst_n,
  output logic reset_n,
  output logic rst
);

  logic clear_n;

  assign clear_n = core_rst_n & clk_rst_n;

  sync_2ff u_release_sync (
    .clk      (clk),
    .clear_n  (clear_n),
    .data_in  (1'b1),
    .data_out (reset_n)
  );

  assign rst = ~reset_n;

endmodule
