# ============================================================================
# scu_dist_compact.toml : sign-off of the distribution partition, compact derivative
# ============================================================================

include = "signoff/scu_dist_compact.limits.toml"
design  = "designs/scu_dist_compact.json"

[files]
synth = "build/scu_dist/synth/synth.v"
def   = "build/compact/eco/scu_dist/final/scu_dist.def"
gds   = "build/compact/eco/scu_dist/final/scu_dist.gds"

# ---------------------------------------------------------------- frozen routed layout
# The round swaps thresholds, resizes and buffers cells of the routed compact
# layout in place, and leaves the rest of it as it was. The spare clusters
# are placed before the clock tree, so they stand in both layouts.
[frozen]
start = "build/compact/scu_dist/final/scu_dist.def"
keep  = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ---------------------------------------------------------------- memories
# The bench runs the whole unit, so the banks' SRAMs need their model here too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/compact/scu_dist.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/compact/scu_dist.shift.sdc"]

# ---------------------------------------------------------------- port budgets inside the top
# A probe valid enables its lane's input clock gate, which takes its enable
# about 120 ps ahead of the registers, so in the compact partition the valids
# have 60% outside (constraints/compact/scu_dist_ports.sdc).
[[timing.port]]
name       = ["probe_valid*"]
modes      = ["func"]
input_pct  = [0, 60]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Every other port is registered at the boundary, so 70% of the period lies outside.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# In scan shift every port has 70% of the scan period outside, as in the
# shift constraints.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ---------------------------------------------------------------- structure
# The queues keep no bank select: every element of bank k has address bits
# [7:6] equal to k, so those output bits are tied at the bank's index.
[[allow]]
what   = "constant_output"
names  = ["elem_bank_addr[6]", "elem_bank_addr[7]", "elem_bank_addr[46]", "elem_bank_addr[47]",
          "elem_bank_addr[86]", "elem_bank_addr[87]", "elem_bank_addr[126]", "elem_bank_addr[127]"]
reason = "address bits [7:6] of bank k's elements are always k, and the queues do not store them"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
