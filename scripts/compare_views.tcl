set model_file $::env(COMPARE_LIB)
set view_corner $::env(COMPARE_CORNER)
set ports $::env(COMPARE_PORTS)
set clock_port clk_core
set label "views"

# a residual above this many ps after the uncertainty and derate that the model leaves out fails
set tolerance 2.0

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 2
}

foreach file [list $model_file $::env(COMPARE_DB) $::env(COMPARE_SDC) $::env(COMPARE_SPEF)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
if {[llength $ports] == 0} {
  fail "no ports to compare"
}

# the block's own timing, from the layout and constraints that the model was written from
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Constraints are taken as at the clock pin: the data delay from the port, the flip-flop's setup or
# hold time and the capture clock's latency. The path's required time also holds the uncertainty,
# which the model leaves to the chip.
proc port_constraint {port edge check} {
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {![$end is_check] || [$end is_output_delay]} {
      continue
    }
    set start [ps [$end target_clk_time]]
    set data [expr {[ps [$end data_arrival_time]] - [get_property [lindex [get_property $end points] 0] arrival]}]
    set required [expr {[ps [$end data_required_time]] - $start}]
    set latency [ps [$end target_clk_delay]]
    set margin [ps [$end margin]]
    set crpr [ps [$end check_crpr]]
    if {$check eq "setup"} {
      set constraint [expr {$data - $required}]
      set uncertainty [expr {$latency - $margin + $crpr - $required}]
    } else {
      set constraint [expr {$required - $data}]
      set uncertainty [expr {$required - $latency - $margin + $crpr}]
    }
    if {$worst eq "" || $constraint > [lindex $worst 0]} {
      set worst [list $constraint $uncertainty]
    }
  }
  if {$worst eq ""} {
    fail "[get_full_name $port] has no $check path to a register in the block's timing"
  }
  return $worst
}

proc port_delay {port edge early} {
  set arrival [get_property $port arrival_[expr {$early ? "min" : "max"}]_$edge]
  if {![string is double -strict $arrival]} {
    fail "[get_full_name $port] has no $edge arrival in the block's timing"
  }
  return $arrival
}

# insertion delay: the latest and the earliest clock pin of any register or memory, which the
# model's clock tree paths both count (the memories, clocked ahead, can be the earliest)
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}
set clock_sinks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -rise_clock [get_name $clock] -clock_pins] {
    if {![drives_clock [get_cells -of_objects $pin]]} {
      lappend clock_sinks $pin
    }
  }
}
if {[llength $clock_sinks] == 0} {
  fail "no register on any clock"
}
proc insertion_delay {early} {
  set found [lmap pin $::clock_sinks {get_property $pin arrival_[expr {$early ? "min" : "max"}]_rise}]
  tcl::mathfunc::[expr {$early ? "min" : "max"}] {*}$found
}

set clock [get_ports $clock_port]
if {[llength $clock] == 0} {
  fail "no clock port $clock_port in the layout"
}

# rows of port, arc, edge, block and uncertainty, with the slews and loads that the model is timed at;
# derates come in a second pass
set rows {}
set inputs {}
set outputs {}
foreach name $ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "no port $name in the layout"
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    lappend inputs [list $name {*}[lmap slew {max_rise max_fall min_rise min_fall} {get_property $port slew_$slew}]]
  } elseif {$direction eq "output"} {
    # The model's tables start at the capacitance of the net inside the block, so the chip's load is all
    # that is added.
    lappend outputs [list $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]]
  } else {
    fail "port $name is $direction"
  }
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach check {setup hold} {
        lassign [port_constraint $port $edge $check] block uncertainty
        lappend rows [list $name $check $edge $block $uncertainty]
      }
    } else {
      foreach {arc early} {late 0 early 1} {
        lappend rows [list $name "clock to output $arc" $edge [port_delay $port $edge $early] 0.0]
      }
    }
  }
}
foreach {arc early} {latest 0 earliest 1} {
  lappend rows [list $clock_port "insertion $arc" rise [insertion_delay $early] 0.0]
}

# The model is timed in a session of its own, because a layout and a model of it cannot be linked in
# one.
set ::env(MODEL_LIB) $model_file
set ::env(MODEL_LIBRARY) $::env(COMPARE_DESIGN)_$view_corner
set ::env(MODEL_CLOCK) $clock_port
set ::env(MODEL_CLOCK_SLEW) [get_property $clock slew_max_rise]
set ::env(MODEL_INPUTS) $inputs
set ::env(MODEL_OUTPUTS) $outputs
set model_script [file join [file dirname [info script]] time_model.tcl]
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit $model_script 2>@1} output]} {
  puts $output
  fail "the model could not be timed"
}
set model_arcs {}
foreach line [split $output \n] {
  if {[lindex $line 0] eq "model"} {
    lassign $line - name arc edge value
    dict set model_arcs [list $name $arc $edge] $value
  }
}

# The model's delays carry no derate, while its constraints hold the derated paths. Time again
# without derates for the delay rows.
unset_timing_derate
set failures 0
puts [format "%-18s %-24s %-5s %9s %9s %11s %12s %8s %9s" port arc edge block model difference uncertainty derate residual]
foreach row $rows {
  lassign $row name arc edge block uncertainty
  if {![dict exists $model_arcs [list $name $arc $edge]]} {
    fail "the model's timing gives no $arc arc of $name for its $edge edge"
  }
  set model [dict get $model_arcs [list $name $arc $edge]]
  set derate 0.0
  if {[string match "clock to output *" $arc]} {
    set derate [expr {$block - [port_delay [get_ports $name] $edge [string match *early $arc]]}]
  } elseif {[string match "insertion *" $arc]} {
    set derate [expr {$block - [insertion_delay [string match *earliest $arc]]}]
  }
  set difference [expr {$model - $block}]
  set residual [expr {$difference + $uncertainty + $derate}]
  if {abs($residual) > $tolerance} {
    incr failures
  }
  puts [format "%-18s %-24s %-5s %9.1f %9.1f %11.1f %12.1f %8.1f %9.1f" $name $arc $edge $block $model $difference \
    $uncertainty $derate $residual]
}
set summary [format "%d arcs of %d ports of %s against the block's timing at the %s corner" [llength $rows] \
  [llength $ports] [file tail $model_file] $view_corner]
if {$failures} {
  puts [format "FAIL %s: %s, %d differ by more than %.1f ps once uncertainty and derate are set aside" $label \
    $summary $failures $tolerance]
} else {
  puts [format "PASS %s: %s, all within %.1f ps once uncertainty and derate are set aside" $label $summary $tolerance]
}
exit [expr {$failures > 0}]
