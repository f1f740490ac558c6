source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cell outlines only: below about 0.27 um a pixel the cells are not drawn at all
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
# fill would cover the rows of a finished layout
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -resolution $image_resolution {*}$options $::env(LAYOUT_IMAGE)
