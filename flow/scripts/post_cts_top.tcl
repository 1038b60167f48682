# ============================================================================
# post_cts_top.tcl : top registers delayed to the spans' latency, then repair
# ============================================================================

# Each span's clock pin sits behind its span-level clock gate, so the tree
# builder balances the top's registers against the gate and not against the
# span's own latency, which its Liberty view gives (about 3 ns at the slow
# corner). The top's registers were then clocked some 4 ns before the
# span's, and every path into a span missed hold. The two span-level gates
# are therefore moved to the root of the tree, and buffers are put between
# the root and the rest of the tree, one at a time, while the worst hold
# slack into the spans still improves.
set ::clock_tree_built 1
read_sdc $::env(H2R_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set roots {}
foreach name {clkbuf_regs_0_clk_core clkbuf_0_clk_core_p2c} {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "post_cts_top: no tree root $name"
  }
  lappend roots [$inst findITerm A]
}
set root_net [[lindex $roots 0] getNet]
if { [[lindex $roots 1] getNet] ne $root_net } {
  error "post_cts_top: the two tree roots are not on one net"
}
foreach name {u_clk_rst.u_span_a_gate.u_icg u_clk_rst.u_span_b_gate.u_icg} {
  set clock_pin [get_pins -quiet $name/CLK]
  if { [llength $clock_pin] != 1 } {
    error "post_cts_top: no span-level clock gate $name"
  }
  disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
  connect_pin [get_nets [$root_net getName]] $clock_pin
}
estimate_parasitics -placement

# Leaves by clusters of loads
# Few registers share each clock at the top, so the tree builder gave one
# leaf registers in an AFE strip and in the centre channel 0.9 mm apart, and
# its clock pins up to 2.9 ns of slew at global route (run 36). A leaf whose
# loads spread over more than H2R_LEAF_REACH um gets a buffer at the centre
# of its loads in each square of that size.
set reach [expr { round($::env(H2R_LEAF_REACH) * [$block getDbUnitsPerMicron]) }]
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 1 } {
    dict set leaf_nets [get_full_name $net] $net
  }
}
set leaves_split 0
dict for {name net} $leaf_nets {
  set clusters [dict create]
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    dict lappend clusters "[expr { $x / $reach }],[expr { $y / $reach }]" [list $pin $x $y]
  }
  set extent [expr { [llength $xs] == 0 ? 0 : [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $extent <= $reach || [dict size $clusters] < 2 } {
    continue
  }
  set part 0
  foreach group [dict values $clusters] {
    set cx [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])) }]
    set cy [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])) }]
    set buffer_name h2r_cluster_${leaves_split}_$part
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { lindex $load 0 }] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    [sta::sta_to_db_inst $buffer] setLocation $cx $cy
    incr part
  }
  incr leaves_split
  puts "post_cts_top: leaf $name split into $part clusters"
}
estimate_parasitics -placement

# Tree buffers beside their loads
# The tree builder left the top's leaf buffers near the die's centre, while
# the converter and DAC registers and part of the core's stand in the strips
# beside the spans, up to 0.9 mm away: their clock pins had up to 490 ps of
# slew (run 33). Every tree buffer goes to the centre of what it drives,
# leaves first.
source $::env(H2R_ROOT)/flow/scripts/dac_clock_tap.tcl
set tree_roots {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set driver [h2r_driver [[$inst findITerm A] getNet]]
  if { $driver eq "" || ![string match clkbuf_* [$driver getName]] } {
    lappend tree_roots $inst
  }
}
foreach root $tree_roots {
  h2r_tree_centre $root
}
estimate_parasitics -placement
puts "post_cts_top: the buffers of [llength $tree_roots] trees moved to the centres of their loads"

set root_pins [get_pins {clkbuf_regs_0_clk_core/A clkbuf_0_clk_core_p2c/A}]

# The clock pins, the scan ports that come straight from their pads, and
# the payload ports that the other span drives do not move with the tree.
# With both span gates beside the clock pad, a span-to-span payload path was
# the worst and stopped the chain after one buffer (run 36).
set span_inputs {}
foreach pin [get_pins -of_objects [get_cells {u_span_a u_span_b}] -filter "direction == input"] {
  set name [get_full_name $pin]
  if { ![string match */clk_core $name] && ![string match */scan_* $name] && ![string match */xs_* $name] } {
    lappend span_inputs $pin
  }
}

