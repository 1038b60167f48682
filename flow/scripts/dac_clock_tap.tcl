# ============================================================================
# dac_clock_tap.tcl : DAC clocks taken from the top's delay chain
# ============================================================================
# Sourced by post_cts_top.tcl once the delay chain between the tree's root
# and the top's tree is in; h2r_dac_clock_tap does the work.
#
# Each DAC clock is its divider register's output, through the test clock
# multiplexer. With the divider clocked from a leaf of clk_core's tree, the
# DAC registers were clocked 2.1 to 2.5 ns after clk_core's (run 30, typical
# corner), so every path from clk_core and every scan port missed hold into
# them, and the two-corner flow session read those paths with the slow
# corner's latency up to the divider. The divider and the multiplexer's test
# input are therefore taken from the delay chain, at the first tap that
# clocks the dividers no more than 1.2 ns before clk_core's mean arrival
# (sign-off's port skew of 1.5 ns in shift, less 0.3 ns for the route),
# with delay buffers ahead of the feeds where no tap is late enough.
#
# The DAC registers are placed beside their pads, while the tree builder left
# their tree buffers near the middle of the die, 0.9 mm away: the leaf nets
# then crossed the die and gave the DAC clock pins 530 to 870 ps of slew.
# Every buffer of a DAC register tree is moved to the centre of the
# registers that it clocks, the multiplexer and the divider go beside the
# tree's root, the divider's clock comes from the tap through two buffers,
# and the branch to the DAC clock pad gets a buffer of its own.

# The registers' mean clock arrival, measured as the sign-off's port budgets
# measure it
source /opt/signoff/sdc.tcl

proc h2r_mean_arrival { clock corner } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means $corner] } {
    error "dac_clock_tap: no arrival of $clock at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $means $corner]]
}

proc h2r_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The chain's nets in order from the root: the root net, then each delay
# buffer's output
proc h2r_chain_taps { root_net } {
  set taps [list $root_net]
  set net $root_net
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match h2r_span_latency_* [$inst getName]] } {
        set next [[$inst findITerm X] getNet]
      }
    }
    if { $next eq "" } {
      return $taps
    }
    lappend taps $next
    set net $next
  }
}

