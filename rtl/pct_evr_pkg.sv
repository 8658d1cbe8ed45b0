// Sizes shared by the event reconstructor units.
package pct_evr_pkg;

  localparam int SCORE_LANES = 2;  // default of the top's parameter
  localparam int HIT_BITS    = 22; // {x[10:0], y[10:0]} per stored hit
  localparam int EVENT_SLOTS = 12; // slot p*3+j holds hit j of plane p
  localparam int CREDITS     = 8;

  // True when the word at index was written before the mark.
  // Stored words are never more than 384 writes apart from a live mark, so the 10-bit distance is unambiguous.
  function automatic logic written_before(input logic [9:0] boundary, input logic [9:0] index);
    logic [9:0] distance;
    distance = boundary - index;
    return !distance[9] && (distance != 10'd0);
  endfunction

endpackage
