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
# A pin by its full name; a bus bit's brackets are a pattern to get_pins
proc h2r_get_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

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

# Each corner of the session reads its own SPEF (wire capacitance scaled as
# sign-off does)
set stem [file rootname $::env(RESULTS_DIR)/$::env(H2R_ECO_SPEF)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_$corner.spef
}

# H2R_ECO_STEP: all, main (all but hold) or hold (hold alone). The top's
# hold is repaired in sessions with one corner each, because with both
# corners loaded its DAC clocks take the slow corner's latency up to their
# dividers at the fast corner too (-3.4 ns read, -0.03 ns true).
set step [expr { [info exists ::env(H2R_ECO_STEP)] ? $::env(H2R_ECO_STEP) : "all" }]
set before_figures [h2r_figures "routed ($step)"]
lassign $before_figures setup hold slew cap
if { ($step eq "hold" && $hold >= 0)
     || ($step eq "main" && $setup >= 0 && $slew == 0 && $cap == 0)
     || ($setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0) } {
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
set chained [expr { $step eq "hold" ? {} : [h2r_rebuffer_chains $block] }]
puts "eco: [llength $chained] rebuffer cells in chains of three or more removed"
if { [llength $chained] > 0 } {
  # remove_buffers with no names takes every buffer, the tree's too
  remove_buffers {*}$chained
}

# The global router follows the repair's changes from here. Removing
# buffers while it does stops it (GRT-0703, no segment at a pin), so the
# chains went first; their nets are routed again below with the others.
global_route -start_incremental

if { $step ne "hold" } {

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

# Fanout in the other modes
# A net that the flow's mode holds constant gets no fanout repair, yet it
# switches in another mode: at the top, the reset bypass behind scan_mode
# drove 11 loads in shift (run 30). Sign-off holds every mode to a fanout
# of 8, so such a net's loads are split in two behind buffers.
if { [info exists ::env(H2R_ECO_FANOUT)] } {
  # Nets are found in the database: the timer's pin properties crash this
  # build on the routed top (signal 11)
  set wide {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set count 0
    set clocked 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
        continue
      }
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set clocked 1
      }
      incr count
    }
    if { !$clocked && $count > $::env(H2R_ECO_FANOUT) } {
      lappend wide [$net getName]
    }
  }
  set wide [lmap name $wide {
    set net [get_nets -quiet $name]
    if { [llength $net] != 1 } {
      error "eco: net $name has more than 8 loads and the timer does not find it"
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell ref_name] ne "sg13g2_antennanp" } {
        lappend loads [list $pin [lindex [[sta::sta_to_db_inst $cell] getLocation] 0]]
      }
    }
    list $name $loads
  }]
  set fanout_split 0
  foreach entry $wide {
    lassign $entry name loads
    set sorted [lsort -integer -index 1 $loads]
    set half [expr { [llength $sorted] / 2 }]
    set part 0
    foreach group [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group { lindex $load 0 }] \
        -buffer_name h2r_fanout_${fanout_split}_$part -net_name h2r_fanout_${fanout_split}_${part}_net
      incr part
    }
    puts "eco: net $name with [llength $loads] loads split in two"
    incr fanout_split
  }
}

