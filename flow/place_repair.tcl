# Placement ends with a setup repair on the placed wires, so the tree builder starts from a design
# that meets its clock. Hold waits for the built tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
