# Spinel-PTC channel partition: the specification's limits.
# Source: the statement of work (Targets; Tapeout checklist) and the architecture (Names; Physical targets).
kind = "block"
kit = "ihp-sg13g2"

# Cell ceiling. The first estimate was 16,000 cells; the first synthesis measured 39,954 at LO_W 12,
# the setting nearest the estimate, so the planned size is now 40,000 cells. The ceiling stays at 32,000,
# which signoff's size ratio of 1.5 turns into 48,000 synthesised cells, 20% over the planned size.
cells = 32000

[limits]
# Static drop under 2% a rail at 1.25 x peak-workload power, split between the levels:
# this level 1.0% at 1.25 x the peak workload, so 0.8% at the workload itself.
# The supply pins sit at the north end only, so this includes the drop along the partition.
ir_drop_pct = 0.8

[routing]
# Partitions route to TopMetal1; their grid is on Metal5 and TopMetal1.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
# Metal and active fill to the kit's density rules.
density = true

# Core clock: 117.57 MHz (4/17 of the 499.654 MHz ring RF). Setup uncertainty 250 ps, hold 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.505
uncertainty_ns = [0.05, 0.25]

# Scan shift: 25 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# One ADC sample a channel a cycle: the bench prints FIGURE samples_per_cycle.
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Outline at the specification's utilisation of 52%. Utilisation counts standard cells and SRAMs over
# the core, without fill, decap or spare cells, on the final database. The final database of build
# signoff-clean-3 holds 712,047 um2 of such standard cells and 234,880 um2 of SRAMs (946,927 um2) at
# 56.03% of its 1,689,900 um2 core, since its outline was sized on the synthesised area. The window puts
# that area at 53% to 51% of the core, with about 17,000 um2 between core and die: 1,804,000 to
# 1,873,000 um2. At 52% the die is about 1,838,000 um2.
[[goal]]
figure = "die_area_um2"
min = 1804000
max = 1873000
