set model_file $::env(MODEL_LIB)
set library_name $::env(MODEL_LIBRARY)
set clock_port $::env(MODEL_CLOCK)

proc fail {message} {
  puts "FAIL model: $message"
  exit 2
}

if {![file readable $model_file]} {
  fail "no file $model_file"
}
read_liberty $model_file
set libraries [lmap library [get_libs *] {get_name $library}]
if {$libraries ne [list $library_name]} {
  fail "$model_file holds library $libraries, not $library_name"
}
set cells [get_lib_cells $library_name/*]
if {[llength $cells] != 1} {
  fail "$model_file holds [llength $cells] cells, not one"
}
set cell [lindex $cells 0]

# every signal pin of the cell on a port of the same name, buses in the model's bit order
set buses {}
set directions {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    set bus $name
    dict set buses $bus {}
  }
  dict set directions $bus $direction
}
$iterator finish

set declarations {}
set connections {}
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[lindex $bits 0]:[lindex $bits end]\] " : ""}]
  lappend declarations "  [dict get $directions $bus] $range$bus;"
  lappend connections ".$bus\($bus\)"
}
set stream [file tempfile wrapper_file model_top.v]
puts $stream "module model_top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  [get_name $cell] u_model ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper_file
file delete $wrapper_file
link_design model_top
set_cmd_units -time ps -capacitance fF

# The clock is propagated, or the model's clock pin would see an ideal clock's zero slew.
create_clock -name $clock_port -period 1000 [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_input_transition $::env(MODEL_CLOCK_SLEW) [get_ports $clock_port]
foreach input $::env(MODEL_INPUTS) {
  lassign $input name max_rise max_fall min_rise min_fall
  set port [get_ports $name]
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}
foreach output $::env(MODEL_OUTPUTS) {
  lassign $output name load
  set_load $load [get_ports $name]
}

# early arcs stand in the groups with an sdf_cond
set early_arcs {}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set sdf_cond] ne ""} {
    foreach arc [$arc_set timing_arcs] {
      dict set early_arcs $arc 1
    }
  }
  lappend roles [$arc_set role]
}

proc arc_delay {pin role early edge min_max} {
  set clock [get_pins u_model/$::clock_port]
  set found {}
  foreach timing_edge [get_timing_edges -from $clock -to [get_pins u_model/$pin]] {
    if {[$timing_edge role] ne $role} {
      continue
    }
    foreach arc [$timing_edge timing_arcs] {
      if {[$arc from_edge_name] eq "rise" && [$arc to_edge_name] eq $edge && [dict exists $::early_arcs $arc] == $early} {
        lappend found [expr {[$timing_edge arc_delay $arc [sta::cmd_scene] $min_max] * 1e12}]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "$pin has [llength $found] $role arcs to its $edge edge[expr {$early ? " (early)" : ""}], not one"
  }
  lindex $found 0
}

foreach input $::env(MODEL_INPUTS) {
  set name [lindex $input 0]
  foreach edge {rise fall} {
    puts [list model $name setup $edge [arc_delay $name setup 0 $edge max]]
    puts [list model $name hold $edge [arc_delay $name hold 0 $edge min]]
  }
}
foreach output $::env(MODEL_OUTPUTS) {
  set name [lindex $output 0]
  foreach edge {rise fall} {
    puts [list model $name "clock to output late" $edge [arc_delay $name "Reg Clk to Q" 0 $edge max]]
    puts [list model $name "clock to output early" $edge [arc_delay $name "Reg Clk to Q" 1 $edge max]]
  }
}

# insertion delay from the clock tree path groups, which the timer gives only in its latency report
foreach role {"min clock tree path" "max clock tree path"} {
  if {$role ni $roles} {
    fail "$model_file has no $role arc"
  }
}
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 6
set report [sta::redirect_string_end]
set rise [lindex [regexp -inline {rise -> rise\n.*?(?=\nfall -> fall|$)} $report] 0]
if {![regexp -line {^ *([-\d.]+) +([-\d.]+) latency$} $rise -> earliest latest]} {
  puts $report
  fail "no rise latency in the timer's report"
}
puts [list model $clock_port "insertion latest" rise $latest]
puts [list model $clock_port "insertion earliest" rise $earliest]
