# ----------------------------------------------------------------
# synth.tcl: Yosys synthesis with inferred clock gates
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Scan enable
# Its gate drives nothing until the flops get their scan twins, so it
# is kept by name through flattening.
yosys proc
flatten
set enable_cell [lindex [split $::env(SCAN_ENABLE_PIN) /] 0]
setattr -set keep 1 $::env(DESIGN_NAME)/$enable_cell
if { [llength [tee -q -s result.string select -list $::env(DESIGN_NAME)/$enable_cell]] != 1 } {
  error "synth.tcl: no scan enable cell $enable_cell"
}

# Register arrays
# Coarse synthesis merges the arrays that the order table writes at
# constant indexes into memories of 16-entry words, whose flops then
# lose the RTL's register names. SYNTH_MAP_ARRAYS maps them to flops
# right after flattening, under the same size guard as below.
if { [env_var_exists_and_non_empty SYNTH_MAP_ARRAYS] } {
  memory_collect
  json -o $::env(RESULTS_DIR)/arrays.json
  exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/arrays.json
  memory_map
}

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Coarse
synth -flatten -run :fine {*}$synth_args

# Registers whose load comes from ports (SYNTH_FREE_CLOCK_REGS, patterns
# of their output wires) keep the load in their data path, since at a
# clock gate's enable it would have to arrive a setup time ahead of the
# gate's earlier clock. They are marked here and lose their enables just
# before the clock gates are inferred.
foreach pattern [env_var_or_empty SYNTH_FREE_CLOCK_REGS] {
  set free_sel [list w:$pattern %ci1 {t:$dff} {t:$dffe} %u %i]
  if { [llength [tee -q -s result.string select -list {*}$free_sel]] == 0 } {
    error "synth.tcl: no register drives $pattern (SYNTH_FREE_CLOCK_REGS)"
  }
  setattr -set pse_free_clock 1 {*}$free_sel
}

# Every SRAM is a macro behind its wrapper, so an inferred memory
# larger than a few registers is an RTL fault.
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Clock gates
# clockgate takes only plain enable flops, so each synchronous reset
# first widens its flop's enable and moves into the data. Equal enables
# are merged, and every group that shares one gets an ICG. Its test
# enable is tied low here and joined to the scan enable when the flops
# get their scan twins.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFFCE_PP?P_} 01 \
  -cell {$_DFF_P??_} 01 -cell {$_DFFSR_P??_} 01 -cell {$_DLATCH_?_} x
dffunmap -srst-only
opt_merge
opt_clean
if { [env_var_exists_and_non_empty SYNTH_FREE_CLOCK_REGS] } {
  set free_bits [llength [tee -q -s result.string select -list a:pse_free_clock]]
  log "synth.tcl: $free_bits flops keep their load in the data path"
  dffunmap -ce-only a:pse_free_clock
}
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
set map_args $abc_args
foreach cell [env_var_or_empty SYNTH_MAP_DONT_USE] {
  lappend map_args -dont_use $cell
}
log_cmd abc {*}$map_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
