// Source switches through the annotated clock path, measuring every phase.
`timescale 1ns / 1ps
`include "clock_path.vh"

module switch_timing_tb;

  localparam real PLL_PERIOD = 12.0;
  localparam real REF_PERIOD = 25.0;
  localparam real DATA_DELAY = 2.0;        // synchronizer clock to enable register D
  localparam real SETTLE = 2.0;            // new clock periods that still count as the switch
  localparam int  SWITCHES = 8;
  localparam int  NONE = -1;
  localparam int  PLL = 0;
  localparam int  REF = 1;
  localparam int  CORE = 0;
  localparam int  LEAF = 1;

  reg clk_pll = 1'b0;
  reg clk_ref = 1'b0;
  reg scan_clk = 1'b0;
  reg pll_enable_next = 1'b0;
  reg ref_enable_next = 1'b0;
  reg scan_gate = 1'b0;

  clock_path path (
    .clk_pll         (clk_pll),
    .clk_ref         (clk_ref),
    .scan_clk        (scan_clk),
    .pll_enable_next (pll_enable_next),
    .ref_enable_next (ref_enable_next),
    .scan_gate       (scan_gate)
  );

  initial $sdf_annotate(`SDF_FILE, path);

  // SOURCES
  // Both functional sources have exact 50% duty, so any phase under half a
  // period comes from the path.
  initial begin
    #(0.5);
    forever #(PLL_PERIOD / 2) clk_pll = !clk_pll;
  end

  initial begin
    #(3.1);
    forever #(REF_PERIOD / 2) clk_ref = !clk_ref;
  end

  // PHASE RECORD
  // A phase belongs to the switch in progress if any part of it falls between
  // the old side's D change and two periods of the new clock after the new
  // enable rises. Every other phase is steady running of the current source.
  wire core_clock = path.`CORE_PROBE;
  wire leaf_clock = path.`LEAF_PROBE;
  wire pll_enable = path.`PLL_ENABLE_PROBE;
  wire ref_enable = path.`REF_ENABLE_PROBE;

  int      running = NONE;
  int      window = 0;
  bit      switching = 1;
  realtime window_end = 0;
  int      from_source [SWITCHES + 1];
  int      to_source [SWITCHES + 1];
  real     steady_shortest [2][2][2];      // point, source, high
  int      steady_phases [2][2];
  real     switch_shortest [2][SWITCHES + 1][2];
  int      switch_phases [2][SWITCHES + 1];
  int      unknown [2];

  initial begin
    for (int point = 0; point < 2; point++) begin
      unknown[point] = 0;
      for (int index = 0; index < 2; index++) begin
        steady_phases[point][index] = 0;
        steady_shortest[point][index][0] = 1.0e9;
        steady_shortest[point][index][1] = 1.0e9;
      end
      for (int index = 0; index <= SWITCHES; index++) begin
        switch_phases[point][index] = 0;
        switch_shortest[point][index][0] = 1.0e9;
        switch_shortest[point][index][1] = 1.0e9;
      end
    end
    from_source[0] = NONE;
    to_source[0] = REF;
  end

  function automatic void record(int point, logic level, realtime start);
    real length;
    int  high;
    length = $realtime - start;
    if (level !== 1'b0 && level !== 1'b1) begin
      unknown[point]++;
      return;
    end
    high = level === 1'b0;
    if (switching || start < window_end) begin
      switch_phases[point][window]++;
      if (length < switch_shortest[point][window][high])
        switch_shortest[point][window][high] = length;
    end else begin
      steady_phases[point][running]++;
      if (length < steady_shortest[point][running][high])
        steady_shortest[point][running][high] = length;
    end
  endfunction

  realtime core_edge = 0;
  realtime leaf_edge = 0;
  bit      core_started = 0;
  bit      leaf_started = 0;

  always @(core_clock) begin
    if (core_started)
      record(CORE, core_clock, core_edge);
    if (core_clock === 1'b1)
      core_started = 1;
    core_edge = $realtime;
  end

  always @(leaf_clock) begin
    if (leaf_started)
      record(LEAF, leaf_clock, leaf_edge);
    if (leaf_clock === 1'b1)
      leaf_started = 1;
    leaf_edge = $realtime;
  end

  // LATENCY
  realtime pll_rise = 0;
  realtime ref_rise = 0;
  real     latency [2] = '{0.0, 0.0};

  always @(posedge clk_pll)
    pll_rise = $realtime;

  always @(posedge clk_ref)
    ref_rise = $realtime;

  always @(posedge leaf_clock)
    if (!switching)
      latency[running] = $realtime - (running == PLL ? pll_rise : ref_rise);

  // ENABLE AT THE GATES
  // Time from the CLK rise at a source gate to the change of its GATE, which
  // the latch must see while CLK is high.
  wire pll_gate_clock = path.`PLL_GATE_CELL.CLK;
  wire pll_gate_enable = path.`PLL_GATE_CELL.GATE;
  wire ref_gate_clock = path.`REF_GATE_CELL.CLK;
  wire ref_gate_enable = path.`REF_GATE_CELL.GATE;

  realtime gate_clock_rise [2] = '{0.0, 0.0};
  int      gate_changes [2] = '{0, 0};
  real     gate_lag_min [2] = '{1.0e9, 1.0e9};
  real     gate_lag_max [2] = '{0.0, 0.0};

  function automatic void gate_change(int side, logic enable);
    real lag;
    if (enable !== 1'b0 && enable !== 1'b1)
      return;
    lag = $realtime - gate_clock_rise[side];
    gate_changes[side]++;
    if (lag < gate_lag_min[side])
      gate_lag_min[side] = lag;
    if (lag > gate_lag_max[side])
      gate_lag_max[side] = lag;
  endfunction

  always @(posedge pll_gate_clock)
    gate_clock_rise[PLL] = $realtime;

  always @(posedge ref_gate_clock)
    gate_clock_rise[REF] = $realtime;

  always @(pll_gate_enable)
    if (core_started)
      gate_change(PLL, pll_gate_enable);

  always @(ref_gate_enable)
    if (core_started)
      gate_change(REF, ref_gate_enable);

  // HANDSHAKE
  // Each enable register takes its D a synchronizer delay after its own
  // source's rising edge. The new side sets its D two of its edges after the
  // old side's enable has fallen, as the switch's two-flop synchronizers do.
  task automatic begin_switch(int from, int to);
    window++;
    from_source[window] = from;
    to_source[window] = to;
    switching = 1;
  endtask

  task automatic end_switch(int to);
    switching = 0;
    window_end = $realtime;
    running = to;
  endtask

  task automatic open_pll;
    @(posedge clk_ref);
    #(DATA_DELAY) ref_enable_next = 1'b0;
    begin_switch(REF, PLL);
    @(negedge ref_enable);
    repeat (2) @(posedge clk_pll);
    #(DATA_DELAY) pll_enable_next = 1'b1;
    @(posedge pll_enable);
    #(SETTLE * PLL_PERIOD);
    end_switch(PLL);
  endtask

  task automatic open_ref;
    @(posedge clk_pll);
    #(DATA_DELAY) pll_enable_next = 1'b0;
    begin_switch(PLL, REF);
    @(negedge pll_enable);
    repeat (2) @(posedge clk_ref);
    #(DATA_DELAY) ref_enable_next = 1'b1;
    @(posedge ref_enable);
    #(SETTLE * REF_PERIOD);
    end_switch(REF);
  endtask

  function automatic string source_name(int source);
    return source == PLL ? "clk_pll" : source == REF ? "clk_ref" : "none";
  endfunction

  initial begin
    repeat (2) @(posedge clk_ref);
    #(DATA_DELAY) ref_enable_next = 1'b1;
    @(posedge ref_enable);
    #(SETTLE * REF_PERIOD);
    end_switch(REF);
    for (int index = 0; index < SWITCHES; index++) begin
      #(400.0 + 37.3 * index);
      if (index % 2 == 0)
        open_pll;
      else
        open_ref;
    end
    #(400.0);

    // REPORT
    for (int source = PLL; source <= REF; source++) begin
      $display("PULSE steady %s clk_core phases %0d high %0.4f low %0.4f", source_name(source),
               steady_phases[CORE][source], steady_shortest[CORE][source][1], steady_shortest[CORE][source][0]);
      $display("PULSE steady %s leaf phases %0d high %0.4f low %0.4f", source_name(source),
               steady_phases[LEAF][source], steady_shortest[LEAF][source][1], steady_shortest[LEAF][source][0]);
    end
    for (int index = 0; index <= SWITCHES; index++) begin
      $display("PULSE switch %0d %s %s clk_core phases %0d high %0.4f low %0.4f", index,
               source_name(from_source[index]), source_name(to_source[index]),
               switch_phases[CORE][index], switch_shortest[CORE][index][1], switch_shortest[CORE][index][0]);
      $display("PULSE switch %0d %s %s leaf phases %0d high %0.4f low %0.4f", index,
               source_name(from_source[index]), source_name(to_source[index]),
               switch_phases[LEAF][index], switch_shortest[LEAF][index][1], switch_shortest[LEAF][index][0]);
    end
    $display("PULSE latency clk_pll %0.4f clk_ref %0.4f", latency[PLL], latency[REF]);
    $display("PULSE gate clk_pll changes %0d after clock %0.4f to %0.4f", gate_changes[PLL], gate_lag_min[PLL],
             gate_lag_max[PLL]);
    $display("PULSE gate clk_ref changes %0d after clock %0.4f to %0.4f", gate_changes[REF], gate_lag_min[REF],
             gate_lag_max[REF]);
    $display("PULSE unknown clk_core %0d leaf %0d", unknown[CORE], unknown[LEAF]);
    $finish;
  end

endmodule
