# The abstract must load into a database with the seven-layer technology alone and come out as
# written: the same size, pins, directions and shapes on the same layers.
set lef_file $::env(CHECK_LEF)
set label "abstract"
if {![file readable $lef_file]} {
  puts "FAIL $label: no file $lef_file"
  exit 2
}
set channel [open $lef_file r]
set lines [split [read $channel] \n]
close $channel

# shapes by owner (a pin or OBS) and layer, as the file writes them
set macro ""
set size ""
set directions {}
set shapes {}
set owner ""
set layer ""
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      if {$macro ne ""} {
        puts "FAIL $label: $lef_file holds more than one macro"
        exit 2
      }
      set macro [lindex $words 1]
    }
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set owner [lindex $words 1]
      set layer ""
    }
    OBS {
      set owner OBS
      set layer ""
    }
    DIRECTION {
      dict set directions $owner [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT - POLYGON {
      if {$owner eq "" || $layer eq ""} {
        puts "FAIL $label: line $line_number has a shape outside a pin or OBS layer"
        exit 2
      }
      dict incr shapes "$owner $layer"
    }
  }
}
if {$macro eq "" || [llength $size] != 2} {
  puts "FAIL $label: $lef_file has no macro with a size"
  exit 2
}

read_lef $::env(LAYOUT_TECH_LEF)
set tech [ord::get_db_tech]
set failures 0
foreach key [dict keys $shapes] {
  set layer [lindex $key 1]
  if {[$tech findLayer $layer] eq "NULL"} {
    puts "FAIL $label: layer $layer of [lindex $key 0] is not in the seven-layer technology"
    incr failures
  }
}
read_lef $lef_file
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  puts "FAIL $label: $macro did not load"
  exit 1
}

# the same shapes from the database
set loaded {}
set loaded_directions {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  dict set loaded_directions $pin [$mterm getIoType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr loaded "$pin [[$box getTechLayer] getName]"
    }
  }
}
foreach box [$master getObstructions] {
  dict incr loaded "OBS [[$box getTechLayer] getName]"
}

set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {abs($width - [lindex $size 0]) > 0.0005 || abs($height - [lindex $size 1]) > 0.0005} {
  puts "FAIL $label: size $width x $height loaded, [lindex $size 0] x [lindex $size 1] written"
  incr failures
}
foreach pin [lsort -unique [concat [dict keys $directions] [dict keys $loaded_directions]]] {
  if {$pin eq "OBS"} {
    continue
  }
  set written [expr {[dict exists $directions $pin] ? [dict get $directions $pin] : "none"}]
  set read [expr {[dict exists $loaded_directions $pin] ? [dict get $loaded_directions $pin] : "none"}]
  if {$written ne $read} {
    puts "FAIL $label: pin $pin written $written, loaded $read"
    incr failures
  }
}
foreach key [lsort -unique [concat [dict keys $shapes] [dict keys $loaded]]] {
  set written [expr {[dict exists $shapes $key] ? [dict get $shapes $key] : 0}]
  set read [expr {[dict exists $loaded $key] ? [dict get $loaded $key] : 0}]
  if {$written != $read} {
    puts "FAIL $label: $key has $written shapes written and $read loaded"
    incr failures
  }
}

set pin_count [llength [lsearch -all -inline -not [dict keys $directions] OBS]]
set shape_count [tcl::mathop::+ 0 {*}[dict values $shapes]]
set layer_count [llength [lsort -unique [lmap key [dict keys $shapes] {lindex $key 1}]]]
set summary [format "%s, %.3f x %.3f um, %d pins and %d shapes on %d layers" $macro $width $height $pin_count $shape_count $layer_count]
if {$failures} {
  puts "FAIL $label: $summary, $failures differences after loading into the seven-layer technology"
} else {
  puts "PASS $label: $summary, loaded unchanged into the seven-layer technology"
}
exit [expr {$failures > 0}]
