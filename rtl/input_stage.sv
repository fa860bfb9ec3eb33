// Port registers, lane 0 packet decode, configuration and error flags.
module input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_n,          // core reset synchronizer output
  input  logic [7:0]   tdc_valid,
  input  logic [63:0]  tdc_cluster,
  input  logic [31:0]  tdc_spad,
  input  logic [111:0] tdc_time,
  input  logic         tdc_cfg,
  output logic         tdc_ready,
  output logic [7:0]   event_valid,
  output logic [63:0]  event_cluster,
  output logic [31:0]  event_spad,
  output logic [111:0] event_time,
  input  logic [7:0]   event_late,
  output logic [6:0]   window,
  output logic [15:0]  target,
  output logic         frame_clear,
  output logic         init_active,
  output logic         sweep_active,
  output logic         mem_external,
  output logic [11:0]  phase_count,
  input  logic         select_pending,
  input  logic         switching,
  output logic         switch_allow,
  output logic [3:0]   stat_error
);

  localparam logic [1:0] OPCODE_START = 2'd0;
  localparam logic [1:0] OPCODE_END = 2'd1;
  localparam logic [1:0] OPCODE_WINDOW = 2'd2;
  localparam logic [1:0] OPCODE_TARGET = 2'd3;
  localparam logic [6:0] WINDOW_MIN = 7'd4;
  localparam logic [6:0] WINDOW_MAX = 7'd64;
  localparam logic [6:0] WINDOW_RESET = 7'd16;
  localparam logic [15:0] TARGET_RESET = 16'h0100;

  logic [7:0]   valid_q;
  logic [63:0]  cluster_q;
  logic [31:0]  spad_q;
  logic [111:0] time_q;
  logic         cfg_q;
  logic         offered_ready_q;   // tdc_ready in the cycle of the registered word
  logic         ready;
  logic         packet;
  logic [1:0]   opcode;
  logic [15:0]  payload;           // packet bits 15:0, the widest field
  logic         start_packet;
  logic         end_packet;
  logic         window_packet;
  logic         target_packet;
  logic         window_in_range;
  logic [7:0]   event_word;
  logic         accepting;
  logic         frame_error;
  logic         frame_obeyed;      // frame start accepted in the gap state
  logic [3:0]   error_set;
  logic [6:0]   window_shadow_q;
  logic [15:0]  target_shadow_q;
  logic [6:0]   window_active_q;
  logic [15:0]  target_active_q;
  logic [3:0]   error_q;           // gathered in the current frame period
  logic [3:0]   report_q;          // gathered in the last complete period

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= tdc_valid;
    end
  end

  always_ff @(posedge clk) begin
    cluster_q <= tdc_cluster;
    spad_q <= tdc_spad;
    time_q <= tdc_time;
    cfg_q <= tdc_cfg;
    offered_ready_q <= tdc_ready;
  end

  // Either reset takes tdc_ready low at once through the synchronizer's
  // asynchronous clear, without waiting for a clk_core edge.
  assign tdc_ready = ready & reset_n;

  // PACKET DECODE
  assign packet = valid_q[0] & cfg_q;
  assign opcode = cluster_q[7:6];
  assign payload = {spad_q[1:0], time_q[13:0]};

  assign start_packet = packet & offered_ready_q & (opcode == OPCODE_START);
  assign end_packet = packet & offered_ready_q & (opcode == OPCODE_END);
  assign window_packet = packet & offered_ready_q & (opcode == OPCODE_WINDOW);
  assign target_packet = packet & offered_ready_q & (opcode == OPCODE_TARGET);
  assign window_in_range = (payload[6:0] >= WINDOW_MIN) & (payload[6:0] <= WINDOW_MAX);

  // FRAME CONTROL
  frame_control u_frame_control (
    .clk            (clk),
    .rst            (rst),
    .start_packet   (start_packet),
    .end_packet     (end_packet),
    .select_pending (select_pending),
    .switching      (switching),
    .accepting      (accepting),
    .frame_error    (frame_error),
    .ready          (ready),
    .frame_clear    (frame_clear),
    .init_active    (init_active),
    .sweep_active   (sweep_active),
    .mem_external   (mem_external),
    .phase_count    (phase_count),
    .switch_allow   (switch_allow)
  );

  // ACCEPTED EVENTS
  assign event_word = valid_q & ~{7'b0, cfg_q};
  assign event_valid = event_word & {8{offered_ready_q & accepting}};
  assign event_cluster = cluster_q;
  assign event_spad = spad_q;
  assign event_time = time_q;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      window_shadow_q <= WINDOW_RESET;
      target_shadow_q <= TARGET_RESET;
    end else begin
      if (window_packet & window_in_range) begin
        window_shadow_q <= payload[6:0];
      end
      if (target_packet) begin
        target_shadow_q <= payload[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active_q <= WINDOW_RESET;
      target_active_q <= TARGET_RESET;
    end else if (frame_clear) begin
      window_active_q <= window_shadow_q;
      target_active_q <= target_shadow_q;
    end
  end

  assign window = window_active_q;
  assign target = target_active_q;

  // ERROR FLAGS
  // An obeyed frame start ends the period: the flags of its own word are
  // reported with the period it ends, and gathering restarts after it.
  assign frame_obeyed = start_packet & ~frame_error;
  assign error_set[0] = (|valid_q) & ~offered_ready_q;
  assign error_set[1] = (|event_word) & offered_ready_q & ~accepting;
  assign error_set[2] = |(event_late & event_valid);
  assign error_set[3] = (window_packet & ~window_in_range) | frame_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
    end else if (frame_obeyed) begin
      error_q <= '0;
    end else begin
      error_q <= error_q | error_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_q <= '0;
    end else if (frame_obeyed) begin
      report_q <= error_q | error_set;
    end
  end

  // Forced to 0 by either reset without a clock edge, as tdc_ready is.
  assign stat_error = report_q & {4{reset_n}};

endmodule
