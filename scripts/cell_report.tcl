lassign $argv path limit
if {$path eq "" || ![file readable $path]} {
  puts stderr "usage: tclsh scripts/cell_report.tcl NETLIST.v|LAYOUT.def \[MAX_SLVT_PERCENT\] (no file at '$path')"
  exit 2
}

set channel [open $path r]
set text [read $channel]
close $channel

# instances as {cell name}
set instances {}
if {[string match *.def $path]} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    puts stderr "cell_report: $path has no COMPONENTS section"
    exit 2
  }
  foreach {match name cell} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} [string range $text $start $end]] {
    lappend instances [list $cell [string map {\\ ""} $name]]
  }
} else {
  foreach {match cell name} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    lappend instances [list $cell [string trimleft $name \\]]
  }
}
if {![llength $instances]} {
  puts stderr "cell_report: no instances found in $path"
  exit 2
}

# units are the first level of the instance name; taps, fill and decap count as neither unit nor Vt
set units {}
set flavors {LVT 0 RVT 0 SLVT 0}
set logic 0
set physical 0
set macros 0
foreach instance $instances {
  lassign $instance cell name
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
    continue
  }
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} { set unit "(top)" }
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
    incr logic
    dict incr flavors [dict get {L LVT R RVT SL SLVT} $tag]
  } elseif {[string match fakeram* $cell]} {
    incr macros
  } else {
    puts stderr "cell_report: unknown cell $cell ($name)"
    exit 2
  }
}
if {!$logic} {
  puts stderr "cell_report: no standard cell found in $path"
  exit 2
}

set total [expr {$logic + $macros}]
puts "instances: $total ($logic standard cells, $macros macros; $physical taps and fill not counted)"
puts ""
puts [format "%-28s %8s %7s" unit instances share]
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  puts [format "%-28s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
puts ""
puts [format "%-28s %8s %7s" threshold cells share]
dict for {flavor count} $flavors {
  puts [format "%-28s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}

set slvt [expr {100.0 * [dict get $flavors SLVT] / $total}]
if {$limit ne ""} {
  if {$slvt > $limit} {
    puts "SLVT share [format %.1f $slvt]% is above the limit of $limit%"
    exit 1
  }
  puts "SLVT share [format %.1f $slvt]% is within the limit of $limit%"
}
