// Glitch-free clk_core switch between clk_pll, clk_ref and scan_clk.
module clock_switch (
  input  logic clk_pll,
  input  logic clk_ref,
  input  logic scan_clk,
  input  logic clk_rst_n,
  input  logic test_mode,
  input  logic clk_sel,
  input  logic switch_allow,
  output logic select_pending,
  output logic switching,
  output logic clk_sel_ack,
  output logic clk_core
);

  logic select_sync;
  logic request;
  logic pll_request;
  logic pll_sees_ref;     // clk_ref enable seen in clk_pll
  logic pll_enable;
  logic ref_request;
  logic ref_sees_pll;     // clk_pll enable seen in clk_ref
  logic ref_enable;
  logic pll_gate;
  logic ref_gate;
  logic pll_gated;
  logic ref_gated;
  logic scan_gated;
  logic pll_gated_n;
  logic ref_gated_n;
  logic scan_gated_n;

  // REQUEST AND ACKNOWLEDGE IN CLK_CORE
  sync_2ff u_select_sync (
    .clk      (clk_core),
    .clear_n  (clk_rst_n),
    .data_in  (clk_sel),
    .data_out (select_sync)
  );

  always_ff @(posedge clk_core or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request <= 1'b0;
    end else if (switch_allow) begin
      request <= select_sync;
    end
  end

  sync_2ff u_ack_sync (
    .clk      (clk_core),
    .clear_n  (clk_rst_n),
    .data_in  (pll_enable),
    .data_out (clk_sel_ack)
  );

  assign select_pending = select_sync ^ request;
  assign switching = request ^ clk_sel_ack;

  // CLK_PLL SIDE
  // Every flop of the switch is cleared asynchronously by clk_rst_n, because
  // clk_pll may be stopped during and after that reset.
  sync_2ff u_pll_request_sync (
    .clk      (clk_pll),
    .clear_n  (clk_rst_n),
    .data_in  (request),
    .data_out (pll_request)
  );

  // The other side counts as enabled until its enable has been seen low, so a
  // side leaves reset only through this synchronizer.
  sync_2ff #(.RESET_VALUE(1'b1)) u_pll_other_sync (
    .clk      (clk_pll),
    .clear_n  (clk_rst_n),
    .data_in  (ref_enable),
    .data_out (pll_sees_ref)
  );

  always_ff @(posedge clk_pll or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pll_enable <= 1'b0;
    end else begin
      pll_enable <= pll_request & ~pll_sees_ref;
    end
  end

  // CLK_REF SIDE
  sync_2ff u_ref_request_sync (
    .clk      (clk_ref),
    .clear_n  (clk_rst_n),
    .data_in  (request),
    .data_out (ref_request)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_ref_other_sync (
    .clk      (clk_ref),
    .clear_n  (clk_rst_n),
    .data_in  (pll_enable),
    .data_out (ref_sees_pll)
  );

  always_ff @(posedge clk_ref or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ref_enable <= 1'b0;
    end else begin
      ref_enable <= ~ref_request & ~ref_sees_pll;
    end
  end

  // SOURCE GATES
  assign pll_gate = pll_enable & ~test_mode;
  assign ref_gate = ref_enable & ~test_mode;

  sky130_fd_sc_hd__dlclkp_4 u_gate_pll (
    .CLK  (clk_pll),
    .GATE (pll_gate),
    .GCLK (pll_gated)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_ref (
    .CLK  (clk_ref),
    .GATE (ref_gate),
    .GCLK (ref_gated)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_scan (
    .CLK  (scan_clk),
    .GATE (test_mode),
    .GCLK (scan_gated)
  );

  // BALANCED OR
  sky130_fd_sc_hd__clkinv_4 u_inv_pll (
    .A (pll_gated),
    .Y (pll_gated_n)
  );

  sky130_fd_sc_hd__clkinv_4 u_inv_ref (
    .A (ref_gated),
    .Y (ref_gated_n)
  );

  sky130_fd_sc_hd__clkinv_4 u_inv_scan (
    .A (scan_gated),
    .Y (scan_gated_n)
  );

  sky130_fd_sc_hd__nand3_4 u_core_nand (
    .A (pll_gated_n),
    .B (ref_gated_n),
    .C (scan_gated_n),
    .Y (clk_core)
  );

endmodule
