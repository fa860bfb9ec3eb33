reg [7:0] tdc_valid;
reg [63:0] tdc_cluster;
reg [31:0] tdc_spad;
reg [111:0] tdc_time;
reg tdc_cfg;
reg clk_pll;
reg clk_ref;
reg scan_clk;
reg clk_sel;
reg clk_rst_n;
reg core_rst_n;
reg test_mode;
reg scan_en;
reg [15:0] scan_in;
wire tdc_ready;
wire [7:0] hist_valid;
wire [63:0] hist_cluster;
wire [111:0] hist_time;
wire [23:0] hist_count;
wire clk_sel_ack;
wire [15:0] scan_out;
wire [3:0] stat_error;

alnilam_cf dut (
  .tdc_valid    (tdc_valid),
  .tdc_cluster  (tdc_cluster),
  .tdc_spad     (tdc_spad),
  .tdc_time     (tdc_time),
  .tdc_cfg      (tdc_cfg),
  .tdc_ready    (tdc_ready),
  .hist_valid   (hist_valid),
  .hist_cluster (hist_cluster),
  .hist_time    (hist_time),
  .hist_count   (hist_count),
  .clk_pll      (clk_pll),
  .clk_ref      (clk_ref),
  .scan_clk     (scan_clk),
  .clk_sel      (clk_sel),
  .clk_sel_ack  (clk_sel_ack),
  .clk_rst_n    (clk_rst_n),
  .core_rst_n   (core_rst_n),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .scan_in      (scan_in),
  .scan_out     (scan_out),
  .stat_error   (stat_error)
);
