// Generic yosys cells with unit delays in ns, so that paths of different depth arrive apart.
`timescale 1ns/1ps

module \$_NOT_ (input A, output Y);
  assign #0.02 Y = ~A;
endmodule

module \$_AND_ (input A, B, output Y);
  assign #0.04 Y = A & B;
endmodule

module \$_NAND_ (input A, B, output Y);
  assign #0.03 Y = ~(A & B);
endmodule

module \$_OR_ (input A, B, output Y);
  assign #0.04 Y = A | B;
endmodule

module \$_NOR_ (input A, B, output Y);
  assign #0.03 Y = ~(A | B);
endmodule

module \$_ANDNOT_ (input A, B, output Y);
  assign #0.04 Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, B, output Y);
  assign #0.04 Y = A | ~B;
endmodule

module \$_XOR_ (input A, B, output Y);
  assign #0.06 Y = A ^ B;
endmodule

module \$_XNOR_ (input A, B, output Y);
  assign #0.06 Y = ~(A ^ B);
endmodule

module \$_MUX_ (input A, B, S, output Y);
  assign #0.06 Y = S ? B : A;
endmodule

// FLOPS

module \$_DFF_PN0_ (input C, D, R, output reg Q);
  always @(posedge C or negedge R) if (!R) Q <= #0.08 1'b0; else Q <= #0.10 D;
endmodule

module \$_DFF_PN1_ (input C, D, R, output reg Q);
  always @(posedge C or negedge R) if (!R) Q <= #0.08 1'b1; else Q <= #0.10 D;
endmodule

module \$_DFFE_PN0P_ (input C, D, E, R, output reg Q);
  always @(posedge C or negedge R) if (!R) Q <= #0.08 1'b0; else if (E) Q <= #0.10 D;
endmodule

module \$_DFFE_PN1P_ (input C, D, E, R, output reg Q);
  always @(posedge C or negedge R) if (!R) Q <= #0.08 1'b1; else if (E) Q <= #0.10 D;
endmodule
