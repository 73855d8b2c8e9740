# ----------------------------------------------------------------
# handoff_views.tcl: one corner's Liberty or one mode's SDC
# ----------------------------------------------------------------

set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set task   $::env(HANDOFF_TASK)

if { $corner ni {slow typical fast} } {
  error "handoff_views.tcl: unknown corner '$corner'"
}
if { $task ni {liberty sdc} } {
  error "handoff_views.tcl: unknown task '$task'"
}

# Libraries of one corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The port budgets refer to a register picked by its clock arrival, so
# the extraction goes in ahead of the SDC.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# ================================================================
# Liberty
# ================================================================

# The model would count a port driver into every arc, so the SDC's
# set_driving_cell is set aside while the SDC is read. The top's SDC
# sets its drivers whatever the session.
if { $task eq "liberty" } {
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell { args } {}
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell

  set_clock_latency -source 0 [all_clocks]
  write_timing_model $folder/${design}_$corner.lib
}

# ================================================================
# Mode SDC and abstract
# ================================================================

if { $task eq "sdc" } {
  set mode $::env(PSE_SDC_MODE)
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp $folder/${design}_$mode.sdc

  if { [info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) } {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  }
}
