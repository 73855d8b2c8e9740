# ----------------------------------------------------------------
# macros.tcl: lane row, counter store and in-flight store placement
# ----------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_geometry.tcl]

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------
# Lane row
# ----------------------------------------------------------------
# West to east in instance order, so u_lane2 and u_lane3 sit under
# the notch and the west column stays free for local memory.
set x $::fp(lane_x0)
foreach lane [instances_of pse_lane] {
  place_at $lane $x $::fp(lane_y0) R0
  set x [expr { $x + $::fp(lane_pitch) }]
}

# The global placer keeps out of the channels between lanes. The lanes
# block every horizontal layer, so a net from a cell in a channel to the
# hub's west column has to detour round the lane row. The blockages are
# soft, since the channels' rows hold tap and end cells.
for { set index 1 } { $index < $::fp(lane_count) } { incr index } {
  set channel_x [expr { $::fp(lane_x0) + $index * $::fp(lane_pitch) - $::fp(lane_pitch) + $::fp(lane_w) }]
  create_blockage -region [list $channel_x $::fp(lane_y0) \
    [expr { $::fp(lane_x0) + $index * $::fp(lane_pitch) }] $::fp(lane_top)] -soft
}

# ----------------------------------------------------------------
# Counter store
# ----------------------------------------------------------------
# Two rows of two facing pairs.  In a pair the west bank is mirrored
# (MY) so that both pin edges face the compare logic in the channel
# between them, and neighbouring pairs abut back to back.
set banks [instances_of fakeram_256x64]
if { [llength $banks] != 8 } {
  utl::error FLW 121 "expected 8 fakeram_256x64 counter banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr { [$bank_master getWidth] / double($dbu) }]
set bank_h [expr { [$bank_master getHeight] / double($dbu) }]
set logic_channel 20.0
set store_w [expr { 4 * $bank_w + 2 * $logic_channel }]

# Abutted rows put the upper bank's rdata[0] pin on M4 against the
# lower bank's obstruction, a spacing fault that routing cannot mend.
set bank_gap 1.08
set store_h [expr { 2 * $bank_h + $bank_gap }]

set flight [instances_of fakeram7_64x256]
if { [llength $flight] != 1 } {
  utl::error FLW 122 "expected one fakeram7_64x256 in-flight store, found [llength $flight]"
}
set flight [lindex $flight 0]
set flight_w [expr { [[$flight getMaster] getWidth] / double($dbu) }]

# The store and the in-flight macro east of it are centred in the hub.
set group_w [expr { $store_w + $logic_channel + $flight_w }]
set store_x [snap_down [expr { ($::fp(hub_lx) + $::fp(hub_ux) - $group_w) / 2 }] 0.432]
set store_y [snap_down [expr { ($::fp(hub_ly) + $::fp(hub_uy) - $store_h) / 2 }] 0.27]

set bank 0
foreach row {1 0} {
  set y [expr { $store_y + $row * ($bank_h + $bank_gap) }]
  foreach pair {0 1} {
    set west_x [expr { $store_x + $pair * (2 * $bank_w + $logic_channel) }]
    set east_x [expr { $west_x + $bank_w + $logic_channel }]
    place_at [lindex $banks $bank] $west_x $y MY
    place_at [lindex $banks [expr { $bank + 1 }]] $east_x $y R0
    incr bank 2
  }
}

# ----------------------------------------------------------------
# In-flight store
# ----------------------------------------------------------------
# East of the counter store, level with its south edge, pins facing
# west into a channel of its own.
place_at $flight [expr { $store_x + $store_w + $logic_channel }] $store_y R0

# ----------------------------------------------------------------
# ECO area
# ----------------------------------------------------------------
# Kept free for the stepping B change under the seam between the two
# pairs, beside both logic channels.  A soft blockage keeps the global
# placer out and still lets the legalizer and later repairs use it.
set eco_size 20.0
set eco_x [expr { $store_x + $store_w / 2 - $eco_size / 2 }]
set eco_y [expr { $store_y - $eco_size - 2.0 }]
create_blockage -region [list $eco_x $eco_y [expr { $eco_x + $eco_size }] [expr { $eco_y + $eco_size }]] -soft
