# the final layout for a check: each named input readable, else the check fails with exit 2
proc load_layout {label inputs {libs {}}} {
  foreach name $inputs {
    if {![file readable $::env($name)]} {
      puts "FAIL $label: no file $::env($name)"
      exit 2
    }
  }
  read_lef $::env(LAYOUT_TECH_LEF)
  foreach lef [concat $::env(LAYOUT_CELL_LEFS) $::env(LAYOUT_MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
}