# Reset tree
# Single-drive buffers in rst_n's fan-out tree took 0.4 to 0.6 ns a stage
# across the span column, and its registers missed recovery by 0.163 ns
# (run 26). Every buffer of the tree is given at least four times the drive.
# The round's own repairs add buffers to the tree, so this runs again after
# them: run 40's third round left an sg13g2_buf_1 from its repair_design
# driving 218 fF there (1.03 ns), and recovery fell from -0.345 to -0.746 ns.
proc h2r_resize_reset_tree { block label } {
  set reset_port [$block findBTerm rst_n]
  if { $reset_port eq "NULL" } {
    return
  }
  set resized 0
  set visited [dict create]
  set nets [list [$reset_port getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || [dict exists $visited [$inst getName]]
           || ![regexp {^sg13g2_buf_(\d+)$} $master -> drive] } {
        continue
      }
      dict set visited [$inst getName] 1
      if { $drive < 4 } {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_4
        incr resized
      }
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  puts "eco: $resized buffers of the rst_n tree resized to sg13g2_buf_4 ($label)"
}
h2r_resize_reset_tree $block "before the repairs"

# Port buffers
# Ports under case analysis in every flow mode get no input buffer from the
# flow (buffer_ports skips them), yet they switch in another mode.
if { [info exists ::env(H2R_ECO_PORT_BUFFERS)] } {
  foreach name $::env(H2R_ECO_PORT_BUFFERS) {
    set port [$block findBTerm $name]
    if { $port eq "NULL" } {
      error "eco: no port $name"
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"] {
      if { [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp" } {
        lappend loads $pin
      }
    }
    if { [llength $loads] == 1
         && [string match sg13g2_buf_* [get_property [get_cells -of_objects [lindex $loads 0]] ref_name]] } {
      continue
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
      -buffer_name h2r_port_$name -net_name h2r_port_${name}_net]
    set buffer [sta::sta_to_db_inst $buffer]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    puts "eco: port $name buffered for [llength $loads] loads"
  }
}

# Clock leaf nets
# A leaf net whose registers lie far from its driver, across an SRAM, gave
# its clock pins up to 260 ps of slew at the typical corner (run 26). Its
# loads are split in two along the wider side of their box, each half
# behind a buffer at its centre, so both halves stay one stage deeper.
set clock_slew_limit [expr { [info exists ::env(H2R_ECO_CLOCK_SLEW)] ? $::env(H2R_ECO_CLOCK_SLEW) : 0.17 }]
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] > $clock_slew_limit } {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
# Registers on port paths stay on their leaf: sign-off holds their clock
# arrivals within 0.5 ns of their mean, and a register behind a split
# buffer arrived 0.532 ns late (run 43, u_echo_ctrl.hist_valid; run 40
# 0.633 ns). They are the registers that an input port reaches and those
# that reach an output port, scan_out's chain end among them. The reset and
# the scan enables reach every register and are left out. OpenSTA has no
# all_fanout, so the registers are read off the timed paths.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni {rst_n scan_en scan_mode} } {
    lappend data_inputs $port
  }
}
set port_paths {}
if { [llength $data_inputs] > 0 } {
  set port_paths [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}
foreach path_end $port_paths {
  set pin [$path_end pin]
  if { [get_property $pin lib_pin_name] ni {RESET_B SET_B SCE} && [llength [get_cells -quiet -of_objects $pin]] == 1 } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin is_register_clock] } {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
puts "eco: [dict size $port_registers] registers on port paths"
set split 0
dict for {name net} $slow_nets {
  set loads {}
  set kept 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] eq "sg13g2_antennanp" } {
      continue
    }
    if { [dict exists $port_registers [get_full_name $cell]] } {
      incr kept
      continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  if { [llength $loads] < 2 } {
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  set groups [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
  # With H2R_ECO_CLOCK_FAR (um), only the loads that far from the driver get
  # new buffers, one for each square of that size that holds some of them.
  # One buffer at the centre of every far load left a converter leaf with
  # wires from the ADC strip to the reset synchronizers 1.4 mm away (run 35).
  if { [info exists ::env(H2R_ECO_CLOCK_FAR)] } {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    lassign [[sta::sta_to_db_inst $driver] getLocation] dx dy
    set reach [expr { $::env(H2R_ECO_CLOCK_FAR) * [$block getDbUnitsPerMicron] }]
    set clusters [dict create]
    foreach load $loads {
      lassign $load pin x y
      if { abs($x - $dx) + abs($y - $dy) > $reach } {
        dict lappend clusters "[expr { $x / $reach }],[expr { $y / $reach }]" $load
      }
    }
    if { [dict size $clusters] == 0 } {
      continue
    }
    set groups [dict values $clusters]
  }
  set part 0
  foreach group $groups {
    set cx [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])) }]
    set cy [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])) }]
    set buffer_name h2r_leaf_${split}_$part
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group { lindex $load 0 }] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    [sta::sta_to_db_inst $buffer] setLocation $cx $cy
    incr part
  }
  incr split
  puts "eco: clock net $name: [llength $loads] loads, [llength $groups] groups behind new buffers, $kept port registers kept on it"
}
puts "eco: $split clock leaf nets split"

