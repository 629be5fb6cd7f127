# =============================================================================
# views_sdc.tcl    constraints of one mode for hand-off
# =============================================================================

set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source flow/views_corner.tcl

# The mode's SDC finds the register nearest the mean clock arrival on this
# layout and refers the port budgets to its clock pin. The written copy keeps
# that pin, so it needs neither the sign-off SDC procedures nor a timing
# update to read.
write_sdc -no_timestamp -digits 4 $view_dir/toyon_pcr_$mode.sdc
