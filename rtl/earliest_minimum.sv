// One-hot choice of the smallest key, the lowest index winning a tie.
module earliest_minimum #(
  parameter int ENTRIES = 4,
  parameter int WIDTH   = 26
) (
  input  logic [WIDTH*ENTRIES-1:0] keys,       // entry e at [WIDTH*e +: WIDTH]
  output logic [ENTRIES-1:0]       winner
);

  // Every pair is compared once and in parallel, which keeps one comparator in the path.
  logic [ENTRIES*ENTRIES-1:0] later_smaller;   // [i*ENTRIES + j], i < j: key j below key i

  always_comb begin
    later_smaller = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          later_smaller[i*ENTRIES + j] = keys[WIDTH*j +: WIDTH] < keys[WIDTH*i +: WIDTH];
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i && later_smaller[i*ENTRIES + j]) begin
          winner[i] = 1'b0;
        end
        if (j < i && !later_smaller[j*ENTRIES + i]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

endmodule
