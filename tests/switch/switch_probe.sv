`timescale 1ns / 1ps

module switch_probe;

  alnilam_cf_tb u_bench ();

  // PROBE
  wire clk_core = u_bench.dut.`CLK_CORE_PROBE;
  wire clk_sel_ack = u_bench.clk_sel_ack;

  realtime last_edge;
  real high_min;
  real low_min;
  real limit_ns;
  int high_count;
  int low_count;
  int short_count;
  int to_ref;
  int to_pll;
  bit started;

  initial begin
    last_edge = 0;
    high_min = 1.0e9;
    low_min = 1.0e9;
    high_count = 0;
    low_count = 0;
    short_count = 0;
    to_ref = 0;
    to_pll = 0;
    started = 0;
    limit_ns = 6.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
  end

  // PHASES
  // Measurement starts at the first rising edge, since clk_core is held
  // while the switch is in reset.
  always @(clk_core) begin
    if (started) begin
      if (clk_core === 1'b0) begin
        high_count++;
        if ($realtime - last_edge < high_min)
          high_min = $realtime - last_edge;
      end else begin
        low_count++;
        if ($realtime - last_edge < low_min)
          low_min = $realtime - last_edge;
      end
      if ($realtime - last_edge < limit_ns) begin
        short_count++;
        if (short_count <= 10)
          $display("SWITCH short %s phase of %0.3f ns ending at %0t", clk_core ? "low" : "high",
                   $realtime - last_edge, $realtime);
      end
    end
    if (clk_core === 1'b1)
      started = 1;
    last_edge = $realtime;
  end

  always @(clk_sel_ack) begin
    if (started && clk_sel_ack === 1'b0)
      to_ref++;
    if (started && clk_sel_ack === 1'b1)
      to_pll++;
  end

  final begin
    $display("SWITCH phases high %0d low %0d, minimum high %0.3f ns, minimum low %0.3f ns, switches to clk_ref %0d, to clk_pll %0d",
             high_count, low_count, high_min, low_min, to_ref, to_pll);
    if (short_count == 0 && high_count > 0 && to_ref > 0 && to_pll > 0)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL");
  end

endmodule
