// Reorder window and repeat history of one event lane.
module sort_window #(
  parameter int SORT_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_valid,
  input  logic [7:0]  event_cluster,
  input  logic [3:0]  event_spad,
  input  logic [13:0] event_time,
  output logic        event_late,
  input  logic [6:0]  window,
  input  logic        frame_clear,
  input  logic [30:0] insert_state,       // stored state of the arriving cluster
  input  logic [30:0] update_state,       // new state of the released cluster
  output logic        window_busy,
  output logic        head_release,
  output logic        head_repeat,
  output logic [7:0]  head_cluster,
  output logic [13:0] head_time,
  output logic [13:0] head_window_start,
  output logic [30:0] head_state,
  output logic [2:0]  head_age
);

  localparam int ENTRIES = 4;

  typedef struct packed {
    logic        valid;
    logic [7:0]  cluster;
    logic [3:0]  spad;
    logic [13:0] timestamp;
    logic [13:0] window_start;   // timestamp less the window, floored at 0
    logic [2:0]  age;
    logic [30:0] state;
  } entry_t;

  typedef struct packed {
    logic [7:0]  cluster;
    logic [3:0]  spad;
    logic [13:0] timestamp;
  } released_t;

  entry_t    [ENTRIES-1:0]    entry;
  released_t [SORT_DEPTH-1:0] history;
  logic      [SORT_DEPTH-1:0] history_valid;
  logic      [13:0]           last_released;

  // HEAD
  assign head_cluster = entry[0].cluster;
  assign head_time = entry[0].timestamp;
  assign head_window_start = entry[0].window_start;
  assign head_state = entry[0].state;
  assign head_age = entry[0].age;

  // ENTRY COMPARES
  entry_t [ENTRIES:0]   aged;           // every entry one cycle older, empty on top
  logic   [ENTRIES-1:0] entry_valid;
  logic   [ENTRIES-1:0] entry_waited;   // waited three cycles or more
  logic   [ENTRIES-1:0] entry_overdue;  // waited more than six cycles
  logic   [ENTRIES-1:0] entry_later;    // holds a later timestamp than the event
  logic   [ENTRIES-1:0] entry_ahead;    // stays ahead of the event
  logic   [ENTRIES-1:1] entry_sibling;  // same cluster as the head

  for (genvar index = 0; index < ENTRIES; index++) begin : g_compare
    assign aged[index] = {entry[index].valid, entry[index].cluster, entry[index].spad, entry[index].timestamp,
                          entry[index].window_start, entry[index].age + 3'd1, entry[index].state};
    assign entry_valid[index] = entry[index].valid;
    assign entry_waited[index] = entry[index].valid && entry[index].age >= 3'd3;
    assign entry_overdue[index] = entry[index].valid && entry[index].age > 3'd6;
    assign entry_later[index] = event_time < entry[index].timestamp;
    assign entry_ahead[index] = entry[index].valid && !entry_later[index];
  end

  for (genvar index = 1; index < ENTRIES; index++) begin : g_sibling
    assign entry_sibling[index] = entry[index].cluster == head_cluster;
  end

  assign aged[ENTRIES] = '0;

  // RELEASE AND LATE CHECK
  // Every accepted event from four or more cycles back has either been released
  // or waited three cycles, so these two compares give exactly the late rule.
  logic insert;

  assign window_busy = |entry_valid;
  assign head_release = |entry_waited;
  assign event_late = event_valid && (event_time < last_released || |(entry_waited & entry_later));
  assign insert = event_valid && !event_late;

  // COMPACTION AFTER RELEASE
  // Index 0 of these vectors lies below slot 0, so that slot s finds its own
  // entry at s+1 and the entry below it at s.
  entry_t [ENTRIES:0] compacted;
  logic   [ENTRIES:0] compacted_ahead;
  logic   [ENTRIES:0] compacted_snoop;

  assign compacted[0] = '0;
  assign compacted_ahead[0] = 1'b1;
  assign compacted_snoop[0] = 1'b0;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_compact
    assign compacted[slot + 1] = head_release ? aged[slot + 1] : aged[slot];
  end

  assign compacted_ahead[ENTRIES:1] = head_release ? {1'b0, entry_ahead[ENTRIES-1:1]} : entry_ahead;
  assign compacted_snoop[ENTRIES:1] = head_release ? {1'b0, entry_sibling[ENTRIES-1:1]} : '0;

  // INSERTION AND SNOOP
  logic [14:0] event_difference;
  entry_t      arriving;
  logic        arriving_snoop;

  assign event_difference = {1'b0, event_time} - {8'd0, window};

  assign arriving = {1'b1, event_cluster, event_spad, event_time,
                     event_difference[14] ? 14'd0 : event_difference[13:0], 3'd0, insert_state};

  assign arriving_snoop = head_release && event_cluster == head_cluster;

  entry_t [ENTRIES-1:0] entry_next;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_insert
    logic   take_arriving;
    logic   take_lower;
    entry_t chosen;
    logic   snoop;

    assign take_arriving = insert && compacted_ahead[slot] && !compacted_ahead[slot + 1];
    assign take_lower = insert && !compacted_ahead[slot] && !compacted_ahead[slot + 1];
    assign chosen = take_arriving ? arriving : take_lower ? compacted[slot] : compacted[slot + 1];
    assign snoop = take_arriving ? arriving_snoop : take_lower ? compacted_snoop[slot] : compacted_snoop[slot + 1];
    assign entry_next[slot] = {chosen.valid && !rst, chosen.cluster, chosen.spad, chosen.timestamp,
                               chosen.window_start, chosen.age, snoop ? update_state : chosen.state};
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  // REPEAT HISTORY
  logic [SORT_DEPTH-1:0] history_match;

  for (genvar index = 0; index < SORT_DEPTH; index++) begin : g_history
    assign history_match[index] = history_valid[index]
                               && history[index].cluster == entry[0].cluster
                               && history[index].spad == entry[0].spad
                               && history[index].timestamp >= entry[0].window_start;
  end

  assign head_repeat = |history_match;

  always_ff @(posedge clk) begin
    if (head_release) begin
      history <= {history[SORT_DEPTH-2:0], entry[0].cluster, entry[0].spad, entry[0].timestamp};
    end
    if (rst || frame_clear) begin
      history_valid <= '0;
      last_released <= 14'd0;
    end else if (head_release) begin
      history_valid <= {history_valid[SORT_DEPTH-2:0], 1'b1};
      last_released <= entry[0].timestamp;
    end
  end

  // BOUND CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(insert && entry[ENTRIES-1].valid && !head_release))
        else $error("sort window: more than four events waiting");
      assert (entry_overdue == '0)
        else $error("sort window: event waited more than six cycles");
      assert (!head_release || entry[0].timestamp >= last_released)
        else $error("sort window: release out of time order");
    end
  end

endmodule
