// Replays a per-cycle stimulus file into one event lane and traces its outputs.
`timescale 1ns/1ps
module lane_tb;
  parameter int SORT_DEPTH = 6;

  logic clk = 1'b0;
  always #6 clk = ~clk;

  logic        rst;
  logic        pin_valid;
  logic [7:0]  pin_cluster;
  logic [3:0]  pin_spad;
  logic [13:0] pin_time;
  logic [6:0]  window;
  logic        frame_clear;
  logic        mem_external;
  logic        mem_read;
  logic [7:0]  mem_read_addr;
  logic [31:0] mem_read_data;
  logic        mem_write;
  logic [7:0]  mem_write_addr;
  logic [31:0] mem_write_data;
  logic        event_valid;
  logic [7:0]  event_cluster;
  logic [3:0]  event_spad;
  logic [13:0] event_time;
  logic        event_late;
  logic        done_valid;
  logic [7:0]  done_cluster;
  logic [13:0] done_time;
  logic [2:0]  done_count;
  logic [2:0]  done_delay;

  // INPUT REGISTER
  always @(posedge clk) begin
    event_valid <= pin_valid && !rst;
    event_cluster <= pin_cluster;
    event_spad <= pin_spad;
    event_time <= pin_time;
  end

  event_lane #(
    .SORT_DEPTH (SORT_DEPTH)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pin_valid      (pin_valid),
    .pin_cluster    (pin_cluster),
    .event_valid    (event_valid),
    .event_cluster  (event_cluster),
    .event_spad     (event_spad),
    .event_time     (event_time),
    .event_late     (event_late),
    .window         (window),
    .frame_clear    (frame_clear),
    .mem_external   (mem_external),
    .mem_read       (mem_read),
    .mem_read_addr  (mem_read_addr),
    .mem_read_data  (mem_read_data),
    .mem_write      (mem_write),
    .mem_write_addr (mem_write_addr),
    .mem_write_data (mem_write_data),
    .done_valid     (done_valid),
    .done_cluster   (done_cluster),
    .done_time      (done_time),
    .done_count     (done_count),
    .done_delay     (done_delay)
  );

  // STIMULUS
  integer stimulus;
  integer trace;
  integer fields;
  integer cycle = 0;
  logic   running = 1'b1;

  initial begin
    stimulus = $fopen("stimulus.txt", "r");
    trace = $fopen("trace.txt", "w");
    #1;
    while (running) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", rst, pin_valid, pin_cluster,
                       pin_spad, pin_time, window, frame_clear, mem_external, mem_read, mem_read_addr,
                       mem_write, mem_write_addr, mem_write_data);
      running = fields == 13;
      @(posedge clk);
      #1;
      cycle = cycle + 1;
    end
    $fwrite(trace, "end %0d\n", cycle);
    $fclose(trace);
    $finish;
  end

  // TRACE
  // Each record carries the cycle that ends at this edge.
  logic       read_pending = 1'b0;
  logic [7:0] read_address;

  always @(posedge clk) begin
    if (cycle > 0) begin
      if (event_late !== 1'b0) $fwrite(trace, "late %0d %b\n", cycle, event_late);
      if (done_valid !== 1'b0) begin
        $fwrite(trace, "done %0d %b %h %h %h %h\n", cycle, done_valid, done_cluster, done_time, done_count, done_delay);
      end else if ({done_cluster, done_time, done_count, done_delay} !== '0) begin
        $fwrite(trace, "residue %0d\n", cycle);
      end
      if (read_pending) $fwrite(trace, "read %0d %h %h\n", cycle - 1, read_address, mem_read_data);
      if (dut.head_release === 1'b1) $fwrite(trace, "release %0d %0d %b\n", cycle, dut.head_age, dut.u_window.entry_valid);
    end
    read_pending <= mem_external && mem_read;
    read_address <= mem_read_addr;
  end

endmodule
