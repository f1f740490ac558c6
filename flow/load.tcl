source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

# kit views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# the kit's wire values; clock wires as on the trunk's layer
proc set_wire_values {} {
  global rc_file clock_wire_layer
  source $rc_file
  set_wire_rc -clock -layer $clock_wire_layer
}

# constraints, stopping on any that matches nothing
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing|left out).*$} $messages]
  if {[llength $unmatched] > 0} {
    utl::error FLW 13 "[llength $unmatched] constraints match nothing in $sdc_file, such as [lindex $unmatched 0]"
  }
}

# timing scenes after the tree: both modes at the slow and the fast corner, clocks propagated
proc read_timing_scenes {} {
  global sdc_file slow_libs
  set fast_libs $::env(BACKEND_FAST_LIBS)
  foreach lib $fast_libs {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  foreach {mode sdc} [list func $sdc_file shift $::env(BACKEND_SHIFT_SDC)] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_constraints
  set_wire_values
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# every supply pin on its net, and a grid without loose shapes
proc check_supplies {args} {
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose > 0} {
    utl::error FLW 10 "$loose supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$args]} {
      utl::error FLW 11 "the $net grid has loose shapes"
    }
  }
}

# constraints that leave an endpoint untimed; scan inputs may wait for their chains
proc check_constraints {report scan_inputs_open} {
  check_setup -verbose > $report
  set stream [open $report]
  set faults {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      continue
    }
    if {$scan_inputs_open && [string match */SI [string trim $line]]} {
      continue
    }
    lappend faults [string trim $line]
  }
  close $stream
  if {[llength $faults] > 0} {
    utl::error FLW 12 "[llength $faults] faults in the constraints, such as [lrange $faults 0 2]; see $report"
  }
}
