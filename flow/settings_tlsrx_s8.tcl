# timing
# Synthesis misses 943 ps at eight slots, so setup repair also rebuilds cones of logic and goes on
# past the paths that it cannot close.
set setup_repair_effort high
set setup_repair_options {}

# floorplan
# The trial synthesis at eight slots held 8,766 um2 of standard cells. With the slice's growth from
# synthesis to the routed layout (1.259), that is about 11,039 um2 with taps, and 14,045 um2 of
# macros, so 48% asks for a core of 52,257 um2: 667 rows (180.09 um) and 5,370 sites (289.98 um).
# The slice's ring stays on the west, south and north; the east ring is 4.756 um, so that the die
# is exactly 1.6:1.
set die_area {0 0 299.92 187.45}
set core_area {5.184 4.32 295.164 184.41}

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

# pins
set pin_order_file pin_order.txt
