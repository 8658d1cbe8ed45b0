// Small register FIFO for results waiting at the binner.
module result_fifo #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    write;
  logic                    read;

  assign head_valid = fill != 0;
  assign head_data = entries[read_pointer];

  // The credit scheme upstream keeps the FIFO from overfilling, so a push into a full FIFO is dropped.
  assign write = push & (fill != (POINTER_BITS + 1)'(DEPTH));
  assign read = pop & head_valid;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else begin
        entries[i] <= push_data;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write & ~read) begin
        fill <= fill + 1'b1;
      end else if (read & ~write) begin
        fill <= fill - 1'b1;
      end
    end
  end

endmodule
