source [file join [file dirname [info script]] load.tcl]
set eco_dir $::env(ECO_BUILD)
read_db $::env(ECO_BASE_DB)

# a patch leaves out the lists that it does not use, such as every gate in a change of revision
foreach name {patch_addresses patch_address_sources patch_taps patch_flops patch_gates patch_moves patch_revision} {
  set $name {}
}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 130 "the base has no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# layers of a net's wires, from the router's segments and vias
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getBottomLayer] getName] 1
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getBottomLayer] getName] 1
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# layers that the patch may rewire: the signal layers of the range and M1, where pins are reached
lassign [split $eco_layers -] lowest highest
set rewired [list M1]
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {$name eq $lowest} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING" && $name ni $rewired} {
    lappend rewired $name
  }
  if {$name eq $highest} {
    break
  }
}
proc within_patch_layers {net} {
  global rewired
  foreach layer [wire_layers $net] {
    if {$layer ni $rewired} {
      return 0
    }
  }
  return 1
}

proc net_middle {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the nets that carry a signal: its own and those behind buffers or pairs of inverters
proc buffered_copies {net want_inverted} {
  set copies [expr {$want_inverted ? {} : [list $net]}]
  set seen [list $net]
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set flipped [expr {$inverted ^ ($kind eq "INV")}]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && $next ni $seen} {
          lappend seen $next
          lappend pending [list $next $flipped]
          if {$flipped == $want_inverted} {
            lappend copies $next
          }
        }
      }
    }
  }
  return $copies
}

# signals by random simulation: every net's value over a set of input patterns, with registers,
# memories, clock gates and ports as sources; address-like sources take register addresses, so that
# a decode of one address is seen
set pattern_count 512
set all_patterns [expr {(1 << $pattern_count) - 1}]
expr {srand(1)}
proc random_word {} {
  global pattern_count
  set word 0
  for {set bit 0} {$bit < $pattern_count} {incr bit 32} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  return $word
}
set address_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_bits 0
}
for {set pattern 0} {$pattern < $pattern_count && [llength $patch_addresses]} {incr pattern} {
  set address [lindex $patch_addresses [expr {int(rand() * [llength $patch_addresses])}]]
  for {set bit 0} {$bit < 16} {incr bit} {
    if {($address >> $bit) & 1} {
      lset address_bits $bit [expr {[lindex $address_bits $bit] | (1 << $pattern)}]
    }
  }
}

proc source_value {name} {
  global patch_address_sources address_bits all_patterns
  foreach pattern $patch_address_sources {
    if {[regexp "^${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> bit] && $bit < 16} {
      set value [lindex $address_bits $bit]
      return [expr {[string match *QN $name] ? ~$value & $all_patterns : $value}]
    }
  }
  return [random_word]
}

set cell_functions [dict create]
proc cell_function {master pin} {
  global cell_functions
  set key $master/$pin
  if {![dict exists $cell_functions $key]} {
    set function ""
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin ne ""} {
      set function [get_property $lib_pin function]
    }
    if {$function eq "" || [regexp {IQ|CLK|GCLK} $function]} {
      set function ""
    } else {
      set function [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {[value_of_pin $inst \1]}]
      set function [string map {! ~ * & + |} $function]
    }
    dict set cell_functions $key $function
  }
  return [dict get $cell_functions $key]
}

set net_values [dict create]
proc value_of_pin {inst pin} {
  return [value_of_net [[$inst findITerm $pin] getNet]]
}
proc value_of_net {net} {
  global net_values all_patterns
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[dict exists $net_values $name]} {
    return [dict get $net_values $name]
  }
  set value ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set function [cell_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
      if {$function eq ""} {
        set value [source_value "[$inst getName]/[[$iterm getMTerm] getName]"]
      } else {
        set value [expr "($function) & $all_patterns"]
      }
    }
  }
  if {$value eq ""} {
    set bterms [$net getBTerms]
    set value [expr {[llength $bterms] ? [source_value [[lindex $bterms 0] getName]] : 0}]
  }
  dict set net_values $name $value
  return $value
}
proc port {name} {
  return [value_of_net [[[ord::get_db_block] findBTerm $name] getNet]]
}
proc pin {name pin} {
  return [value_of_pin [find_inst $name] $pin]
}

