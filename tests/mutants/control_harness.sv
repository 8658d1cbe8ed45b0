// APB bridge, register block and their reset synchronizers, connected as in pct_evr.
module control_harness (
  input  logic             pclk_root,
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             presetn,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             run,
  output logic             table_loaded,
  output logic [9:0]       window,
  output logic [7:0]       timeout,
  output logic [24:0]      cut,
  output logic [11:0]      lever_front,
  output logic [11:0]      lever_rear,
  output logic             change_request,
  output logic             table_request,
  output logic             table_write,
  output logic [9:0]       table_address,
  output logic [31:0]      table_wdata,
  input  logic             table_done,
  input  logic [31:0]      table_rdata,
  input  logic             clear_done,
  input  logic             pipeline_idle,
  input  logic             active_half,
  input  logic             idle_drained,
  input  logic             readout_busy,
  input  logic             mode_lo,
  input  logic             port_hold,
  input  logic             change_refused,
  input  logic [16*17-1:0] counters
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        request_rst_n;
  logic        acknowledge_rst_n;
  logic        request;
  logic        request_tag;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_tag;
  logic [31:0] acknowledge_rdata;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk_root),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  reset_sync u_request_reset (
    .clk         (core_clk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (request_rst_n)
  );

  reset_sync u_acknowledge_reset (
    .clk         (pclk_root),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (acknowledge_rst_n)
  );

  apb_bridge u_apb_bridge (
    .pclk              (pclk_root),
    .presetn           (apb_rst_n),
    .core_rst_n        (acknowledge_rst_n),
    .paddr             (apb_paddr),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .request           (request),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_async (acknowledge),
    .acknowledge_tag   (acknowledge_tag),
    .acknowledge_rdata (acknowledge_rdata)
  );

  csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .bridge_rst_n      (request_rst_n),
    .scan_en           (scan_en),
    .request_async     (request),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_tag   (acknowledge_tag),
    .acknowledge_rdata (acknowledge_rdata),
    .run               (run),
    .table_loaded      (table_loaded),
    .window            (window),
    .timeout           (timeout),
    .cut               (cut),
    .lever_front       (lever_front),
    .lever_rear        (lever_rear),
    .change_request    (change_request),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .clear_done        (clear_done),
    .pipeline_idle     (pipeline_idle),
    .active_half       (active_half),
    .idle_drained      (idle_drained),
    .readout_busy      (readout_busy),
    .mode_lo           (mode_lo),
    .port_hold         (port_hold),
    .change_refused    (change_refused),
    .counters          (counters)
  );

endmodule
