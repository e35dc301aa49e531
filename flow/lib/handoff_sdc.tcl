# ============================================================================
# handoff_sdc.tcl : standalone constraints of one mode and corner
# ============================================================================

set mode       $::env(MODE)
set source_sdc $::env(SOURCE_SDC)
set out_sdc    $::env(OUT_SDC)

source flow/lib/corner_open.tcl

# ---------------------------------------------------------------- source constraints
# Read as sign-off reads them, after the parasitics and with the tree built,
# so that the port budgets take their reference register from this layout.
# The parasitics are read again because the timer leaves out a port load that
# is set after them.
set ::clock_tree_built 1
read_sdc $source_sdc
read_spef $parasitics

set timer_sdc $out_sdc.timer
write_sdc -no_timestamp -digits 4 $timer_sdc

# ---------------------------------------------------------------- reasons
# The reason of each exception and of each clock made on an inner pin, as
# the source constraints give it, matched against the command with its
# objects' bare names. A command of these kinds that no reason matches stops
# the script.
set reasons {
  {^create_generated_clock -name axi_clk }
    "The divider's clock gate passes the core pulse in every second cycle."
  {^set_case_analysis 0 scan_en$}
    "Scan chains held off"
  {^set_case_analysis 0 test_mode$}
    "Clock gates follow their enables"
  {^set_case_analysis 1 scan_en$}
    "Every chain shifts"
  {^set_case_analysis 1 test_mode$}
    "Every clock gate held open"
  {^set_case_analysis [01] u_bank\d/elem_addr\[[67]\]$}
    "Address bits \[7:6\] of bank k always equal k, from tie cells that the distribution view does not show."
  {^set_max_delay -ignore_clock_latency -from axi_rst_n rst_n }
    "Asynchronous resets, bounded to 60% of a core period from the pins to their first synchronizer stage."
  {^set_false_path -hold -from axi_rst_n rst_n$}
    "Asynchronous resets have no hold relation."
  {^set_timing_derate -cell_delay -(early|late) \S+ (fakeregfile_\w+)/\2$}
    "The SRAM has a typical view only, so its delays carry twice the derate."
}
set needs_reason {create_generated_clock set_case_analysis set_max_delay set_min_delay
                  set_false_path set_multicycle_path set_disable_timing set_clock_groups}

# A command with its objects' bare names, as the reasons are written
proc plain {command} {
  set words {}
  foreach word [split [regsub -all {\[get_\w+ \{([^\}]*)\}\]} $command {\1}] " "] {
    if {$word eq "\[list"} {
      continue
    }
    while {[regexp -all {\]} $word] > [regexp -all {\[} $word]} {
      set word [string range $word 0 end-1]
    }
    lappend words $word
  }
  join $words " "
}

proc reason {command} {
  global reasons needs_reason
  set text [plain $command]
  foreach {pattern why} $reasons {
    if {[regexp $pattern $text]} {
      return $why
    }
  }
  if {[lindex [split $command " "] 0] in $needs_reason} {
    error "no reason is known for '$text'; add it to the reasons of [info script]"
  }
  return ""
}

# ---------------------------------------------------------------- timer's constraints
# One command a line, continuations joined
set in [open $timer_sdc]
set commands {}
set command ""
foreach line [split [read $in] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  append command " " [string trim [string trimright $line "\\"]]
  if {[string index $line end] eq "\\"} {
    continue
  }
  lappend commands [regsub -all {\s+} [string trim $command] " "]
  set command ""
}
close $in
file delete $timer_sdc

# ---------------------------------------------------------------- clock arrivals
# Early and late arrival of a clock's rising edge at a pin or port
proc rise_arrival {object clock} {
  with_output_to_variable text [list report_arrival -digits 6 $object]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
                    %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $object]"
  }
  list $early $late
}

# The timer counts a plain port delay from the clock's edge at its source (a
# generated clock's with its insertion delay), but a delay with a reference
# pin from the clock's arrival at that pin. The plain number is therefore the
# source's plus the reference pin's network latency for an input and minus it
# for an output, early for -min and late for -max.
set sources {}
set latencies {}
proc network_latency {pin clock} {
  global sources latencies
  if {![dict exists $latencies $pin $clock]} {
    lassign [rise_arrival [get_pins $pin] $clock] early late
    lassign [rise_arrival [dict get $sources $clock] $clock] source_early source_late
    dict set latencies $pin $clock [list [expr {$early - $source_early}] [expr {$late - $source_late}]]
  }
  dict get $latencies $pin $clock
}

# ---------------------------------------------------------------- sorting
set clock_lines    {}
set derate_lines   {}
set case_lines     {}
set exception_lines {}
set environment    {}
set budgets        {}
set references     {}

