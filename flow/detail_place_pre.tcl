# SUPPLIES
# Cells that repair_design added since global placement join the supply nets before legalization
global_connect
