set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The buffer at the clk_osc pin, ahead of the clock mux's CLK_OSC gate and CLK_OSC's test
# mux, becomes a delay cell (same pins A and X, so the extracted parasitics still fit).
# LO reaches every CORE register later, and HI stays as it was.
set buffer ""
foreach iterm [[[$block findBTerm clk_osc] getNet] getITerms] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "no buffer at the clk_osc pin"
}
if {![$buffer swapMaster $delay_cell]} {
  error "clk_osc buffer [$buffer getName] not swapped"
}
