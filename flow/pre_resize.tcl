source [file join [file dirname [info script]] repair_common.tcl]

# PORT BUFFERS AND RESET DELAYS

# Placed here, before the resizer sets a parasitics source: insert_buffer then stops on a
# floating-point exception in the detailed placer's legality check (eco-run2).
puts "pre_resize: [buffer_bare_ports place] port buffers"
puts "pre_resize: [buffer_clock_ports place {clk_ts clk_osc}] clock port buffers"
puts "pre_resize: [delay_reset_synchronizers delay] reset synchronizers delayed"

# SCAN ENABLE AND TEST MODE TREES

# scan_en and test_mode are constants in every mode's SDC, and repair_design leaves a
# constant net alone, so in flow-run10 the 7,297 scan-enable pins kept one driver. Their
# case analysis is lifted for this step's electrical repair, which then builds both
# trees, and set again once it is done (flow/post_resize.tcl).
unset_case_analysis [get_ports {scan_en test_mode}]
