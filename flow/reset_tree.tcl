# ----------------------------------------------------------------------------
# reset_tree.tcl  placeholder
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage global_place
save_stage reset_tree
