// Frame-gap sweep that sets the order of every cluster from its background count.
module threshold_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_active,
  input  logic         sweep_active,
  input  logic [11:0]  phase_count,
  input  logic [6:0]   window,
  input  logic [15:0]  target,
  output logic [7:0]   mem_read,
  output logic [7:0]   mem_read_addr,
  // Only the background count field of each word is read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] mem_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   mem_write,
  output logic [7:0]   mem_write_addr,
  output logic [31:0]  mem_write_data
);

  localparam int STAGES = 11;
  localparam logic [10:0] WRITE_LAG = 11'(STAGES - 1);
  localparam logic [1:0] INIT_ORDER = 2'd3;      // order 5

  logic              unit_clk;
  logic              read_enable;
  logic [STAGES-1:0] valid_q;
  logic [2:0]        read_lane_q;
  logic [11:0]       background;
  logic [11:0]       background_q;
  logic [11:0]       background_delay_q [2];  // B for the pairs product
  logic [18:0]       scaled_sum;
  logic [18:0]       scaled_carry;
  logic [18:0]       scaled_sum_q;
  logic [18:0]       scaled_carry_q;
  logic [11:0]       mean;
  logic [11:0]       mean_q;
  logic [11:0]       mean_delay_q [4];        // m for the later products
  logic [23:0]       pairs_sum;
  logic [23:0]       pairs_carry;
  logic [23:0]       pairs_sum_q;
  logic [23:0]       pairs_carry_q;
  logic [23:0]       pairs_q;
  logic [35:0]       triples_sum;
  logic [35:0]       triples_carry;
  logic [35:0]       triples_sum_q;
  logic [35:0]       triples_carry_q;
  logic [27:0]       triples;
  logic [27:0]       triples_q;
  logic [39:0]       quads_sum;
  logic [39:0]       quads_carry;
  logic [39:0]       quads_sum_q;
  logic [39:0]       quads_carry_q;
  logic [31:0]       quads;
  logic [31:0]       quads_q;
  logic [16:0]       target_double;
  logic [18:0]       target_six;
  logic [3:0]        pairs_fit_q;    // p2 <= Tc, carried to the order stage
  logic [1:0]        triples_fit_q;  // p3 <= 2 Tc, carried to the order stage
  logic              quads_fit;
  logic [1:0]        order_q;        // order minus two
  logic [10:0]       write_index_q;
  logic [1:0]        write_order;

  // CLOCK GATE
  // The gate is also open in reset, so the synchronous reset reaches the
  // valid pipeline.
  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // READ ISSUE
  assign read_enable = sweep_active & ~phase_count[11];
  assign mem_read_addr = phase_count[7:0];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      mem_read[lane] = read_enable & (phase_count[10:8] == 3'(lane));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], read_enable};
    end
  end

  always_ff @(posedge unit_clk) begin
    read_lane_q <= phase_count[10:8];
  end

  // BACKGROUND CAPTURE
  always_comb begin
    background = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (read_lane_q == 3'(lane)) begin
        background = mem_read_data[32*lane+17 +: 12];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    background_q <= background;
  end

  // Each product takes two stages, a carry-save reduction to two rows and then
  // one carry-propagate add.

  // MEAN, m = floor(B * w / 64)
  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (7)
  ) u_scaled (
    .a     (background_q),
    .b     (window),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

  always_ff @(posedge unit_clk) begin
    scaled_sum_q <= scaled_sum;
    scaled_carry_q <= scaled_carry;
    background_delay_q[0] <= background_q;
  end

  assign mean = 12'((scaled_sum_q + scaled_carry_q) >> 6);

  always_ff @(posedge unit_clk) begin
    mean_q <= mean;
    background_delay_q[1] <= background_delay_q[0];
  end

  // PAIRS, p2 = B * m
  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_pairs (
    .a     (background_delay_q[1]),
    .b     (mean_q),
    .sum   (pairs_sum),
    .carry (pairs_carry)
  );

  always_ff @(posedge unit_clk) begin
    pairs_sum_q <= pairs_sum;
    pairs_carry_q <= pairs_carry;
    mean_delay_q[0] <= mean_q;
  end

  always_ff @(posedge unit_clk) begin
    pairs_q <= pairs_sum_q + pairs_carry_q;
    mean_delay_q[1] <= mean_delay_q[0];
  end

  // TRIPLES, p3 = floor(p2 * m / 256)
  carry_save_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (12)
  ) u_triples (
    .a     (pairs_q),
    .b     (mean_delay_q[1]),
    .sum   (triples_sum),
    .carry (triples_carry)
  );

  always_ff @(posedge unit_clk) begin
    triples_sum_q <= triples_sum;
    triples_carry_q <= triples_carry;
    pairs_fit_q[0] <= (pairs_q <= 24'(target));
    mean_delay_q[2] <= mean_delay_q[1];
  end

  assign triples = 28'((triples_sum_q + triples_carry_q) >> 8);

  always_ff @(posedge unit_clk) begin
    triples_q <= triples;
    pairs_fit_q[1] <= pairs_fit_q[0];
    mean_delay_q[3] <= mean_delay_q[2];
  end

  // QUADS, p4 = floor(p3 * m / 256)
  assign target_double = {target, 1'b0};

  carry_save_multiplier #(
    .A_WIDTH (28),
    .B_WIDTH (12)
  ) u_quads (
    .a     (triples_q),
    .b     (mean_delay_q[3]),
    .sum   (quads_sum),
    .carry (quads_carry)
  );

  always_ff @(posedge unit_clk) begin
    quads_sum_q <= quads_sum;
    quads_carry_q <= quads_carry;
    triples_fit_q[0] <= (triples_q <= 28'(target_double));
    pairs_fit_q[2] <= pairs_fit_q[1];
  end

  assign quads = 32'((quads_sum_q + quads_carry_q) >> 8);

  always_ff @(posedge unit_clk) begin
    quads_q <= quads;
    triples_fit_q[1] <= triples_fit_q[0];
    pairs_fit_q[3] <= pairs_fit_q[2];
  end

  // ORDER
  assign target_six = {target, 2'b0} + {2'b0, target, 1'b0};
  assign quads_fit = (quads_q <= 32'(target_six));

  always_ff @(posedge unit_clk) begin
    if (pairs_fit_q[3]) begin
      order_q <= 2'd0;
    end else if (triples_fit_q[1]) begin
      order_q <= 2'd1;
    end else if (quads_fit) begin
      order_q <= 2'd2;
    end else begin
      order_q <= 2'd3;
    end
    write_index_q <= phase_count[10:0] - WRITE_LAG;
  end

  // STATE WRITE
  // Initialization writes every lane at once with order 5.
  assign write_order = init_active ? INIT_ORDER : order_q;
  assign mem_write_addr = init_active ? phase_count[7:0] : write_index_q[7:0];
  assign mem_write_data = {1'b0, write_order, 29'b0};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      mem_write[lane] = init_active | (valid_q[STAGES-1] & (write_index_q[10:8] == 3'(lane)));
    end
  end

endmodule
