set platform $::env(FLOW_HOME)/platforms/asap7
set source_lef $platform/lef/asap7_tech_1x_201209.lef
# M8, M9 and their vias; V9 and the pad layer go too, since they stand on M9 alone, and a cut layer
# without vias stops the router's checker (DRT-0233) once it reads every layer up to the top
set dropped {M8 M9 V7 V8 V9 Pad}
set dropped_pattern {\m(M8|M9|V7|V8|V9|Pad)\M}

proc read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split [string trimright $text \n] \n]
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

proc fail {message} {
  puts stderr "kit: $message"
  exit 1
}

# top-level LEF blocks as {kind name first last}
proc lef_blocks {lines} {
  set blocks {}
  set open ""
  set index 0
  foreach line $lines {
    if {$open eq ""} {
      if {[string first ";" $line] < 0
          && [regexp {^(LAYER|VIA|VIARULE|UNITS|PROPERTYDEFINITIONS|SITE|NONDEFAULTRULE|MACRO)(?:\s+(\S+))?} $line -> kind name]} {
        if {$name eq ""} { set name $kind }
        set open [list $kind $name $index]
      }
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> closing] && $closing eq [lindex $open 1]} {
      lappend blocks [list {*}$open $index]
      set open ""
    }
    incr index
  }
  if {$open ne ""} { fail "block [lrange $open 0 1] has no END" }
  return $blocks
}

# blocks that define or use a dropped layer
proc dropped_blocks {lines pattern} {
  set found {}
  foreach block [lef_blocks $lines] {
    lassign $block kind name first last
    if {[regexp $pattern [join [lrange $lines $first $last] \n]]} { lappend found $block }
  }
  return $found
}

# blocks by kind and name, and the other statements in order
proc lef_parts {lines} {
  set blocks {}
  set between {}
  set next 0
  foreach block [lef_blocks $lines] {
    lassign $block kind name first last
    lappend between {*}[lrange $lines $next [expr {$first - 1}]]
    dict set blocks "$kind $name" [lrange $lines $first $last]
    set next [expr {$last + 1}]
  }
  lappend between {*}[lrange $lines $next end]
  return [list $blocks [lmap line $between { expr {[string trim $line] eq "" ? [continue] : $line} }]]
}

# every block and statement as in the kit's LEF, and only the dropped blocks missing
proc check_lef {path source_lines pattern} {
  set lines [read_lines $path]
  set index 0
  foreach line $lines {
    if {[regexp $pattern $line]} { fail "$path line [expr {$index + 1}] still names a dropped layer: [string trim $line]" }
    incr index
  }

  lassign [lef_parts $source_lines] source_blocks source_between
  lassign [lef_parts $lines] blocks between
  if {$between ne $source_between} { fail "$path has other statements between blocks than the kit's LEF" }
  dict for {key text} $blocks {
    if {![dict exists $source_blocks $key]} { fail "$path has $key, which the kit's LEF lacks" }
    if {$text ne [dict get $source_blocks $key]} { fail "$path changes $key" }
  }
  set missing {}
  dict for {key text} $source_blocks {
    if {[dict exists $blocks $key]} continue
    if {![regexp $pattern [join $text \n]]} { fail "$path lacks $key, which uses no dropped layer" }
    lappend missing $key
  }
  return $missing
}

# cut the technology LEF, or only check the file that KIT_CHECK names
set source_lines [read_lines $source_lef]
if {[info exists ::env(KIT_CHECK)]} {
  set tech_lef $::env(KIT_CHECK)
} else {
  set out $::env(KIT_DIR)
  file mkdir $out
  set tech_lef $out/asap7_tech_m7.lef
  set keep {}
  set skip {}
  foreach block [dropped_blocks $source_lines $dropped_pattern] {
    lassign $block kind name first last
    for {set i $first} {$i <= $last} {incr i} { dict set skip $i 1 }
    puts "kit: drop $kind $name"
  }
  set index 0
  foreach line $source_lines {
    if {![dict exists $skip $index]} { lappend keep $line }
    incr index
  }
  write_lines $tech_lef $keep

  # run-time copies of the platform's layer settings, less the dropped layers' lines
  foreach name {setRC.tcl openRoad/make_tracks.tcl} {
    set lines {}
    foreach line [read_lines $platform/$name] {
      if {![regexp $dropped_pattern $line]} { lappend lines $line }
    }
    write_lines $out/[file tail $name] $lines
  }

  # the GDS merge's technology reads the cut LEF by an absolute path, since LEF paths there count from the DEF's folder
  set lines {}
  foreach line [read_lines $platform/KLayout/asap7.lyt] {
    regsub {<base-path>.*</base-path>} $line "<base-path>$platform/KLayout/</base-path>" line
    regsub {<lef-files>.*</lef-files>} $line "<lef-files>[file normalize $tech_lef]</lef-files>" line
    lappend lines $line
  }
  write_lines $out/asap7.lyt $lines
}
set missing [check_lef $tech_lef $source_lines $dropped_pattern]

# the layer settings keep every other line of the platform's
if {![info exists ::env(KIT_CHECK)]} {
  foreach name {setRC.tcl openRoad/make_tracks.tcl} {
    set kept {}
    foreach line [read_lines $platform/$name] {
      if {![regexp $dropped_pattern $line]} { lappend kept $line }
    }
    if {$kept ne [read_lines $out/[file tail $name]]} { fail "$out/[file tail $name] differs from the platform's copy" }
  }
  set changed {}
  foreach line [read_lines $platform/KLayout/asap7.lyt] copy [read_lines $out/asap7.lyt] {
    if {$line ne $copy} { lappend changed [string trim $copy] }
  }
  if {[llength $changed] != 2 || ![file exists [regsub {.*<lef-files>(.*)</lef-files>.*} [lindex $changed 1] {\1}]]} {
    fail "$out/asap7.lyt differs from the platform's in more than its paths: $changed"
  }
}

# the cut LEF loads with the cells and memories, with routing layers M1 to M7 alone
read_lef $tech_lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
set tech [[ord::get_db] getTech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getName] in $dropped} { fail "the database has layer [$layer getName]" }
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "routing layers are $routing"
}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] in $dropped} { fail "via [$via getName] uses a dropped layer" }
  }
}

# every layer and via of the wire values exists; set_wire_rc waits for a linked design
if {![info exists ::env(KIT_CHECK)]} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  foreach line [read_lines $out/setRC.tcl] {
    if {[string match "set_layer_rc *" $line]} { eval $line }
  }
}

puts "kit: $tech_lef has routing layers $routing and lacks [join $missing {, }]"
