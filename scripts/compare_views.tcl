set model_file $::env(COMPARE_LIB)
set corner $::env(COMPARE_CORNER)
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

# liberty tokens: group heads, group ends, simple and complex attributes
set stream [open $model_file]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text {} text
regsub -all {\\\n} $text {} text
set token_pattern {[A-Za-z_][\w.]*\s*\([^()]*\)\s*\{|\}|[A-Za-z_][\w.]*\s*:\s*[^;{}]*;|[A-Za-z_][\w.]*\s*\([^()]*\)\s*;}
set rest [regsub -all $token_pattern $text {}]
if {[string trim $rest] ne ""} {
  fail "unparsed text in $model_file: [string range [string trim $rest] 0 60]"
}

proc number_list {words} {
  set numbers {}
  foreach word [split [string map {\" ""} $words] ,] {
    set word [string trim $word]
    if {![string is double -strict $word]} {
      fail "not a number in a table of $::model_file: $word"
    }
    lappend numbers $word
  }
  return $numbers
}

# templates, and for each pin its timing groups as dicts with their tables
set library ""
set templates {}
set pin_groups {}
set pin_capacitances {}
set stack {}
foreach token [regexp -all -inline $token_pattern $text] {
  if {[regexp {^([\w.]+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{$} $token -> type name]} {
    lappend stack [list $type $name]
    switch -- $type {
      library {
        set library $name
      }
      lu_table_template {
        set template [dict create]
      }
      pin {
        set pin $name
      }
      timing {
        set timing [dict create tables {}]
      }
      default {
        if {[lindex $stack end-1 0] eq "timing"} {
          set table [dict create template $name]
        }
      }
    }
  } elseif {$token eq "\}"} {
    lassign [lindex $stack end] type name
    set stack [lrange $stack 0 end-1]
    switch -- $type {
      lu_table_template {
        dict set templates $name $template
      }
      timing {
        dict lappend pin_groups $pin $timing
      }
      default {
        if {[lindex $stack end 0] eq "timing"} {
          dict set timing tables $type $table
        }
      }
    }
  } elseif {[regexp {^([\w.]+)\s*:\s*"?([^;"]*)"?\s*;$} $token -> attribute value]} {
    lassign [lindex $stack end] type
    if {$type eq "lu_table_template"} {
      dict set template $attribute [string trim $value]
    } elseif {$type eq "pin" && $attribute eq "capacitance"} {
      dict set pin_capacitances $pin [string trim $value]
    } elseif {$type eq "timing"} {
      dict set timing $attribute [string trim $value]
    }
  } elseif {[regexp {^([\w.]+)\s*\((.*)\)\s*;$} $token -> attribute arguments]} {
    lassign [lindex $stack end] type
    if {$type eq "lu_table_template" && [string match index_* $attribute]} {
      dict set template $attribute [number_list $arguments]
    } elseif {[lindex $stack end-1 0] eq "timing" && $attribute in {values index_1 index_2}} {
      if {$attribute eq "values"} {
        dict set table rows [lmap row [regexp -all -inline {"[^"]*"} $arguments] {number_list $row}]
      } else {
        dict set table $attribute [number_list $arguments]
      }
    }
  }
}
if {[llength $stack] != 0} {
  fail "unbalanced groups in $model_file"
}
if {$library ne "tlsrx_$corner"} {
  fail "$model_file holds library $library, not the $corner corner's tlsrx_$corner"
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

# one linear step along an axis, extrapolated past its ends
proc interpolate {axis values x} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} {
    incr i
  }
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc table_value {pin table point} {
  set template [dict get $::templates [dict get $table template]]
  set axes {}
  set coordinates {}
  foreach n {1 2} {
    if {![dict exists $template variable_$n]} {
      continue
    }
    set variable [dict get $template variable_$n]
    if {![dict exists $point $variable]} {
      fail "$pin: no lookup value for the table variable $variable"
    }
    set index [expr {[dict exists $table index_$n] ? [dict get $table index_$n] : [dict get $template index_$n]}]
    lappend axes $index
    lappend coordinates [dict get $point $variable]
  }
  set rows [dict get $table rows]
  if {[llength $axes] == 1} {
    return [interpolate [lindex $axes 0] [lindex $rows 0] [lindex $coordinates 0]]
  }
  set column [lmap row $rows {interpolate [lindex $axes 1] $row [lindex $coordinates 1]}]
  return [interpolate [lindex $axes 0] $column [lindex $coordinates 0]]
}

# the model's table of one arc; early groups carry an sdf_cond
proc model_value {pin timing_type early table_name point} {
  if {![dict exists $::pin_groups $pin]} {
    fail "$pin has no timing arc in $::model_file"
  }
  foreach timing [dict get $::pin_groups $pin] {
    if {[dict exists $timing related_pin] && [dict get $timing related_pin] ne $::clock_port} {
      continue
    }
    if {[dict get $timing timing_type] ne $timing_type || [dict exists $timing sdf_cond] != $early} {
      continue
    }
    if {![dict exists $timing tables $table_name]} {
      break
    }
    return [table_value $pin [dict get $timing tables $table_name] $point]
  }
  fail "$pin has no $timing_type $table_name arc[expr {$early ? " (early)" : ""}] in $::model_file"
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

# insertion delay: the latest clock pin of any register or memory, the earliest of any register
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
    set inst [get_cells -of_objects $pin]
    if {![drives_clock $inst]} {
      lappend clock_sinks [list $pin [[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]]
    }
  }
}
if {[llength $clock_sinks] == 0} {
  fail "no register on any clock"
}
proc insertion_delay {early} {
  set found {}
  foreach sink $::clock_sinks {
    lassign $sink pin memory
    if {$early && $memory} {
      continue
    }
    lappend found [get_property $pin arrival_[expr {$early ? "min" : "max"}]_rise]
  }
  tcl::mathfunc::[expr {$early ? "min" : "max"}] {*}$found
}

# the table's lookup point: slews and loads at the ports as timed here
set clock [get_ports $clock_port]
if {[llength $clock] == 0} {
  fail "no clock port $clock_port in the layout"
}
set clock_slew [get_property $clock slew_max_rise]
# The model gives each output the capacitance of its net inside the block, and its tables start
# there, so the chip's load adds to it.
proc output_load {port} {
  set name [get_full_name $port]
  if {![dict exists $::pin_capacitances $name]} {
    fail "$name has no capacitance in $::model_file"
  }
  set farads [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  expr {[dict get $::pin_capacitances $name] + $farads * 1e15}
}

# rows of port, arc, edge, block, uncertainty and the model's figure; derates come in a second pass
set rows {}
foreach name $ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "no port $name in the layout"
  }
  set direction [get_property $port direction]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach {check timing_type} {setup setup_rising hold hold_rising} {
        lassign [port_constraint $port $edge $check] block uncertainty
        set point [dict create related_pin_transition $clock_slew \
          constrained_pin_transition [get_property $port slew_[dict get {setup max hold min} $check]_$edge]]
        set model [model_value $name $timing_type 0 ${edge}_constraint $point]
        lappend rows [list $name $check $edge $block $uncertainty $model]
      }
    } elseif {$direction eq "output"} {
      set point [dict create input_net_transition $clock_slew total_output_net_capacitance [output_load $port]]
      foreach {arc early} {late 0 early 1} {
        set block [port_delay $port $edge $early]
        set model [model_value $name rising_edge $early cell_$edge $point]
        lappend rows [list $name "clock to output $arc" $edge $block 0.0 $model]
      }
    } else {
      fail "port $name is $direction"
    }
  }
}
set point [dict create input_net_transition $clock_slew]
foreach {arc timing_type early} {latest max_clock_tree_path 0 earliest min_clock_tree_path 1} {
  set model [model_value $clock_port $timing_type 0 cell_rise $point]
  lappend rows [list $clock_port "insertion $arc" rise [insertion_delay $early] 0.0 $model]
}

# The model's delays carry no derate, while its constraints hold the derated paths. Time again
# without derates for the delay rows.
unset_timing_derate
set failures 0
puts [format "%-18s %-24s %-5s %9s %9s %11s %12s %8s %9s" port arc edge block model difference uncertainty derate residual]
foreach row $rows {
  lassign $row name arc edge block uncertainty model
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
  [llength $ports] [file tail $model_file] $corner]
if {$failures} {
  puts [format "FAIL %s: %s, %d differ by more than %.1f ps once uncertainty and derate are set aside" $label \
    $summary $failures $tolerance]
} else {
  puts [format "PASS %s: %s, all within %.1f ps once uncertainty and derate are set aside" $label $summary $tolerance]
}
exit [expr {$failures > 0}]
