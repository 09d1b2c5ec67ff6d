# -----------------------------------------------------------------------------
# cts_delaycells.tcl
# Trial of the tree step with the kit's delay cells free for hold repair
# -----------------------------------------------------------------------------

# The tree is left as in the top of record. The trial's make call takes the
# delay cells HB1xp67 to HB4xp67 off the list of cells not to use (the
# platform's *xp* pattern bars them), so that the step's hold repair may use
# one delay cell where it used a chain of BUFx2.
utl::info FLW 997 "tree trial: hold repair with the delay cells HB1xp67 to HB4xp67 free"
