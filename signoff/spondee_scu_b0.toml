# ============================================================================
# spondee_scu_b0.toml : sign-off of the top level's spare cells, B0
# ============================================================================

include = "signoff/spondee_scu_1000.limits.toml"
design  = "designs/spondee_scu_1000.json"
patience = 3

[files]
synth = "build/spondee_scu/synth/synth.v"
def   = "build/b0/spondee_scu/final/spondee_scu.def"
gds   = "build/b0/spondee_scu/final/spondee_scu.gds"

# ---------------------------------------------------------------- frozen 1.0 GHz layout
# B0 adds spare clusters in free sites of the routed 1.0 GHz layout and
# places the fill again. No cell of that layout changes or moves.
[frozen]
start  = "build/1000/spondee_scu/final/spondee_scu.def"
keep   = ["logic", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare_* are the added spare cells and their tie cells, with no function until a metal change joins them"

# ---------------------------------------------------------------- memories and partitions
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.v"]

[[macro]]
name = "scu_bank"
lef  = "build/b0/scu_bank/views/scu_bank.lef"
gds  = "build/b0/scu_bank/final/scu_bank.gds"
lib  = { slow = "build/b0/scu_bank/views/scu_bank_SS.lib", typical = "build/b0/scu_bank/views/scu_bank_TT.lib", fast = "build/b0/scu_bank/views/scu_bank_FF.lib" }
report = "build/signoff/scu_bank_b0/report.json"

[[macro]]
name = "scu_dist"
lef  = "build/b0/scu_dist/views/scu_dist.lef"
gds  = "build/b0/scu_dist/final/scu_dist.gds"
lib  = { slow = "build/b0/scu_dist/views/scu_dist_SS.lib", typical = "build/b0/scu_dist/views/scu_dist_TT.lib", fast = "build/b0/scu_dist/views/scu_dist_FF.lib" }
report = "build/signoff/scu_dist_b0/report.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/1000/spondee_scu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1000/spondee_scu.shift.sdc"]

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

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
