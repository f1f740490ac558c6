# inputs
set design $::env(LAYOUT_DESIGN)
set build_dir $::env(LAYOUT_BUILD)
set netlist_file $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)
set tech_lef $::env(LAYOUT_TECH_LEF)
set rc_file $::env(LAYOUT_RC)
set cell_lefs $::env(LAYOUT_CELL_LEFS)
set macro_lefs $::env(LAYOUT_MACRO_LEFS)
set slow_libs $::env(LAYOUT_SLOW_LIBS)

# eight threads in every layout stage, whatever the machine, so that each build repeats exactly
set threads 8

# timing
set clock_wire_layer M5
# Setup repair sizes and buffers but rebuilds no cones of logic, since synthesis meets the clock and
# rebuilt cones cost area and cells. A layout whose synthesis misses the clock repairs harder.
set setup_repair_effort normal
set setup_repair_options {-skip_remap}
# tree levels by which each memory's clock gate is fed ahead of its leaf net (specification, Clock tree and scan);
# one level hung up to six gates along the macro wall on one net, at up to 182 ps of clock slew
set memory_clock_levels 0
# memories whose gates move, by a pattern on their instance names
set memory_clock_advance {.*}
# a driver that the gates reach there is upsized to memory_clock_driver if it is one of the weak ones
set memory_clock_driver ""
set memory_clock_weak_drivers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
# Release 1.5's first layout held 9,454 um2 of cells and taps and 11,236 um2 of macros, so 48% asks
# for a core of 43,104 um2. Its height is 606 rows (163.62 um) and its width 4,879 sites
# (263.466 um), which gives 48.00%. The ring keeps release 1.4's west, south and north widths, and
# the east ring is 4.918 um, so that the die is exactly 1.6:1. The core's top edge is off the M4
# tracks, so the macro wall hangs from the track grid below it.
set die_area {0 0 273.568 170.98}
set core_area {5.184 4.32 268.65 167.94}
set site asap7sc7p5t
set utilization_target 48.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# macro wall from west to east: group, master, name pattern, count, macros stacked in one column
set wall_groups {
  context   fakeram_256x64  {.*}                 2 2
  candidate fakeram_256x128 {front_end}          3 1
  key       fakeram_256x128 {key_store\W.*key}   2 1
  iv        fakeram_256x128 {key_store\W.*iv}    1 1
  hash      fakeram_256x128 {key_store\W.*hash}  1 1
}
set channel_width 15.0
# stacked macros stand six M4 tracks apart: the lower macro's first read pin lies 0.048 um above its
# edge, too close to the M4 obstruction of the macro beneath, and a gap off the 0.048 um grid takes
# every pin off its track
set stack_gap 0.288
set macro_pin_grid 0.096
set macro_halo 1.0
set channel_mouth_depth 10.0

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set clock_port clk_core
set clock_pin_location {6.0 0.0}
set reset_span {8 16}
set scan_pin_step 1.0
set north_pin_group key
# Both products keep the pins of release 1.4's slice, their edges, order and layers, from its final DEF
# (SHA-256 3f8bfb29...), so that a chip wires either product and either release alike.
set pin_order_file pin_order.txt

# grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.3}
set m6_strap {width 0.288 spacing 0.096 pitch 6.48 offset 2.0}
set m7_strap {width 0.544 spacing 0.288 pitch 6.4 offset 2.4}
set macro_grid_halo 0.2
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
set m6_m7_cut_pitch {0.08 0.08}
set track_share_limit {M6 20.0 M7 35.0}

# scan
set scan_chains 16
set scan_chain_columns 8
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_height 2.16
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_port scan_en
set scan_enable_group 32
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R

# placement
set place_density 0.60
# registers of the GHASH multiplier; their combinational fan-in is the multiplier
set multiplier_pattern {tag_checker\W.*mult}
set multiplier_padding 1

# spares
# clusters on a 24 um grid, each cell an LVT master; see the specification's spare cells
set spare_pitch 24.0
# The stage holds every cell within 28 um of a spare of each type, 2 um inside the specification's
# 30 um, because the detailed placer spreads each cluster and repair adds cells after the stage.
set spare_stage_reach 28.0
set spare_vt _ASAP7_75t_L
set spare_cells {INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 NAND3x1 NOR3x1 AO21x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1}
set spare_flop SDFHx1
set spare_cfg_flops 8
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1

# reports
set worst_path_count 20
set routing_adjustment 0.25

# picture
set image_resolution 0.26

# eco
# a metal-only patch routes on M2 to M5, so that M6, M7 and their vias keep the base's shapes
set eco_layers M2-M5

# a derivative's own values, in the same sections, over the slice's
set derivative_settings [file join [file dirname [info script]] settings_$design.tcl]
if {[file exists $derivative_settings]} {
  source $derivative_settings
}
