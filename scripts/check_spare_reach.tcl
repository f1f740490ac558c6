# the specification's bound from any cell to a spare of each type, in um
set spare_reach 30.0

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] .. flow spare_reach.tcl]
load_layout "spare reach" CHECK_DEF
set def_file $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters [spare_clusters $block]
if {[llength $clusters] == 0} {
  puts "FAIL spare reach: $def_file has no spare cells"
  exit 2
}
set cells [spare_reach_cells $block]
if {[llength $cells] == 0} {
  puts "FAIL spare reach: $def_file has no placed standard cells"
  exit 2
}
set spares 0
foreach cluster $clusters {
  dict for {type origins} [lindex $cluster 4] {
    incr spares [llength $origins]
  }
}
puts "[llength $cells] cells, [llength $clusters] clusters, $spares spares counted"

lassign [spare_reach $cells $clusters [expr {round($spare_reach * $dbu)}]] worst idle
set failures 0
dict for {type farthest} $worst {
  lassign $farthest distance name
  set distance [expr {$distance / double($dbu)}]
  set verdict [expr {$distance <= $spare_reach ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s spare reach %-8s %6.2f um (bound %.1f um), %s" $verdict $type $distance $spare_reach $name]
}
set verdict [expr {[llength $idle] == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
set line "$verdict spare clusters: [llength $idle] of [llength $clusters] without a cell within $spare_reach um"
if {[llength $idle] > 0} {
  append line " (clusters [join $idle {, }])"
}
puts $line
exit [expr {$failures > 0}]
