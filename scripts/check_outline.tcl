set target_aspect 1.6
set aspect_tolerance 0.01
set utilization_band {47.5 48.5}

source [file join [file dirname [info script]] load_layout.tcl]
load_layout outline CHECK_DEF
set def_file $::env(CHECK_DEF)

proc um {value} {
  return [expr {$value / 1000.0}]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] == 0 || [$core dx] == 0} {
  puts "FAIL outline: $def_file has no die or core area"
  exit 2
}

# taps count as cells, fill and decap do not
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0} {
  puts "FAIL outline: $def_file has no standard cells"
  exit 2
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]

set failures 0
if {abs($aspect - $target_aspect) <= $aspect_tolerance} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failures
}
puts [format "%s aspect: die %.3f x %.3f um (%.0f um2), %.3f:1 (target %.1f:1)" $verdict [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] $aspect $target_aspect]
lassign $utilization_band utilization_low utilization_high
if {$utilization >= $utilization_low && $utilization <= $utilization_high} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failures
}
puts [format "%s utilization: %.2f%% of a %.0f um2 core, cells and taps %.0f um2, macros %.0f um2, %d fill and decap cells left out (band %.1f%% to %.1f%%)" \
  $verdict $utilization $core_area $cell_area $macro_area $fill_count $utilization_low $utilization_high]
exit [expr {$failures > 0}]
