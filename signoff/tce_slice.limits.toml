# Cremona-TCE phase slice: the specification's limits

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 27,000-instance estimate
cells = 54000

# Functional clock at SS, 0.63 V, 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Static IR drop: the slice's share of the 3% per rail
[limits]
ir_drop_pct = 1.0

# Slices route M1 to M6; M7 to M9 belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Full-load macro power for analysis
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 3.0

# Outline at RTL freeze: the slice starts at 51% utilization of its core less macros
[[goal]]
figure = "die_area_um2"
max = 10780
