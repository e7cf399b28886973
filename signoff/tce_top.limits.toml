# Cremona-TCE top level: the specification's limits

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 16,000-instance estimate of the top's own logic
cells = 32000

# Functional clocks at SS, 0.63 V, 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Stream ports abut the fabric router
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Done and interrupt sideband
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Static IR drop: the top grid's share of the 3% per rail
[limits]
ir_drop_pct = 2.0

# The top routes to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-load macro power for analysis
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5

# Sustained throughput: 16 cycles per pixel and pass at one pair per cycle, plus 5%
[[goal]]
figure = "bench_pixel_pass_cycles"
max = 16.8

# Outline at RTL freeze: four slices around the spine, channels at most 10 um
[[goal]]
figure = "die_area_um2"
max = 71384
