# SCAN FLOPS
# Every flop becomes its mux-D scan twin just ahead of the power grid, because scan_replace fails once
# the grid exists. It makes new instances under the old names, so it must come after the floorplan
# step, whose SDC later steps read again by name. Exceptions that name a replaced flop in this step
# would lose their ends.
scan_replace