# Useful skew
# With H2R_ECO_USEFUL_SKEW (ns), a register whose data input misses setup
# by less than that, and whose own outgoing paths have slack to give, gets
# its clock pin one sg13g2_buf_1 later, again while the endpoint improves.
# The span's last miss of run 45 (-0.257 ns at lane 1's tap_b_wdata[2],
# 9 endpoints) had its capture clock 0.23 ns earlier than its launch clock,
# 7.4 ns of slack on the paths that its registers launch and 0.46 ns or more
# of hold at their inputs; every round that rebuilt the data path read 0.4
# to 0.6 ns better before routing than after, where a buffer beside a clock
# pin changes no long wire. Registers on port paths keep their clocks, and
# hold is repaired after this, as in every round.
if { [info exists ::env(H2R_ECO_USEFUL_SKEW)] } {
  set skew_target $::env(H2R_ECO_USEFUL_SKEW)
  regexp {_(\d+)_[a-z]+\.odb$} $::env(H2R_ECO_OUT) -> skew_round
  set skewed 0
  set skew_done [dict create]
  set skew_stages [dict create]
  proc h2r_launch_slack { clock_pin } {
    set worst 1e30
    foreach path_end [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path_end slack]]) }]
    }
    return $worst
  }
  proc h2r_hold_slack { pin } {
    set worst 1e30
    foreach path_end [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path_end slack]]) }]
    }
    return $worst
  }
  proc h2r_endpoint_slack { pin } {
    set worst 1e30
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path_end slack]]) }]
    }
    return $worst
  }
  for { set step_count 0 } { $step_count < 400 } { incr step_count } {
    # Path ends are freed by the next search: names first
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $skew_target -group_path_count 100 \
                        -endpoint_path_count 1] {
      lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    }
    set chosen ""
    foreach end $ends {
      lassign $end name slack
      if { ![dict exists $skew_done $name] } {
        set chosen $name
        break
      }
    }
    if { $chosen eq "" } {
      break
    }
    set pin [h2r_get_pin $chosen]
    set cell [get_cells -quiet -of_objects $pin]
    set clock_pin {}
    if { [llength $cell] == 1 && [get_property $pin lib_pin_name] eq "D" } {
      foreach cell_pin [get_pins -of_objects $cell] {
        if { [get_property $cell_pin is_register_clock] } {
          lappend clock_pin $cell_pin
        }
      }
    }
    if { [llength $clock_pin] != 1 || [dict exists $port_registers [get_full_name $cell]] } {
      dict set skew_done $chosen "not a register's data input off the port paths"
      continue
    }
    set launch [h2r_launch_slack $clock_pin]
    if { $launch < $skew_target + 0.3 } {
      dict set skew_done $chosen [format "launch slack %.3f ns" $launch]
      continue
    }
    # Each stage takes hold from the register's data input, and the hold
    # repair then puts delay on that input, which its setup path may share:
    # in run 46's first trial, u_hist.bist_mismatch took eight stages, its hold
    # repair of the next round two sg13g2_dlygate4sd3_1 on its setup path,
    # which routed at -0.125 ns. A register gets a stage only while its data
    # input keeps 0.1 ns of hold beyond the flow's margin, and four at most
    # in a round.
    set hold_in [h2r_hold_slack $pin]
    set register [get_full_name $cell]
    set stages [expr { [dict exists $skew_stages $register] ? [dict get $skew_stages $register] : 0 }]
    if { $hold_in < $::env(HOLD_SLACK_MARGIN) + 0.1 || $stages >= 4 } {
      dict set skew_done $chosen [format "hold %.3f ns, %d stages" $hold_in $stages]
      continue
    }
    dict set skew_stages $register [expr { $stages + 1 }]
    set inst [sta::sta_to_db_inst $cell]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
      -buffer_name h2r_skew_${skew_round}_$skewed -net_name h2r_skew_${skew_round}_${skewed}_net]
    [sta::sta_to_db_inst $buffer] setLocation {*}[$inst getLocation]
    incr skewed
    set after [h2r_endpoint_slack $pin]
    if { $after <= $slack } {
      dict set skew_done $chosen [format "no gain (%.3f to %.3f ns)" $slack $after]
    }
  }
  dict for {name reason} $skew_done {
    puts "eco: useful skew left $name: $reason"
  }
  puts "eco: $skewed clock pins delayed by one sg13g2_buf_1 each for useful skew"
}

}