# taps: of the nets that carry the signal, the one nearest the patch whose wires stay on the layers
# that the patch may rewire, since its wires are routed again
set tapped [dict create]
set matches [dict create]
foreach {name tap} $patch_taps {
  if {[lindex $tap 0] eq "port"} {
    set bterm [$block findBTerm [lindex $tap 1]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 131 "the base has no port net [lindex $tap 1]"
    }
    dict set tapped $name [$bterm getNet]
  } elseif {[lindex $tap 0] eq "pin"} {
    set net [[[find_inst [lindex $tap 1]] findITerm [lindex $tap 2]] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 132 "[lindex $tap 1]/[lindex $tap 2] is on no net"
    }
    dict set tapped $name $net
  }
}

# taps found by their function: every net of the base whose values over the patterns equal it
set unmatched {}
foreach {name tap} $patch_taps {
  if {[lindex $tap 0] ne "match"} {
    continue
  }
  set target [expr "([lindex $tap 1]) & $all_patterns"]
  if {$target == 0 || $target == $all_patterns} {
    utl::error FLW 140 "tap $name: its function is constant over the patterns"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET}} {
      continue
    }
    if {[value_of_net $net] == $target} {
      dict lappend matches $name $net
    }
  }
  if {![dict exists $matches $name]} {
    lappend unmatched $name
    continue
  }
  utl::info FLW 142 "tap $name: [llength [dict get $matches $name]] nets have its function, such as [[lindex [dict get $matches $name] 0] getName]"
}
if {[llength $unmatched]} {
  utl::error FLW 141 "no net of the base has the function of these taps: [join $unmatched {, }]"
}
set anchor_x {}
set anchor_y {}
foreach name [dict keys $tapped] {
  if {[lindex [dict get $patch_taps $name] 0] eq "pin"} {
    lassign [net_middle [dict get $tapped $name]] x y
    lappend anchor_x $x
    lappend anchor_y $y
  }
}
if {[dict size $patch_taps] && [llength $anchor_x] == 0} {
  utl::error FLW 143 "the patch taps no instance pin, so nothing places it"
}
if {[llength $anchor_x]} {
  set anchor [list [expr {[tcl::mathop::+ {*}$anchor_x] / [llength $anchor_x]}] [expr {[tcl::mathop::+ {*}$anchor_y] / [llength $anchor_y]}]]
}
set nets [dict create]
set places [dict create]
set missing {}
foreach name [dict keys $patch_taps] {
  set best NULL
  set nearest inf
  set tap [dict get $patch_taps $name]
  if {[lindex $tap 0] eq "match"} {
    set candidates [dict get $matches $name]
  } else {
    set candidates [buffered_copies [dict get $tapped $name] [expr {[lindex $tap end] eq "inverted"}]]
  }
  foreach candidate $candidates {
    if {![within_patch_layers $candidate] || [llength [$candidate getITerms]] == 0} {
      continue
    }
    lassign [net_middle $candidate] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $candidate
    }
  }
  if {$best eq "NULL"} {
    lappend missing "$name ([llength $candidates] nets)"
    continue
  }
  dict set nets $name $best
  dict set places $name [net_middle $best]
}
if {[llength $missing]} {
  utl::error FLW 138 "no net that carries these taps stays on $rewired: [join $missing {, }]"
}
utl::info FLW 139 "[dict size $nets] taps on nets within $rewired"

# the clock of each spare flip-flop, traced from its clock pin through the tree's buffers
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "clk_core" : "none"}]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {[string match *divider* [$driver getName]] ? "clk_cfg" : "gated"}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "none"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# free spares by type, with their clock for the flip-flops
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_} [$inst getName]]} {
    continue
  }
  set type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
  if {[string match TIE* $type]} {
    continue
  }
  if {[string match SDF* $type]} {
    set type "$type/[clock_root [[$inst findITerm CLK] getNet]]"
  }
  dict lappend free $type $inst
}

