# ----------------------------------------------------------------
# final_rc.tcl: M8 and M9 resistance for the final drop analysis
# ----------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the drop analysis of
# the final report stops on the mesh there (PSM-0021). The values are
# the OpenRCX rules' for the two layers (rcx_patterns.rules).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report deletes every obstruction before it writes the DEF,
# and stops (ODB-1111) at those that the polygonal floorplan reserves
# for the notch. Those stay.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy { obstruction } {
  if { ![$obstruction isSystemReserved] } {
    odb::dbObstruction_destroy_any $obstruction
  }
}
