# timing
# Setup repair also rebuilds cones of logic and goes on past the paths that it cannot close, as
# release 1.4 needed when synthesis missed 943 ps at eight slots; release 1.5's synthesis meets it.
set setup_repair_effort high
set setup_repair_options {}

# On the wider wall the four key-store gates, fed a level ahead, land together on one trunk net
# that spans the east half, whose transition then reaches 124 ps at SS against 100 ps. Only the
# front end's memories, which launch the paths that need it, are clocked ahead, and a weak driver
# that their gates reach is upsized.
set memory_clock_advance {front_end}
set memory_clock_driver BUFx12f_ASAP7_75t_SL

# floorplan
# Release 1.5's first layout of the derivative held 11,547 um2 of cells and taps and 14,045 um2 of
# macros, so 48% asks for a core of 53,317 um2: 674 rows (181.98 um) and 5,427 sites (293.058 um).
# The slice's ring stays on the west, south and north; the east ring is 4.702 um, so that the die
# is exactly 1.6:1.
set die_area {0 0 302.944 189.34}
set core_area {5.184 4.32 298.242 186.3}

# Macro wall from west to east: group, master, name pattern, count, macros stacked in one column.
# The context macros stand between the candidate macros, so that every candidate channel lies one
# channel from the context macros' pins: a fetched candidate word reaches the context write-back
# in the same cycle.
set wall_groups {
  candidate_west fakeram_256x128 {candidate_memory\W+[012]\W} 3 1
  context        fakeram_256x64  {.*}                        2 2
  candidate_east fakeram_256x128 {candidate_memory\W+[34]\W}  2 1
  key            fakeram_256x128 {key_store\W.*key}           2 1
  iv             fakeram_256x128 {key_store\W.*iv}            1 1
  hash           fakeram_256x128 {key_store\W.*hash}          1 1
}

