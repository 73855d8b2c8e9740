# ----------------------------------------------------------------
# views.tcl: abstract and one corner's timing view of a level
# ----------------------------------------------------------------

# One corner a session, since with several loaded the fast view takes
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Parasitics
# They are read ahead of the constraints. The SDC times the design to
# find the registers' mean clock arrival, and the output arcs kept the
# delays of that unannotated timing (about 25 ps early at SS).
source $::env(LAYER_PARASITICS_FILE)
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The model would count a port driver into every arc, so the level's
# constraints are read without drivers. With a built tree the clocks
# are propagated and the model carries the tree's latency.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::env(PSE_SDC_VIEWS) 1
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
