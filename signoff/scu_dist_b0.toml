# ============================================================================
# scu_dist_b0.toml : sign-off of the distribution partition's spare cells, stepping B0
# ============================================================================

include = "signoff/scu_dist_1000.limits.toml"
design  = "designs/scu_dist_1000.json"

[files]
synth = "build/scu_dist/synth/synth.v"
def   = "build/b0/scu_dist/final/scu_dist.def"
gds   = "build/b0/scu_dist/final/scu_dist.gds"

# ---------------------------------------------------------------- frozen 1.0 GHz layout
# B0 adds spare clusters in free sites of the routed 1.0 GHz layout and
# places the fill again. No cell of that layout changes or moves.
[frozen]
start  = "build/1000/scu_dist/final/scu_dist.def"
keep   = ["logic", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare_* are the added spare cells and their tie cells, with no function until a metal change joins them"

# ---------------------------------------------------------------- memories
# The bench runs the whole unit, so the banks' SRAMs need their model here too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/1000/scu_dist.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1000/scu_dist.shift.sdc"]

# ---------------------------------------------------------------- port budgets inside the top
# The lane valids enable the lanes' clock gates, which take their enable
# ahead of the registers, so the top gives them 10% of the period more at
# 1.0 GHz: 60% lies outside.
[[timing.port]]
name       = ["elem_valid*"]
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
