# ============================================================================
# synth.tcl : Yosys synthesis with register-level clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -run :coarse {*}$synth_args
yosys proc
flatten

# Registers that synthesis must not merge with an equal register elsewhere,
# by flattened wire name (H2R_SYNTH_KEEP_REGISTERS). opt_merge folds equal
# registers across instances, so one echo lane's step register fed both
# lanes' sign-data update across the lane column: the span's setup miss of
# run 43 (-0.094 ns). A kept register stays one per instance; a pattern
# that matches fewer than two registers stops synthesis.
foreach pattern [env_var_or_empty H2R_SYNTH_KEEP_REGISTERS] {
  select -set h2r_keep_reg w:$pattern %ci1:+\$dff\[Q\] w:$pattern %d
  select -assert-min 2 @h2r_keep_reg
  setattr -set keep 1 @h2r_keep_reg
  tee -a $::env(REPORTS_DIR)/synth_keep_registers.txt select -list @h2r_keep_reg
}

synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# The fine step runs without its generic ABC pass, which is then run on
# every cell but the wide adders listed in H2R_SYNTH_KEEP_ADDERS (source
# lines): that pass turns their parallel-prefix carry into a ripple carry.
synth -top $::env(DESIGN_NAME) -run fine:check -noabc {*}$synth_args
set keep_adders [env_var_or_empty H2R_SYNTH_KEEP_ADDERS]
set keep_sel {}
foreach line $keep_adders {
  lappend keep_sel "a:src=*$line*"
}
if { [llength $keep_sel] > 0 } {
  select -set h2r_keep_adders {*}$keep_sel
  # A listed line that matches no cell stops synthesis
  foreach sel $keep_sel {
    select -assert-min 1 $sel
  }
  tee -o $::env(REPORTS_DIR)/synth_keep_adders.txt select -count @h2r_keep_adders
  abc * @h2r_keep_adders %d
} else {
  abc
}
opt -fast
synth -top $::env(DESIGN_NAME) -run check: {*}$synth_args

chformal -remove
delete t:\$print

# Registers keep their RTL names, so that equivalence and path reports match
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Register-level clock gates
# ----------------------------------------------------------------------------
# Each group of enabled flops that share a clock and an enable gets one
# sg13g2_slgcp_1. Yosys can only tie the test enable low, so SCE is wired to
# the scan enable net afterwards; a gate with a floating SCE would leave its
# registers unclocked in shift.
set gate_min_flops $::env(CLOCK_GATE_MIN_FLOPS)
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $gate_min_flops

set test_enable $::env(CLOCK_GATE_TEST_ENABLE)
yosys cd $::env(DESIGN_NAME)
set inserted_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:*clockgate* %i]
foreach gate [split [string trim $inserted_gates] "\n"] {
  if { $gate eq "" } {
    continue
  }
  set cell [lindex [split $gate "/"] end]
  connect -port $cell SCE $test_enable
}
yosys cd ..
puts "Register-level clock gates: [llength [split [string trim $inserted_gates] "\n"]]"

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
