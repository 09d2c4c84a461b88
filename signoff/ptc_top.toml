include = "signoff/ptc_top.limits.toml"
design = "designs/ptc_top.json"

# The folders of the final databases and GDS of the top and of the partition.
[vars]
top_dir = "build/ptc_top"
partition_dir = "build/ptc_chan"
partition_run = "build/signoff/ptc_chan"

[files]
synth = "build/ptc_top/results/1_synth.v"
odb = "$top_dir/final.odb"
gds = "$top_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/ptc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ptc_top/shift.sdc"]

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) hold a scan chain's data for half a cycle where it passes from one clock tree branch or clock to the next"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The hardened partition, placed four times.
[[macro]]
name = "ptc_chan"
lef = "build/ptc_chan/views/ptc_chan.lef"
gds = "$partition_dir/final.gds"
lib = { slow = "build/ptc_chan/views/ptc_chan_slow.lib", typical = "build/ptc_chan/views/ptc_chan_typ.lib", fast = "build/ptc_chan/views/ptc_chan_fast.lib" }
report = "$partition_run/report.json"

# CROSSINGS
# rst_n is asynchronous; each clock has its own two-stage synchroniser.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through one synchroniser per clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[inserted]]
hold = { "u_chan0/scan_in" = 0 }
stage = "layout"
reason = "scan stitching puts lockup latches (sg13g2_dllrq_1) ahead of u_chan0/scan_in after placement; ptc_chan reads scan_in only when scan_en is 1, as its own equiv and rtl checks prove with scan_en held at 0"

# POWER
# The workload run prints the edges of its steady state.
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are not decoded; every access is treated alike"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte address bits of 32-bit registers; byte lanes come from s_axi_wstrb"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY (00) and SLVERR (10), so bit 0 is always 0"
