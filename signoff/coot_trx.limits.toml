# Coot-TRX, flat chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned about 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Corners: slow with maximum RC, typical, fast with minimum RC
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core_clk period
max_delay_ns = 8.5

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "io_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Scan shift: every clock pad at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Stream inputs: valid 17 ns after io_clk, held 2 ns
[[timing.port]]
name = ["in_data*", "in_valid", "in_start", "out_ready"]
modes = ["func"]
input_ns = [2.0, 17.0]

# Stream outputs: clock-to-out at most 12 ns into 10 pF at 27 MHz
[[timing.port]]
name = ["out_data*", "out_valid", "out_start", "in_ready", "interrupt"]
modes = ["func"]
output_ns = [0.0, 25.04]

# Register ring
[[timing.port]]
name = ["ring_in", "ring_sync"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 45.0]

# Every other port and mode (scan ports in shift): half the clock period each way; board driver and load
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Sustained workload, from the bench's workload run
[[goal]]
figure = "bench_bins_per_cycle"
min = 0.85

# Outline fixed at RTL freeze: 54% starting utilization gave a core of
# 2,234.88 x 2,233.98 um and a die of 2,954.88 x 2,960.00 um
[[goal]]
figure = "die_area_um2"
max = 8746445.0

# Near-square die
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.97
max = 1.03
