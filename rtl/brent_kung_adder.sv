// Brent-Kung parallel-prefix adder.
module brent_kung_adder #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int STEPS  = (LEVELS > 0) ? 2 * LEVELS - 1 : 0;

  // Group generate and propagate after each step of the prefix tree, step 0 being the bits themselves.
  wire group_generate [(STEPS+1)*WIDTH];
  wire group_propagate [(STEPS+1)*WIDTH];
  logic [WIDTH-1:0] propagate;

  // BIT GENERATE AND PROPAGATE
  // The carry in is folded into bit 0, so every prefix below is a carry.
  assign propagate = a ^ b;
  assign group_generate[0]  = (a[0] & b[0]) | (propagate[0] & carry_in);
  assign group_propagate[0] = propagate[0];
  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign group_generate[i]  = a[i] & b[i];
    assign group_propagate[i] = propagate[i];
  end

  // PREFIX TREE
  // Steps 1 to LEVELS combine upwards over spans 1, 2, 4 and so on, and the remaining steps fill in the
  // positions in between over spans halving back to 1.
  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    localparam int SPAN   = (step <= LEVELS) ? (1 << (step - 1)) : (1 << (2 * LEVELS - 1 - step));
    localparam bit UPWARD = step <= LEVELS;
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      localparam bit COMBINE = UPWARD ? ((i + 1) % (2 * SPAN) == 0)
                                      : ((i + 1) % (2 * SPAN) == SPAN && i >= 2 * SPAN);
      localparam int HERE  = (step - 1) * WIDTH + i;
      localparam int BELOW = (step - 1) * WIDTH + i - SPAN;
      if (COMBINE) begin : g_combine
        assign group_generate[step*WIDTH + i]  = group_generate[HERE] | (group_propagate[HERE] & group_generate[BELOW]);
        assign group_propagate[step*WIDTH + i] = group_propagate[HERE] & group_propagate[BELOW];
      end else begin : g_pass
        assign group_generate[step*WIDTH + i]  = group_generate[(step-1)*WIDTH + i];
        assign group_propagate[step*WIDTH + i] = group_propagate[(step-1)*WIDTH + i];
      end
    end
  end

  // SUM
  assign sum[0] = propagate[0] ^ carry_in;
  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = propagate[i] ^ group_generate[STEPS*WIDTH + i - 1];
  end
  assign carry_out = group_generate[STEPS*WIDTH + WIDTH - 1];

endmodule
