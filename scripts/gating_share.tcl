set netlist $::env(CHECK_NETLIST)

proc fail {message} {
  puts stderr "gating_share: $::netlist: $message"
  exit 1
}

if {![file readable $netlist]} {
  puts stderr "gating_share: cannot read $netlist"
  exit 1
}

# the top is CHECK_TOP, else the netlist's only module
if {[info exists ::env(CHECK_TOP)] && $::env(CHECK_TOP) ne ""} {
  set top $::env(CHECK_TOP)
} else {
  set channel [open $netlist r]
  set modules [lmap {match name} [regexp -all -inline -line {^\s*module\s+([\w$]+)} [read $channel]] {set name}]
  close $channel
  if {[llength $modules] != 1} {
    fail "CHECK_TOP is not set, and the netlist holds [llength $modules] modules"
  }
  set top [lindex $modules 0]
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[catch {
  read_verilog $netlist
  link_design $top
} message]} {
  fail $message
}

# units are the first level of the instance name, with the egress buffer apart from the rest of
# the resume marker
proc unit_of {instance} {
  if {[string match u_resume_marker.u_egress_buffer.* $instance]} {
    return u_resume_marker.u_egress_buffer
  }
  set dot [string first . $instance]
  if {$dot < 0} {
    return (top)
  }
  return [string range $instance 0 $dot-1]
}

# A clock net leads back to an input port, a clock gate or the divider's gate, and every net on the
# way is kept with its source. The divider's gate makes clk_cfg, so the flip-flops right behind it
# are not counted as gated.
set sources [dict create]
proc clock_source {pin sink} {
  set path {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "clock pin [get_full_name $pin] of $sink is not connected"
  }
  while {1} {
    set name [get_full_name $net]
    if {[dict exists $::sources $name]} {
      set source [dict get $::sources $name]
      break
    }
    if {$name in $path || [llength $path] > 200} {
      fail "clock of $sink loops through net $name"
    }
    lappend path $name
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
      set source port
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      fail "clock source of $sink not found: net $name has no driver"
    }
    if {[llength $drivers] > 1} {
      fail "clock net $name of $sink has [llength $drivers] drivers"
    }
    set instance [get_cells -of_objects $drivers]
    set instance_name [get_full_name $instance]
    set cell [get_lib_cells -of_objects $instance]
    set gate [get_property $cell is_clock_gate]
    if {!$gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      fail "clock of $sink passes through [get_name $cell] $instance_name"
    }
    set inputs [lsort -unique [lmap edge [get_timing_edges -to $drivers] {get_full_name [get_property $edge from_pin]}]]
    if {[llength $inputs] != 1} {
      fail "clock of $sink passes through [get_name $cell] $instance_name, which has [llength $inputs] arcs to [get_full_name $drivers]"
    }
    set input [get_pins [lindex $inputs 0]]
    if {$gate} {
      clock_source $input $instance_name
      set source [expr {[string match u_clock_divider.* $instance_name] ? "divider" : "gate"}]
      break
    }
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      fail "clock of $sink passes through $instance_name, whose input is not connected"
    }
  }
  foreach passed $path {
    dict set ::sources $passed $source
  }
  return $source
}

# flip-flops by unit, memories left out
set rows [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
    continue
  }
  set name [get_full_name $instance]
  set gated [expr {[clock_source $pin $name] eq "gate"}]
  set unit [unit_of $name]
  if {![dict exists $rows $unit]} {
    dict set rows $unit {0 0}
  }
  lassign [dict get $rows $unit] flops gated_flops
  dict set rows $unit [list [incr flops] [expr {$gated_flops + $gated}]]
}
if {[dict size $rows] == 0} {
  fail "no flip-flops found"
}

proc share {part whole} {
  return [expr {$whole ? [format "%.1f%%" [expr {100.0 * $part / $whole}]] : "-"}]
}

puts "netlist $netlist, module [current_design]"
puts [format "%-34s %7s %7s %7s" unit flops gated share]
set total_flops 0
set total_gated 0
foreach unit [lsort [dict keys $rows]] {
  lassign [dict get $rows $unit] flops gated
  incr total_flops $flops
  incr total_gated $gated
  puts [format "%-34s %7d %7d %7s" $unit $flops $gated [share $gated $flops]]
}
puts [format "%-34s %7d %7d %7s" total $total_flops $total_gated [share $total_gated $total_flops]]
