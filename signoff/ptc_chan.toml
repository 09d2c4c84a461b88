include = "signoff/ptc_chan.limits.toml"
design = "designs/ptc_chan.json"

# The folder of the final database and GDS (flow/ptc_chan_final.mk).
[vars]
final_dir = "build/ptc_chan"

[files]
synth = "build/ptc_chan/results/ihp-sg13g2/ptc_chan/base/1_2_yosys.v"
odb = "$final_dir/final.odb"
gds = "$final_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/ptc_chan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ptc_chan/shift.sdc"]

# PORT BUDGETS
# The partition's budgets come from the architecture (Links): 5.5 ns in and
# out on every link port, with 3.0 ns inside each side. The controls arrive
# from single registers in the top along the north strip and get the same
# budget. adc_data takes the top's 3.4 ns plus the wire to the partition pin.
[[timing.port]]
name = ["w_dn_*", "e_dn_*", "e_up_*", "w_up_*", "ctl_run", "ctl_sync", "rst_n", "chan_id*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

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

# SCAN
# Scan flops replace the RTL's flops after synthesis and the chains are
# stitched after placement, so the functional comparison holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# COVERAGE
# A dump is at most 256 x 8192 x 32768 = 2^36 in magnitude, so the rounded
# values can't reach their positive limits.
[[coverage.exclude]]
module = "ptc_averager"
text = ["(state[p][39:16] == 24'h7FFFFF) ? 24'h7FFFFF"]
reason = "the averager state stays below 2^37; the limit needs 2^39 - 2^16"

[[coverage.exclude]]
module = "ptc_fir"
text = ["(beam_dump_i[39:8] == 32'h7FFFFFFF)", "(beam_dump_q[39:8] == 32'h7FFFFFFF)"]
reason = "a beam dump stays below 2^37; the limit needs 2^39 - 2^8"

[[coverage.exclude]]
module = "ptc_chan_regs"
text = ["queue_overflow <= overflow_sum[16] ? 16'hFFFF"]
reason = "saturating the counter takes 65,535 dropped beats, over 58,000 cycles of overflow"

# At LO_W = 12 a beam dump is at most 8192 x 2048 x 256 = 2^32, the history
# value 2^24 and |y| 2^22, so the FIR output can't reach its 24-bit limits.
[[coverage.exclude]]
module = "ptc_fir"
text = ["if (rounded > 32'sd8388607) begin", "end else if (rounded < -32'sd8388608) begin"]
reason = "at LO_W = 12 the FIR output stays within 2^22; the limits are 2^23"
