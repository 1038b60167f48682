# ============================================================================
# pad_buffers_top.tcl : a buffer after each pad that drives many core pins
# ============================================================================
# Sourced before the resizer at placement (PRE_RESIZE_TCL). repair_design
# leaves the nets that a pad's core-side output (p2c) drives as they are:
# on the early top of run 24 the scan enable reached 412 scan-enable pins
# and two antenna diodes at 8.3 ns slew, against the pad's 1.2 ns limit and
# the flops' 2.5 ns. Each such net gets one sg13g2_buf_16 just inside the
# core beside its pad, so that repair_design then builds the tree from it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {10 * $dbu}]
set buffered 0
set fanout_nets {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm p2c]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  # The clock pads' nets are the clock tree's roots, which the tree builder
  # buffers and post_cts_top.tcl finds by name
  if { [string match clk_* [$net getName]] } {
    continue
  }
  set loads 0
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      incr loads
    }
  }
  if { $loads <= 8 } {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name h2r_pad_buffer_$buffered -net_name h2r_pad_net_$buffered
  puts "pad_buffers_top: [$net getName] ($loads core pins) buffered beside [$inst getName]"
  incr buffered
  # The command appends a number to the names it is given, so the buffer is
  # found as the pad net's only load
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend fanout_nets [[$output getNet] getName]
        }
      }
    }
  }
}

# The nets that the pads' buffers drive are constant in every mode that the
# flow times (scan_en and scan_mode under case analysis), so repair_design
# leaves them alone, and sign-off read 4.8 ns slew at 417 scan-enable pins
# in run 26. Each gets a tree here: its loads are grouped by place into
# groups of at most eight, each behind a buffer at its centre, until the net
# drives at most eight.
proc h2r_fanout_tree { net_name limit } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set level 0
  while { 1 } {
    set placed {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend placed [list $pin \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength $placed]
    if { $count <= $limit } {
      break
    }
    # Columns by x, then rows by y within each column
    set groups [expr {($count + $limit - 1) / $limit}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {($count + $columns - 1) / $columns}]
    set placed [lsort -integer -index 1 $placed]
    set made 0
    for { set c 0 } { $c < $count } { incr c $per_column } {
      set column [lsort -integer -index 2 [lrange $placed $c [expr {$c + $per_column - 1}]]]
      for { set first 0 } { $first < [llength $column] } { incr first $limit } {
        set group [lrange $column $first [expr {$first + $limit - 1}]]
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
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
          -buffer_name ${net_name}_tree_${level}_$made -net_name ${net_name}_tree_${level}_$made
        incr made
      }
    }
    puts "pad_buffers_top: $net_name level $level, $count loads into $made buffers"
    incr level
  }
}

if { [llength $fanout_nets] != $buffered } {
  error "pad_buffers_top: found [llength $fanout_nets] buffered nets for $buffered pads"
}
foreach net_name $fanout_nets {
  h2r_fanout_tree $net_name 8
}
puts "pad_buffers_top: $buffered pad nets buffered"

# The specification's fanout limit (8, clocks aside) for repair_design: the
# kit's Liberty has none, and run 26's top left the scan enable buffer
# driving 417 scan-enable pins at 4.8 ns slew at sign-off
set_max_fanout 8 [current_design]
