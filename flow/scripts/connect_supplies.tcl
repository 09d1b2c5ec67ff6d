# -----------------------------------------------------------------------------
# connect_supplies.tcl
# Join the supply pins of cells added since the grid
# -----------------------------------------------------------------------------

global_connect
