# Spondee-SCU bank partition: limits from the specification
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
ir_drop_pct = 1.0                   # this level's share of the 3% per rail

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0000                  # 1.0 GHz
uncertainty_ns = [0.008, 0.0300]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------- outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"             # 175 x 58 um, from the synthesized area at 48% utilization
max = 10150
