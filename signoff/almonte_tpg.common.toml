# Almonte-TPG top: sign-off settings of every run on the top
include = "signoff/almonte_tpg.limits.toml"
related_clocks = [["core_clk", "axi_clk"]]
# The top holds four partitions' layouts: every tool gets three times its usual time
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/almonte_tpg.func.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/almonte_tpg.func_fresh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almonte_tpg.shift.sdc"]

# The run-time technology LEF holds the clock trunk rule that the routed layout names
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tpg_partition"
lef = "build/pnr/tpg_partition/tpg_partition.lef"
gds = "build/pnr/tpg_partition/final.gds"
lib = { slow = "build/pnr/tpg_partition/tpg_partition_slow.lib", typical = "build/pnr/tpg_partition/tpg_partition_typ.lib", fast = "build/pnr/tpg_partition/tpg_partition_fast.lib" }

# Scan ports in the functional modes, on the core clock with the partitions' 40% budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["func", "func_fresh"]
reason = "outside pins, each into its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin, timed on scan_clk"


# Registers are 16 bits wide on a 32-bit AXI4-Lite bus
[[allow]]
what = "constant_output"
names = ["s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "every register is 16 bits wide, so the upper half of the read data is always 0, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 16-bit words on word addresses: the upper write data and strobes and the byte offset are ignored, as the interface specifies"

# The release's own goals, set at release 2.1 and kept: the whole block's power on the workload run at the typical
# corner, partitions included, at most 1% over release 2.0's 215.5 mW, with setup and hold at release 2.0's floors
[[goal]]
figure = "power_mw"
max = 217.7

[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.05
