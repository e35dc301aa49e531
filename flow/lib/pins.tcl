# ============================================================================
# pins.tcl : ordered pin rows by port name
# ============================================================================

# ---------------------------------------------------------------- bank interface
# Port pairs between a bank's west edge and the distribution partition's east
# edge, in their order from north to south, with the width of each per bank.
set bank_interface {
  {elem_valid          elem_bank_valid          1}
  {elem_addr           elem_bank_addr          40}
  {elem_data           elem_bank_data          64}
  {elem_mask           elem_bank_mask           8}
  {elem_seq            elem_bank_seq            8}
  {elem_idx            elem_bank_idx            6}
  {elem_credit         elem_bank_credit         1}
  {elem_oldest_valid   elem_bank_oldest_valid   1}
  {elem_oldest_seq     elem_bank_oldest_seq     8}
  {probe_valid         probe_bank_valid         1}
  {probe_addr          probe_bank_addr         40}
  {probe_mask          probe_bank_mask          8}
  {probe_inflight      probe_bank_inflight      1}
  {probe_resp_valid    probe_bank_resp_valid    1}
  {probe_resp_status   probe_bank_resp_status   2}
  {probe_resp_data     probe_bank_resp_data    64}
}

# Bits of a port, lowest index first, or bits first to last of a slice
proc port_bits {port {first ""} {last ""}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      if {$first eq "" || ($index >= $first && $index <= $last)} {
        lappend found [list $index $name]
      }
    }
  }
  if {[llength $found] == 0} {
    error "no port $port"
  }
  set bits {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend bits [lindex $pair 1]
  }
  return $bits
}

# Pins spread evenly from one point of an edge to another, in list order.
# West and east edges take y, north and south edges take x, in microns.
proc place_pin_row {edge layer from to pins} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set count [llength $pins]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($micron)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($micron)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($micron)}]] }
      north { set location [list $along [expr {[$die yMax] / double($micron)}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Clock, reset and test pins in the middle of the south edge, and the ends of
# each scan chain in its own share of that edge, where the chain is stitched.
# Gathered at the west end, they sit together where the top's channel meets
# the partition, so that the top's nets to them stay out of the channels
# between partitions.
proc place_clock_and_scan_pins {layer chains {place middle}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($micron)}]
  if {$place eq "west"} {
    set pins [list rst_n test_mode clk scan_en]
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_pin_row south $layer 1.0 [expr {1.0 + 0.48 * ([llength $pins] - 1)}] $pins
    return
  }
  set middle [expr {$width / 2.0}]
  place_pin_row south $layer [expr {$middle - 3.0}] [expr {$middle + 3.0}] \
    [list rst_n test_mode clk scan_en]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {($chain + 0.5) * $width / $chains}]
    place_pin_row south $layer [expr {$share - 1.0}] [expr {$share + 1.0}] \
      [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
}
