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
}
puts "pad_buffers_top: $buffered pad nets buffered"