# Multiplexer beside its registers' tree, divider beside it, pad branch
# buffered; returns the divider's clock pin and the multiplexer's test input
proc h2r_dac_place { block dac } {
  set mux [$block findInst u_dac_$dac.u_clock_mux.u_mux]
  set divider [get_cells -quiet u_dac_$dac.divider_q*]
  if { $mux eq "NULL" || [llength $divider] != 1 } {
    error "dac_clock_tap: no clock multiplexer or divider in u_dac_$dac"
  }
  set divider [$block findInst [get_full_name $divider]]

  # The multiplexer's loads: the root of the registers' tree, and the
  # branch to the pad
  set regs_root ""
  set pad_loads {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match *regs* [$load getName]] } {
      if { $regs_root ne "" } {
        error "dac_clock_tap: two register tree roots on u_dac_$dac's clock"
      }
      set regs_root $load
    } else {
      lappend pad_loads "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  if { $regs_root eq "" || [llength $pad_loads] == 0 } {
    error "dac_clock_tap: u_dac_$dac's clock has no register tree root or no pad branch"
  }

  # Buffers that the repair before the tree put between the divider and
  # the multiplexer come out, since the two now stand side by side
  set between {}
  set net [[$mux findITerm A0] getNet]
  set driver [h2r_driver $net]
  while { $driver ne "" && $driver ne $divider
          && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    lappend between [$driver getName]
    set driver [h2r_driver [[$driver findITerm A] getNet]]
  }
  if { $driver ne $divider } {
    error "dac_clock_tap: u_dac_$dac's multiplexer is not driven by its divider"
  }
  if { [llength $between] > 0 } {
    puts "dac_clock_tap: u_dac_$dac: [llength $between] buffers between divider and multiplexer removed"
    remove_buffers {*}$between
  }
  # Each edit below leaves the parasitics stale (EST-0104 in the next one)
  estimate_parasitics -placement

  # The DAC's reset synchronizer joins its registers; placed with the other
  # synchronizers, it kept one leaf of the DAC tree 1 mm long
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match u_dac_$dac.*_DFF_* $name] && ![string match u_dac_$dac.divider* $name] } {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  foreach inst [$block getInsts] {
    if { [string match u_clk_rst.u_dac_${dac}_reset.* [$inst getName]] } {
      $inst setLocation $x $y
      set y [expr { $y + 3780 }]
    }
  }
  estimate_parasitics -placement

  # Tree buffers to the centre of their registers, leaves first
  set centre [h2r_tree_centre $regs_root]
  lassign $centre x y
  $mux setLocation [expr { $x + 4000 }] $y
  $divider setLocation [expr { $x + 8000 }] $y
  replace_cell [get_cells u_dac_$dac.u_clock_mux.u_mux] sg13g2_mux2_2
  estimate_parasitics -placement
  set pad_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pad_loads] \
    -buffer_name h2r_dac_${dac}_pad_clock -net_name h2r_dac_${dac}_pad_clock_net]
  [sta::sta_to_db_inst $pad_buffer] setLocation [expr { $x + 4000 }] [expr { $y + 3780 }]
  estimate_parasitics -placement

  # Divider and test clock fed from the tap through two buffers, the second
  # beside the divider and the first halfway to the delay chain
  set test_clock [$mux findITerm A1]
  $test_clock disconnect
  $test_clock connect [[$divider findITerm CLK] getNet]
  estimate_parasitics -placement
  set near [insert_buffer -buffer_cell sg13g2_buf_16 \
    -load_pins [get_pins [list [$divider getName]/CLK [$mux getName]/A1]] \
    -buffer_name h2r_dac_${dac}_clock_near -net_name h2r_dac_${dac}_clock_near_net]
  set near [sta::sta_to_db_inst $near]
  $near setLocation [expr { $x + 12000 }] $y
  estimate_parasitics -placement
  set far [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$near getName]/A] \
    -buffer_name h2r_dac_${dac}_clock_far -net_name h2r_dac_${dac}_clock_far_net]
  set far [sta::sta_to_db_inst $far]
  lassign [h2r_driver_location [[$near findITerm A] getNet]] chain_x chain_y
  $far setLocation [expr { ($x + $chain_x) / 2 }] [expr { ($y + $chain_y) / 2 }]
  estimate_parasitics -placement
  return [list [$far findITerm A]]
}

# The centre of the registers below a tree buffer; each buffer of the tree
# is moved to the centre of its own registers on the way
proc h2r_tree_centre { buffer } {
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match clkload* [$load getName]] } {
      lappend dummies $load
      continue
    }
    if { [string match clkbuf_* [$load getName]] } {
      lassign [h2r_tree_centre $load] x y
    } else {
      # The pin, not the cell's origin: a span's clock pin is 0.9 mm from it
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    error "dac_clock_tap: tree buffer [$buffer getName] drives nothing"
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  $buffer setLocation $x $y
  foreach dummy $dummies {
    $dummy setLocation $x [expr { $y + 3780 }]
  }
  return [list $x $y]
}

proc h2r_driver_location { net } {
  set driver [h2r_driver $net]
  if { $driver eq "" } {
    error "dac_clock_tap: net [$net getName] has no driver"
  }
  return [$driver getLocation]
}

