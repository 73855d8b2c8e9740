# ----------------------------------------------------------------
# pse_top_b.toml: sign-off configuration of stepping B
# ----------------------------------------------------------------
include  = ["signoff/pse_top.limits.toml", "signoff/pse_top.power.toml"]
name     = "pse_top_b"
design   = "designs/pse_top_b.json"
patience = 4

# In shift the tester drives clk and reg_clk from one source in phase
# (interface specification, section 9). The functional SDC does not
# time them together, so they stay unrelated there.
related_clocks = [["clk", "reg_clk"]]

# Stepping B is the functional ECO on the routed stepping-A top
# (specification, section 13.2). Its RTL and bench are the copies in
# build/stepb/ that make stepb-rtl patches from eco/.
[vars]
stage   = "eco"
a_stage = "eco"   # stepping A's database that the ECO starts from

[files]
synth = "build/pse_top_b/synth.v"
odb   = "build/pse_top_b/$stage.odb"
gds   = "build/pse_top_b/$stage.gds"

# ================================================================
# ECO
# ================================================================
# The lanes sit in the top as macros, so ports, pins and outline cover
# them. The four added flops are new sinks on existing leaf buffers.

[frozen]
start  = "build/pse_top/$a_stage.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_order_table.admit_borrow*", "u_order_table.lend_found*", "u_order_table.lend_seen*", "u_order_table.lend_phase*"]
reason = "the four stepping-B lending flops hang on existing clock-tree leaf buffers in the ECO area (specification, section 13.2)"

