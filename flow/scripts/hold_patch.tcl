# ============================================================================
# hold_patch.tcl : a delay cell in front of each listed register pin, on the
#                  routed database, and the changed nets routed again
# ============================================================================
# Run through the flow's 'run' target, with
#   H2R_ECO_IN          database in RESULTS_DIR
#   H2R_ECO_OUT         database written in RESULTS_DIR
#   H2R_HOLD_PATCH      the pins, as instance/pin names (flow/flow.mk gives
#                       each one's reason)
#   H2R_HOLD_PATCH_CELL the delay cell
#
# This is the last repair of hold misses that sign-off reads after the
# flow's own ECO has judged the same paths as met. Each listed pin gets
# the delay cell between its net and itself; only the new cells move in
# legalisation, the two nets of each lose their wires and are routed again
# incrementally, and the router's antenna repair follows, as in the ECO
# (eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set cell $::env(H2R_HOLD_PATCH_CELL)
if { [[ord::get_db] findMaster $cell] eq "NULL" } {
  error "hold_patch: no master $cell"
}
set pins $::env(H2R_HOLD_PATCH)
if { [llength $pins] == 0 } {
  error "hold_patch: H2R_HOLD_PATCH names no pin"
}

remove_fillers
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend placed $inst
  }
}

set nets {}
set index 0
foreach name $pins {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr { $slash - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    # The database keeps Yosys's escaped brackets
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst eq "NULL" } {
    error "hold_patch: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" || ![$iterm isInputSignal] } {
    error "hold_patch: $name is no input pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "hold_patch: $name is not connected"
  }
  lappend nets $net
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  while { [$block findInst "hold_patch_$index"] ne "NULL" } {
    incr index
  }
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -buffer_name hold_patch_$index -net_name hold_patch_net_$index
  # insert_buffer may number the names it is given: the pin's net is now
  # the new one, driven by the new cell
  set new_net [$iterm getNet]
  if { $new_net eq "NULL" || $new_net eq $net } {
    error "hold_patch: $name is still on [$net getName] after the insertion"
  }
  set driver ""
  foreach other [$new_net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver eq "" || [[$driver getMaster] getName] ne $cell } {
    error "hold_patch: [$new_net getName] in front of $name is not driven by a $cell"
  }
  lappend nets $new_net
  puts "hold_patch: [$driver getName] ($cell) in front of $name on [$new_net getName], from [$net getName]"
}

# Only the new cells move in legalisation
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if { [info exists ::env(H2R_DECAP_CELLS)] } {
  source $::env(H2R_ROOT)/flow/scripts/decaps.tcl
}
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_hold_patch_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "hold_patch: $antenna_rounds rounds of the router's antenna repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "hold_patch: nets are left unrouted"
}
puts "hold_patch: [llength $pins] delay cells added"
orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
