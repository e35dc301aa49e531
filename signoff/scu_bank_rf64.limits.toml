# Spondee-SCU bank partition, split-memory derivative: limits from the specification at 900 MHz
kind = "block"
kit = "asap7"
cells = 46000                       # twice the planned 23,000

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
ir_drop_pct = 1.0                   # this level's share of the 3% per rail, the top taking 2%

[power]
macro_mw.fakeregfile_64x64 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1111                  # 900 MHz
uncertainty_ns = [0.008, 0.0333]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------- outline of the split-memory derivative
[[goal]]
figure = "die_area_um2"             # cells, taps and four 64-word macros at about 48% starting utilization
max = 11100
