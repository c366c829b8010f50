# Port budgets of the scan ports, macros, crossings, scan and allowances of the design, shared by the
# configurations of release 1.1 (sector_cache_common.toml), of the metal-only change of release 1.2
# (sector_cache_hit_disable.toml), of the compact derivative of release 2.0 (sector_cache_compact.toml)
# and of its speed grade of release 2.1 (sector_cache_fast.toml). The modes stand apart, since the speed
# grade gives them its own clk_core period.

# SCAN PORT BUDGETS
# The tester drives and samples on scan_clk with 40% of the period outside. In functional mode the
# scan ports keep the same share of the clk_core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# MACROS
# The flow platform's copies of the two single-port views give the data outputs a capacitance limit of
# 6.4e-14 pF, a unit slip for the kit's 0.064 pF that no wire meets, so the kit's own views are named.
# The kit ships its fast SRAM views at -55 C only; they stand in for the -40 C corner.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.ack_q", "u_apb_bridge.core_ready_q"]
modes = ["func"]
reason = "APB handshake levels, each through a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write_q", "u_apb_bridge.held_address_q", "u_apb_bridge.held_write_data_q"]
modes = ["func"]
reason = "held in pclk registers from the request's rise until the core side has seen it fall, since from releases 1.6, 2.3 and 2.4 on no pclk reset clears them; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_read_data_q", "u_apb_bridge.held_error_q"]
modes = ["func"]
reason = "held in clk_core registers while the acknowledge is up; pclk loads them only on the synchronized acknowledge or core-ready level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted at any time and released through a two-flop synchronizer in each domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives both resets in step with scan_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two byte-address bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, one where a scan chain passes between the clk_core and pclk trees"
