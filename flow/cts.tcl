source [file join [file dirname [info script]] load.tcl]
load_stage 6_detail_place
set_dont_use $dont_use_cells
set backend_dir $::env(BACKEND_BUILD)

# timing scenes: both modes at the slow and the fast corner
set fast_libs $::env(BACKEND_FAST_LIBS)
set mode_sdcs [list func $sdc_file shift $::env(BACKEND_SHIFT_SDC)]
foreach lib $fast_libs {
  read_liberty $lib
}
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  read_sdc $sdc
}
set_mode func
set_wire_values

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# Every port that switches meets a buffer, as sign-off asks. Inputs that reach anything but one
# kept buffer get one beside their pin, kept from later repairs: a buffer that placement's repair put
# there alone can be taken out again by a later repair. buffer_ports passes over inputs under case
# analysis, so it serves only the outputs, and only where one still has none.
set port_buffer BUFx4_ASAP7_75t_L
set core [$block getCoreArea]
set unbuffered_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $clock_net} {
    continue
  }
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {!$buffered} {
      incr unbuffered_outputs
    }
    continue
  }
  if {$buffered && [[[lindex $iterms 0] getInst] isDoNotTouch]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000) / 1000.0}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
  set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name input_buffer -net_name input]
}
if {$unbuffered_outputs} {
  buffer_ports -outputs -buffer_cell $port_buffer
}
detailed_placement

# Each memory's clock gate stands at the mouth of its pin channel, with a buffer beside it that
# drives the wire up the channel, on M7 for its low resistance, and the pin's 25 fF. The gate stays
# on the clock net, so that the tree builder counts the time behind it and taps it early enough: fed
# from a leaf net after the tree, as release 1.0 fed its two channel buffers, the memories were
# clocked up to 366 ps, 93 ps after the earliest register, since a gate is slower than a buffer.
set memory_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set memory_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set memory_clock_layer M7
set wall_bottom [[$block getCoreArea] yMax]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
    set wall_bottom [expr {min($wall_bottom, [[$inst getBBox] yMin])}]
  }
}
set mouth_y [expr {$wall_bottom - 3000}]
set memory_nets {}
set memory_gates {}
set index 0
foreach memory $memories {
  set iterm [$memory findITerm clk]
  set gate [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 103 "[$memory getName] is not clocked through a clock gate"
  }
  set pin_box [$iterm getBBox]
  set memory_box [$memory getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
    set gate_x [expr {$pin_x - 2000 - [$memory_gate_master getWidth]}]
  } else {
    set gate_x [expr {$pin_x + 2000}]
  }

  if {[regexp $memory_clock_advance [$memory getName]]} {
    lappend memory_gates $gate
  }
  $gate swapMaster $memory_gate_master
  $gate setLocation $gate_x $mouth_y
  $gate setPlacementStatus PLACED
  set gated_net [$iterm getNet]
  $gated_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $memory_clock_buffer memory_clock_${index}_buffer]
  set channel_net [odb::dbNet_create $block memory_clock_$index]
  $channel_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $channel_net
  $iterm connect $channel_net
  $buffer setLocation $gate_x [expr {$mouth_y + 1080}]
  $buffer setPlacementStatus PLACED
  lappend memory_nets [$channel_net getName]
  incr index
}
global_connect
detailed_placement
utl::info FLW 100 "[llength $memories] memories clocked through a gate and a channel buffer at their channel's mouth"

# tree of SLVT buffers, which keep the insertion delay under 350 ps; the bound on skew leaves room
# for routing within the 80 ps target
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_cluster_size 30
set clock_trunk_layers M5-M6
# M5 and M6 take no double width (their width tables step from 0.024 to 0.12 um and from 0.032 to
# 0.16 um, with cuts as wide), so the trunk rule doubles the spacing alone
create_ndr -name clock_trunk -spacing {M5:M6 *2}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -apply_ndr none

