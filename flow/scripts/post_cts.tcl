# ============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# at_mean_arrival picks its reference register once the tree exists, so the
# constraints are read again before timing repair. Reading them makes the
# clocks ideal again, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(H2R_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chains of rebuffer cells
# Setup repair at placement strings buffers in series on some nets (40
# sg13g2_buf_1 in a row before u_tx_encoder.u_multiply.partial_high[6] in
# run 24, 5.5 ns). Every chain of three or more single-fanout rebuffer
# cells is taken out before the repair here. The repair's buffer move made
# such chains again after the tree and after global route in run 25 (331
# cells in the routed database), so the repairs from here on run without
# it; the global route stage gets the same sequence from flow.mk.
source $::env(H2R_ROOT)/flow/scripts/rebuffer_chains.tcl

set chained [h2r_rebuffer_chains [ord::get_db_block]]
puts "post_cts: [llength $chained] rebuffer cells in chains of three or more"
if { [llength $chained] > 0 } {
  # remove_buffers with no names takes every buffer, the tree's too
  remove_buffers {*}$chained
  estimate_parasitics -placement
}

# Clock nets of fanout over the Liberty limit
# The tree builder leaves some gate outputs and roots driving more than
# eight clock pins (two buffers of fanout 16 and a gate of 26 pins at 199 ps
# slew in run 23). Each such net's pins are split by location into groups of
# at most eight, each behind a buffer of its own, so that every sink of the
# net keeps the same number of stages.
set ::h2r_clock_splits 0
proc h2r_split_clock_fanout { limit buffer } {
  set drivers [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *]
  foreach cell [get_cells -quiet clkbuf_*] {
    lappend drivers $cell
  }
  set split 0
  foreach cell $drivers {
    set out [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { [llength $out] != 1 } {
      continue
    }
    set net [get_nets -quiet -of_objects $out]
    if { $net == "" } {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set count [llength $loads]
    if { $count <= $limit } {
      continue
    }
    set placed {}
    foreach pin $loads {
      set iterm [sta::sta_to_db_pin $pin]
      set box [[$iterm getInst] getBBox]
      lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for { set first 0 } { $first < $count } { incr first $size } {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lappend pins [lindex $item 0]
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set x [expr {double($sum_x) / [llength $group] / $dbu}]
      set y [expr {double($sum_y) / [llength $group] / $dbu}]
      # Without a name of its own the command crashes in this build
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name h2r_clock_split_$::h2r_clock_splits -net_name h2r_clock_split_net_$::h2r_clock_splits
      incr ::h2r_clock_splits
    }
    puts "post_cts: split [get_full_name $net] ([get_property $cell ref_name], $count clock pins) into $groups groups"
    incr split
  }
  puts "post_cts: $split clock nets over a fanout of $limit split"
  return $split
}

if { [h2r_split_clock_fanout 8 sg13g2_buf_4] > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# Paths as the tree left them, for triage
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_pre_repair_paths.rpt

# Repair must keep every register
set registers_before [llength [all_registers]]
set ::env(SETUP_MOVE_SEQUENCE) $::env(H2R_SETUP_SEQUENCE)
repair_timing_helper
detailed_placement
check_placement -verbose
set registers_after [llength [all_registers]]
if { $registers_after != $registers_before } {
  error "post_cts: repair changed the register count from $registers_before to $registers_after"
}
