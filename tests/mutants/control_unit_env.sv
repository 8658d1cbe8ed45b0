// Drives one control copy under the same constraints as the control miter.
module proof_unit (
  input logic             in_pclk_functional,
  input logic             in_core_functional,
  input logic             in_scan_clk,
  input logic             in_rst_n,
  input logic             in_presetn,
  input logic             in_scan_en,
  input logic [11:0]      in_apb_paddr,
  input logic             in_apb_psel,
  input logic             in_apb_penable,
  input logic             in_apb_pwrite,
  input logic [31:0]      in_apb_pwdata,
  input logic             in_table_done,
  input logic [31:0]      in_table_rdata,
  input logic             in_clear_done,
  input logic             in_pipeline_idle,
  input logic             in_active_half,
  input logic             in_idle_drained,
  input logic             in_readout_busy,
  input logic             in_mode_lo,
  input logic             in_port_hold,
  input logic             in_change_refused,
  input logic [16*17-1:0] in_counters
);

  // CLOCK ROOTS
  // test_mode is a static pin, so it is one free value for the whole run.
  (* anyconst *) reg in_test_mode;

  wire in_pclk_root = in_test_mode ? in_scan_clk : in_pclk_functional;
  wire in_core_clk  = in_test_mode ? in_scan_clk : in_core_functional;
  wire [31:0] in_apb_prdata;
  wire        in_apb_pready;
  wire        in_apb_pslverr;
  wire        in_run;
  wire        in_table_loaded;
  wire [9:0]  in_window;
  wire [7:0]  in_timeout;
  wire [24:0] in_cut;
  wire [11:0] in_lever_front;
  wire [11:0] in_lever_rear;
  wire        in_change_request;
  wire        in_table_request;
  wire        in_table_write;
  wire [9:0]  in_table_address;
  wire [31:0] in_table_wdata;

  control_harness u_unit (
    .pclk_root      (in_pclk_root),
    .core_clk       (in_core_clk),
    .rst_n          (in_rst_n),
    .presetn        (in_presetn),
    .test_mode      (in_test_mode),
    .scan_en        (in_scan_en),
    .apb_paddr      (in_apb_paddr),
    .apb_psel       (in_apb_psel),
    .apb_penable    (in_apb_penable),
    .apb_pwrite     (in_apb_pwrite),
    .apb_pwdata     (in_apb_pwdata),
    .apb_prdata     (in_apb_prdata),
    .apb_pready     (in_apb_pready),
    .apb_pslverr    (in_apb_pslverr),
    .run            (in_run),
    .table_loaded   (in_table_loaded),
    .window         (in_window),
    .timeout        (in_timeout),
    .cut            (in_cut),
    .lever_front    (in_lever_front),
    .lever_rear     (in_lever_rear),
    .change_request (in_change_request),
    .table_request  (in_table_request),
    .table_write    (in_table_write),
    .table_address  (in_table_address),
    .table_wdata    (in_table_wdata),
    .table_done     (in_table_done),
    .table_rdata    (in_table_rdata),
    .clear_done     (in_clear_done),
    .pipeline_idle  (in_pipeline_idle),
    .active_half    (in_active_half),
    .idle_drained   (in_idle_drained),
    .readout_busy   (in_readout_busy),
    .mode_lo        (in_mode_lo),
    .port_hold      (in_port_hold),
    .change_refused (in_change_refused),
    .counters       (in_counters)
  );

  // RESET LENGTH
  // rst_n is low for at least 200 ns, five PCLK periods. Only three PCLK edges are required.
  reg       pclk_before  = 1'b0;
  reg       rst_n_before = 1'b0;
  reg [1:0] reset_edges  = 2'd0;

  always @($global_clock) begin
    pclk_before  <= in_pclk_root;
    rst_n_before <= in_rst_n;
    if (in_rst_n)
      reset_edges <= 2'd0;
    else if (in_pclk_root && !pclk_before && reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
  end

  initial assume (!in_rst_n && !in_presetn);

  always @* begin
    if (!in_test_mode && in_rst_n && !rst_n_before)
      assume (reset_edges == 2'd3);
  end

endmodule
