# ----------------------------------------------------------------
# config.mk: ORFS settings of the lane partition
# ----------------------------------------------------------------

LANE_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LANE_DIR)/../..)

include $(LANE_DIR)/../common/settings.mk

export DESIGN_NAME     = pse_lane
export DESIGN_NICKNAME = pse_lane
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/flow/constraints/pse_lane.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ================================================================
# Floorplan
# ================================================================

export START_UTILIZATION   = 46
export PRE_FLOORPLAN_TCL   = $(LANE_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(LANE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macro.tcl
export TAPCELL_TCL         = $(LANE_DIR)/tapcell.tcl
export PDN_TCL             = $(LANE_DIR)/pdn.tcl
export SCAN_ENABLE_PIN     = u_test_entry.u_scan_enable_gate/Y

# ================================================================
# Placement
# ================================================================

export PLACE_DENSITY = 0.60

# Sign-off's extraction put five pins at 342 ps against the 320 ps
# slew limit that repair had met on estimated wires.
export SLEW_MARGIN = 20

# ================================================================
# Scan chains
# ================================================================
# Key copies, H values, tag accumulators and the AES key register
# fill chains of their own. The test entry's flops stay off the
# chains, since shifting them would start or end an entry.

export SCAN_CHAINS       = 16
export SCAN_CHAIN_MAX    = 320
export SCAN_HEAD_PORT    = scan_in
export SCAN_TAIL_PORT    = scan_out
export SCAN_TAIL_PIN     = u_scan_hold_%d/A
export SCAN_ENABLE_PORTS = scan_en test_mode
export SCAN_OFF_CHAIN    = u_test_entry.*
export SCAN_OWN_CHAINS   = u_ctrl.g_key_slot* u_ctrl.g_hash_key* u_ctrl.acc_* \
                           u_ctrl.check_calc_* u_aes.key_q*
export SCAN_NO_TAIL      = *sync_stage1*

# ================================================================
# Clock tree
# ================================================================
# Repair runs in POST_CTS_TCL once the SDC has been read again with
# the tree built. The hold margin covers the 4 to 6 ps by which flat
# timing of a block reads worse than the block alone. Sign-off read
# the long rx_valid fan-out 25 to 35 ps slower than the global-route
# estimate, hence the setup margin.

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(LANE_DIR)/../common/cts_pre.tcl
export POST_CTS_TCL           = $(LANE_DIR)/../common/cts_post.tcl
export PSE_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLOCK_GATE         = ICGx4_ASAP7_75t_R
export CTS_BALANCE_PS         = 15
export CTS_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
export CTS_PORT_BUFFER        = BUFx12_ASAP7_75t_L
export CTS_GATE_SINKS         = 24
export SETUP_SLACK_MARGIN     = 25
export HOLD_SLACK_MARGIN      = 10

# ================================================================
# Routing
# ================================================================
export MAX_ROUTING_LAYER = M6
