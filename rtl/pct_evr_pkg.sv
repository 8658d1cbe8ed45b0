// Sizes shared by the event reconstructor units.
package pct_evr_pkg;

  localparam int SCORE_LANES = 2;  // default of the top's parameter
  localparam int HIT_BITS    = 22; // {x[10:0], y[10:0]} per stored hit
  localparam int EVENT_SLOTS = 12; // slot p*3+j holds hit j of plane p
  localparam int CREDITS     = 8;

endpackage
