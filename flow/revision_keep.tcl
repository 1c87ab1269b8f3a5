# The release number's tie cells are kept under dont_touch before the tie repair of the floorplan,
# which would otherwise give each bit's load a new tie cell and drop the pair that a metal-only
# change rewires.
set revision_cells [get_cells *u_revision.tie_pair*]
set_dont_touch $revision_cells
puts "revision tie cells kept: [llength $revision_cells]"
