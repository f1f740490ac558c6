source [file join [file dirname [info script]] .. flow load.tcl]
set timing_dir $::env(CORRELATE_TIMING)
set extraction $::env(CORRELATE_EXTRACTION)
set endpoint_count 50

# sign-off's slack at each endpoint: setup at SS, hold at FF, in the func mode
proc read_signoff_slacks {file kind count} {
  if {![file readable $file]} {
    puts "FAIL correlation: no file $file"
    exit 2
  }
  set stream [open $file]
  set rows {}
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 2] eq $kind} {
      if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 4]]} {
        puts "FAIL correlation: unparsed line in $file: $line"
        exit 2
      }
      lappend rows [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 5]]
    }
  }
  close $stream
  if {[llength $rows] < $count} {
    puts "FAIL correlation: $file holds [llength $rows] $kind slacks, fewer than $count"
    exit 2
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}
set setup_rows [read_signoff_slacks $timing_dir/func/SS/sta.tsv setup $endpoint_count]
set hold_rows [read_signoff_slacks $timing_dir/func/FF/sta.tsv hold $endpoint_count]

# The technology LEF gives the vias no resistance, so extraction takes the kit's values from its
# wire settings, in ohms a cut.
proc set_via_resistances {} {
  global rc_file
  set stream [open $rc_file]
  set count 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} {
        utl::error FLW 14 "$rc_file sets the resistance of $via, which the technology lacks"
      }
      $layer setResistance [expr {$resistance * 1000.0}]
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    utl::error FLW 15 "$rc_file sets no via resistance"
  }
}

# the layout, timed as the ECO times it
read_db $::env(CORRELATE_DB)
read_timing_scenes
set_wire_values
switch $extraction {
  router {
    extract_router_wires $::env(BACKEND_RCX_RULES)
  }
  router_vias {
    set_via_resistances
    extract_router_wires $::env(BACKEND_RCX_RULES)
  }
  spef {
    extract_parasitics -ext_model_file $::env(BACKEND_RCX_RULES)
    write_spef $::env(BACKEND_BUILD)/checks/correlate.spef
    read_spef $::env(BACKEND_BUILD)/checks/correlate.spef
  }
  default {
    puts "FAIL correlation: unknown extraction $extraction"
    exit 2
  }
}

proc flow_slack {pin_name kind scene} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "FAIL correlation: sign-off's endpoint $pin_name is not in the layout"
    exit 2
  }
  set delay [dict get {setup max hold min} $kind]
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
  if {[llength $paths] == 0} {
    puts "FAIL correlation: no $kind path to $pin_name in $scene"
    exit 2
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

foreach {kind scene rows} [list setup func_slow $setup_rows hold func_fast $hold_rows] {
  set differences {}
  puts [format "%-6s %-62s %9s %9s %9s" $kind endpoint sign-off flow difference]
  foreach row $rows {
    lassign $row signoff_slack pin_name
    set slack [flow_slack $pin_name $kind $scene]
    set difference [expr {$slack - $signoff_slack}]
    lappend differences $difference
    puts [format "%-6s %-62s %9.1f %9.1f %9.1f" $kind $pin_name $signoff_slack $slack $difference]
  }
  set count [llength $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
  set spread 0.0
  foreach difference $differences {
    set spread [expr {$spread + ($difference - $mean) ** 2}]
  }
  set sigma [expr {sqrt($spread / $count)}]
  puts [format "SUMMARY %s %s: %d endpoints, flow minus sign-off mean %.1f ps, sigma %.1f ps, from %.1f to %.1f ps" \
    $kind $extraction $count $mean $sigma [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