# Repair against the extracted wires, with the flow's margins
# The setup repair can stop on a net whose global route does not reach all
# of its pins (RSZ-0074, the span's third round of run 38). The round then
# keeps its input database, since the repair leaves its edits half done.
if { $step ne "hold" } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

  # Capacitance and slew against the extracted wires
  # repair_design judges a routed net by its placement estimate, under which
  # the span's long nets pass: after it, run 38's second round still had all
  # ten pins over the 300 fF limit that the extraction showed (the worst a
  # repair buffer driving one gate 1.04 mm away, 345 fF), and run 40's first
  # round left a nor2_2 driving 270 fF at 1.78 ns of slew on its worst setup
  # path, under the Liberty slew limit of 2.51 ns but 1.42 ns of delay that
  # the repair's estimate did not show. Each driver of a net over either
  # limit hands the half of its loads farthest from it to a new buffer,
  # placed halfway between the driver and those loads, so that the wire is
  # cut in two; a driver of one load gets the buffer halfway to it. With
  # H2R_ECO_SLOW_NET (ns), a driver of a net slower than that on a path that
  # misses setup gets an sg13g2_buf_16 beside it for all of its loads
  # instead: halfway buffers on such nets were legalised away from the wire
  # and left the gate driving 330 fF (run 40, first ECO). Clock nets are
  # left to the leaf split above.
  # With H2R_ECO_NO_SPLIT the level skips both: at the top, buffers halfway
  # across a span or the pad ring were legalised into the channels, and the
  # incremental global route stopped with GRT-0232 (run 41).
  set check_pins {}
  set cap_pins {}
  set cap_text ""
  set slew_text ""
  if { ![info exists ::env(H2R_ECO_NO_SPLIT)] } {
    with_output_to_variable cap_text { report_check_types -max_capacitance -violators }
    with_output_to_variable slew_text { report_check_types -max_slew -violators }
  }
  # At the top no buffer can go halfway along a long net, which crosses a
  # span or the pad ring, so a buffer that drives a net over its slew or
  # capacitance limit in the extraction is made an sg13g2_buf_16 in place.
  # In run 53 an sg13g2_buf_2 drove 672 fF over 1 mm to span B's AFE strip,
  # at 2.95 ns of slew. Pads and clock nets are left alone.
  if { [info exists ::env(H2R_ECO_NO_SPLIT)] } {
    set over_text ""
    with_output_to_variable over_text {
      report_check_types -max_capacitance -violators
      report_check_types -max_slew -violators
    }
    set upsized {}
    foreach line [split $over_text "\n"] {
      if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
        continue
      }
      if { [llength [get_pins -quiet $name]] != 1 } {
        set name [string map {[ \\[ ] \\]} $name]
      }
      if { [llength [get_pins -quiet $name]] != 1 } {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      if { [llength $driver] != 1 } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if { ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] || $drive >= 16
           || [$inst getName] in $upsized } {
        continue
      }
      set clocked 0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
          set clocked 1
        }
      }
      if { $clocked } {
        continue
      }
      replace_cell [get_cells [$inst getName]] sg13g2_buf_16
      lappend upsized [$inst getName]
      puts "eco: [$inst getName] (sg13g2_buf_$drive) over a limit at $name, made sg13g2_buf_16"
    }
  }

  foreach check {capacitance slew} text [list $cap_text $slew_text] {
    foreach line [split $text "\n"] {
      if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
        continue
      }
      # A bus bit's brackets are a pattern to get_pins: look it up escaped
      if { [llength [get_pins -quiet $name]] != 1 } {
        set name [string map {[ \\[ ] \\]} $name]
      }
      if { [llength [get_pins -quiet $name]] != 1 } {
        # A port over its limit has no cell to split behind
        puts "eco: $check at $name is not a cell pin, left"
        continue
      }
      lappend check_pins $name
    }
  }
  if { [info exists ::env(H2R_ECO_SLOW_NET)] && ![info exists ::env(H2R_ECO_NO_SPLIT)] } {
    set slow_pins {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      # Recovery ends are the reset tree's, which the resizing serves: a
      # sg13g2_buf_16 in front of its one-load buffers only adds a stage.
      # A path's pins come endpoint first.
      set end_pin [lindex [[$path_end path] pins] 0]
      if { [lsearch -exact {RESET_B SET_B} [get_property $end_pin lib_pin_name]] >= 0 } {
        continue
      }
      foreach pin [[$path_end path] pins] {
        if { [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $::env(H2R_ECO_SLOW_NET) } {
          lappend slow_pins [get_full_name $pin]
        }
      }
    }
  }
  foreach name $check_pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [h2r_get_pin $name]] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "eco: $name has no single driving cell, left"
      continue
    }
    set clocked 0
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $driver]] getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set clocked 1
      }
    }
    set driver_name [get_full_name $driver]
    if { !$clocked && $driver_name ni $cap_pins } {
      lappend cap_pins $driver_name
    }
  }
  # SRAM outputs near their limit
  # Sign-off's extraction of run 43 gave u_eq's A_DOUT[27] 79.7 fF, for a
  # register 223 um from the pin, against the SRAM's 64 fF. An SRAM output
  # whose net reads more than 85% of the SRAMs' Liberty limit here gets a
  # buffer at its pin.
  set sram_cap_limit 0.064
  if { ![info exists ::env(H2R_ECO_NO_SPLIT)] } {
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [h2r_get_pin $name]
        # with_output_to_variable runs its body in its own scope
        sta::redirect_string_begin
        set failed [catch { report_net -digits 5 [$net getName] } message]
        set text [sta::redirect_string_end]
        if { $failed } {
          error "eco: report_net on [$net getName]: $message"
        }
        if { ![regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $text -> load] } {
          error "eco: no capacitance read for $name"
        }
        if { $load > 0.85 * $sram_cap_limit && $name ni $cap_pins } {
          lappend cap_pins $name
          puts "eco: SRAM output $name at $load pF against $sram_cap_limit"
        }
      }
    }
  }

  # Names carry the round, which each round's output database names
  regexp {_(\d+)_[a-z]+\.odb$} $::env(H2R_ECO_OUT) -> cap_round
  set cap_split 0
  foreach name $cap_pins {
    set pin [h2r_get_pin $name]
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] dx dy
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [get_property $cell ref_name] eq "sg13g2_antennanp" } {
        continue
      }
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      lappend loads [list $load $x $y [expr { abs($x - $dx) + abs($y - $dy) }]]
    }
    if { [llength $loads] == 0 } {
      continue
    }
    # An SRAM output drives its whole net from the pin: a buffer at the
    # pin takes every load (run 43: A_DOUT[27] of the equalizer's SRAM at
    # 79.7 fF against the SRAM's limit of 64 fF).
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$driver_inst getMaster] isBlock] } {
      set iterm [$driver_inst findITerm [get_property $pin lib_pin_name]]
      set box [$iterm getBBox]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $loads { lindex $load 0 }] \
        -buffer_name h2r_cap_${cap_round}_$cap_split -net_name h2r_cap_${cap_round}_${cap_split}_net]
      [sta::sta_to_db_inst $buffer] setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]
      puts "eco: capacitance or slew at macro pin $name: [llength $loads] loads behind h2r_cap_${cap_round}_$cap_split at the pin"
      incr cap_split
      continue
    }
    set sorted [lsort -integer -decreasing -index 3 $loads]
    set far [lrange $sorted 0 [expr { ([llength $sorted] + 1) / 2 - 1 }]]
    set cx [expr { [tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]) }]
    set cy [expr { [tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) }]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $far { lindex $load 0 }] \
      -buffer_name h2r_cap_${cap_round}_$cap_split -net_name h2r_cap_${cap_round}_${cap_split}_net]
    [sta::sta_to_db_inst $buffer] setLocation [expr { round(($dx + $cx) / 2) }] [expr { round(($dy + $cy) / 2) }]
    puts "eco: capacitance or slew at $name: [llength $far] of [llength $loads] loads behind h2r_cap_${cap_round}_$cap_split"
    incr cap_split
  }
  puts "eco: $cap_split drivers over the capacitance or slew limit split"

  set slow_split 0
  if { [info exists ::env(H2R_ECO_SLOW_NET)] && ![info exists ::env(H2R_ECO_NO_SPLIT)] } {
    set slow_drivers {}
    foreach name [lsort -unique $slow_pins] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [h2r_get_pin $name]] -filter "direction == output"]
      if { [llength $driver] != 1 } {
        continue
      }
      set clocked 0
      foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $driver]] getITerms] {
        if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
          set clocked 1
        }
      }
      # A driver whose only load is an earlier round's slow-net buffer is
      # slow from that buffer's input: another one in front of it stacked
      # two sg13g2_buf_16 behind an o21ai_1 in run 44 (-0.452 ns).
      set earlier 1
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        if { ![string match h2r_slow_* [get_full_name [get_cells -of_objects $load]]] } {
          set earlier 0
        }
      }
      set driver_name [get_full_name $driver]
      if { !$clocked && !$earlier && $driver_name ni $slow_drivers && $driver_name ni $cap_pins
           && ![string match sg13g2_buf_16 [get_property [get_cells -of_objects $driver] ref_name]] } {
        lappend slow_drivers $driver_name
      }
    }
    foreach name $slow_drivers {
      set pin [h2r_get_pin $name]
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if { [get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp" } {
          lappend loads $load
        }
      }
      if { [llength $loads] == 0 } {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] dx dy
      set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -buffer_name h2r_slow_${cap_round}_$slow_split -net_name h2r_slow_${cap_round}_${slow_split}_net]
      [sta::sta_to_db_inst $buffer] setLocation $dx $dy
      puts "eco: slow net at $name: [llength $loads] loads behind h2r_slow_${cap_round}_$slow_split"
      incr slow_split
    }
  }
  puts "eco: $slow_split drivers of slow nets on failing paths buffered"

  if { [catch { repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose } message] } {
    if { ![string match *RSZ-0074* $message] } {
      error $message
    }
    puts "eco: the setup repair stopped ($message), so the round keeps its input database"
    file copy -force $::env(RESULTS_DIR)/$::env(H2R_ECO_IN) $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
    exit
  }
  h2r_resize_reset_tree $block "after the repairs"

  # The repairs judge new nets by their placement, and size their buffers
  # to it: run 42's second round put four sg13g2_buf_1 in series on the
  # fan-out of u_span_ctrl.mu[1], which routed at 1.19 ns of slew and took
  # setup from -0.571 to -1.362 ns. Every buffer that the round added gets
  # at least four times the drive.
  set upsized 0
  foreach inst [$block getInsts] {
    if { [dict exists $insts_before [$inst getName]] } {
      continue
    }
    # The useful-skew stages keep the size that their delay was judged at
    if { [string match h2r_skew_* [$inst getName]] } {
      continue
    }
    if { [regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] && $drive < 4 } {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_4
      incr upsized
    }
  }
  puts "eco: $upsized new buffers resized to sg13g2_buf_4"
}
# Hold trunks
# A port's least input delay counts from its clock's edge at the pad, so its
# paths must reach every register after that register's clock, 5.5 ns of
# tree at the slow corner behind the spans' latency chain. The scan enable,
# constant in the flow's mode, was never repaired (-4.9 ns at 440 endpoints
# in shift, run 33). Delay cells go between its pad and its buffer tree,
# one at a time, while the worst hold slack improves.
# Each port is judged by the worst hold slack of its own paths. With the
# worst of the design, only the first port listed got delay cells; the
# top's converter, ring and scan inputs missed hold by 0.9 to 1.7 ns at
# the fast corner, which the hold repair closed with 1,238 buffers on run
# 44's views and did not close on run 45's (-1.327 ns left at
# u_adc_b.frame_in_q after 159 endpoints).
proc h2r_port_hold { name } {
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    set port [get_ports [string map {[ \\[ ] \\]} $name]]
  }
  set worst 1e30
  foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 1] {
    set worst [expr { min($worst, [sta::time_sta_ui [$path_end slack]]) }]
  }
  return $worst
}
if { $step ne "main" && [info exists ::env(H2R_ECO_HOLD_TRUNKS)] } {
  foreach name $::env(H2R_ECO_HOLD_TRUNKS) {
    set port [$block findBTerm $name]
    if { $port eq "NULL" } {
      error "eco: no port $name"
    }
    set pad ""
    foreach iterm [[$port getNet] getITerms] {
      if { [[$iterm getMTerm] getName] eq "pad" } {
        set pad [$iterm getInst]
      }
    }
    if { $pad eq "" } {
      error "eco: port $name reaches no pad"
    }
    set loads {}
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set worst [h2r_port_hold $name]
    set stages 0
    while { $worst < $::env(HOLD_SLACK_MARGIN) && $stages < 20 } {
      set cell_name [string map {[ _ ] _} $name]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [lmap load $loads { h2r_get_pin $load }] \
        -buffer_name h2r_${cell_name}_delay_$stages -net_name h2r_${cell_name}_delay_net_$stages
      set next [h2r_port_hold $name]
      incr stages
      if { $next <= $worst } {
        break
      }
      set worst $next
    }
    puts [format "eco: %d delay cells behind the %s pad, worst hold %.3f ns" $stages $name $worst]
  }
}

if { $step ne "main" } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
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

# Decaps back into the free rows, before the route
if { [info exists ::env(H2R_DECAP_CELLS)] } {
  source $::env(H2R_ROOT)/flow/scripts/decaps.tcl
}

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

# With H2R_ECO_ALLOW_CONGESTION the incremental route goes on past
# overflow and leaves it to the detailed router: the top's second hold
# round stopped there with GRT-0116 on 22 nets (run 44).
if { [info exists ::env(H2R_ECO_ALLOW_CONGESTION)] } {
  global_route -end_incremental -allow_congestion
} else {
  global_route -end_incremental
}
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

# Antennas on the nets routed again, as the flow's own detailed route does
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "eco: $antenna_rounds rounds of antenna repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "eco: nets are left unrouted"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
