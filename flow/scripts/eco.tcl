# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================
#
# Run through the flow's 'run' target, with
#   H2R_ECO_IN   database in RESULTS_DIR that the router wrote (kept as is)
#   H2R_ECO_OUT  database in RESULTS_DIR that the finishing stage reads
#   H2R_SDC      the level's flow constraints
#
# One round: extract the routed wires, repair slew, capacitance, setup and
# hold against them, legalise only the cells that the repair added or
# resized, take the wires off every net whose pins changed or moved, route
# those nets again incrementally, and fill. With nothing to repair the
# database is written unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_ECO_IN) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(H2R_SDC)
set_propagated_clock [all_clocks]
# The level's exceptions for the flow only (the top's, for several corners
# in one session), as in the repair after the clock tree
if { [info exists ::env(H2R_FLOW_EXCEPTIONS)] } {
  source $::env(H2R_FLOW_EXCEPTIONS)
}

set block [ord::get_db_block]

# Extraction in this session leaves wires that the router then rejects
# (DRT-1010, non-orthogonal wire), so the wires are extracted in sessions of
# their own (eco_extract.tcl), before the ECO and after it.
proc h2r_figures { label } {
  # The commands give seconds; time_sta_ui converts to the user's unit (ns)
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  # The fanout count (sta::max_fanout_violation_count) crashes this build
  # on a routed top (signal 11 in CheckFanouts), so fanout is not judged here
  puts [format "eco: %s: setup %.3f ns (TNS %.2f), hold %.3f ns, slew %d, capacitance %d" \
    $label $setup $tns $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

# Pins of every net and place of every instance, before the repair
proc h2r_snapshot { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Each corner reads its own SPEF (wire capacitance scaled as sign-off does)
set stem [file rootname $::env(RESULTS_DIR)/$::env(H2R_ECO_SPEF)]
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef
set before_figures [h2r_figures "routed"]
lassign $before_figures setup hold slew cap
if { $setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0 } {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
  exit
}

set nets_before [h2r_snapshot $block]
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Chains of rebuffer cells out first
# The flow's setup repair strings single-fanout rebuffer cells in series
# (31 before g_lane[0].u_lane.tap_b_wdata[7] after global route in run 25,
# 4 ns of the -1.36 ns left). Every chain of three or more is removed. The
# setup repair here keeps the buffer move, which the long nets that sign-off
# extraction shows need; on run 25's routed database it made no chain.
source $::env(H2R_ROOT)/flow/scripts/rebuffer_chains.tcl
set chained [h2r_rebuffer_chains $block]
puts "eco: [llength $chained] rebuffer cells in chains of three or more removed"
if { [llength $chained] > 0 } {
  # remove_buffers with no names takes every buffer, the tree's too
  remove_buffers {*}$chained
}

# The global router follows the repair's changes from here. Removing
# buffers while it does stops it (GRT-0703, no segment at a pin), so the
# chains went first; their nets are routed again below with the others.
global_route -start_incremental

# The nets that the removal joined are marked for the router by taking one
# of their loads off and on again, so that they get new routes too
set joined 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $nets_before [$net getName]] == 0 } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  if { [lsort $pins] == [dict get $nets_before [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
      incr joined
      break
    }
  }
}
puts "eco: $joined joined nets marked for global routing"

# Repair against the extracted wires, with the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
h2r_figures "repaired, before routing"

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $insts_before $name]
       && [lindex [dict get $insts_before $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires off every net whose pins changed or moved
set nets_after [h2r_snapshot $block]
set rerouted 0
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $insts_before [$inst getName]] } {
    incr added
  }
}
puts "eco: $added cells added, $rerouted nets to route again"

global_route -end_incremental
if { $rerouted == 0 } {
  puts "eco: the repair changed no net"
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "eco: nets are left unrouted"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
