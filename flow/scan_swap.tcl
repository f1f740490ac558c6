source [file join [file dirname [info script]] load.tcl]
load_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 30 "port $scan_enable_port has no net"
}

# each flip-flop becomes its scan twin under the same name; the functional pins keep their nets
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+|SDF\w+|DHL\w+|DLL\w+)_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
    continue
  }
  if {[string match SDF* $base]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    utl::error FLW 31 "[$inst getName] ($master_name) has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 32 "no master [dict get $scan_twins $base]_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
utl::info FLW 33 "$swapped flip-flops swapped for scan flip-flops"

save_stage 3_scan_swap
