# ============================================================================
# spondee_scu_rf64.toml : sign-off of the top level, split-memory derivative
# ============================================================================

include = "signoff/spondee_scu_rf64.limits.toml"
design  = "designs/spondee_scu_rf64.json"
patience = 3

[files]
synth = "build/rf64/spondee_scu/synth/synth.v"
def   = "build/rf64/eco/spondee_scu/final/spondee_scu.def"
gds   = "build/rf64/eco/spondee_scu/final/spondee_scu.gds"

# ---------------------------------------------------------------- frozen routed layout
# The round buffers, resizes and swaps cells of the routed derivative top in
# place, and leaves the rest of it as it was. The spare clusters are placed
# before the clock tree, so they stand in both layouts.
[frozen]
start = "build/rf64/spondee_scu/final/spondee_scu.def"
keep  = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ---------------------------------------------------------------- memories and partitions
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macro/fakeregfile_64x64.v"]

[[macro]]
name = "scu_bank"
lef  = "build/rf64/eco/scu_bank/views/scu_bank.lef"
gds  = "build/rf64/eco/scu_bank/final/scu_bank.gds"
lib  = { slow = "build/rf64/eco/scu_bank/views/scu_bank_SS.lib", typical = "build/rf64/eco/scu_bank/views/scu_bank_TT.lib", fast = "build/rf64/eco/scu_bank/views/scu_bank_FF.lib" }
report = "build/signoff/scu_bank_rf64/report.json"

[[macro]]
name = "scu_dist"
lef  = "build/rf64/eco/scu_dist/views/scu_dist.lef"
gds  = "build/rf64/eco/scu_dist/final/scu_dist.gds"
lib  = { slow = "build/rf64/eco/scu_dist/views/scu_dist_SS.lib", typical = "build/rf64/eco/scu_dist/views/scu_dist_TT.lib", fast = "build/rf64/eco/scu_dist/views/scu_dist_FF.lib" }
report = "build/signoff/scu_dist_rf64/report.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/eco/spondee_scu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/spondee_scu.shift.sdc"]

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asserted at any time and released by a two-flop synchronizer in their own domain"

# ---------------------------------------------------------------- structure
# Registers are 32-bit words at word addresses, and the one writable register
# holds two bits in its lowest byte.
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are word aligned, so the byte offset of an AXI4-Lite address is ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
          "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]",
          "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "CTRL, the only writable register, holds bits 1 and 0, so the upper write data and strobes select nothing"

# ---------------------------------------------------------------- stepping B fault
[[fault]]
patch  = "tests/faults/b1_slverr_stuck.patch"
fails  = "bench"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
