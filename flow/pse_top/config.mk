# ----------------------------------------------------------------
# config.mk: ORFS settings of the engine top
# ----------------------------------------------------------------

TOP_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TOP_DIR)/../..)

include $(TOP_DIR)/../common/settings.mk

export DESIGN_NAME     = pse_top
export DESIGN_NICKNAME = pse_top
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/flow/constraints/pse_top.sdc

# Wire parasitics of the estimates, with the platform's clock wires
# (flow/pse_top/floorplan_rc.tcl)
export LAYER_PARASITICS_FILE = $(TOP_DIR)/floorplan_rc.tcl

# ================================================================
# Macros
# ================================================================
# The lanes enter as the lane's abstract and its Liberty view of each corner.

LANE_VIEWS ?= $(PROJECT_DIR)/build/pse_lane/views
SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                           $(LANE_VIEWS)/pse_lane.lef
export ADDITIONAL_LIBS   = $(SRAM_LIBS) $(LANE_VIEWS)/pse_lane_slow.lib
export ADDITIONAL_GDS    = $(LANE_VIEWS)/../eco.gds
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/pse_lane_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/pse_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/pse_lane_typical.lib

# The port and lane-bus skid buffers' main registers load on their
# inputs' valid and ready, so they stay off the clock gates.
# The order table's entry arrays map to flops under the RTL's register
# names, which sign-off's RTL comparison pairs by name.
export SYNTH_MAP_ARRAYS = 1

export SYNTH_FREE_CLOCK_REGS = *.u_host_ar.out_data *.u_host_aw.out_data *.u_host_w.out_data \
                               *.u_lmem_ar.out_data *.u_lmem_aw.out_data *.u_lmem_w.out_data \
                               *.u_lmem_column.out_data *.u_stage.out_data *.u_stage.out_kind

# ================================================================
# Floorplan
# ================================================================

# Pins are placed by script right after the tracks are made. Naming
# that script FOOTPRINT_TCL also keeps ORFS's own pin placer away.
export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_DIR)/pdn_bumps.tcl
export SCAN_ENABLE_PIN     = u_test_entry.u_scan_enable_gate/Y

# ================================================================
# Placement
# ================================================================

export PLACE_DENSITY         = 0.65

# Repair puts repeaters of the long nets that cross the lane row on
# the lanes, up to 45 um from a free row, beyond the legalizer's
# default reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export PRE_GLOBAL_PLACE_TCL  = $(TOP_DIR)/place_stages.tcl

# The host W buffer's main register stands beside its pins, so that
# host_wready's 256 load selects stay inside the port budget (a trial
# placement took that group from -48.0 to +73.5 ps).
export PLACE_PORT_SKIDS      = u_tx_path.u_host_w. host_w*
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place_release.tcl
export SLEW_MARGIN           = 20

# ================================================================
# Scan chains
# ================================================================
# The lanes' chains take scan ports 0 to 63. The key port register
# and slots fill chains of their own, and the reg_clk flops the last.
# No chain takes more than 317 flops, which leaves room for three
# more on any of them.

export SCAN_CHAINS       = 46
export SCAN_FIRST_PORT   = 64
export SCAN_CHAIN_MAX    = 317
export SCAN_HEAD_PORT    = scan_in
export SCAN_TAIL_PORT    = scan_out
export SCAN_TAIL_PIN     = u_scan_hold_%d/A
export SCAN_ENABLE_PORTS = scan_en test_mode
export SCAN_OFF_CHAIN    = u_test_entry.*
export SCAN_OWN_CHAINS   = u_key_port.*
export SCAN_CLOCK_CHAINS = reg_clk 1
export SCAN_NO_TAIL      = *sync_stage1*

# ================================================================
# Clock tree
# ================================================================
# The tree builder's macro tree would take the clock gates along with
# the lanes and delay both by the lanes' insertion. The SRAMs and lanes
# are therefore taken off for the tree. The SRAMs then join its leaves,
# and each lane gets a chain of its own from the clock port, balanced
# against its insertion delay.

# The tree's buffers are SLVT: with the platform's clock wires the
# top's registers sat at 942.3 ps mean at SS on LVT buffers (top run 15),
# and the partition chains at 520.4 to 536.3 ps.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = $(TOP_DIR)/cts_pre_scan_enable.tcl
export PSE_COMMON_CTS_PRE_TCL = $(TOP_DIR)/../common/cts_pre.tcl
export SCAN_ENABLE_TREE_FANOUT  = 24
export SCAN_ENABLE_TRUNK_FANOUT = 6
export SCAN_ENABLE_LEAF_BUFFER  = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export POST_CTS_TCL           = $(TOP_DIR)/../common/cts_post.tcl
export PSE_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_PARTITIONS         = pse_lane
# A lane's clock chain takes a buffer every 60 um. At 150 um the chains
# reached the lanes' pins at 497 to 510 ps with the platform's clock wires
# (top run 14), and the top's tree was delayed to match.
export CTS_PARTITION_HOP      = 60
export CTS_CLOCK_GATE         = ICGx4_ASAP7_75t_R
export CTS_BALANCE_PS         = 15
export CTS_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
# CTS_BALANCE_AT_LOADS = 1 moves the balancing buffers to the centre of
# their leaf's registers. On top run 17's tree database that took the
# register clock pins over 90 ps of slew at SS (placement estimate) from
# 57 to 31, but top run 18, built with it, read worse at sign-off after
# its ECO (setup -141.5 against -86.0 ps, hold -126.7 against -81.5 ps,
# clock-pin slew at TT 555.6 ps behind a leaf driver that then drove the
# long wire), so it is off again.
export CTS_BALANCE_AT_LOADS   = 0
export CTS_PORT_BUFFER        = BUFx12_ASAP7_75t_SL
export CTS_GATE_SINKS         = 24
# SRAM clock pins take the leaf within 150 um whose clock arrives nearest
# 10 ps ahead of the registers' mean (flow/common/cts_post.tcl). With the
# SLVT tree no free leaf stood within 80 um of counter bank 3 (top run 16).
export CTS_MACRO_LEAF_REACH     = 150
export CTS_MACRO_LEAF_LEAD      = 10
export CTS_MACRO_LEAF_PS_PER_UM = 0.3
export SETUP_SLACK_MARGIN     = 15
export HOLD_SLACK_MARGIN      = 10

# The SRAMs' inputs want 50 ps of hold at every corner. The delay cells,
# which the platform's list bars, mend that with one cell a pin instead
# of several buffers.
export CTS_HOLD_CELLS         = HB*_ASAP7_75t_*


# ================================================================
# Routing
# ================================================================

export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_global_pre.tcl

# ================================================================
# Final report
# ================================================================

export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl
