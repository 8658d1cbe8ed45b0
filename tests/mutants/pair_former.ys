# GOLD AND MUTANT COPIES
# Read from the work folder of scripts/mutant_proof.sh, which holds gold/rtl and the patched mutant/rtl.
# LANES as the top sets it (SCORE_LANES = 2)
read_slang --top pair_former -G LANES=2 clock_gate_cell.sv gold/rtl/full_adder.sv gold/rtl/half_adder.sv gold/rtl/compressor_4to2.sv gold/rtl/dadda_tree.sv gold/rtl/multiply_add.sv gold/rtl/brent_kung_adder.sv gold/rtl/carry_select_adder.sv gold/rtl/clock_gate.sv gold/rtl/pair_former.sv
hierarchy -top pair_former
proc
flatten
rename pair_former gold
design -stash gold

read_slang --top pair_former -G LANES=2 clock_gate_cell.sv mutant/rtl/full_adder.sv mutant/rtl/half_adder.sv mutant/rtl/compressor_4to2.sv mutant/rtl/dadda_tree.sv mutant/rtl/multiply_add.sv mutant/rtl/brent_kung_adder.sv mutant/rtl/carry_select_adder.sv mutant/rtl/clock_gate.sv mutant/rtl/pair_former.sv
hierarchy -top pair_former
proc
flatten
rename pair_former gate
design -stash gate

# SEARCH MITER
# Outputs only, used to search for a counterexample when the proof does not pass. The
# multiply-add inputs are cut in both copies and tied to the gold slope registers, so that the
# multipliers are built once. The slope registers of both copies are compared, so a trace is a
# run of both copies up to the step at which it fails.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
cd gold
expose -cut -sep _ w:slope w:slope_base
cd gate
expose -cut -sep _ w:slope w:slope_base
cd
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
read_verilog -formal -sv pair_former_search_env.sv
hierarchy -top proof_top
proc
flatten
write_rtlil miter_plain.il
design -reset

# STRENGTHENED MITER
# Every register and clock-gate latch is compared as well, except product_index, which the
# mutant may hold at any value. Its use is compared instead, through the entry write enables.
# The multiply-add inputs are cut, so that both copies' multipliers read one shared free value
# while the slope registers are compared. A run of the design is a run of the cut model with
# that value equal to the registers, so the cut only adds behaviour.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
cd gold
expose -cut -sep _ w:slope w:slope_base
expose -dff w:* w:product_index %d
expose w:*front_write w:*rear_write
cd gate
expose -cut -sep _ w:slope w:slope_base
expose -dff w:* w:product_index %d
expose w:*front_write w:*rear_write
cd
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
read_verilog -formal -sv pair_former_env.sv
hierarchy -top proof_top
proc
flatten
write_rtlil miter.il
