# Almonte-TPG partition: sign-off settings of the release run and of a metal-only ECO
include = "signoff/tpg_partition.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/tpg_partition.func.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/tpg_partition.func_fresh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_partition.shift.sdc"]

# The run-time technology LEF holds the clock trunk rule that the routed layout names
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's bench, which tests the partition where it stands, holds the merge SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets: 40% of the period outside, each way
[[timing.port]]
name = ["lane_*", "hit_*", "cfg_*", "xlo_*", "xhi_*", "plane_upper", "scan_in*", "scan_out*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_fresh"]
reason = "the top's synchronized reset, synchronized again by the partition's own two stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives every reset pin, timed on scan_clk"

# With one regularizer wire tap no upper-half column reaches the lower half's regularizer
[[allow]]
what = "unread_input"
names = ["xhi_z_in", "xhi_z_in_valid"]
reason = "with REG_WIRE_TAPS = 1 the regularizer uses no neighbour wire, so the columns from the upper half are not read; the port stays for 3 and 5 taps, where they are"

# The release's own goals, set at release 2.1 and kept: power on the workload run at the typical corner at most 1%
# over release 2.0's 42.56 mW, with setup and hold at release 2.0's floors
[[goal]]
figure = "power_mw"
max = 43.0

[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.05
