# ============================================================================
# floorplan.tcl : scu_dist pins by interface and edge
# ============================================================================

# ---------------------------------------------------------------- west edge
# Each quarter of the edge, from the north, takes one lane and the probe port
# of the bank at the same height on the east edge.
set quarter [expr {($die_height - 2.0) / 4.0}]
for {set k 0} {$k < 4} {incr k} {
  set lane [concat \
    [port_bits elem_valid $k $k] [port_bits elem_ready $k $k] \
    [port_bits elem_addr [expr {40 * $k}] [expr {40 * $k + 39}]] \
    [port_bits elem_data [expr {64 * $k}] [expr {64 * $k + 63}]] \
    [port_bits elem_mask [expr {8 * $k}] [expr {8 * $k + 7}]] \
    [port_bits elem_seq  [expr {8 * $k}] [expr {8 * $k + 7}]] \
    [port_bits elem_idx  [expr {6 * $k}] [expr {6 * $k + 5}]]]
  set probe [concat \
    [port_bits probe_valid $k $k] [port_bits probe_ready $k $k] \
    [port_bits probe_addr [expr {40 * $k}] [expr {40 * $k + 39}]] \
    [port_bits probe_mask [expr {8 * $k}] [expr {8 * $k + 7}]] \
    [port_bits probe_resp_valid $k $k] \
    [port_bits probe_resp_status [expr {2 * $k}] [expr {2 * $k + 1}]] \
    [port_bits probe_resp_data [expr {64 * $k}] [expr {64 * $k + 63}]]]
  set north [expr {$die_height - 1.0 - $k * $quarter - 0.3}]
  place_pin_row west M4 $north [expr {$north - $quarter + 0.6}] [concat $lane $probe]
}

# ---------------------------------------------------------------- east edge
# Bank 0 to the north, each bank's ports in the order in which they face it
for {set k 0} {$k < 4} {incr k} {
  set pins {}
  foreach pair $bank_interface {
    lassign $pair bank_port dist_port width
    lappend pins {*}[port_bits $dist_port [expr {$width * $k}] [expr {$width * $k + $width - 1}]]
  }
  set north [expr {$die_height - 1.0 - $k * $quarter - 0.3}]
  place_pin_row east M4 $north [expr {$north - $quarter + 0.6}] $pins
}

# ---------------------------------------------------------------- south edge
place_clock_and_scan_pins M5 $scan_chains $clock_pin_place
