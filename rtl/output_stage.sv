// Per-lane alignment of completed groups to the tenth cycle and the output registers.
module output_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_n,       // core reset synchronizer output
  input  logic         scan_en,
  input  logic [7:0]   done_valid,
  input  logic [63:0]  done_cluster,
  input  logic [111:0] done_time,
  input  logic [23:0]  done_count,
  input  logic [23:0]  done_delay,
  output logic [7:0]   hist_valid,
  output logic [63:0]  hist_cluster,
  output logic [111:0] hist_time,
  output logic [23:0]  hist_count
);

  localparam int SLOTS = 6;
  localparam int GROUP_BITS = 25;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic                  queue_clk;
    logic                  queue_enable;
    logic [GROUP_BITS-1:0] arriving;
    logic [2:0]            delay;
    logic                  direct;
    logic [SLOTS-1:0]      insert;
    logic [SLOTS-1:0]      slot_valid_q;
    logic [GROUP_BITS-1:0] slot_group_q [SLOTS];
    logic                  out_valid_q;
    logic [GROUP_BITS-1:0] out_group_q;

    assign arriving = {done_cluster[8*lane +: 8], done_time[14*lane +: 14], done_count[3*lane +: 3]};
    assign delay = done_delay[3*lane +: 3];
    assign direct = done_valid[lane] & (delay == 3'd0);

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        insert[slot] = done_valid[lane] & (delay == 3'(slot + 1));
      end
    end

    // ALIGNMENT QUEUE
    // A group in slot s reaches the output register after s + 1 edges. A lane
    // completes at most one group per arrival cycle, so an insert never meets
    // a group shifting into the same slot. The queue clock runs only while a
    // group is in flight, and in reset.
    assign queue_enable = done_valid[lane] | (|slot_valid_q) | rst;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (rst) begin
        slot_valid_q <= '0;
      end else begin
        slot_valid_q <= insert | {1'b0, slot_valid_q[SLOTS-1:1]};
      end
    end

    always_ff @(posedge queue_clk) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        slot_group_q[slot] <= insert[slot] ? arriving : slot_group_q[slot+1];
      end
      slot_group_q[SLOTS-1] <= arriving;
    end

    // SLOT CHECKS
    always @(posedge queue_clk) begin
      if (!rst) begin
        assert ((insert[SLOTS-2:0] & slot_valid_q[SLOTS-1:1]) == '0);
        assert (!(direct & slot_valid_q[0]));
        assert (!(done_valid[lane] & (delay > 3'(SLOTS))));
      end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid_q <= 1'b0;
        out_group_q <= '0;
      end else begin
        out_valid_q <= direct | slot_valid_q[0];
        if (direct) begin
          out_group_q <= arriving;
        end else if (slot_valid_q[0]) begin
          out_group_q <= slot_group_q[0];
        end else begin
          out_group_q <= '0;
        end
      end
    end

    // Either reset forces the outputs to 0 at once through the synchronizer's
    // output, since clk_rst_n also stops clk_core until after its release.
    assign hist_valid[lane] = out_valid_q & reset_n;
    assign hist_cluster[8*lane +: 8] = out_group_q[24:17] & {8{reset_n}};
    assign hist_time[14*lane +: 14] = out_group_q[16:3] & {14{reset_n}};
    assign hist_count[3*lane +: 3] = out_group_q[2:0] & {3{reset_n}};
  end

endmodule
