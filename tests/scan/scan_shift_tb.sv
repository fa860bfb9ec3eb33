// Scan shift through all sixteen chains of the stitched netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int MAX_CYCLES = 4096;

  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  pattern [0:MAX_CYCLES-1];
  logic [15:0]  scan_out;
  logic         tdc_ready;
  logic [7:0]   hist_valid;
  logic [63:0]  hist_cluster;
  logic [111:0] hist_time;
  logic [23:0]  hist_count;
  logic         clk_sel_ack;
  logic [3:0]   stat_error;
  int           cycles;
  int           snapshots;

  // Functional clocks stay low, so clk_core runs from scan_clk alone.
  alnilam_cf dut (
    .tdc_valid    (8'h00),
    .tdc_cluster  (64'h0),
    .tdc_spad     (32'h0),
    .tdc_time     (112'h0),
    .tdc_cfg      (1'b0),
    .tdc_ready    (tdc_ready),
    .hist_valid   (hist_valid),
    .hist_cluster (hist_cluster),
    .hist_time    (hist_time),
    .hist_count   (hist_count),
    .clk_pll      (1'b0),
    .clk_ref      (1'b0),
    .scan_clk     (scan_clk),
    .clk_sel      (1'b0),
    .clk_sel_ack  (clk_sel_ack),
    .clk_rst_n    (1'b1),
    .core_rst_n   (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .stat_error   (stat_error)
  );

  always #25 scan_clk = ~scan_clk;

  // SHIFT
  // Each falling edge first samples scan_out and every flop, then applies the
  // next bit.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("snapshots=%d", snapshots) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR cycles or snapshots missing");
      $finish;
    end
    $readmemb("pattern.txt", pattern);
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge scan_clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      if (cycle > cycles - snapshots) begin
        `include "flops.svh"
      end
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
