# A flat block of about 40,000 cells with nine SRAMs: the tools get four times their usual time.
patience = 4

# MODES

[[mode]]
name = "hi"
sdc = ["constraints/pct_evr_hi.sdc"]

[[mode]]
name = "lo"
sdc = ["constraints/pct_evr_lo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pct_evr_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into eight chains after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another; each holds the last bit of the old root while its clock is high"

[[allow]]
what = "loop"
names = ["u_clock_mux.u_core_grant"]
reason = "the CLK_TS half of the clock mux gate and its grant form a NAND latch that decides between a clk_ts rise and the forced disable; it holds only while force_lo is set, and test_mode keeps it open"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words on word addresses; the two byte-address bits are not decoded"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "rst_pt_n"]
modes = ["hi", "lo"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in every domain it reaches"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "rst_pt_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer passes its pin straight to the flops, so the resets are held by the tester and timed against SCAN_CLK"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel_lo"]
gated_by = ["u_clock_mux.force_lo*", "u_clock_mux.stuck_high*"]
reason = "the mode select is synchronized by two flops on each side of the clock mux and in the core's switch guard; the forced disable presets the CLK_TS side's chain"

[[crossing]]
scheme = "synchroniser"
from = ["clk_ts"]
to = ["u_clock_mux.u_ts_level.first_stage"]
reason = "the forced disable samples the CLK_TS level through two CLK_OSC flops to tell a clock stopped high from one stopped low"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.force_lo"]
to = ["u_clock_mux.enable_ts", "u_clock_mux.select_ts_delay", "u_clock_mux.u_select_ts.data_sync", "u_clock_mux.u_select_ts.first_stage", "u_clock_mux.u_core_grant"]
reason = "the forced disable presets the CLK_TS select chain, takes the CLK_TS gate through the NAND latch u_core_grant only while the gated clk_ts is low, and then clears enable_ts asynchronously; the switch simulation restarts CLK_TS around the force at eight phases and make mux-race sweeps the restart in 10 ps steps"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.stuck_high"]
to = ["u_clock_mux.enable_ts"]
reason = "a CLK_TS seen high for four CLK_OSC cycles after the force clears enable_ts asynchronously; the high phase it ends has lasted since the force, and the switch simulation covers it"

[[crossing]]
scheme = "synchroniser"
from = ["enable_ts", "enable_osc", "u_clock_mux.fall_count"]
reason = "the clock mux enables and the CLK_TS falling-edge count reach the other side and the core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "the APB request and the core's acknowledge are four-phase handshake levels, each synchronized by two flops"

[[crossing]]
scheme = "qualified"
from = ["request_tag", "request_write", "request_address", "request_wdata"]
reason = "the bridge holds tag, write flag, address and data while the request is up; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_tag", "acknowledge_rdata"]
reason = "the core holds tag and read data while the acknowledge is up; the bridge samples them only after the synchronized acknowledge"

# DECKS

# The kit's extra rules are left out above 10,000 cells, as at a release, because they
# take over an hour on a die of this size.
[decks]
extra_rules = false
