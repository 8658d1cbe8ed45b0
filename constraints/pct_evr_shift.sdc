# CLOCKS

create_clock -name SCAN_CLK -period 40 [get_ports scan_clk]

# The functional clocks stop at their test muxes in this mode and clock no flop.
create_clock -name CLK_TS  -period 10 [get_ports clk_ts]
create_clock -name CLK_OSC -period 20 [get_ports clk_osc]
create_clock -name PCLK    -period 40 [get_ports pclk]
create_clock -name CLK_PT  -period 16 [get_ports clk_pt]

set_clock_uncertainty -setup 1.0 [get_clocks {SCAN_CLK PCLK}]
set_clock_uncertainty -setup 0.3 [get_clocks CLK_TS]
set_clock_uncertainty -setup 0.5 [get_clocks {CLK_OSC CLK_PT}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE

# Scan: every test clock mux passes scan_clk, and resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# Shift: scan flops take SCD and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# CLOCK MUX LOOP

# The CLK_TS half of the clock mux gate and its grant form a NAND latch. The loop is cut
# at the grant's input from the gated clock, so CLK_TS reaches CORE through the gate
# alone and the timer does not pick the cut itself.
set_disable_timing -from B -to Y [get_cells -hierarchical *u_core_grant]

# In shift the clock mux's enables are clocked by SCAN_CLK through the test muxes, while its
# gates still see CLK_TS and CLK_OSC at their clock inputs, and CORE clocks no flop (every
# test mux passes scan_clk). The gating checks of the two gates would pair a SCAN_CLK
# enable with a functional clock that does not run in this mode; hold repair against them
# stacked delay cells on enable_osc that broke the same gate's gating check in hi and lo.
# They are judged in hi and lo only.
set_disable_inferred_clock_gating [get_cells -hierarchical {*u_core_gate_ts *u_core_gate_osc}]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# BOUNDARY

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS

# Every port, the APB included, has 40% of the scan period outside the block.
set scan_reference [at_mean_arrival SCAN_CLK]
set inputs [all_inputs -no_clocks]

set_input_delay  {*}$scan_reference -max 16.0 $inputs
set_input_delay  {*}$scan_reference -min 0.1 $inputs
set_output_delay {*}$scan_reference -max 16.0 [all_outputs]
set_output_delay {*}$scan_reference -min 0.0 [all_outputs]

# CLOCK CROSSINGS

# The clock mux samples clk_ts as data in a two-flop synchronizer, which shifts on
# SCAN_CLK here. One scan period bounds it.
set_max_delay 40 -ignore_clock_latency -from [get_clocks CLK_TS] -to [get_clocks SCAN_CLK]
set_false_path -hold -from [get_clocks CLK_TS] -to [get_clocks SCAN_CLK]
