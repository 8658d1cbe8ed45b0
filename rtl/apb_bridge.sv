// APB slave that forwards every access to the core registers over a four-phase handshake.
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,          // rst_n, released on pclk
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        request_tag,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_async,
  input  logic        acknowledge_tag,
  input  logic [31:0] acknowledge_rdata
);

  localparam int TIMEOUT_CYCLES = 64;

  logic        acknowledge_sync;
  logic        confirm_rst_n;
  logic [1:0]  confirm_count;       // cycles the acknowledge has been seen high
  logic        sample_tag;
  logic [31:0] sample_rdata;
  logic        retry;               // request withdrawn after a foreign acknowledge
  logic        stuck;               // timed out, handshake not yet back to idle
  logic        transfer_active;
  logic        launched;
  logic [5:0]  timer;

  logic        transfer_start;
  logic        access_phase;
  logic        handshake_idle;
  logic        acknowledge_final;
  logic        acknowledge_match;
  logic        complete;
  logic        time_out;
  logic        error_at_once;
  logic        launch;

  // ACKNOWLEDGE SYNCHRONIZER

  // Resets high so that after presetn no request is raised until the
  // acknowledge of an abandoned access has been seen low.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .data_async (acknowledge_async),
    .data_sync  (acknowledge_sync)
  );

  // TRANSFER DECODE

  assign transfer_start = psel && !transfer_active;
  assign access_phase   = psel && penable && transfer_active;
  assign handshake_idle = !request && !retry && !acknowledge_sync;

  // The tag and read data are taken on the first cycle the acknowledge is
  // seen, and used only after it has stayed up for three more cycles. A core
  // reset that strikes while the acknowledge crosses then drops it before the
  // sample is used, so reset data never completes an access.
  assign acknowledge_final = request && acknowledge_sync && confirm_count == 2'd3;
  assign acknowledge_match = acknowledge_final && sample_tag == request_tag;

  assign complete      = acknowledge_match && launched && transfer_active && !pready;
  assign error_at_once = transfer_start && stuck;

  // pready is registered, so the limit is decided one access cycle early
  assign time_out = access_phase && !pready && !complete && timer == 6'(TIMEOUT_CYCLES - 2);

  assign launch = psel && !pready && !launched && !stuck && !time_out && handshake_idle;

  // APB RESPONSE

  assign prdata = (pready && !pslverr) ? sample_rdata : '0;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      transfer_active <= 1'b0;
      launched        <= 1'b0;
      timer           <= '0;
      pready          <= 1'b0;
      pslverr         <= 1'b0;
    end else begin
      transfer_active <= psel && !pready;
      launched        <= psel && !pready && (launched || launch);

      if (pready || !psel) begin
        timer <= '0;
      end else if (access_phase) begin
        timer <= timer + 6'd1;
      end

      pready  <= complete || time_out || error_at_once;
      pslverr <= time_out || error_at_once;
    end
  end

  // REQUEST HANDSHAKE

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request     <= 1'b0;
      request_tag <= 1'b0;
      retry       <= 1'b0;
    end else begin
      if (launch) begin
        request     <= 1'b1;
        request_tag <= !request_tag;
      end else if (retry && !acknowledge_sync) begin
        request <= 1'b1;
        retry   <= 1'b0;
      end else if (acknowledge_final) begin
        request <= 1'b0;
        retry   <= !acknowledge_match;
      end
    end
  end

  // The request word has no reset. presetn also clears the core's request synchronizer at
  // once, and a take that meets that clear then reads a word that holds still.
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_write   <= pwrite;
      request_address <= paddr;
      request_wdata   <= pwdata;
    end
  end

  // ACKNOWLEDGE SAMPLE

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      sample_tag    <= 1'b0;
      sample_rdata  <= '0;
    end else begin
      if (request && acknowledge_sync && confirm_count == 2'd0) begin
        sample_tag   <= acknowledge_tag;
        sample_rdata <= acknowledge_rdata;
      end
    end
  end

  // The core reset clears the count at once. The synchronizer still shows an acknowledge
  // that the reset has cleared for up to two more edges, and the count must not complete
  // the access on it. The request stays up, and the core performs it after the reset.
  assign confirm_rst_n = presetn && core_rst_n;

  always_ff @(posedge pclk or negedge confirm_rst_n) begin
    if (!confirm_rst_n) begin
      confirm_count <= '0;
    end else if (!request || !acknowledge_sync || acknowledge_final) begin
      confirm_count <= '0;
    end else begin
      confirm_count <= confirm_count + 2'd1;
    end
  end

  // TIMEOUT STATE

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      stuck <= 1'b0;
    end else if (time_out) begin
      stuck <= 1'b1;
    end else if (handshake_idle) begin
      stuck <= 1'b0;
    end
  end

endmodule
