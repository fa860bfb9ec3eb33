// One event lane: reorder window, repeat history and cluster state.
module event_lane #(
  parameter int SORT_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pin_valid,
  input  logic [7:0]  pin_cluster,
  input  logic        event_valid,
  input  logic [7:0]  event_cluster,
  input  logic [3:0]  event_spad,
  input  logic [13:0] event_time,
  output logic        event_late,
  input  logic [6:0]  window,
  input  logic        frame_clear,
  input  logic        mem_external,
  input  logic        mem_read,
  input  logic [7:0]  mem_read_addr,
  output logic [31:0] mem_read_data,
  input  logic        mem_write,
  input  logic [7:0]  mem_write_addr,
  input  logic [31:0] mem_write_data,
  output logic        done_valid,
  output logic [7:0]  done_cluster,
  output logic [13:0] done_time,
  output logic [2:0]  done_count,
  output logic [2:0]  done_delay
);

  logic        lane_clk;
  logic        lane_enable;
  logic        window_busy;
  logic        state_busy;
  logic [30:0] insert_state;
  logic [30:0] update_state;
  logic        head_release;
  logic        head_repeat;
  logic [7:0]  head_cluster;
  logic [13:0] head_time;
  logic [13:0] head_window_start;
  logic [30:0] head_state;
  logic [2:0]  head_age;

  // LANE CLOCK GATE
  // The lane registers change only on reset, a frame clear, an arriving event or
  // a waiting entry, and for one more edge to drop done_valid and the held write.
  assign lane_enable = rst || frame_clear || event_valid || window_busy || state_busy;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  sort_window #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_window (
    .clk               (lane_clk),
    .rst               (rst),
    .event_valid       (event_valid),
    .event_cluster     (event_cluster),
    .event_spad        (event_spad),
    .event_time        (event_time),
    .event_late        (event_late),
    .window            (window),
    .frame_clear       (frame_clear),
    .insert_state      (insert_state),
    .update_state      (update_state),
    .window_busy       (window_busy),
    .head_release      (head_release),
    .head_repeat       (head_repeat),
    .head_cluster      (head_cluster),
    .head_time         (head_time),
    .head_window_start (head_window_start),
    .head_state        (head_state),
    .head_age          (head_age)
  );

  cluster_state u_state (
    .clk               (clk),
    .lane_clk          (lane_clk),
    .rst               (rst),
    .pin_valid         (pin_valid),
    .pin_cluster       (pin_cluster),
    .event_cluster     (event_cluster),
    .insert_state      (insert_state),
    .head_release      (head_release),
    .head_repeat       (head_repeat),
    .head_cluster      (head_cluster),
    .head_time         (head_time),
    .head_window_start (head_window_start),
    .head_state        (head_state),
    .head_age          (head_age),
    .update_state      (update_state),
    .state_busy        (state_busy),
    .mem_external      (mem_external),
    .mem_read          (mem_read),
    .mem_read_addr     (mem_read_addr),
    .mem_read_data     (mem_read_data),
    .mem_write         (mem_write),
    .mem_write_addr    (mem_write_addr),
    .mem_write_data    (mem_write_data),
    .done_valid        (done_valid),
    .done_cluster      (done_cluster),
    .done_time         (done_time),
    .done_count        (done_count),
    .done_delay        (done_delay)
  );

endmodule