# trunk nets drive only tree cells, leaf nets reach the registers; the gates start subtrees of their own
set trunk_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      set trunk 0
    } elseif {![string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
route_nets_on_layers $clock_trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]
utl::info FLW 101 "[llength $trunk_nets] trunk nets on $clock_trunk_layers under clock_trunk"

# Memory-launched paths carry the macros' scaled clock-to-output, so each memory's clock gate moves
# up the tree from its leaf net by memory_clock_levels buffers, and the memory is clocked that much
# ahead of the registers beside it. A leaf buffer left without loads goes.
set advanced_gates 0
set upsized_drivers 0
foreach gate $memory_gates {
  set gate_clock [$gate findITerm CLK]
  for {set level 0} {$level < $memory_clock_levels} {incr level} {
    set leaf_net [$gate_clock getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      break
    }
    set upstream_net [[$leaf_buffer findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $upstream_net
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf_net
    }
  }
  incr advanced_gates
  set driver [[[$gate_clock getNet] getFirstOutput] getInst]
  if {$memory_clock_driver ne "" && [[$driver getMaster] getName] in $memory_clock_weak_drivers} {
    $driver swapMaster [[ord::get_db] findMaster $memory_clock_driver]
    incr upsized_drivers
  }
}
utl::info FLW 106 "$advanced_gates memory clock gates fed $memory_clock_levels tree levels ahead of their leaves,\
 $upsized_drivers of their drivers upsized to [expr {$memory_clock_driver eq "" ? "none" : $memory_clock_driver}]"

set channel_nets [get_nets -quiet $memory_nets]
if {[llength $channel_nets] != [llength $memory_nets]} {
  utl::warn FLW 105 "the tree builder replaced [expr {[llength $memory_nets] - [llength $channel_nets]}] memory channel nets"
}
route_nets_on_layers $memory_clock_layer $channel_nets
global_connect
detailed_placement

report_cts

# port budgets follow the tree from here on
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  read_sdc $sdc
}
set_mode func
set_propagated_clock [all_clocks]

# Repairs go by global routes. Placement estimates put the memories' clock up to 70 ps later than
# the routed layout does, and hold repair then pads every memory input for that skew.
use_extraction_rules $::env(BACKEND_RCX_RULES)
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

# setup at the slow corner, hold at both; the memories' inputs ask 50 ps of hold
set setup_margin 0
set hold_margin 10
apply_repair_effort $setup_repair_effort
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Cells of the tree and of repair land where global placement left none, up to a grid square from
# the nearest spare, and a cluster may lose its neighbours to repair. A cluster moves toward the
# cell that lies farthest beyond the spares stage's bound, by what that cell lacks, and a cluster
# with no cell within the bound moves toward the nearest cell, until both rules hold again.
source [file join [file dirname [info script]] spare_reach.tcl]
set spare_bound [expr {round($spare_stage_reach * [$block getDbUnitsPerMicron])}]
proc move_cluster {block number dx dy} {
  foreach inst [$block getInsts] {
    if {[string match "spare_${number}_*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
  }
}
proc step_toward {from to length} {
  set distance [expr {abs($to - $from)}]
  set step [expr {min($distance, $length)}]
  return [expr {$to >= $from ? $step : -$step}]
}
set cluster_moves 0
for {set round 0} {$round < 6} {incr round} {
  set cells [spare_reach_cells $block]
  set clusters [spare_clusters $block]
  lassign [spare_reach $cells $clusters $spare_bound] worst idle
  set far {0 ""}
  dict for {type cell} $worst {
    if {[lindex $cell 0] > [lindex $far 0]} {
      set far $cell
    }
  }
  set moved 0
  if {[lindex $far 0] > $spare_bound} {
    set inst [$block findInst [lindex $far 1]]
    lassign [$inst getLocation] x y
    set nearest [lindex [lsort -integer -index 0 [lmap cluster $clusters {
      list [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}] [lindex $cluster 0] [lindex $cluster 1] [lindex $cluster 2]
    }]] 0]
    lassign $nearest distance number cx cy
    set lack [expr {[lindex $far 0] - $spare_bound + 1000}]
    set dx [step_toward $cx $x $lack]
    set dy [step_toward $cy $y [expr {$lack - abs($dx)}]]
    move_cluster $block $number $dx $dy
    incr moved
  }
  foreach number $idle {
    set cluster [lsearch -inline -integer -index 0 $clusters $number]
    lassign $cluster number cx cy
    set nearest [lindex [lsort -integer -index 0 [lmap cell $cells {
      list [expr {abs([lindex $cell 1] - $cx) + abs([lindex $cell 2] - $cy)}] [lindex $cell 1] [lindex $cell 2]
    }]] 0]
    lassign $nearest distance x y
    set lack [expr {$distance - $spare_bound + 1000}]
    set dx [step_toward $cx $x $lack]
    set dy [step_toward $cy $y [expr {$lack - abs($dx)}]]
    move_cluster $block $number $dx $dy
    incr moved
  }
  if {$moved == 0} {
    break
  }
  incr cluster_moves $moved
  detailed_placement
}
utl::info FLW 107 "$cluster_moves spare cluster moves for the cells of the tree and of repair"
check_placement

global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach row [clock_arrivals_by_clock] {
  utl::info FLW 104 [format "%s: registers and memories clocked %.1f to %.1f ps, largest slew %.1f ps" \
    [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 4]]
}
write_db $backend_dir/7_cts.odb