proc h2r_dac_connect { pins net } {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# The earliest slow-corner arrival at the DAC dividers' clock pins
proc h2r_divider_arrival {} {
  sta::worst_slack_cmd max
  set earliest 1e30
  foreach dac {a b} {
    foreach cell [get_cells u_dac_$dac.divider_q*] {
      set pin [get_pins [get_full_name $cell]/CLK]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if { ![dict exists $found clk_core slow] } {
        error "dac_clock_tap: no clk_core arrival at [get_full_name $pin] at the slow corner"
      }
      set earliest [expr { min($earliest, [sta::time_sta_ui [dict get $found clk_core slow]]) }]
    }
  }
  return $earliest
}

proc h2r_dac_clock_tap { block root_net } {
  set taps [h2r_chain_taps $root_net]
  puts "dac_clock_tap: [llength $taps] taps on the delay chain"
  set pins {}
  foreach dac {a b} {
    lappend pins {*}[h2r_dac_place $block $dac]
  }
  set pin_names [lmap iterm $pins { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]

  read_sdc $::env(H2R_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set core_mean [h2r_mean_arrival clk_core slow]
  # The dividers are clk_core registers on scan port paths, which sign-off
  # holds within 1.5 ns of clk_core's mean arrival in shift; 0.3 ns of it is
  # kept for the route. The DAC registers then come about 0.8 ns after
  # clk_core's, since the divider, the multiplexer and the DAC tree take
  # some 2.3 ns at the slow corner, and the hold repair covers the paths
  # into them. Run 39 took the earliest tap whose DAC registers were at most
  # 0.3 ns late: none was, tap 0 was taken, the dividers came 1.851 ns
  # before the mean and the clock pad drove both strips' wires.
  set floor [expr { $core_mean - 1.5 + 0.3 }]
  set chosen -1
  for { set k 0 } { $k < [llength $taps] } { incr k } {
    h2r_dac_connect $pins [lindex $taps $k]
    estimate_parasitics -placement
    set divider [h2r_divider_arrival]
    set dac_mean [expr { max([h2r_mean_arrival clk_dac_a slow], [h2r_mean_arrival clk_dac_b slow]) }]
    puts [format "dac_clock_tap: tap %d: dividers at %.3f ns, DAC registers at %.3f ns, clk_core's at %.3f ns (slow)" \
      $k $divider $dac_mean $core_mean]
    if { $divider >= $floor } {
      set chosen $k
      break
    }
  }
  if { $chosen < 0 } {
    set chosen [expr { [llength $taps] - 1 }]
  }
  h2r_dac_connect $pins [lindex $taps $chosen]
  estimate_parasitics -placement
  puts "dac_clock_tap: DAC dividers and test clocks on tap $chosen ([[lindex $taps $chosen] getName])"

  # Delay buffers beside the tap's driver, ahead of both DAC feeds, while
  # the dividers are still early; on tap 0, the clock pad's own net, one
  # buffer at least, so that the pad drives one input and not both wires.
  # The last one drives both feeds' wires across the die: as an
  # sg13g2_buf_8 it drove 792 fF in run 53, its far end took 1.55 ns, and
  # DAC A's frame register missed the port skew in shift by 0.047 ns.
  lassign [h2r_driver_location [lindex $taps $chosen]] tap_x tap_y
  set divider [h2r_divider_arrival]
  set added 0
  while { $added < 16 && ($divider < $floor || ($chosen == 0 && $added == 0)) } {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin_names] \
      -buffer_name h2r_dac_delay_$added -net_name h2r_dac_delay_net_$added]
    [sta::sta_to_db_inst $buffer] setLocation $tap_x $tap_y
    estimate_parasitics -placement
    set divider [h2r_divider_arrival]
    incr added
  }
  set dac_mean [expr { max([h2r_mean_arrival clk_dac_a slow], [h2r_mean_arrival clk_dac_b slow]) }]
  puts [format "dac_clock_tap: %d delay buffers ahead of the DAC feeds: dividers at %.3f ns (floor %.3f), DAC registers at %.3f ns, clk_core's at %.3f ns (slow)" \
    $added $divider $floor $dac_mean $core_mean]
  if { $divider < $floor } {
    error "dac_clock_tap: the DAC dividers stay [format %.3f [expr { $floor - $divider }]] ns before their floor"
  }
}
