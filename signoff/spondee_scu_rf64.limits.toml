# Spondee-SCU top level, split-memory derivative: limits from the specification at 900 MHz
kind = "block"
kit = "asap7"
cells = 18000                       # twice the planned 9,000 of the top's own logic

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0                   # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1111                  # 900 MHz
uncertainty_ns = [0.008, 0.0333]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.2222                  # half the core clock
uncertainty_ns = [0.008, 0.0667]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------- port budgets, as shares of the port's clock period
[[timing.port]]
name = ["elem_*"]
modes = ["func"]
input_pct = [0, 40]                 # 444 ps at 900 MHz
output_pct = [0, 40]

[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_pct = [0, 45]                 # probes in, 500 ps at 900 MHz
output_pct = [0, 50]                # probe responses out, 556 ps at 900 MHz

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]                # retire ports out, 444 ps at 900 MHz

[[timing.port]]
name = ["wm_*"]
modes = ["func"]
input_pct = [0, 55]                 # watermark from the distant reorder buffer, 611 ps at 900 MHz
output_pct = [0, 55]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 50]                 # 1.11 ns of the 2.22 ns AXI4-Lite period at 900 MHz
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------- throughput and latency, from the top-level bench
[[goal]]
figure = "bench_elem_per_cycle"     # elements accepted per cycle, addresses spread over the banks
min = 3.95

[[goal]]
figure = "bench_retire_per_cycle"   # elements retired per cycle over the four retire ports
min = 3.95

[[goal]]
figure = "bench_probe_per_cycle"    # probes answered per cycle, one per bank
min = 3.95

[[goal]]
figure = "bench_probe_latency"      # cycles from probe acceptance to its response, longest of every run
max = 11

# ---------------------------------------------------------------- outline of the split-memory derivative
[[goal]]
figure = "die_area_um2"             # banks of 11,100 um2, about 184 um wide or wider, with the released
max = 66100                         # channels and edge margins: within 8% of square
