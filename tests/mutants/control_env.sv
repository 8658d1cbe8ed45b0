// Drives the control miter: free clocks, static test mode and the rst_n length that the ports guarantee.
module proof_top (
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
  wire trigger;

  miter u_miter (.*);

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
