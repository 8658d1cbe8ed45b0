# CLOCKS

create_clock -name CLK_TS  -period 10 [get_ports clk_ts]
create_clock -name CLK_OSC -period 20 [get_ports clk_osc]
create_clock -name PCLK    -period 40 [get_ports pclk]
create_clock -name CLK_PT  -period 16 [get_ports clk_pt]

# CORE is CLK_OSC as it leaves the glitch-free mux. Defined as combinational so that
# its latency is traced through the gate and never through the enable flops.
set core_root [get_pins -hierarchical *u_core_drive/Y]
create_generated_clock -name CORE -combinational -source [get_ports clk_osc] -master_clock CLK_OSC $core_root

# CLK_TS reaches the same gate, but its enable is low whenever CORE runs from CLK_OSC.
set_sense -type clock -stop_propagation -clocks [get_clocks CLK_TS] $core_root

set_clock_uncertainty -setup 0.3 [get_clocks CLK_TS]
set_clock_uncertainty -setup 0.5 [get_clocks {CLK_OSC CORE CLK_PT}]
set_clock_uncertainty -setup 1.0 [get_clocks PCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE

# Functional operation: every test clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]

# Functional operation: scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# CLOCK MUX LOOP

# The CLK_TS half of the clock mux gate and its grant form a NAND latch. The loop is cut
# at the grant's input from the gated clock, so CLK_TS reaches CORE through the gate
# alone and the timer does not pick the cut itself.
set_disable_timing -from B -to Y [get_cells -hierarchical *u_core_grant]

# The grant's output closes the CLK_TS gate when the forced disable, launched on CLK_OSC, wins
# the latch's arbitration. That happens at any phase of CLK_TS, and the latch keeps every CORE
# phase that has begun whole (runs/mux-race.rst), so this input of the gate takes no gating
# check. The crossing keeps a bound (CLOCK CROSSINGS); the gate's enable input keeps its check.
set_disable_inferred_clock_gating [get_pins -hierarchical *u_core_gate_ts/C]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# BOUNDARY

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# HIT AND RANGE INPUTS

set core_reference [at_mean_arrival CORE]

set_input_delay {*}$core_reference -max 9.0 [get_ports {hit*}]
set_input_delay {*}$core_reference -min 0.1 [get_ports {hit*}]

set_input_delay {*}$core_reference -max 10.0 [get_ports {range_*}]
set_input_delay {*}$core_reference -min 0.1 [get_ports {range_*}]

# HISTOGRAM STREAM

set_input_delay  {*}$core_reference -max 8.0 [get_ports hist_ready]
set_input_delay  {*}$core_reference -min 0.1 [get_ports hist_ready]
set_output_delay {*}$core_reference -max 8.0 [get_ports {hist_valid hist_last hist_data*}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {hist_valid hist_last hist_data*}]

# SCAN PORTS

set_input_delay  {*}$core_reference -max 8.0 [get_ports {scan_in*}]
set_input_delay  {*}$core_reference -min 0.2 [get_ports {scan_in*}]
set_output_delay {*}$core_reference -max 8.0 [get_ports {scan_out*}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out*}]

# PASS-THROUGH

set pass_reference [at_mean_arrival CLK_PT]

set_input_delay  {*}$pass_reference -max 7.2 [get_ports {pt_in_*}]
set_input_delay  {*}$pass_reference -min 0.1 [get_ports {pt_in_*}]
set_output_delay {*}$pass_reference -max 7.2 [get_ports {pt_out_*}]
set_output_delay {*}$pass_reference -min 0.0 [get_ports {pt_out_*}]

# APB

set apb_reference [at_mean_arrival PCLK]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_reference -max 16.0 $apb_inputs
set_input_delay  {*}$apb_reference -min 0.1 $apb_inputs
set_output_delay {*}$apb_reference -max 16.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# ASYNCHRONOUS INPUTS

# Resets and the mode select are synchronized in every domain they reach. Each path is
# bounded by one period of the capturing clock, and hold does not apply.
set_max_delay 10 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks CLK_TS]
set_max_delay 20 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {CORE CLK_OSC}]
set_max_delay 40 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks PCLK]
set_max_delay 20 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks CORE]
set_max_delay 16 -ignore_clock_latency -from [get_ports rst_pt_n] -to [get_clocks CLK_PT]
set_max_delay 10 -ignore_clock_latency -from [get_ports clk_sel_lo] -to [get_clocks CLK_TS]
set_max_delay 20 -ignore_clock_latency -from [get_ports clk_sel_lo] -to [get_clocks {CORE CLK_OSC}]
set_false_path -hold -from [get_ports {rst_n presetn rst_pt_n clk_sel_lo}]

# CLOCK CROSSINGS

# APB requests reach the core through a two-flop synchronized request with held data,
# and acknowledges return the same way. One destination period bounds each direction.
set_max_delay 20 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks CORE]
set_max_delay 40 -ignore_clock_latency -from [get_clocks CORE] -to [get_clocks PCLK]
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks CORE]
set_false_path -hold -from [get_clocks CORE] -to [get_clocks PCLK]

# The two sides of the clock mux exchange their enables through two-flop synchronizers.
set_max_delay 20 -ignore_clock_latency -from [get_clocks CLK_TS] -to [get_clocks CLK_OSC]
set_max_delay 10 -ignore_clock_latency -from [get_clocks CLK_OSC] -to [get_clocks CLK_TS]
set_false_path -hold -from [get_clocks CLK_TS] -to [get_clocks CLK_OSC]
set_false_path -hold -from [get_clocks CLK_OSC] -to [get_clocks CLK_TS]

# The forced disable reaches the CLK_TS gate through the grant within one CLK_TS period.
set_max_delay 10 -ignore_clock_latency -from [get_clocks CLK_OSC] -to [get_pins -hierarchical *u_core_gate_ts/C]

# The switch guard synchronizes the CLK_TS enable of the mux into CORE. Its first stage
# is the only CORE flop that CLK_TS reaches.
set ts_enable_sync [get_cells u_switch_guard.u_ts_enable.first_stage*]
set_max_delay 20 -ignore_clock_latency -from [get_clocks CLK_TS] -to $ts_enable_sync
set_false_path -hold -from [get_clocks CLK_TS] -to $ts_enable_sync

# SCAN LINKS

# Where a scan chain passes from one root to another, a lockup latch links the two clocks.
# SCD is not sampled while scan_en is low, so these paths only need a bound.
# The stitching orders the clock mux's two roots by distance after PCLK's, so the link out of
# PCLK lands on either; one bound of a CLK_TS period covers both.
set_max_delay 16 -ignore_clock_latency -from [get_clocks CORE] -to [get_clocks CLK_PT]
set_max_delay 10 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks {CLK_TS CLK_OSC}]
set_false_path -hold -from [get_clocks CORE] -to [get_clocks CLK_PT]
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks {CLK_TS CLK_OSC}]