foreach command $commands {
  set name [lindex [split $command " "] 0]
  switch -- $name {
    current_design {}
    create_clock -
    create_generated_clock {
      if {![regexp {\[(get_ports|get_pins) \{([^\}]+)\}\]$} $command -> query object]} {
        error "no source object in '$command'"
      }
      set clock [lindex [split $command " "] 2]
      dict set sources $clock [$query $object]
      lappend clock_lines [reason $command] $command
    }
    set_clock_uncertainty -
    set_propagated_clock {
      lappend clock_lines "" $command
    }
    set_timing_derate {
      # A derate with no type is written for equal cell and net derates, but
      # read back it would also derate the timing checks
      regsub {^set_timing_derate (-early|-late) (\S+)$} $command \
        {set_timing_derate \1 -cell_delay -net_delay \2} command
      lappend derate_lines [reason $command] $command
    }
    set_case_analysis {
      lappend case_lines [reason $command] $command
    }
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path -
    set_disable_timing -
    set_clock_groups {
      lappend exception_lines [reason $command] $command
    }
    set_driving_cell -
    set_load -
    set_max_transition {
      if {![regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $command -> head port]} {
        error "no port in '$command'"
      }
      dict lappend environment $head $port
    }
    set_input_delay -
    set_output_delay {
      if {![regexp {^(set_\w+_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
              $command -> name value clock side pin port]} {
        error "unexpected port delay '$command'"
      }
      lassign {0.0 0.0} early late
      if {$pin ne ""} {
        lassign [network_latency $pin $clock] early late
        dict set references $clock $pin 1
      }
      set shift [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$name eq "set_input_delay" ? $value + $shift : $value - $shift}]
      dict set budgets $clock $name $port $side [format %.4f $delay]
    }
    default {
      error "no rule for '$command'"
    }
  }
}

# ---------------------------------------------------------------- port lists
# A group that holds every bit of a bus names the bus
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

proc port_query {ports} {
  global bus_width
  set bits {}
  set names {}
  foreach port $ports {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      dict lappend bits $bus $port
    } else {
      lappend names $port
    }
  }
  dict for {bus members} $bits {
    if {[llength $members] == [dict get $bus_width $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  set names [lsort -dictionary $names]
  if {[llength [get_ports $names]] != [llength $ports]} {
    error "\[get_ports {$names}\] does not name exactly its [llength $ports] ports"
  }

  # Long lists run on over indented lines inside the braces
  set lines {}
  set line ""
  foreach name $names {
    if {[string length "$line $name"] > 68 && $line ne ""} {
      lappend lines $line
      set line ""
    }
    set line [string trim "$line $name"]
  }
  lappend lines $line
  if {[llength $lines] == 1} {
    return "\[get_ports {$line}\]"
  }
  return "\[get_ports \{\n  [join $lines "\n  "]\n\}\]"
}

# ---------------------------------------------------------------- writing
set rule "# [string repeat - 64]"
set out [open $out_sdc w]

proc section {title} {
  global out rule
  puts $out "\n$rule $title"
}

proc commented {lines} {
  global out
  set last ""
  foreach {why command} $lines {
    if {$why ne "" && $why ne $last} {
      puts $out "# $why"
    }
    set last $why
    puts $out $command
  }
}

# Comment lines of at most 78 characters
proc paragraph {text} {
  global out
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 78} {
      puts $out $line
      set line "#"
    }
    append line " " $word
  }
  puts $out $line
}

# Banner with the source's description and the corner
set in [open $source_sdc]
set source_text [read $in]
close $in
if {![regexp -line {^# \S+ : (.+)$} $source_text -> description]} {
  error "$source_sdc has no banner"
}
set banner "# [string repeat = 76]"
puts $out $banner
puts $out "# [file tail $out_sdc] : $description, $corner corner"
puts $out $banner
puts $out "#"
paragraph "Generated by [info script] from $source_sdc and the final layout\
  $layout/$level.v with sign-off's parasitics $parasitics. Do not edit it, since make\
  handoff-sdc writes it again."
puts $out "#"
paragraph "One file per mode and analysis corner, as a timing view takes them. The\
  source counts each port budget from the clock arrival at a register of the layout,\
  which differs between corners. Here each budget is a plain number from the ideal\
  clock edge, with clocks propagated, and holds at $corner only."

section units
puts $out "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"

section clocks
commented $clock_lines

section "on-chip variation"
commented $derate_lines

if {[llength $case_lines] > 0} {
  section "case analysis"
  commented $case_lines
}

section "port environment"
dict for {head ports} $environment {
  puts $out "$head [port_query $ports]"
}

set port_count 0
dict for {clock kinds} $budgets {
  section "port budgets, $clock"
  dict for {pin _} [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}] {
    lassign [network_latency $pin $clock] early late
    paragraph [format "The source counts these budgets from the clock at %s, whose network\
      latency at %s is %.3f ps early and %.3f ps late. The numbers include it." $pin $corner $early $late]
  }
  dict for {name ports} $kinds {
    set groups {}
    dict for {port sides} $ports {
      dict lappend groups [list [dict get $sides max] [dict get $sides min]] $port
      incr port_count
    }
    foreach {delays members} $groups {
      lassign $delays max min
      set query [port_query $members]
      puts $out [format "%-16s %10s -clock \[get_clocks %s\] -max %s" $name $max $clock $query]
      puts $out [format "%-16s %10s -clock \[get_clocks %s\] -min %s" $name $min $clock $query]
    }
  }
}

if {[llength $exception_lines] > 0} {
  section exceptions
  commented $exception_lines
}
close $out

set counted [lmap {clock pins} $references {string cat $clock " at " [join [dict keys $pins]]}]
puts [format "%s handoff-sdc %s %s: %d port budgets from %s, %d exceptions and case values" \
  $level $mode $corner $port_count [join $counted ", "] \
  [expr {([llength $case_lines] + [llength $exception_lines]) / 2}]]
