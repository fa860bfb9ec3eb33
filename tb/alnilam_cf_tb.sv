`timescale 1ns / 1ps

module alnilam_cf_tb;

  // COMMAND WORDS
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_END = 8'h02;
  localparam logic [7:0] OP_DRIVE = 8'h10;
  localparam logic [7:0] OP_IDLE = 8'h11;
  localparam logic [7:0] OP_STATE = 8'h12;
  localparam logic [7:0] OP_HIST = 8'h13;
  localparam logic [7:0] OP_POWER_UP = 8'h20;
  localparam logic [7:0] OP_RESET = 8'h21;
  localparam logic [7:0] OP_SWITCH = 8'h22;
  localparam logic [7:0] OP_RACE = 8'h23;
  localparam logic [7:0] OP_WAIT_SWITCH = 8'h24;
  localparam logic [7:0] OP_PLL = 8'h25;
  localparam logic [7:0] OP_LOOP_BEGIN = 8'h26;
  localparam logic [7:0] OP_LOOP_END = 8'h27;

  localparam int FLAG_PAUSE = 240;
  localparam int FLAG_MEASURE = 241;
  localparam int FLAG_ALT = 242;
  localparam int FLAG_FIGURES = 243;

  localparam logic [31:0] MAGIC = 32'hA1C0_CF01;
  localparam int COMMAND_LIMIT = 1 << 16;

  // TIMING
  localparam real SETTLE_NS = 0.2;
  localparam real REF_PERIOD_NS = 25.0;
  localparam real SCAN_PERIOD_NS = 50.0;
  localparam real WATCHDOG_NS = 30_000_000.0;
  localparam real RESET_TIMEOUT_NS = 60_000.0;
  localparam real SWITCH_TIMEOUT_NS = 5_000.0;
  localparam int PAUSE_LIMIT = 100;
  localparam int INIT_CYCLES = 258;  // two synchronizer cycles and 256 writes
  localparam int MARK_DEPTH = 64;

  // DESIGN PORTS
  logic [7:0] tdc_valid;
  logic [63:0] tdc_cluster;
  logic [31:0] tdc_spad;
  logic [111:0] tdc_time;
  logic tdc_cfg;
  logic tdc_ready;
  logic [7:0] hist_valid;
  logic [63:0] hist_cluster;
  logic [111:0] hist_time;
  logic [23:0] hist_count;
  logic clk_pll;
  logic clk_ref;
  logic scan_clk;
  logic clk_sel;
  logic clk_sel_ack;
  logic clk_rst_n;
  logic core_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [3:0] stat_error;

  alnilam_cf dut (
    .tdc_valid    (tdc_valid),
    .tdc_cluster  (tdc_cluster),
    .tdc_spad     (tdc_spad),
    .tdc_time     (tdc_time),
    .tdc_cfg      (tdc_cfg),
    .tdc_ready    (tdc_ready),
    .hist_valid   (hist_valid),
    .hist_cluster (hist_cluster),
    .hist_time    (hist_time),
    .hist_count   (hist_count),
    .clk_pll      (clk_pll),
    .clk_ref      (clk_ref),
    .scan_clk     (scan_clk),
    .clk_sel      (clk_sel),
    .clk_sel_ack  (clk_sel_ack),
    .clk_rst_n    (clk_rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .stat_error   (stat_error)
  );

  // SOURCE CLOCKS
  // Rising edges of clk_pll fall on half nanoseconds and those of clk_ref on
  // whole nanoseconds, so the bench can always tell which source rose.
  real pll_period_ns;
  logic pll_running;
  realtime pll_rise_time;
  realtime ref_rise_time;

  initial begin
    clk_pll = 1'b0;
    #(0.5);
    forever begin
      #(pll_period_ns / 2.0);
      clk_pll = pll_running ? !clk_pll : 1'b0;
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

  always @(posedge clk_pll) pll_rise_time = $realtime;
  always @(posedge clk_ref) ref_rise_time = $realtime;

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // BENCH STATE
  logic [255:0] command [COMMAND_LIMIT];
  string test_name;

  // The cases lie beside the bench's own folder, so that a copy of the tree
  // runs its own cases from any working folder.
  function automatic string case_folder();
    string source = `__FILE__;
    int slash = -1;
    for (int index = 0; index < source.len(); index++)
      if (source[index] == "/")
        slash = index;
    return {source.substr(0, slash), "../tests/cases/"};
  endfunction
  int position;
  int command_count;
  bit figures;
  bit trace;
  bit finished;

  logic use_pll;
  longint edge_count;
  int segment;
  int model_cycle;
  int pause_cycles;
  bit pausing;
  logic segment_ack;
  int switch_fall_edges;
  bit switch_fall_known;
  real switch_ns [2];
  bit switch_ns_known [2];
  logic [15:0] noise;

  bit expected_state_valid;
  logic expected_ready;
  logic [3:0] expected_error;
  logic [3:0] expected_dont_care;
  logic [7:0] expected_hist_valid;
  logic [63:0] expected_hist_cluster;
  logic [111:0] expected_hist_time;
  logic [23:0] expected_hist_count;
  logic [7:0] alternative_valid [3];
  logic [63:0] alternative_cluster [3];
  logic [111:0] alternative_time [3];
  logic [23:0] alternative_count [3];

  longint mark_cycle [8][MARK_DEPTH];
  int mark_head [8];
  int mark_tail [8];
  int latency_min;
  int latency_max;
  int latency_count;
  longint measure_events;
  longint measure_cycles;
  realtime measure_start;
  realtime measure_end;

  int loop_begin_pc;
  int loop_kind;
  real loop_step_ns;
  real loop_offset_ns;
  real loop_span_ns;
  int loop_direction;

  // FAILURE
  // The time step still completes after $finish, so the failing process
  // stops here to keep the report to its first cause.
  task automatic fail(input string message);
    $display("ERROR %s (run %s, segment %0d, cycle %0d, time %0t)", message, test_name, segment, model_cycle, $realtime);
    $display("BENCH FAIL");
    $finish;
    forever
      #(1000.0);
  endtask

  task automatic mismatch(input string port, input logic [127:0] expected, input logic [127:0] actual);
    $display("MISMATCH segment %0d cycle %0d port %s expected 0x%0h actual 0x%0h (time %0t)",
             segment, model_cycle, port, expected, actual, $realtime);
  endtask

  // CLOCK EDGES
  // Waits for the next rising edge of the source that clk_sel_ack selected
  // before it, then lets zero-delay logic settle. clk_sel_ack lags the real
  // source by two cycles during a switch, which only matters while tdc_ready
  // is 0.
  task automatic wait_core_edge();
    logic from_pll;
    realtime now;
    forever begin
      from_pll = use_pll;
      @(posedge clk_pll or posedge clk_ref);
      #(SETTLE_NS);
      now = $realtime;
      use_pll = clk_sel_ack;
      if (from_pll ? (now - pll_rise_time < 2 * SETTLE_NS) : (now - ref_rise_time < 2 * SETTLE_NS))
        break;
    end
    edge_count++;
  endtask

  task automatic wait_any_edge();
    @(posedge clk_pll or posedge clk_ref);
    #(SETTLE_NS);
    use_pll = clk_sel_ack;
  endtask

  // STIMULUS
  task automatic drive_idle();
    tdc_valid = '0;
    tdc_cluster = '0;
    tdc_spad = '0;
    tdc_time = '0;
    tdc_cfg = 1'b0;
  endtask

  task automatic drive_command(input logic [255:0] word);
    tdc_cfg = word[236];
    tdc_valid = word[235:228];
    tdc_cluster = word[227:164];
    tdc_spad = word[163:132];
    tdc_time = word[131:20];
  endtask

  // Words offered while the filter is in reset or initializing. Lane 0
  // alternates frame-start and window packets with events.
  task automatic drive_noise();
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    tdc_valid = 8'hFF;
    for (int lane = 0; lane < 8; lane++) begin
      tdc_cluster[8*lane +: 8] = noise[7:0] + 8'(lane);
      tdc_spad[4*lane +: 4] = noise[11:8];
      tdc_time[14*lane +: 14] = {noise[13:0]};
    end
    tdc_cfg = noise[0];
    if (noise[0]) begin
      tdc_cluster[7:0] = noise[1] ? 8'h80 : 8'h00;
      tdc_spad[3:0] = 4'h0;
      tdc_time[13:0] = 14'd40;
    end
  endtask

  // CHECKS
  task automatic check_hist_zero(input string where);
    if (hist_valid !== '0 || hist_cluster !== '0 || hist_time !== '0 || hist_count !== '0) begin
      mismatch("hist_valid", '0, 128'(hist_valid));
      fail({"output while idle: ", where});
    end
  endtask

  task automatic check_ready_low(input string where);
    if (tdc_ready !== 1'b0) begin
      mismatch("tdc_ready", 128'(0), 128'(tdc_ready));
      fail({"tdc_ready is not 0 ", where});
    end
  endtask

  task automatic check_state();
    if (!expected_state_valid)
      fail("case file gives no expected state for this cycle");
    if (tdc_ready !== expected_ready) begin
      mismatch("tdc_ready", 128'(expected_ready), 128'(tdc_ready));
      fail("output mismatch");
    end
    if ((stat_error & ~expected_dont_care) !== (expected_error & ~expected_dont_care)) begin
      mismatch("stat_error", 128'(expected_error), 128'(stat_error));
      fail("output mismatch");
    end
  endtask

  // Compares every lane against the expectation. With alternative set, a lane
  // may also show all zeros.
  task automatic check_hist(input logic [7:0] valid, input logic [63:0] cluster, input logic [111:0] time_value,
                            input logic [23:0] count, input bit alternative);
    bit bad;
    bit same;
    bit zero;
    bad = 0;
    for (int lane = 0; lane < 8; lane++) begin
      same = hist_valid[lane] === valid[lane] && hist_cluster[8*lane +: 8] === cluster[8*lane +: 8]
             && hist_time[14*lane +: 14] === time_value[14*lane +: 14] && hist_count[3*lane +: 3] === count[3*lane +: 3];
      zero = hist_valid[lane] === 1'b0 && hist_cluster[8*lane +: 8] === '0 && hist_time[14*lane +: 14] === '0
             && hist_count[3*lane +: 3] === '0;
      if (!(same || (alternative && zero))) begin
        bad = 1;
        if (hist_valid[lane] !== valid[lane])
          mismatch($sformatf("hist_valid[%0d]", lane), 128'(valid[lane]), 128'(hist_valid[lane]));
        if (hist_cluster[8*lane +: 8] !== cluster[8*lane +: 8])
          mismatch($sformatf("hist_cluster[%0d]", lane), 128'(cluster[8*lane +: 8]), 128'(hist_cluster[8*lane +: 8]));
        if (hist_time[14*lane +: 14] !== time_value[14*lane +: 14])
          mismatch($sformatf("hist_time[%0d]", lane), 128'(time_value[14*lane +: 14]), 128'(hist_time[14*lane +: 14]));
        if (hist_count[3*lane +: 3] !== count[3*lane +: 3])
          mismatch($sformatf("hist_count[%0d]", lane), 128'(count[3*lane +: 3]), 128'(hist_count[3*lane +: 3]));
      end
    end
    if (bad)
      fail("output mismatch");
  endtask

  task automatic clear_expected_hist();
    expected_hist_valid = '0;
    expected_hist_cluster = '0;
    expected_hist_time = '0;
    expected_hist_count = '0;
  endtask

  // LATENCY
  task automatic clear_marks();
    for (int lane = 0; lane < 8; lane++) begin
      mark_head[lane] = 0;
      mark_tail[lane] = 0;
    end
  endtask

  task automatic record_outputs();
    int latency;
    for (int lane = 0; lane < 8; lane++) begin
      if (hist_valid[lane] === 1'b1 && mark_head[lane] != mark_tail[lane]) begin
        latency = int'(edge_count - mark_cycle[lane][mark_head[lane] % MARK_DEPTH]);
        mark_head[lane]++;
        latency_count++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
  endtask

  task automatic record_marks(input logic [7:0] marks);
    for (int lane = 0; lane < 8; lane++) begin
      if (marks[lane]) begin
        if (mark_tail[lane] - mark_head[lane] >= MARK_DEPTH)
          fail("too many groups in flight on one lane");
        mark_cycle[lane][mark_tail[lane] % MARK_DEPTH] = edge_count;
        mark_tail[lane]++;
      end
    end
  endtask

  // ONE MODEL CYCLE
  // A source switch may hold tdc_ready low for a few cycles where the model
  // has no switch. The case file marks the cycles where nothing is in flight,
  // and only there the bench waits without stepping the expectation.
  function automatic bit pause_allowed(input logic [255:0] word);
    return word[FLAG_PAUSE] && (clk_sel !== clk_sel_ack || pausing);
  endfunction

  task automatic run_cycle(input logic [255:0] word, input bit drive);
    while (tdc_ready === 1'b0 && expected_ready === 1'b1 && expected_state_valid && pause_allowed(word)) begin
      pausing = 1;
      pause_cycles++;
      if (pause_cycles > PAUSE_LIMIT)
        fail("tdc_ready held low too long around a source switch");
      check_hist_zero("during a switch pause");
      drive_idle();
      wait_core_edge();
    end
    if (pausing) begin
      if (trace)
        $display("TRACE pause of %0d cycles before segment %0d cycle %0d", pause_cycles, segment, model_cycle);
      pausing = 0;
      pause_cycles = 0;
      segment_ack = clk_sel_ack;
    end
    if (clk_sel_ack !== segment_ack)
      fail("clk_sel_ack changed outside a source switch");

    if (trace)
      $display("TRACE segment %0d cycle %0d time %0t ready %b/%b error %h/%h valid %h/%h ack %b", segment, model_cycle,
               $realtime, tdc_ready, expected_ready, stat_error, expected_error, hist_valid, expected_hist_valid, clk_sel_ack);
    check_state();
    check_hist(expected_hist_valid, expected_hist_cluster, expected_hist_time, expected_hist_count, 0);
    record_outputs();
    if (drive)
      drive_command(word);
    else
      drive_idle();
    record_marks(word[19:12]);
    if (word[FLAG_MEASURE]) begin
      if (measure_cycles == 0)
        measure_start = $realtime;
      measure_cycles++;
      for (int lane = 0; lane < 8; lane++)
        if (drive && word[228 + lane] && !(lane == 0 && word[236]))
          measure_events++;
      measure_end = $realtime;
    end
    clear_expected_hist();
    model_cycle++;
    wait_core_edge();
  endtask

  // SEGMENT START
  // Waits for clk_sel_ack to match clk_sel and for tdc_ready, with checks
  // while the filter resets and initializes. init_edges returns the clk_core
  // cycles from the release to tdc_ready.
  task automatic await_segment(input realtime release_time, input realtime outputs_from, input bit words,
                               output int init_edges);
    int edges;
    edges = 0;
    forever begin
      wait_core_edge();
      edges++;
      if ($realtime >= outputs_from) begin
        check_hist_zero("during reset and initialization");
        if (stat_error !== 4'b0000) begin
          mismatch("stat_error", 128'(0), 128'(stat_error));
          fail("stat_error not 0 from reset to the first frame start");
        end
      end
      if (tdc_ready === 1'b1 && clk_sel_ack === clk_sel)
        break;
      if ($realtime - release_time > RESET_TIMEOUT_NS)
        fail("filter did not return to tdc_ready after reset");
      if (words && tdc_ready === 1'b0 && edges >= 20 && edges < 150 && $realtime >= outputs_from) begin
        drive_noise();
      end else begin
        drive_idle();
      end
    end
    init_edges = edges;
    start_segment();
  endtask

  task automatic start_segment();
    drive_idle();
    segment++;
    model_cycle = 0;
    expected_state_valid = 0;
    pausing = 0;
    pause_cycles = 0;
    segment_ack = clk_sel_ack;
    clear_expected_hist();
    clear_marks();
  endtask

  // RESETS
  // core_rst_n alone is held for a number of clk_core cycles. Outputs may
  // still show the model's groups in the first two of them.
  task automatic apply_core_reset(input int core_cycles, input bit words, input bit alternatives,
                                  input bit count_init);
    realtime release_time;
    int init_edges;
    core_rst_n = 1'b0;
    #(0.05);
    check_ready_low("at once when core_rst_n is asserted");
    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      if (words)
        drive_noise();
      else
        drive_idle();
      wait_core_edge();
      check_ready_low("during core_rst_n");
      if (cycle <= 2) begin
        if (alternatives)
          check_hist(alternative_valid[cycle], alternative_cluster[cycle], alternative_time[cycle], alternative_count[cycle], 1);
      end else begin
        check_hist_zero("from the third edge of core_rst_n");
        if (stat_error !== 4'b0000) begin
          mismatch("stat_error", 128'(0), 128'(stat_error));
          fail("stat_error not cleared by core_rst_n");
        end
      end
    end
    core_rst_n = 1'b1;
    release_time = $realtime;
    await_segment(release_time, release_time, words, init_edges);
    if (trace)
      $display("TRACE initialization took %0d cycles after core_rst_n", init_edges);
    if (count_init && init_edges != INIT_CYCLES)
      fail($sformatf("initialization after core_rst_n took %0d cycles", init_edges));
  endtask

  // Either or both resets held for a time. A negative time leaves that reset
  // alone. Outputs are judged once the restarted clk_core has cleared them.
  task automatic apply_timed_reset(input real core_ns, input real clock_ns, input bit words, input bit pll_stop,
                                   input bit sel_set, input logic sel_value);
    realtime start;
    realtime release_time;
    real hold_ns;
    int init_edges;
    start = $realtime;
    if (core_ns >= 0.0)
      core_rst_n = 1'b0;
    if (clock_ns >= 0.0)
      clk_rst_n = 1'b0;
    #(0.05);
    check_ready_low("at once when a reset is asserted");
    if (pll_stop)
      pll_running = 1'b0;
    if (sel_set)
      clk_sel = sel_value;
    hold_ns = core_ns > clock_ns ? core_ns : clock_ns;
    while ($realtime - start < hold_ns) begin
      if (words)
        drive_noise();
      else
        drive_idle();
      wait_any_edge();
      if ($realtime - start >= core_ns)
        core_rst_n = 1'b1;
      if ($realtime - start >= clock_ns)
        clk_rst_n = 1'b1;
      check_ready_low("during reset");
    end
    core_rst_n = 1'b1;
    clk_rst_n = 1'b1;
    release_time = $realtime;
    await_segment(release_time, release_time + 10 * REF_PERIOD_NS, words, init_edges);
  endtask

  task automatic do_reset(input logic [255:0] word);
    bit core;
    bit clock;
    int core_cycles;
    int clock_ns;
    int alternatives;
    core = word[0];
    clock = word[1];
    core_cycles = int'(word[23:8]);
    clock_ns = int'(word[39:24]);
    alternatives = int'(word[43:40]);

    check_state();
    check_hist(expected_hist_valid, expected_hist_cluster, expected_hist_time, expected_hist_count, 0);
    for (int index = 1; index <= alternatives; index++) begin
      logic [255:0] alternative;
      alternative = command[position + index];
      if (alternative[255:248] != OP_HIST || !alternative[FLAG_ALT] || int'(alternative[239:236]) != index || index > 2)
        fail("malformed reset command");
      alternative_valid[index] = alternative[235:228];
      alternative_cluster[index] = alternative[227:164];
      alternative_time[index] = alternative[163:52];
      alternative_count[index] = alternative[51:28];
    end
    position += alternatives;
    clear_expected_hist();

    if (core && !clock)
      apply_core_reset(core_cycles, word[2], alternatives == 2, 1);
    else
      apply_timed_reset(core ? core_cycles * current_period() : -1.0, clock ? real'(clock_ns) : -1.0,
                        word[2], word[3], word[4], word[5]);
  endtask

  function automatic real current_period();
    return clk_sel_ack === 1'b1 ? pll_period_ns : REF_PERIOD_NS;
  endfunction

  // SOURCE SWITCH
  // reverse: 0 none, 1 three and a half old cycles after tdc_ready falls,
  // 2 halfway through the switch, 3 as soon as clk_sel_ack changes, 4 in the
  // cycle tdc_ready falls, 5 one cycle after clk_sel changes. The last two
  // come before the request is taken, so the filter may switch twice or not
  // at all.
  task automatic do_switch(input bit words, input int reverse);
    realtime start;
    realtime fall_time;
    logic old_sel;
    logic last_ack;
    real old_period;
    int edges;
    int ack_changes;
    int direction;
    bit fell;
    bit reversed;
    bit start_offered;

    if (clk_sel_ack !== clk_sel)
      fail("switch requested while another is in progress");
    check_state();
    check_hist(expected_hist_valid, expected_hist_cluster, expected_hist_time, expected_hist_count, 0);
    clear_expected_hist();
    old_sel = clk_sel;
    direction = old_sel ? 0 : 1;
    old_period = current_period();
    start = $realtime;
    fall_time = 0;
    clk_sel = !old_sel;
    drive_idle();
    edges = 0;
    ack_changes = 0;
    last_ack = clk_sel_ack;
    fell = 0;
    reversed = 0;
    start_offered = 0;

    forever begin
      wait_core_edge();
      edges++;
      check_hist_zero("during a source switch");
      if ((stat_error & ~expected_dont_care) !== (expected_error & ~expected_dont_care)) begin
        mismatch("stat_error", 128'(expected_error), 128'(stat_error));
        fail("stat_error changed during a source switch");
      end
      if (clk_sel_ack !== last_ack) begin
        ack_changes++;
        last_ack = clk_sel_ack;
      end
      if (!fell) begin
        if (tdc_ready === 1'b0) begin
          fell = 1;
          fall_time = $realtime;
          if (reverse == 0 && !words) begin
            switch_fall_edges = edges;
            switch_fall_known = 1;
          end
        end else if (edges > 8 && reverse != 5) begin
          fail("tdc_ready did not fall after clk_sel changed in the gap");
        end
      end else if (tdc_ready === 1'b1 && clk_sel_ack !== clk_sel && !reversed) begin
        fail("tdc_ready returned before clk_sel_ack matched clk_sel");
      end
      if (!reversed && ((reverse == 5 && edges == 1) || (fell && (reverse == 4
          || (reverse == 1 && $realtime - fall_time >= 3.5 * old_period)
          || (reverse == 2 && switch_ns_known[direction] && $realtime - start >= switch_ns[direction] / 2.0)
          || (reverse == 3 && ack_changes == 1))))) begin
        clk_sel = old_sel;
        reversed = 1;
      end
      if ((fell || edges > 8) && tdc_ready === 1'b1 && clk_sel_ack === clk_sel && (reverse == 0 || reversed))
        break;
      if ($realtime - start > SWITCH_TIMEOUT_NS)
        fail("source switch did not complete");
      // Only the first words reach the input register before the old
      // source stops, so the first of them is always a frame start.
      if (words && fell && tdc_ready === 1'b0) begin
        drive_noise();
        if (!start_offered) begin
          tdc_cfg = 1'b1;
          tdc_cluster[7:0] = 8'h00;
          start_offered = 1;
        end
      end else begin
        drive_idle();
      end
    end
    drive_idle();
    if (reverse >= 4 ? ack_changes != 0 && ack_changes != 2 : ack_changes != (reverse == 0 ? 1 : 2))
      fail($sformatf("clk_sel_ack changed %0d times during the switch", ack_changes));
    if (reverse == 0) begin
      switch_ns[direction] = $realtime - start;
      switch_ns_known[direction] = 1;
    end
    if (trace)
      $display("TRACE switch to %s took %0.1f ns, tdc_ready fell after %0d cycles", clk_sel ? "clk_pll" : "clk_ref",
               $realtime - start, switch_fall_edges);
    segment_ack = clk_sel_ack;
  endtask

  // A frame-start packet lands early cycles before the last cycle in which
  // tdc_ready is still 1 after clk_sel changes.
  task automatic do_race(input int early);
    if (!switch_fall_known)
      fail("race needs a measured switch first");
    if (clk_sel_ack !== clk_sel)
      fail("race requested while a switch is in progress");
    check_state();
    check_hist(expected_hist_valid, expected_hist_cluster, expected_hist_time, expected_hist_count, 0);
    clear_expected_hist();
    clk_sel = !clk_sel;
    for (int cycle = 0; cycle < switch_fall_edges - 1 - early; cycle++) begin
      if (tdc_ready !== 1'b1)
        fail("tdc_ready fell earlier than in the measured switch");
      check_hist_zero("before a raced frame start");
      drive_idle();
      wait_core_edge();
    end
  endtask

  task automatic do_wait_switch();
    realtime start;
    start = $realtime;
    while (!(tdc_ready === 1'b1 && clk_sel_ack === clk_sel)) begin
      check_hist_zero("while a deferred switch completes");
      if ($realtime - start > SWITCH_TIMEOUT_NS)
        fail("deferred source switch did not complete");
      drive_idle();
      wait_core_edge();
    end
    segment_ack = clk_sel_ack;
  endtask

  // RESET IN EACH CYCLE OF A SWITCH
  task automatic loop_iteration();
    if (clk_sel_ack !== clk_sel || tdc_ready !== 1'b1)
      fail("reset loop iteration does not start in the gap");
    clk_sel = !clk_sel;
    drive_idle();
    if (loop_offset_ns > 0.0)
      #(loop_offset_ns);
    apply_timed_reset(loop_kind[0] ? 4 * REF_PERIOD_NS : -1.0, loop_kind[1] ? 4 * REF_PERIOD_NS : -1.0, 0, 0, 0, 1'b0);
  endtask

  task automatic loop_advance(output bit more);
    loop_direction++;
    if (loop_direction == 2) begin
      loop_direction = 0;
      loop_offset_ns += loop_step_ns;
    end
    more = loop_offset_ns <= loop_span_ns;
  endtask

  // MAIN
  initial begin : main
    logic [255:0] word;
    logic [7:0] op;
    bit more;

    tdc_valid = '0;
    tdc_cluster = '0;
    tdc_spad = '0;
    tdc_time = '0;
    tdc_cfg = 1'b0;
    clk_sel = 1'b0;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pll_running = 1'b1;
    pll_period_ns = 12.0;
    pll_rise_time = 0;
    ref_rise_time = 0;
    use_pll = 1'b0;
    edge_count = 0;
    segment = 0;
    model_cycle = 0;
    pause_cycles = 0;
    pausing = 0;
    segment_ack = 1'b0;
    switch_fall_edges = 0;
    switch_fall_known = 0;
    switch_ns[0] = 0.0;
    switch_ns[1] = 0.0;
    switch_ns_known[0] = 0;
    switch_ns_known[1] = 0;
    noise = 16'hACE1;
    expected_state_valid = 0;
    expected_ready = 1'b0;
    expected_error = '0;
    expected_dont_care = '0;
    clear_expected_hist();
    clear_marks();
    latency_min = 1 << 30;
    latency_max = -1;
    latency_count = 0;
    measure_events = 0;
    measure_cycles = 0;
    measure_start = 0;
    measure_end = 0;
    loop_begin_pc = 0;
    loop_kind = 0;
    loop_step_ns = 0.0;
    loop_offset_ns = 0.0;
    loop_span_ns = 0.0;
    loop_direction = 0;
    finished = 0;

    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", pll_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");

    // CASE FILE
    for (int index = 0; index < 2; index++)
      command[index] = '0;
    $readmemh({case_folder(), test_name, ".hex"}, command);
    word = command[0];
    if (word[255:248] != OP_HEADER || word[239:208] != MAGIC)
      fail({"cannot read ", case_folder(), test_name, ".hex"});
    command_count = int'(word[31:0]);
    figures = word[FLAG_FIGURES];
    if (command_count < 3 || command_count > COMMAND_LIMIT || command[command_count - 1][255:248] != OP_END)
      fail("case file is truncated");
    if (command[1][255:248] != OP_POWER_UP)
      fail("case file does not start with power-up");

    // COMMANDS
    position = 1;
    while (!finished) begin
      word = command[position];
      op = word[255:248];
      case (op)
        OP_POWER_UP: begin
          int init_edges;
          pll_running = word[0];
          clk_sel = word[1];
          #(200.0);
          clk_rst_n = 1'b1;
          core_rst_n = 1'b1;
          await_segment($realtime, $realtime + 10 * REF_PERIOD_NS, 0, init_edges);
          position++;
        end
        OP_STATE: begin
          expected_state_valid = 1;
          expected_ready = word[236];
          expected_error = word[235:232];
          expected_dont_care = word[231:228];
          position++;
        end
        OP_HIST: begin
          if (word[FLAG_ALT] || word[239:236] != 0)
            fail("stray alternative expectation");
          expected_hist_valid = word[235:228];
          expected_hist_cluster = word[227:164];
          expected_hist_time = word[163:52];
          expected_hist_count = word[51:28];
          position++;
        end
        OP_DRIVE: begin
          run_cycle(word, 1);
          position++;
        end
        OP_IDLE: begin
          for (int count = 0; count < int'(word[31:0]); count++)
            run_cycle(word, 0);
          position++;
        end
        OP_RESET: begin
          do_reset(word);
          position++;
        end
        OP_SWITCH: begin
          do_switch(word[0], int'(word[7:4]));
          position++;
        end
        OP_RACE: begin
          do_race(int'(word[3:0]));
          position++;
        end
        OP_WAIT_SWITCH: begin
          do_wait_switch();
          position++;
        end
        OP_PLL: begin
          if (!word[0] && clk_sel_ack !== 1'b0)
            fail("clk_pll stopped while clk_core may run from it");
          pll_running = word[0];
          position++;
        end
        OP_LOOP_BEGIN: begin
          loop_kind = int'(word[1:0]);
          loop_step_ns = real'(word[15:8]);
          if (!switch_ns_known[0] || !switch_ns_known[1])
            fail("reset loop needs a measured switch in each direction");
          loop_span_ns = (switch_ns[0] > switch_ns[1] ? switch_ns[0] : switch_ns[1]) + loop_step_ns;
          loop_offset_ns = 0.0;
          loop_direction = 0;
          loop_begin_pc = position;
          loop_iteration();
          position++;
        end
        OP_LOOP_END: begin
          loop_advance(more);
          if (more) begin
            loop_iteration();
            position = loop_begin_pc + 1;
          end else begin
            position++;
          end
        end
        OP_END: begin
          finished = 1;
        end
        default: fail($sformatf("unknown command 0x%0h at line %0d", op, position));
      endcase
      if (position >= command_count)
        fail("case file ends without END");
    end

    // FIGURES
    $display("FIGURE cycles %0d", edge_count);
    if (figures) begin
      if (measure_cycles == 0 || latency_count == 0)
        fail("workload measured nothing");
      $display("FIGURE events_per_cycle %0.3f", real'(measure_events) / real'(measure_cycles));
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE workload_start_ns %0.1f", measure_start);
      $display("FIGURE workload_end_ns %0.1f", measure_end);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
