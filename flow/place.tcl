source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan_swap
set_dont_use $dont_use_cells

# the multiplier's XOR trees get room beside each cell
set block [ord::get_db_block]
set seed_pins {}
foreach inst [$block getInsts] {
  if {[regexp $multiplier_pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend seed_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  }
}
if {[llength $seed_pins] == 0} {
  utl::error FLW 40 "no register matches the multiplier pattern $multiplier_pattern"
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set multiplier_insts {}
foreach cell [get_fanin -to $seed_pins -flat -only_cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[dict exists $registers $name] && ![regexp $multiplier_pattern $name]} {
    continue
  }
  lappend multiplier_insts $inst
}
utl::info FLW 41 "[llength $multiplier_insts] cells in the multiplier, from [llength $seed_pins] registers"
set_placement_padding -instances [get_cells [lmap inst $multiplier_insts {$inst getName}]] \
  -left $multiplier_padding -right $multiplier_padding

global_placement -timing_driven -density $place_density

check_constraints $build_dir/4_place_constraints.rpt 1
check_supplies -floorplanning
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 4_place
