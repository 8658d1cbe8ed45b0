# GOLD AND MUTANT COPIES
# Read from the work folder of scripts/mutant_proof.sh, which holds gold/rtl and the patched mutant/rtl.
# The request word has no reset. It starts at zero in both copies, so that its power-up value,
# which the core loads into table_write and table_wdata while idle, is the same on both sides.
read_slang --top control_harness clock_gate_cell.sv gold/rtl/sync_bit.sv gold/rtl/reset_sync.sv gold/rtl/clock_gate.sv gold/rtl/apb_bridge.sv gold/rtl/csr.sv control_harness.sv tag_check.sv
hierarchy -top control_harness
proc
flatten
setundef -zero -init w:u_apb_bridge.request_write w:u_apb_bridge.request_address w:u_apb_bridge.request_wdata %ci1
design -stash gold

read_slang --top control_harness clock_gate_cell.sv mutant/rtl/sync_bit.sv mutant/rtl/reset_sync.sv mutant/rtl/clock_gate.sv mutant/rtl/apb_bridge.sv mutant/rtl/csr.sv control_harness.sv tag_check.sv
hierarchy -top control_harness
proc
flatten
setundef -zero -init w:u_apb_bridge.request_write w:u_apb_bridge.request_address w:u_apb_bridge.request_wdata %ci1
design -stash mutant

# TAG CHECK OF EACH COPY ALONE
design -copy-from gold -as control_harness control_harness
read_verilog -formal -sv control_unit_env.sv
hierarchy -top proof_unit
proc
flatten
write_rtlil tags_gold.il
design -reset

design -copy-from mutant -as control_harness control_harness
read_verilog -formal -sv control_unit_env.sv
hierarchy -top proof_unit
proc
flatten
write_rtlil tags_mutant.il
design -reset

# PLAIN MITER
# Outputs only, without the tag checks. Used to search for a counterexample.
design -copy-from gold -as gold control_harness
design -copy-from mutant -as gate control_harness
chformal -remove
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
read_verilog -formal -sv control_env.sv
hierarchy -top proof_top
proc
flatten
write_rtlil miter_plain.il
design -reset

# STRENGTHENED MITER
# The tag checks, proved on each copy alone, become assumptions. Every register is compared
# as well, except the three tag bits, which differ by design. The clock-gate latch is left out,
# because its power-up value may differ, and it settles in every low phase of CORE.
design -copy-from gold -as gold control_harness
design -copy-from mutant -as gate control_harness
chformal -assert2assume
cd gold
expose -dff w:* w:u_apb_bridge.request_tag %d w:u_apb_bridge.sample_tag %d w:u_csr.acknowledge_tag %d w:*.enable_latched %d
cd gate
expose -dff w:* w:u_apb_bridge.request_tag %d w:u_apb_bridge.sample_tag %d w:u_csr.acknowledge_tag %d w:*.enable_latched %d
cd
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
read_verilog -formal -sv control_env.sv
hierarchy -top proof_top
proc
flatten
write_rtlil miter.il
