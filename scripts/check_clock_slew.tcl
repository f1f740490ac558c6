# Slew at every pin of the clock trees, against the SDC's clock-path limits, at one corner and
# mode a session, as sign-off times them.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "clock slew $mode $corner"

source [file join [file dirname [info script]] load_layout.tcl]
load_layout $label {CHECK_DEF CHECK_SPEF CHECK_SDC} $::env(CHECK_LIBS)

# the limits are taken as the SDC sets them
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits label
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
    set objects [lsearch -all -inline -not -regexp $args {^-|^[0-9.eE+-]+$}]
    if {[llength $values] != 1 || [llength $objects] == 0} {
      puts "FAIL $label: set_max_transition $args is not understood"
      exit 2
    }
    set clocks {}
    foreach item [concat {*}$objects] {
      if {[string match *_Clock $item]} {
        lappend clocks $item
      } else {
        lappend clocks {*}[get_clocks $item]
      }
    }
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $clock_limits $name] || [lindex $values 0] < [dict get $clock_limits $name]} {
        dict set clock_limits $name [lindex $values 0]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# the tree of each clock from its sources, through buffers, inverters and gates, to the sinks
proc tree_pins {clock} {
  set found [dict create]
  set pending [get_property $clock sources]
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $found $name]} {
        continue
      }
      dict set found $name $load
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[sta::is_clock $output] && ![dict exists $found [get_full_name $output]]} {
          dict set found [get_full_name $output] $output
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set worst ""
set failures 0
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : ""}]
  dict for {pin_name pin} [tree_pins $clock] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && [string is double $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    incr count
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $pin_name $name]
    }
    if {$limit ne "" && $slew > $limit} {
      if {$failures < 20} {
        puts [format "over %s: %.1f ps at %s (limit %s ps)" $name $slew $pin_name $limit]
      }
      incr failures
    }
  }
}
if {$count == 0} {
  puts "FAIL $label: no clock tree pin found"
  exit 2
}
lassign $worst slew pin_name clock_name
if {![dict size $clock_limits]} {
  puts [format "N/A %s: the SDC sets no clock-path slew limit; largest %.1f ps at %s over %d pins" $label $slew $pin_name $count]
  exit 0
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s %s: %d of %d pins over their limit, largest %.1f ps at %s (%s), limits %s" \
  $verdict $label $failures $count $slew $pin_name $clock_name $clock_limits]
exit [expr {$failures > 0}]