proc span_input_hold { pins } {
  set worst 1e30
  set ::span_worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
      set ::span_worst_pin [get_full_name $pin]
    }
  }
  return $worst
}

set worst [span_input_hold $span_inputs]
puts "post_cts_top: worst hold into the spans [format %.3f $worst] ns before, at $::span_worst_pin"

# Stop at a small positive margin or when a stage no longer helps; the
# last stage may overshoot by one buffer delay.
set stages 0
# Each buffer goes beside the root net's driver at the clock pad. Placed
# on the long wire to the tree's roots, at its end or where insert_buffer
# puts it, a buffer only took over part of the wire's delay, and the chain
# stopped after one stage (run 36). The DAC dividers' tap then drives a long
# wire to the strips, whose hold the ECO's fast-corner round repairs.
set root_driver [h2r_driver $root_net]
if { $root_driver eq "" } {
  error "post_cts_top: the tree's root net [$root_net getName] has no driving cell"
}
lassign [$root_driver getLocation] root_x root_y
while { $stages < 60 && $worst < 0.05 } {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $root_pins \
    -buffer_name h2r_span_latency_$stages -net_name h2r_span_latency_net_$stages]
  [sta::sta_to_db_inst $buffer] setLocation $root_x $root_y
  incr stages
  read_sdc $::env(H2R_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set next [span_input_hold $span_inputs]
  if { $next <= $worst } {
    break
  }
  set worst $next
}
puts "post_cts_top: $stages buffers between the root and the tree, worst hold into the spans [format %.3f $worst] ns, at $::span_worst_pin"

# DAC clocks, from the chain's tap that balances them with clk_core
h2r_dac_clock_tap $block $root_net

# Ring and converter clocks
# In shift mode the tester drives clk_core, clk_conv and clk_ring as one
# clock, and every register on a scan port path must lie within 1.5 ns of
# its mean arrival. clk_core's tree carries the delay chain above, so the
# ring and converter registers were 2.9 ns early at the slow corner. Each of
# their trees gets a chain of its own, grown until its registers' mean
# arrival reaches clk_core's. In the functional modes their ports and
# crossings are timed from their own mean arrival or without latency.
set core_mean [h2r_mean_arrival clk_core slow]
foreach {clock pad} {clk_ring u_pad_ring.u_pad_clk_ring clk_conv u_pad_ring.u_pad_clk_conv} {
  set net [[[$block findInst $pad] findITerm p2c] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set first [[lindex $loads 0] getInst]
    if { [llength $loads] != 1 || [string match clkbuf_* [$first getName]]
         || ![string match sg13g2_buf_* [[$first getMaster] getName]] } {
      break
    }
    set net [[$first findITerm X] getNet]
  }
  set pins [get_pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  set stages 0
  set mean [h2r_mean_arrival $clock slow]
  while { $stages < 80 && $mean < $core_mean - 0.1 } {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name h2r_${clock}_latency_$stages -net_name h2r_${clock}_latency_net_$stages
    estimate_parasitics -placement
    set mean [h2r_mean_arrival $clock slow]
    incr stages
  }
  puts [format "post_cts_top: %d buffers ahead of the %s tree, its registers at %.3f ns, clk_core's at %.3f ns (slow)" \
    $stages $clock $mean $core_mean]
}

# The port budgets count from the registers' mean arrival, so the
# constraints are read again after each stage.
read_sdc $::env(H2R_SDC)
set_propagated_clock [all_clocks]

source $::env(H2R_FLOW_EXCEPTIONS)
estimate_parasitics -placement

# Setup only: with both corners loaded, hold reads up to 3.5 ns worse than
# at either corner alone, and its repair put 5.6 ns of delay cells on
# u_span_a/reg_ack to u_ring_if.span_b_req, whose hold slack at the fast
# corner was 2.28 ns and whose setup then failed (run 39). Hold is repaired
# in the ECO, one corner a session.
set registers_before [llength [all_registers]]
repair_timing_helper -setup
detailed_placement
check_placement -verbose
set registers_after [llength [all_registers]]
if { $registers_after != $registers_before } {
  error "post_cts_top: repair changed the register count from $registers_before to $registers_after"
}
