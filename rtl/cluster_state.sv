// Cluster-state memory, bypass and group update of one event lane.
module cluster_state (
  input  logic        clk,
  input  logic        lane_clk,           // gated with the sort window
  input  logic        rst,
  input  logic        pin_valid,
  input  logic [7:0]  pin_cluster,
  input  logic [7:0]  event_cluster,
  output logic [30:0] insert_state,
  input  logic        head_release,
  input  logic        head_repeat,
  input  logic [7:0]  head_cluster,
  input  logic [13:0] head_time,
  input  logic [13:0] head_window_start,
  input  logic [30:0] head_state,
  input  logic [2:0]  head_age,
  output logic [30:0] update_state,
  output logic        state_busy,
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

  // STATE WORD FIELDS
  logic [13:0] first_time;
  logic [2:0]  group_count;
  logic [11:0] background;
  logic [1:0]  order_code;        // order less two

  assign first_time = head_state[13:0];
  assign group_count = head_state[16:14];
  assign background = head_state[28:17];
  assign order_code = head_state[30:29];

  // GROUP UPDATE
  logic        group_open;
  logic        group_near;        // one photon short of the order
  logic        in_window;
  logic        joins;
  logic        completes;
  logic [11:0] background_next;
  logic [13:0] first_next;
  logic [2:0]  count_next;

  assign group_open = group_count != 3'd0;
  assign group_near = group_count == {1'b0, order_code} + 3'd1;
  assign in_window = first_time >= head_window_start;
  assign joins = !head_repeat && group_open && in_window;
  assign completes = joins && group_near;
  assign background_next = &background ? background : background + 12'd1;

  always_comb begin
    first_next = first_time;
    count_next = group_count;
    if (completes) begin
      count_next = 3'd0;
    end else if (joins) begin
      count_next = group_count + 3'd1;
    end else if (!head_repeat) begin
      first_next = head_time;
      count_next = 3'd1;
    end
  end

  assign update_state = {order_code, background_next, count_next, first_next};

  // MEMORY PORTS
  logic        read_enable;
  logic [7:0]  read_address;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  assign read_enable = mem_external ? mem_read : pin_valid;
  assign read_address = mem_external ? mem_read_addr : pin_cluster;
  assign write_enable = mem_external ? mem_write : head_release;
  assign write_address = mem_external ? mem_write_addr : head_cluster;
  assign write_data = mem_external ? mem_write_data : {1'b0, update_state};

  sram_256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  assign mem_read_data = read_data;

  // READ BYPASS
  // A write sampled on the same edge as the read leaves the read data undefined,
  // and a write sampled one edge later lands after the read. The first case is
  // taken from written_state here and the second by the snoop in the sort window.
  logic        written_valid;
  logic [7:0]  written_cluster;
  logic [30:0] written_state;

  always_ff @(posedge lane_clk) begin
    written_valid <= head_release && !rst;
    written_cluster <= head_cluster;
    written_state <= update_state;
  end

  assign insert_state = (written_valid && written_cluster == event_cluster) ? written_state : read_data[30:0];

  // COMPLETION
  always_ff @(posedge lane_clk) begin
    if (rst || !(head_release && completes)) begin
      done_valid <= 1'b0;
      done_cluster <= 8'd0;
      done_time <= 14'd0;
      done_count <= 3'd0;
      done_delay <= 3'd0;
    end else begin
      done_valid <= 1'b1;
      done_cluster <= head_cluster;
      done_time <= first_time;
      done_count <= {1'b0, order_code} + 3'd2;
      done_delay <= 3'd6 - head_age;    // 8 - r, with r the age plus two
    end
  end

  assign state_busy = written_valid || done_valid;

endmodule
