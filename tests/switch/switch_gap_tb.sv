`timescale 1ns / 1ps

`ifndef CLK_CORE_PROBE
`define CLK_CORE_PROBE u_clock_switch.clk_core
`endif

module switch_gap_tb;

  localparam real SETTLE_NS = 0.2;
  localparam real REF_PERIOD_NS = 25.0;
  localparam real SCAN_PERIOD_NS = 50.0;
  localparam real SELECT_OFFSET_NS = 3.3;   // clk_sel changes this far into its cycle
  localparam int GAP_START = 2096;          // first gap cycle after the frame-end packet
  localparam int SWEEP_START = 16;
  localparam int READY_LIMIT = 1000;        // cycles tdc_ready may stay 0 into a gap
  localparam int SORT_DEPTH = 4;
  localparam int WINDOW = 16;
  localparam int TARGET = 256;
  localparam int SLOTS = 64;

  // DESIGN PORTS
  `include "alnilam_cf_dut.svh"

  // CLOCKS
  real pll_period_ns;
  realtime ref_rise_time;

  initial begin
    pll_period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", pll_period_ns));
    clk_pll = 1'b0;
    #(0.5);
    forever begin
      #(pll_period_ns / 2.0);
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
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = !scan_clk;
    end
  end

  always @(posedge clk_ref)
    ref_rise_time = $realtime;

  // CLK_CORE PHASES
  wire clk_core = dut.`CLK_CORE_PROBE;

  integer cycle;
  realtime last_edge;
  real high_min;
  real low_min;
  real limit_ns;
  integer short_count;
  bit started;
  bit first_from_ref;

  initial begin
    cycle = 0;
    last_edge = 0;
    high_min = 1.0e9;
    low_min = 1.0e9;
    short_count = 0;
    started = 0;
    first_from_ref = 0;
    limit_ns = 6.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
  end

  always @(posedge clk_core)
    cycle = cycle + 1;

  // Measurement starts at the first rising edge, since clk_core is held while
  // the switch is in reset.
  always @(clk_core) begin
    if (started) begin
      if (clk_core === 1'b0 && $realtime - last_edge < high_min)
        high_min = $realtime - last_edge;
      if (clk_core === 1'b1 && $realtime - last_edge < low_min)
        low_min = $realtime - last_edge;
      if ($realtime - last_edge < limit_ns) begin
        short_count = short_count + 1;
        if (short_count <= 10)
          $display("SWITCHGAP short %0s phase of %0.3f ns ending at %0t", clk_core ? "low" : "high",
                   $realtime - last_edge, $realtime);
      end
    end else if (clk_core === 1'b1) begin
      started = 1;
      first_from_ref = (clk_ref === 1'b1 && $realtime == ref_rise_time);
    end
    last_edge = $realtime;
  end

  // CLK_SEL_ACK CHANGES
  integer ack_rises;
  integer ack_falls;
  integer ack_cycle;
  bit watching_ack;

  initial begin
    ack_rises = 0;
    ack_falls = 0;
    ack_cycle = -1;
    watching_ack = 0;
  end

  always @(clk_sel_ack)
    if (watching_ack) begin
      if (clk_sel_ack === 1'b1)
        ack_rises = ack_rises + 1;
      else
        ack_falls = ack_falls + 1;
      ack_cycle = cycle;
    end

  // REFERENCE MODEL
  // Per lane and cluster: order, background count and the open group. Events
  // are offered in time order, so the sort window never reorders them.
  integer order_of [0:2047];
  integer background [0:2047];
  integer group_count [0:2047];
  integer group_first [0:2047];
  integer history_cluster [0:8*SORT_DEPTH-1];
  integer history_spad [0:8*SORT_DEPTH-1];
  integer history_time [0:8*SORT_DEPTH-1];
  integer history_fill [0:7];

  reg [7:0] expect_valid [0:SLOTS-1];
  reg [63:0] expect_cluster [0:SLOTS-1];
  reg [111:0] expect_time [0:SLOTS-1];
  reg [23:0] expect_count [0:SLOTS-1];

  integer groups_expected;
  integer groups_after_switch;
  integer output_errors;
  bit switch_seen;

  task model_reset;
    integer index;
    begin
      for (index = 0; index < 2048; index = index + 1) begin
        order_of[index] = 5;
        background[index] = 0;
        group_count[index] = 0;
        group_first[index] = 0;
      end
      for (index = 0; index < 8; index = index + 1)
        history_fill[index] = 0;
      for (index = 0; index < SLOTS; index = index + 1) begin
        expect_valid[index] = 0;
        expect_cluster[index] = 0;
        expect_time[index] = 0;
        expect_count[index] = 0;
      end
    end
  endtask

  task model_sweep;
    integer index;
    longint count;
    longint mu;
    longint p2;
    longint p3;
    longint p4;
    begin
      for (index = 0; index < 2048; index = index + 1) begin
        count = background[index];
        mu = (count * WINDOW) >> 6;
        p2 = count * mu;
        p3 = (p2 * mu) >> 8;
        p4 = (p3 * mu) >> 8;
        if (p2 <= TARGET)
          order_of[index] = 2;
        else if (p3 <= 2 * TARGET)
          order_of[index] = 3;
        else if (p4 <= 6 * TARGET)
          order_of[index] = 4;
        else
          order_of[index] = 5;
        background[index] = 0;
        group_count[index] = 0;
      end
      for (index = 0; index < 8; index = index + 1)
        history_fill[index] = 0;
    end
  endtask

  task model_event(input integer lane, input integer cluster, input integer spad, input integer stamp);
    integer index;
    integer entry;
    integer slot;
    bit repeated;
    begin
      index = 256 * lane + cluster;
      repeated = 0;
      for (entry = 0; entry < history_fill[lane]; entry = entry + 1)
        if (history_cluster[SORT_DEPTH*lane+entry] == cluster && history_spad[SORT_DEPTH*lane+entry] == spad
            && stamp - history_time[SORT_DEPTH*lane+entry] <= WINDOW)
          repeated = 1;
      for (entry = SORT_DEPTH - 1; entry > 0; entry = entry - 1) begin
        history_cluster[SORT_DEPTH*lane+entry] = history_cluster[SORT_DEPTH*lane+entry-1];
        history_spad[SORT_DEPTH*lane+entry] = history_spad[SORT_DEPTH*lane+entry-1];
        history_time[SORT_DEPTH*lane+entry] = history_time[SORT_DEPTH*lane+entry-1];
      end
      history_cluster[SORT_DEPTH*lane] = cluster;
      history_spad[SORT_DEPTH*lane] = spad;
      history_time[SORT_DEPTH*lane] = stamp;
      if (history_fill[lane] < SORT_DEPTH)
        history_fill[lane] = history_fill[lane] + 1;

      if (background[index] < 4095)
        background[index] = background[index] + 1;
      if (!repeated) begin
        if (group_count[index] != 0 && stamp - group_first[index] <= WINDOW) begin
          group_count[index] = group_count[index] + 1;
          if (group_count[index] == order_of[index]) begin
            slot = (cycle + 10) % SLOTS;
            expect_valid[slot][lane] = 1'b1;
            expect_cluster[slot][8*lane +: 8] = cluster;
            expect_time[slot][14*lane +: 14] = group_first[index];
            expect_count[slot][3*lane +: 3] = order_of[index];
            group_count[index] = 0;
            groups_expected = groups_expected + 1;
            if (switch_seen)
              groups_after_switch = groups_after_switch + 1;
          end
        end else begin
          group_first[index] = stamp;
          group_count[index] = 1;
        end
      end
    end
  endtask

  // CYCLE STEP
  // Every clk_core cycle passes through here, so every output cycle is
  // compared with the model and stat_error is watched.
  integer error_cycles;

  task step;
    integer slot;
    begin
      @(posedge clk_core);
      #(SETTLE_NS);
      slot = cycle % SLOTS;
      if (hist_valid !== expect_valid[slot] || hist_cluster !== expect_cluster[slot]
          || hist_time !== expect_time[slot] || hist_count !== expect_count[slot]) begin
        output_errors = output_errors + 1;
        if (output_errors <= 10)
          $display("SWITCHGAP output in cycle %0d: hist_valid %h cluster %h time %h count %h, expected %h %h %h %h",
                   cycle, hist_valid, hist_cluster, hist_time, hist_count, expect_valid[slot],
                   expect_cluster[slot], expect_time[slot], expect_count[slot]);
      end
      expect_valid[slot] = 0;
      expect_cluster[slot] = 0;
      expect_time[slot] = 0;
      expect_count[slot] = 0;
      if (stat_error !== 4'b0000)
        error_cycles = error_cycles + 1;
    end
  endtask

  // STIMULUS
  task drive_idle;
    begin
      tdc_valid = 8'h00;
      tdc_cluster = 64'h0;
      tdc_spad = 32'h0;
      tdc_time = 112'h0;
      tdc_cfg = 1'b0;
    end
  endtask

  task drive_packet(input [1:0] opcode);
    begin
      drive_idle();
      tdc_valid = 8'h01;
      tdc_cfg = 1'b1;
      tdc_cluster[7:0] = {opcode, 6'b0};
    end
  endtask

  // Lane L sends bursts of five events of one cluster (SPADs 0 to 4, five
  // consecutive timestamps). The cluster changes with the burst, the lane and
  // the frame, and bursts are 40 LSB apart, well outside the window.
  task drive_events(input integer frame, input integer index);
    integer lane;
    integer burst;
    integer cluster;
    integer spad;
    integer stamp;
    begin
      drive_idle();
      burst = index / 5;
      for (lane = 0; lane < 8; lane = lane + 1) begin
        cluster = (41 * frame + 17 * lane + burst) % 256;
        spad = index % 5;
        stamp = 100 + 40 * burst + index % 5;
        tdc_valid[lane] = 1'b1;
        tdc_cluster[8*lane +: 8] = cluster;
        tdc_spad[4*lane +: 4] = spad;
        tdc_time[14*lane +: 14] = stamp;
        model_event(lane, cluster, spad, stamp);
      end
    end
  endtask

  // FRAME
  // The TDC offers the frame-start packet in the first cycle that tdc_ready
  // reads 1 and holds any word while tdc_ready is 0.
  integer frame_end;
  integer release_cycle;
  integer start_failures;
  integer sweep_ready_errors;
  integer frame_stalls;
  integer request_cycle;                    // clk_sel changes in cycle c+100 unless told
  bit requested;
  bit request_value;
  bit failed;

  task fail_now(input [8*120-1:0] message);
    begin
      $display("SWITCHGAP %0s (cycle %0d, time %0t)", message, cycle, $realtime);
      failed = 1;
    end
  endtask

  task run_frame(input integer frame, input bit request);
    integer waited;
    integer start;
    integer ready_at;
    integer length;
    integer index;
    integer end_groups;
    bit start_ack;
    begin
      waited = 0;
      while (tdc_ready !== 1'b1 && !failed) begin
        drive_idle();
        step();
        waited = waited + 1;
        if (waited > READY_LIMIT)
          fail_now("tdc_ready stayed 0 too long in the gap");
      end
      start = cycle;
      start_ack = clk_sel_ack;
      if (frame_end >= 0)
        ready_at = start - frame_end;
      else
        ready_at = -1;
      if (requested && start_ack !== request_value) begin
        start_failures = start_failures + 1;
        if (frame_end >= 0)
          $display("SWITCHGAP frame %0d start accepted in cycle c+%0d with clk_sel_ack %b, clk_sel %b", frame,
                   ready_at, start_ack, clk_sel);
        else
          $display("SWITCHGAP frame %0d start accepted %0d cycles after the release with clk_sel_ack %b, clk_sel %b",
                   frame, start - release_cycle, start_ack, clk_sel);
      end
      if (requested && start_ack === request_value && !switch_seen) begin
        switch_seen = 1;
        if (start != ack_cycle + 1)
          fail_now("tdc_ready did not rise at the edge after clk_sel_ack matched clk_sel");
        if (frame_end >= 0)
          $display("SWITCHGAP clk_sel_ack changed in cycle c+%0d, frame %0d start accepted in cycle c+%0d",
                   ack_cycle - frame_end, frame, ready_at);
        else
          $display("SWITCHGAP clk_sel_ack changed %0d cycles after the release, frame %0d start accepted after %0d",
                   ack_cycle - release_cycle, frame, start - release_cycle);
      end
      drive_packet(2'd0);
      step();

      length = 20 + (13 * frame) % 31;
      end_groups = groups_expected;
      index = 0;
      while (index < length && !failed) begin
        if (tdc_ready === 1'b1) begin
          drive_events(frame, index);
          index = index + 1;
        end else begin
          drive_idle();
          frame_stalls = frame_stalls + 1;
        end
        step();
      end
      while (tdc_ready !== 1'b1 && !failed) begin
        drive_idle();
        frame_stalls = frame_stalls + 1;
        step();
      end
      drive_packet(2'd1);
      frame_end = cycle;
      model_sweep();
      step();

      // DRAIN AND SWEEP
      while (cycle < frame_end + GAP_START && !failed) begin
        drive_idle();
        if (cycle >= frame_end + SWEEP_START && tdc_ready !== 1'b0)
          sweep_ready_errors = sweep_ready_errors + 1;
        if (request && cycle == frame_end + request_cycle) begin
          request_value = !clk_sel;
          clk_sel <= #(SELECT_OFFSET_NS) request_value;
          requested = 1;
        end
        step();
      end
      $display("SWITCHGAP frame %0d: start with clk_sel_ack %b, %0d event cycles, %0d groups%0s", frame, start_ack,
               length, groups_expected - end_groups, request ? $sformatf(", clk_sel changed in cycle c+%0d", request_cycle) : "");
    end
  endtask

  // WATCHDOG
  real watchdog_ns;

  initial begin
    watchdog_ns = 2_000_000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("SWITCHGAP watchdog expired at %0t in cycle %0d", $realtime, cycle);
    $display("SWITCHGAP FAIL");
    $finish;
  end

  // SEQUENCE
  // to_pll and to_ref change clk_sel in the sweep after one frame. power_up
  // starts with clk_sel at 1 and the first frame as early as tdc_ready allows.
  reg [8*16-1:0] scenario;
  integer frames;
  integer frame;
  integer expected_rises;
  integer expected_falls;
  integer waited;
  bit ok;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "to_pll";
    frames = 6;
    void'($value$plusargs("frames=%d", frames));
    request_cycle = 100;
    void'($value$plusargs("request_cycle=%d", request_cycle));
    tdc_valid = 8'h00;
    drive_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    clk_sel = (scenario == "to_pll") ? 1'b0 : 1'b1;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    groups_expected = 0;
    groups_after_switch = 0;
    output_errors = 0;
    error_cycles = 0;
    start_failures = 0;
    sweep_ready_errors = 0;
    frame_stalls = 0;
    frame_end = -1;
    switch_seen = 0;
    failed = 0;
    requested = (scenario == "power_up");
    request_value = 1'b1;
    model_reset();
    if (scenario != "to_pll" && scenario != "to_ref" && scenario != "power_up") begin
      $display("SWITCHGAP unknown scenario %0s", scenario);
      $display("SWITCHGAP FAIL");
      $finish;
    end

    #(200.0);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    watching_ack = 1;
    release_cycle = cycle;
    step();

    // The high-rate run starts its traffic only once on clk_pll.
    if (scenario == "to_ref") begin
      while (!(tdc_ready === 1'b1 && clk_sel_ack === 1'b1) && !failed) begin
        step();
        if (cycle > 2000)
          fail_now("no switch to clk_pll after power-up with an idle TDC");
      end
    end

    if (scenario == "power_up") begin
      for (frame = 1; frame <= frames && !failed; frame = frame + 1)
        run_frame(frame, 0);
    end else begin
      run_frame(1, 1);
      for (frame = 2; frame <= frames + 1 && !failed; frame = frame + 1)
        run_frame(frame, 0);
    end

    // IDLE GAP
    // With no frame start offered, the switch must run in this gap on any RTL,
    // which tells a starved switch from a broken one.
    waited = 0;
    while (!failed && !(tdc_ready === 1'b1 && clk_sel_ack === clk_sel) && waited < READY_LIMIT) begin
      step();
      waited = waited + 1;
    end
    $display("SWITCHGAP idle gap after frame %0d: clk_sel_ack %b, clk_sel %b, tdc_ready %b in cycle c+%0d",
             frame - 1, clk_sel_ack, clk_sel, tdc_ready, cycle - frame_end);
    for (integer index = 0; index < 20; index = index + 1)
      step();

    // VERDICT
    expected_rises = 1;
    expected_falls = (scenario == "to_ref") ? 1 : 0;
    ok = !failed && start_failures == 0 && output_errors == 0 && short_count == 0 && sweep_ready_errors == 0
         && error_cycles == 0 && first_from_ref && ack_rises == expected_rises && ack_falls == expected_falls
         && switch_seen && groups_after_switch > 0;
    $display("SWITCHGAP %0s: %0d frames, %0d frame starts after the request with clk_sel_ack not at clk_sel, clk_sel_ack rose %0d fell %0d times (expected %0d and %0d)",
             scenario, frame - 1, start_failures, ack_rises, ack_falls, expected_rises, expected_falls);
    $display("SWITCHGAP %0s: groups %0d, %0d after the switch, %0d output cycles wrong, tdc_ready 1 in %0d sweep cycles, held in %0d frame cycles, stat_error set in %0d cycles",
             scenario, groups_expected, groups_after_switch, output_errors, sweep_ready_errors, frame_stalls,
             error_cycles);
    $display("SWITCHGAP %0s: clk_core first rose on clk_ref %0d, minimum high %0.3f ns, minimum low %0.3f ns, %0d phases under %0.1f ns",
             scenario, first_from_ref, high_min, low_min, short_count, limit_ns);
    if (ok)
      $display("SWITCHGAP PASS");
    else
      $display("SWITCHGAP FAIL");
    $finish;
  end

endmodule
