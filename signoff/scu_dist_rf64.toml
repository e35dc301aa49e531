# ============================================================================
# scu_dist_rf64.toml : sign-off of the distribution partition, split-memory derivative
# ============================================================================

include = "signoff/scu_dist_rf64.limits.toml"
design  = "designs/scu_dist_rf64.json"

[files]
synth = "build/scu_dist/synth/synth.v"
def   = "build/rf64/eco/scu_dist/final/scu_dist.def"
gds   = "build/rf64/eco/scu_dist/final/scu_dist.gds"

# ---------------------------------------------------------------- B0's layout
# No [frozen] table: the derivative takes stepping B0's routed layout whole,
# spares and all, as its hard partition. Its DEF and GDS are copies of B0's,
# whose hashes release 1.2 lists.

# ---------------------------------------------------------------- memories
# The bench runs the whole unit, so the banks' SRAMs need their model here too.
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macro/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/eco/scu_dist.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/scu_dist.shift.sdc"]

# ---------------------------------------------------------------- port budgets inside the top
# Every port is registered at the boundary, so 70% of the period lies outside.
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
