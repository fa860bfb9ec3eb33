// Alnilam-CF photon-coincidence filter, eight event lanes.
module alnilam_cf #(
  parameter int SORT_DEPTH = 4
) (
  input  logic [7:0]   tdc_valid,
  input  logic [63:0]  tdc_cluster,
  input  logic [31:0]  tdc_spad,
  input  logic [111:0] tdc_time,
  input  logic         tdc_cfg,
  output logic         tdc_ready,
  output logic [7:0]   hist_valid,
  output logic [63:0]  hist_cluster,
  output logic [111:0] hist_time,
  output logic [23:0]  hist_count,
  input  logic         clk_pll,
  input  logic         clk_ref,
  input  logic         scan_clk,
  input  logic         clk_sel,
  output logic         clk_sel_ack,
  input  logic         clk_rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan chains are stitched by the flow, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic [3:0]   stat_error
);

  logic         clk_core;
  logic         rst;
  logic         reset_n;
  logic         select_pending;
  logic         switching;
  logic         switch_allow;
  logic [7:0]   event_valid;
  logic [63:0]  event_cluster;
  logic [31:0]  event_spad;
  logic [111:0] event_time;
  logic [7:0]   event_late;
  logic [6:0]   window;
  logic [15:0]  target;
  logic         frame_clear;
  logic         init_active;
  logic         sweep_active;
  logic         mem_external;
  logic [11:0]  phase_count;
  logic [7:0]   mem_read;
  logic [7:0]   mem_read_addr;
  logic [255:0] mem_read_data;
  logic [7:0]   mem_write;
  logic [7:0]   mem_write_addr;
  logic [31:0]  mem_write_data;
  logic [7:0]   done_valid;
  logic [63:0]  done_cluster;
  logic [111:0] done_time;
  logic [23:0]  done_count;
  logic [23:0]  done_delay;

  // CLOCKS AND RESET
  clock_switch u_clock_switch (
    .clk_pll        (clk_pll),
    .clk_ref        (clk_ref),
    .scan_clk       (scan_clk),
    .clk_rst_n      (clk_rst_n),
    .test_mode      (test_mode),
    .clk_sel        (clk_sel),
    .switch_allow   (switch_allow),
    .select_pending (select_pending),
    .switching      (switching),
    .clk_sel_ack    (clk_sel_ack),
    .clk_core       (clk_core)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .clk_rst_n  (clk_rst_n),
    .reset_n    (reset_n),
    .rst        (rst)
  );

  // INPUT STAGE
  input_stage u_input_stage (
    .clk            (clk_core),
    .rst            (rst),
    .reset_n        (reset_n),
    .tdc_valid      (tdc_valid),
    .tdc_cluster    (tdc_cluster),
    .tdc_spad       (tdc_spad),
    .tdc_time       (tdc_time),
    .tdc_cfg        (tdc_cfg),
    .tdc_ready      (tdc_ready),
    .event_valid    (event_valid),
    .event_cluster  (event_cluster),
    .event_spad     (event_spad),
    .event_time     (event_time),
    .event_late     (event_late),
    .window         (window),
    .target         (target),
    .frame_clear    (frame_clear),
    .init_active    (init_active),
    .sweep_active   (sweep_active),
    .mem_external   (mem_external),
    .phase_count    (phase_count),
    .select_pending (select_pending),
    .switching      (switching),
    .switch_allow   (switch_allow),
    .stat_error     (stat_error)
  );

  // EVENT LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    event_lane #(
      .SORT_DEPTH (SORT_DEPTH)
    ) u_lane (
      .clk            (clk_core),
      .rst            (rst),
      .scan_en        (scan_en),
      .pin_valid      (tdc_valid[lane]),
      .pin_cluster    (tdc_cluster[8*lane +: 8]),
      .event_valid    (event_valid[lane]),
      .event_cluster  (event_cluster[8*lane +: 8]),
      .event_spad     (event_spad[4*lane +: 4]),
      .event_time     (event_time[14*lane +: 14]),
      .event_late     (event_late[lane]),
      .window         (window),
      .frame_clear    (frame_clear),
      .mem_external   (mem_external),
      .mem_read       (mem_read[lane]),
      .mem_read_addr  (mem_read_addr),
      .mem_read_data  (mem_read_data[32*lane +: 32]),
      .mem_write      (mem_write[lane]),
      .mem_write_addr (mem_write_addr),
      .mem_write_data (mem_write_data),
      .done_valid     (done_valid[lane]),
      .done_cluster   (done_cluster[8*lane +: 8]),
      .done_time      (done_time[14*lane +: 14]),
      .done_count     (done_count[3*lane +: 3]),
      .done_delay     (done_delay[3*lane +: 3])
    );
  end

  // THRESHOLD UNIT
  threshold_unit u_threshold_unit (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .init_active    (init_active),
    .sweep_active   (sweep_active),
    .phase_count    (phase_count),
    .window         (window),
    .target         (target),
    .mem_read       (mem_read),
    .mem_read_addr  (mem_read_addr),
    .mem_read_data  (mem_read_data),
    .mem_write      (mem_write),
    .mem_write_addr (mem_write_addr),
    .mem_write_data (mem_write_data)
  );

  // OUTPUT STAGE
  output_stage u_output_stage (
    .clk          (clk_core),
    .rst          (rst),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .done_valid   (done_valid),
    .done_cluster (done_cluster),
    .done_time    (done_time),
    .done_count   (done_count),
    .done_delay   (done_delay),
    .hist_valid   (hist_valid),
    .hist_cluster (hist_cluster),
    .hist_time    (hist_time),
    .hist_count   (hist_count)
  );

  assign scan_out = '0;

endmodule