proc take_spare {type point} {
  global free
  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    utl::error FLW 133 "no free spare of type $type"
  }
  set best ""
  set nearest inf
  foreach inst [dict get $free $type] {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $inst
    }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  return $best
}

proc middle {names} {
  global places
  set xs {}
  set ys {}
  foreach name $names {
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# a patch net: a tap's net, or one made for the patch
proc patch_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block "eco_$name"]
  }
  return [dict get $nets $name]
}

# the pins of a spare move from its tie to the patch nets
set touched [dict create]
proc wire_spare {inst pins} {
  global touched nets places
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 134 "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {[$iterm isOutputSignal] && $old ne "NULL" && ![dict exists $nets $name]} {
      dict set nets $name $old
    } else {
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [patch_net $name]
    }
    dict set touched [[dict get $nets $name] getName] 1
    if {[$iterm isOutputSignal]} {
      dict set places $name [center $inst]
    }
  }
  $inst setDoNotTouch $kept
}

set report [open $eco_dir/patch.rpt w]
puts $report [format "%-14s %-8s %-28s %9s %9s" gate type spare x_um y_um]
proc note {name type inst} {
  global report dbu
  lassign [center $inst] x y
  puts $report [format "%-14s %-8s %-28s %9.2f %9.2f" $name $type [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the register first, nearest the middle of the taps, then each gate nearest the middle of its nets
set all_taps [dict keys $patch_taps]
foreach {name clock pins} $patch_flops {
  set inst [take_spare "SDFHx1/$clock" [middle $all_taps]]
  wire_spare $inst $pins
  note $name SDFHx1 $inst
}
foreach {name type pins} $patch_gates {
  set point [middle [dict values $pins]]
  if {$point eq ""} {
    set point [middle $all_taps]
  }
  set inst [take_spare $type $point]
  wire_spare $inst $pins
  note $name $type $inst
}

# base pins onto patch nets
foreach {name pin net_name} $patch_moves {
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  dict set touched [[patch_net $net_name] getName] 1
}

# revision bits onto the other tie of their pair
foreach {bit level} $patch_revision {
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "u_revision\\W.*bits\\W+${bit}\\W+\\w+\\W+u_tie_(high|low)$" [$inst getName] -> tie]} {
      dict set ties $tie $inst
    }
  }
  if {[dict size $ties] != 2} {
    utl::error FLW 135 "revision bit $bit has [dict size $ties] ties"
  }
  set other [expr {$level eq "high" ? "low" : "high"}]
  set from [[dict get $ties $other] findITerm [dict get {high H low L} $other]]
  set to [[dict get $ties $level] findITerm [dict get {high H low L} $level]]
  set net [$from getNet]
  set open [$to getNet]
  if {$net eq "NULL" || ($open ne "NULL" && [llength [$open getITerms]] > 1)} {
    utl::error FLW 136 "revision bit $bit is not on its $other tie"
  }
  foreach tie [dict values $ties] {
    $tie setDoNotTouch 0
  }
  $from disconnect
  if {$open ne "NULL"} {
    $to disconnect
    odb::dbNet_destroy $open
  }
  $to connect $net
  foreach tie [dict values $ties] {
    $tie setDoNotTouch 1
  }
  dict set touched [$net getName] 1
  puts $report "revision bit $bit: [[dict get $ties $other] getName] -> [[dict get $ties $level] getName]"
}
close $report

set stream [open $eco_dir/patch_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
utl::info FLW 137 "[expr {[llength $patch_gates] / 3}] gates and [expr {[llength $patch_flops] / 3}] flip-flops on spares, [dict size $touched] nets touched"

# the touched nets lose their wires, which the next stage routes again with the clock nets and the
# nets above M5 held
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $eco_dir/10_eco_map.odb
write_def $eco_dir/10_eco_map.def
