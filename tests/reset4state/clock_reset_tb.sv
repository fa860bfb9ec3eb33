`timescale 1ns / 1ps

module clock_reset_tb;

  localparam real SETTLE_NS = 0.2;
  localparam real REF_PERIOD_NS = 25.0;
  localparam real SAMPLE_AHEAD_NS = 0.1;   // outputs are read this long before each clk_ref rise
  localparam real RESET_FALL_NS = 2.0;     // clk_rst_n falls this far into the output cycle
  localparam int READY_LIMIT = 2000;       // clk_ref cycles from a release to tdc_ready
  localparam int READY_EDGE = 261;         // clk_ref edge after the release at which tdc_ready rises
  localparam int DROP_CYCLE = 100;         // a word is offered this many cycles after a release
  localparam int GROUP_LANE = 1;
  localparam int GROUP_CLUSTER = 5;
  localparam int GROUP_TIME = 100;

  // DESIGN PORTS
  `include "alnilam_cf_dut.svh"

  // CLOCKS
  // The block runs in the low-rate mode, so every clk_core edge is a clk_ref
  // edge and the bench steps on clk_ref without probing clk_core. With
  // +pll_still clk_pll stays low, as while the PLL is powered down.
  bit pll_still;

  initial begin
    pll_still = $test$plusargs("pll_still");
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
    forever begin
      #(REF_PERIOD_NS / 2.0);
      clk_ref = !clk_ref;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #(0.25);
    forever #(25.0) scan_clk = !scan_clk;
  end

  // EDGE SAMPLES
  // What a register in the histogram engine or the firmware would capture at
  // each clk_ref rise, from the edge that ends the cycle in which clk_rst_n
  // fell. hist_* must read 0 until the restarted frame's group is due, and
  // stat_error must read expected_error.
  bit judging;
  bit hist_zero;
  reg [3:0] expected_error;
  integer sampled_edges;
  integer hist_edges;
  integer held_edges;
  integer error_edges;
  integer ready_edges;
  integer last_held_edge;

  initial begin
    judging = 0;
    hist_zero = 0;
    expected_error = 4'b0000;
    sampled_edges = 0;
    hist_edges = 0;
    held_edges = 0;
    error_edges = 0;
    ready_edges = 0;
    last_held_edge = 0;
  end

  always @(negedge clk_ref)
    if (judging) begin
      #(REF_PERIOD_NS / 2.0 - SAMPLE_AHEAD_NS);
      sampled_edges = sampled_edges + 1;
      if (hist_zero && {hist_valid, hist_cluster, hist_time, hist_count} !== '0) begin
        hist_edges = hist_edges + 1;
        if (hist_edges <= 3)
          $display("CLOCKRESET edge %0d at %0t: hist_valid %b cluster %h time %h count %h", sampled_edges,
                   $realtime + SAMPLE_AHEAD_NS, hist_valid, hist_cluster, hist_time, hist_count);
      end
      if (hist_valid[GROUP_LANE] === 1'b1 && hist_cluster[8*GROUP_LANE +: 8] === GROUP_CLUSTER
          && hist_time[14*GROUP_LANE +: 14] === GROUP_TIME && hist_count[3*GROUP_LANE +: 3] === 3'd5
          && hist_zero) begin
        held_edges = held_edges + 1;
        last_held_edge = sampled_edges;
      end
      if (stat_error !== expected_error) begin
        error_edges = error_edges + 1;
        if (error_edges <= 3)
          $display("CLOCKRESET edge %0d at %0t: stat_error %b, expected %b", sampled_edges,
                   $realtime + SAMPLE_AHEAD_NS, stat_error, expected_error);
      end
      if (clk_rst_n === 1'b0 && tdc_ready !== 1'b0)
        ready_edges = ready_edges + 1;
    end

  // STEP AND STIMULUS
  integer cycle;
  integer failures;

  task step;
    begin
      @(posedge clk_ref);
      #(SETTLE_NS);
      cycle = cycle + 1;
    end
  endtask

  task drive_idle;
    begin
      tdc_valid = 8'h00;
      tdc_cluster = 64'h0;
      tdc_spad = 32'h0;
      tdc_time = 112'h0;
      tdc_cfg = 1'b0;
    end
  endtask

  task drive_event(input integer lane, input integer cluster, input integer spad, input integer stamp);
    begin
      drive_idle();
      tdc_valid[lane] = 1'b1;
      tdc_cluster[8*lane +: 8] = cluster;
      tdc_spad[4*lane +: 4] = spad;
      tdc_time[14*lane +: 14] = stamp;
    end
  endtask

  task drive_start;
    begin
      drive_idle();
      tdc_valid = 8'h01;
      tdc_cfg = 1'b1;
    end
  endtask

  task complain(input [8*100-1:0] message);
    begin
      failures = failures + 1;
      $display("CLOCKRESET %0s (cycle %0d, time %0t)", message, cycle, $realtime);
    end
  endtask

  // After a release: wait for tdc_ready, offering one word in the
  // initialization (stat_error bit 0 in the next period). Returns with the
  // bench in the first cycle that tdc_ready reads 1, and the number of the
  // clk_ref edge that began it. The releases never meet a clk_ref edge.
  task await_ready(output integer edges);
    begin
      edges = 0;
      do begin
        if (edges == DROP_CYCLE)
          drive_event(4, 9, 3, 50);
        else
          drive_idle();
        step();
        edges = edges + 1;
      end while (tdc_ready !== 1'b1 && edges <= READY_LIMIT);
      drive_idle();
      if (edges > READY_LIMIT)
        complain("tdc_ready did not return after the release");
      else if (edges != READY_EDGE)
        complain("tdc_ready did not rise at the 261st clk_ref edge after the release");
    end
  endtask

  // One frame: frame start on lane 0 in cycle s, then one event a cycle on
  // lane 1, cluster 5, SPADs 0 to 4, timestamps 100 to 104. With order 5 the
  // group is on the outputs in cycle s+15. Returns in that cycle.
  task frame_to_group(input reg [3:0] flags);
    integer index;
    begin
      drive_start();
      step();
      for (index = 0; index < 5; index = index + 1) begin
        if (tdc_ready !== 1'b1)
          complain("tdc_ready 0 inside the frame");
        drive_event(GROUP_LANE, GROUP_CLUSTER, index, GROUP_TIME + index);
        step();
        if (index == 0)
          expected_error = flags;
      end
      drive_idle();
      for (index = 6; index < 15; index = index + 1) begin
        if ({hist_valid, hist_cluster, hist_time, hist_count} !== '0)
          complain("hist_* not 0 before the group is due");
        if (stat_error !== flags)
          complain("stat_error does not show the flags of the period");
        step();
      end
      if (hist_valid !== (8'h01 << GROUP_LANE) || hist_cluster !== (64'(GROUP_CLUSTER) << 8 * GROUP_LANE)
          || hist_time !== (112'(GROUP_TIME) << 14 * GROUP_LANE) || hist_count !== (24'd5 << 3 * GROUP_LANE)) begin
        complain("no group of cluster 5, time 100, count 5 on lane 1 in cycle s+15");
        $display("CLOCKRESET hist_valid %b cluster %h time %h count %h", hist_valid, hist_cluster, hist_time,
                 hist_count);
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(300_000.0);
    $display("CLOCKRESET watchdog expired at %0t", $realtime);
    $display("CLOCKRESET FAIL");
    $finish;
  end

  // SEQUENCE
  real reset_ns;
  realtime fall_time;
  integer ready_cycles;
  integer restart_cycles;
  integer index;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    reset_ns = 100.0;
    void'($value$plusargs("reset_ns=%f", reset_ns));
    drive_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    clk_sel = 1'b0;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cycle = 0;
    failures = 0;

    #(200.0);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // FRAME BEFORE THE RESET
    // A dropped word in the initialization and a lane 2 event in the gap give
    // stat_error 0011 from s+2.
    await_ready(ready_cycles);
    drive_event(2, 7, 1, 20);
    step();
    drive_idle();
    step();
    step();
    frame_to_group(4'b0011);

    // CLOCK RESET
    #(RESET_FALL_NS - SETTLE_NS);
    clk_rst_n = 1'b0;
    fall_time = $realtime;
    expected_error = 4'b0000;
    hist_zero = 1;
    judging = 1;
    #(reset_ns);
    clk_rst_n = 1'b1;

    // RESTART
    // Only the word dropped in the new initialization may be reported.
    await_ready(restart_cycles);
    frame_to_group(4'b0001);
    hist_zero = 0;
    step();
    hist_zero = 1;
    for (index = 0; index < 20; index = index + 1)
      step();
    judging = 0;

    // VERDICT
    $display("CLOCKRESET clk_rst_n low for %0.0f ns from %0t, 2 ns into the group's output cycle, clk_pll %0s",
             reset_ns, fall_time, pll_still ? "held low" : "running");
    $display("CLOCKRESET %0d clk_ref edges judged: hist_* not 0 at %0d (the old group at %0d, last at edge %0d), stat_error wrong at %0d, tdc_ready 1 in reset at %0d",
             sampled_edges, hist_edges, held_edges, last_held_edge, error_edges, ready_edges);
    $display("CLOCKRESET tdc_ready rose at clk_ref edge %0d after the power-up release and %0d after the clk_rst_n release; %0d other failures",
             ready_cycles, restart_cycles, failures);
    if (failures == 0 && hist_edges == 0 && error_edges == 0 && ready_edges == 0 && sampled_edges > 0)
      $display("CLOCKRESET PASS");
    else
      $display("CLOCKRESET FAIL");
    $finish;
  end

endmodule