[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 300

[[goal]]
figure = "bench_swap_meet_mbps"

# As in stepping A, an admission writes only an entry's own index into
# its source field (specification, section 13.1; stepping B leaves that
# write as it is), so synthesis folds the field to constants. Without
# this entry the RTL comparison reads rp_src's five registers as
# different and the field's registers as without a partner (stepping B
# ECO route 3, build/signoff/pse_top_b_r3).
[[retimed]]
registers = ["u_order_table.src*"]
reason    = "synthesis folds the order table's source indices, written only with the entry's own index, into constants"

# ================================================================
# Modes
# ================================================================
# One SDC serves both modes; it reads SIGNOFF_MODE.

[[mode]]
name = "func"
sdc  = ["flow/constraints/pse_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/pse_top.sdc"]

# ================================================================
# Port budgets
# ================================================================
# The shift mode keeps the functional budgets of the specification, and
# the test ports and the strap get a quarter of the period at the pins.

[[timing.port]]
name      = ["host_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["lmem_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["cmd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["cpl_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["key_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = ["scan_*", "test_mode", "engine_id*"]
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ================================================================
# Macros
# ================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "pse_lane"
lef  = "build/pse_lane/views/pse_lane.lef"
gds  = "build/pse_lane/eco.gds"
lib  = { slow = "build/pse_lane/views/pse_lane_slow.lib", fast = "build/pse_lane/views/pse_lane_fast.lib", typical = "build/pse_lane/views/pse_lane_typical.lib" }

# ================================================================
# Scan
# ================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# ================================================================
# Structure
# ================================================================

# Completion record
[[allow]]
what   = "constant_output"
names  = ["cpl_data[14]", "cpl_data[15]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "completion bits [15:14] and [63:60] are 0 (interface specification, section 3.2)"

# AXI4 masters
[[allow]]
what   = "constant_output"
names  = ["host_arburst", "host_awburst", "lmem_arburst", "lmem_awburst"]
reason = "every burst is INCR (interface specification, section 6)"

[[allow]]
what   = "constant_output"
names  = ["host_arsize", "host_awsize", "lmem_arsize", "lmem_awsize"]
reason = "every burst has size 5, 32-byte beats (interface specification, section 6)"

[[allow]]
what   = "constant_output"
names  = ["host_arid[2]", "host_arid[3]", "host_awid[2]", "host_awid[3]",
          "lmem_arid[2]", "lmem_arid[3]", "lmem_awid[2]", "lmem_awid[3]"]
reason = "the ID is the number of the lane served, 0 to 3 (interface specification, section 6)"

[[allow]]
what   = "constant_output"
names  = ["host_arlen[4]", "host_arlen[5]", "host_arlen[6]", "host_arlen[7]",
          "host_awlen[4]", "host_awlen[5]", "host_awlen[6]", "host_awlen[7]"]
reason = "host bursts are 16, 2 or 1 beats long (interface specification, section 6)"

[[allow]]
what   = "constant_output"
names  = ["lmem_arlen", "lmem_awlen"]
reason = "local memory moves page data alone, in bursts of 16 beats (interface specification, section 6)"

[[allow]]
what   = "constant_output"
names  = ["host_araddr[0]", "host_araddr[1]", "host_araddr[2]", "host_araddr[3]", "host_araddr[4]",
          "host_awaddr[0]", "host_awaddr[1]", "host_awaddr[2]", "host_awaddr[3]", "host_awaddr[4]"]
reason = "every host transfer starts on a 32-byte aligned beat of an aligned page, leaf block or tag beat (interface specification, sections 6 and 7.1)"

[[allow]]
what   = "constant_output"
names  = ["lmem_araddr[0]", "lmem_araddr[1]", "lmem_araddr[2]", "lmem_araddr[3]", "lmem_araddr[4]",
          "lmem_araddr[5]", "lmem_araddr[6]", "lmem_araddr[7]", "lmem_araddr[8]",
          "lmem_awaddr[0]", "lmem_awaddr[1]", "lmem_awaddr[2]", "lmem_awaddr[3]", "lmem_awaddr[4]",
          "lmem_awaddr[5]", "lmem_awaddr[6]", "lmem_awaddr[7]", "lmem_awaddr[8]"]
reason = "local bursts of 512 bytes tile a 4 KB aligned frame (interface specification, sections 3.1 and 6)"

[[allow]]
what   = "constant_output"
names  = ["host_bready", "lmem_bready"]
reason = "write responses are always taken (interface specification, section 6)"

[[allow]]
what   = "constant_output"
names  = ["lmem_wstrb"]
reason = "local writes carry page data in full 32-byte beats (interface specification, section 6)"

# Register port
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "bits [1:0] of the register byte address are ignored (interface specification, section 1)"

# ================================================================
# Crossings
# ================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "two-flop reset synchronizers with asynchronous assertion"

# Test-mode reset bypass
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode hands both reset pins past their synchronizers so that the tester controls the clears. The scan flops clear synchronously, so their scan muxes ignore the clear while shifting, and the clock gates' test enables override the enables that the resets reach."

# Register port
# In shift both clocks come from one tester clock in phase (interface
# specification, section 9), so these entries are for func alone.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_block.acknowledge"]
modes  = ["func"]
reason = "four-phase request and acknowledge between reg_clk and clk, each through sync2 (interface specification, section 5.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.fault"]
modes  = ["func"]
reason = "STATUS.FAULT reaches reg_alarm through sync2 on reg_clk (interface specification, section 5.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_write", "u_reg_port.access_word", "u_reg_port.access_wdata"]
modes  = ["func"]
reason = "pin registers load only at a reg_clk edge at which neither side has an access in progress, under an enable decoded from flops and reg_req alone, so every edge that sets the request also loads them, and they hold until the acknowledge is seen low. The clk side uses them only under the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.access_rdata"]
to     = ["u_reg_port.reg_rdata"]
modes  = ["func"]
reason = "read data loads with the acknowledge and holds until the next access, and reg_rdata takes it under the synchronized acknowledge"

# Scan hold of the reg_clk chain
[[crossing]]
scheme = "static"
from   = ["u_test_entry.clear_count", "u_test_entry.test_mode_last", "u_test_entry.u_test_mode_sync.data_out"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_unlock follows test_mode, which is static in each test and low in functional operation, so the hold gate of the reg_clk chain's scan_out bit never switches against reg_clk"
