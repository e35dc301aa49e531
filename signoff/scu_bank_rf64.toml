# ============================================================================
# scu_bank_rf64.toml : sign-off of the bank partition, split-memory derivative
# ============================================================================

include = "signoff/scu_bank_rf64.limits.toml"
design  = "designs/scu_bank_rf64.json"

[files]
synth = "build/rf64/scu_bank/synth/synth.v"
def   = "build/rf64/eco/scu_bank/final/scu_bank.def"
gds   = "build/rf64/eco/scu_bank/final/scu_bank.gds"

# ---------------------------------------------------------------- frozen routed layout
# No [frozen] table: the bank's ECO round found nothing to mend on the routed
# layout and changed no instance, so its layout is the routed one itself and
# there is no start to compare with.

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macro/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/eco/scu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/scu_bank.shift.sdc"]

# ---------------------------------------------------------------- port budgets inside the top
# The retire ready is the one unregistered input: it has the top's 60% less the wire to the east edge.
[[timing.port]]
name       = ["ret_ready"]
modes      = ["func"]
input_pct  = [0, 45]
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

# In scan shift every port, ret_ready too, has 70% of the scan period outside,
# as in the shift constraints.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ---------------------------------------------------------------- structure
# A probe names a word and selects bytes by its mask, so the byte offset
# within the word is never compared.
[[allow]]
what   = "unread_input"
names  = ["probe_addr[0]", "probe_addr[1]", "probe_addr[2]"]
reason = "probes compare word addresses, addr[39:3]; the mask selects the bytes"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
