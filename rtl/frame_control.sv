// Frame state, initialization and sweep timing, tdc_ready and switch sequencing.
module frame_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_packet,    // accepted frame-start packet, word in the input register
  input  logic        end_packet,      // accepted frame-end packet, word in the input register
  input  logic        select_pending,
  input  logic        switching,
  output logic        accepting,       // events of the registered word belong to a frame
  output logic        frame_error,     // frame packet in the wrong state
  output logic        ready,
  output logic        frame_clear,
  output logic        init_active,
  output logic        sweep_active,
  output logic        mem_external,
  output logic [11:0] phase_count,
  output logic        switch_allow
);

  typedef enum logic [2:0] {
    FRAME_INIT,
    FRAME_GAP,
    FRAME_OPEN,
    FRAME_CLOSING,
    FRAME_DRAIN,
    FRAME_SWEEP
  } frame_state_t;

  localparam logic [11:0] INIT_LAST = 12'd255;
  localparam logic [11:0] CLOSING_END = 12'd4;
  localparam logic [11:0] CLEAR_AHEAD = 12'd14;
  localparam logic [11:0] SWEEP_LAST = 12'd2079;

  frame_state_t frame_q;    // state in the cycle of the registered word
  frame_state_t frame_now;  // state in the current cycle
  logic [11:0]  count_q;
  logic         init_q;
  logic         sweep_q;
  logic         clear_q;
  logic         ready_q;
  logic [1:0]   switch_wait_q;
  logic         init_next;
  logic         sweep_next;
  logic         gap_entry;
  logic         switch_start;
  logic         switch_hold;

  // FRAME STATE
  // The state register lags the pins by one cycle because packets are decoded
  // from the input register. frame_now is the state of the current pin cycle.
  always_comb begin
    frame_now = frame_q;
    case (frame_q)
      FRAME_INIT: begin
        if (!init_q) begin
          frame_now = FRAME_GAP;
        end
      end
      FRAME_GAP: begin
        if (start_packet) begin
          frame_now = FRAME_OPEN;
        end
      end
      FRAME_OPEN: begin
        if (end_packet) begin
          frame_now = FRAME_CLOSING;
        end
      end
      FRAME_CLOSING: begin
        if (count_q == CLOSING_END) begin
          frame_now = FRAME_DRAIN;
        end
      end
      FRAME_DRAIN: begin
        if (sweep_q) begin
          frame_now = FRAME_SWEEP;
        end
      end
      FRAME_SWEEP: begin
        if (!sweep_q) begin
          frame_now = FRAME_GAP;
        end
      end
      default: begin
        frame_now = FRAME_INIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= FRAME_INIT;
    end else begin
      frame_q <= frame_now;
    end
  end

  assign accepting = (frame_q == FRAME_OPEN) | (frame_q == FRAME_CLOSING);
  assign frame_error = (start_packet & (frame_q != FRAME_GAP)) | (end_packet & (frame_q != FRAME_OPEN));

  // PHASE COUNTER
  // Counts init cycles from 0, cycles since the frame-end packet was on the
  // pins through the drain, and sweep cycles from 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (end_packet & (frame_q == FRAME_OPEN)) begin
      count_q <= 12'd2;
    end else if (clear_q) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 12'd1;
    end
  end

  // INITIALIZATION AND SWEEP WINDOWS
  assign init_next = init_q & (count_q != INIT_LAST);
  assign sweep_next = clear_q | (sweep_q & (count_q != SWEEP_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      init_q <= 1'b1;
      sweep_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      init_q <= init_next;
      sweep_q <= sweep_next;
      clear_q <= (frame_q == FRAME_DRAIN) & (count_q == CLEAR_AHEAD);
    end
  end

  // SOURCE SWITCH
  // A change pending when the gap begins starts the sequence in the last
  // initialization or sweep cycle, so tdc_ready stays 0 from the first gap
  // cycle and no frame start can win over it. A change pending when a switch
  // ends starts the next one at once, with tdc_ready still 0. A change seen
  // later in the gap starts it in the cycle it is seen.
  assign gap_entry = (init_q & ~init_next) | (sweep_q & ~sweep_next);
  assign switch_start = (gap_entry | (frame_now == FRAME_GAP)) & select_pending & ~switching & (switch_wait_q == 2'b00);
  assign switch_allow = switch_wait_q[1] & (frame_q == FRAME_GAP) & select_pending;
  assign switch_hold = switch_start | switch_wait_q[0] | switch_allow | switching;

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_wait_q <= 2'b00;
    end else begin
      switch_wait_q <= {switch_wait_q[0], switch_start};
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~init_next & ~sweep_next & ~switch_hold;
    end
  end

  assign ready = ready_q;
  assign frame_clear = clear_q;
  assign init_active = init_q;
  assign sweep_active = sweep_q;
  assign mem_external = init_q | sweep_q;
  assign phase_count = count_q;

endmodule
