`timescale 1ns / 1ps

module reset4state_tb;

  // DESIGN PORTS
  `include "alnilam_cf_dut.svh"

  // CLOCKS
  // With +pll_still the PLL output stays low, as while it is powered down.
  reg pll_still;

  initial begin
    clk_pll = 1'b0;
    #(0.5);
    forever begin
      #(6.0);
      if (!pll_still)
        clk_pll = !clk_pll;
    end
  end

  initial begin
    clk_ref = 1'b0;
    #(0.5);
    forever #(12.5) clk_ref = !clk_ref;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(25.0) scan_clk = !scan_clk;
  end

  // CHECKS
  // scan_out is left out of the control outputs. Once the chains are
  // stitched it shows the last flop of each chain, which in the functional
  // modes is a data register that no reset clears.
  reg checking;
  integer failures;
  integer control_checks;

  task check_controls;
    begin
      control_checks = control_checks + 1;
      if (^{tdc_ready, hist_valid, hist_cluster, hist_time, hist_count, clk_sel_ack, stat_error} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("RESET4STATE unknown at %0t: tdc_ready %b hist_valid %b clk_sel_ack %b stat_error %b hist fields %s, scan_out %b",
                   $realtime, tdc_ready, hist_valid, clk_sel_ack, stat_error,
                   (^{hist_cluster, hist_time, hist_count} === 1'bx) ? "unknown" : "known", scan_out);
      end
    end
  endtask

  always @(tdc_ready or hist_valid or hist_cluster or hist_time or hist_count or clk_sel_ack or stat_error)
    if (checking)
      check_controls;

  always @(posedge clk_ref)
    if (checking)
      #(1.0) check_controls;

  // SEQUENCE
  // Every input is known from time 0. Only the design's own state starts
  // unknown, and both resets must clear it.
  real run_ns;

  initial begin
    tdc_valid = 8'h00;
    tdc_cluster = 64'h0;
    tdc_spad = 32'h0;
    tdc_time = 112'h0;
    tdc_cfg = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    clk_sel = $test$plusargs("select_pll") ? 1'b1 : 1'b0;
    pll_still = $test$plusargs("pll_still") ? 1'b1 : 1'b0;
    checking = 1'b0;
    failures = 0;
    control_checks = 0;
    run_ns = 12000.0;

    if ($test$plusargs("skip_reset")) begin
      clk_rst_n = 1'b1;
      core_rst_n = 1'b1;
    end else begin
      clk_rst_n = 1'b0;
      core_rst_n = 1'b0;
    end

    // tdc_ready, hist_* and stat_error are forced to 0 by either reset
    // without a clock edge.
    #(50.0);
    if ({tdc_ready, hist_valid, hist_cluster, hist_time, hist_count, stat_error} !== '0
        && !$test$plusargs("skip_reset")) begin
      failures = failures + 1;
      $display("RESET4STATE during reset: tdc_ready %b hist_valid %b stat_error %b hist fields %s, not all 0",
               tdc_ready, hist_valid, stat_error, (|{hist_cluster, hist_time, hist_count} === 1'b0) ? "0" : "not 0");
    end
    #(150.0);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // Every control output and the group fields are checked from the release on.
    #(1.0);
    checking = 1'b1;
    check_controls;
    #(run_ns);
    $display("RESET4STATE clk_sel %b, pll_still %b: tdc_ready %b clk_sel_ack %b stat_error %b after %0d checks, scan_out %b (not judged)",
             clk_sel, pll_still, tdc_ready, clk_sel_ack, stat_error, control_checks, scan_out);
    if (failures == 0)
      $display("RESET4STATE PASS");
    else
      $display("RESET4STATE FAIL");
    $finish;
  end

endmodule
