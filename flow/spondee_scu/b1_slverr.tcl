# ============================================================================
# b1_slverr.tcl : stepping B1, SLVERR for writes to read-only registers
# ============================================================================

# ---------------------------------------------------------------- change
# Stepping A drives both bits of axi_bresp from one register, b_error. In
# stepping B, bit 1 gets a register of its own, b_fail, loaded with every
# write response:
#
#   b_fail <= !rst_n ? 0 : (acked && req_write) ? refused : b_fail
#   refused = ~ack_in_reset & ~(address is CTRL)
#
# The nets below were found in the routed B0 netlist by simulating their
# cones over every value of the address, req_write and ack_in_reset
# registers. Equivalence with stepping B's RTL proves the result.
set change_name   "axi_bresp bit 1 from its own register (SLVERR)"
set change_anchor {u_axi_slave.b_error$_SDFFE_PP0P_}

# ---------------------------------------------------------------- spares
# Role, kind, and the cell that the spare joins. Each role takes the free
# spare of its kind nearest that cell. The anchor is b_error, beside which
# the new register works, and _06188_ drives the word offset decode.
set change_spares {
  fail      flop   anchor
  next      nand2  anchor
  data      inv    anchor
  out       inv    anchor
  hold      ao22   anchor
  refused   oa22   _06188_
}

# ---------------------------------------------------------------- nets of the layout
# _02453_   address above the first page (req_addr[11:8] != 0)
# _02457_   word offset other than CTRL's (req_addr[7:2] != 2)
# _01138_   ~ack_in_reset, from the register's QN
# _05863_   write acknowledged (acked & req_write)
# _05864_   its inverse
# net17392  the slave's synchronized rst_n
set change_pins {
  refused/A1  _02453_
  refused/A2  _02457_
  refused/B1  _01138_
  refused/B2  _01138_
  hold/A1     _05864_
  hold/A2     out/Y
  hold/B1     _05863_
  hold/B2     refused/Y
  next/A      net17392
  next/B      hold/Y
  data/A      next/Y
  fail/D      data/Y
  fail/CLK    anchor/CLK
  fail/SE     anchor/SE
  out/A       fail/QN
  _09623_/A   out/Y
}

# The port keeps its wire and its buffer (_09623_), whose input moves from
# b_error's inverter to b_fail's
set change_ports {}

# ---------------------------------------------------------------- routing
# The changed nets are short and stay on the lower layers
set change_layers M2-M4
