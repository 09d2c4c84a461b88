# Spinel-PTC top level: the specification's limits.
# Source: the statement of work (Targets; Tapeout checklist) and the architecture (Names; Physical targets).
kind = "block"
kit = "ihp-sg13g2"

# Cell ceiling for the top level's own logic. The first estimate was 12,500 cells; the first synthesis
# measured 20,747. The ceiling stays at 25,000, which signoff's size ratio of 1.5 turns into 37,500
# synthesised cells, 80% over the measured size.
cells = 25000

# aclk is clk divided by 2 upstream, rising edges aligned: one family, timed together.
related_clocks = [["clk", "aclk"]]

[limits]
# Static drop under 2% a rail at 1.25 x peak-workload power, split between the levels:
# this level 1.0% at 1.25 x the peak workload, so 0.8% at the workload itself,
# from the five taps a rail to the partitions' supply pins and the top's own cells.
ir_drop_pct = 0.8

[routing]
# The top routes signals to TopMetal1; TopMetal2 carries power only.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
# Metal and active fill to the kit's density rules.
density = true

[timing]
# The asynchronous reset input is bounded to one core period into its synchronisers.
max_delay_ns = 8.5

# Core clock: 117.57 MHz (4/17 of the 499.654 MHz ring RF). Setup uncertainty 250 ps, hold 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.505
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite clock: 58.78 MHz, clk divided by 2.
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 17.01
uncertainty_ns = [0.05, 0.25]

# Scan shift: 25 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ADC buses from the adjacent capture strip (south edge): 3.4 ns.
[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

# Beam stream to the position processor (north edge): 3.8 ns each way.
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite and its interrupt, from the distant interconnect: 9.3 ns each way.
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.3]
output_ns = [0.0, 9.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port in the functional mode: clocks, reset and test pins.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift at 25 MHz: tester timing on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# One ADC sample a channel a cycle: the bench prints FIGURE samples_per_cycle.
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# A pilot dump reaches the correction in use in all four channels within 190 core cycles.
[[goal]]
figure = "bench_correction_latency_cycles"
max = 190

# Outline at the specification's utilisation of 54%. Utilisation counts standard cells and SRAMs over
# the core outside the partition outlines, without fill, decap or spare cells, on the final database.
# The final database of build signoff-clean-3 holds 512,789 um2 of such standard cells and 300,205 um2
# of SRAMs (812,994 um2) at 56.08% of its 1,449,749 um2. At 55% to 53% that area needs 1,478,171 to
# 1,533,951 um2; with the four partitions within their own window (4 x 1,804,000 to 4 x 1,873,000 um2)
# and about 51,000 um2 between core and die, the die is 8,745,000 to 9,076,000 um2. With the partitions
# and the top both at their target the die is about 8,909,000 um2.
[[goal]]
figure = "die_area_um2"
min = 8745000
max = 9076000
