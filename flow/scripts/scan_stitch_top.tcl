# ============================================================================
# scan_stitch_top.tcl : top chains through each half and its span
# ============================================================================

# Each span's chain takes the top's scan flops on its side of the die's
# center line, between the scan input that the RTL wires to the span's
# scan_in and the span itself. Within a chain the flops go by clock domain,
# clk_core last so that the chain enters its span in that domain, and a
# lockup latch sits at every change of domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round($::env(SCAN_BAND_UM) * $dbu) }]
set die [$block getDieArea]
set center [expr { ([$die xMin] + [$die xMax]) / 2 }]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]

# Clock root and polarity of a clock pin, through buffers, inverters and gates
proc clock_root { iterm } {
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      # A pad, a divider register or the DAC clock multiplexer starts a domain
      return [list [$inst getName] $inverted]
    }
  }
  return [list [$net getName] $inverted]
}

# Scan flops by side, with their domain and place
set flops {west {} east {}}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root inverted
  set core [expr { [string match *clk_core* $root] ? 1 : 0 }]
  lassign [$inst getLocation] x y
  set side [expr { $x < $center ? "west" : "east" }]
  set row [expr { $y / $band }]
  set along [expr { $row % 2 ? -$x : $x }]
  dict lappend flops $side [list $core $root $inverted $row $along [$inst getName]]
}

set lockups 0
foreach span $::env(SCAN_TOP_SPANS) {
  set span_inst [$block findInst $span]
  set span_in [$span_inst findITerm scan_in]
  set scan_in [$span_in getNet]
  lassign [$span_inst getLocation] x y
  set side [expr { $x < $center ? "west" : "east" }]

  # Domains, then serpentine order; a synchronizer's second stage follows
  # its first stage
  set ordered [dict get $flops $side]
  foreach {index kind} {4 -integer 3 -integer 2 -integer 1 -ascii 0 -integer} {
    set ordered [lsort $kind -index $index $ordered]
  }
  set names [lmap item $ordered {lindex $item 5}]
  set domain_of {}
  foreach item $ordered {
    dict set domain_of [lindex $item 5] [lindex $item 1]
  }
  set second_of {}
  foreach name $names {
    if { [regsub {stage1} $name {stage2} partner] && [dict exists $domain_of $partner] } {
      dict set second_of $name $partner
    }
  }
  set seconds [dict values $second_of]
  set chain_flops {}
  foreach name $names {
    if { $name in $seconds } {
      continue
    }
    lappend chain_flops $name
    if { [dict exists $second_of $name] } {
      lappend chain_flops [dict get $second_of $name]
    }
  }
  if { ![llength $chain_flops] } {
    continue
  }

# Stitch, with a lockup latch on the launching clock at each change of domain
  set previous_net $scan_in
  set previous_domain ""
  set previous_inst ""
  foreach name $chain_flops {
    set inst [$block findInst $name]
    set domain [dict get $domain_of $name]
    if { $previous_inst ne "" && $domain ne $previous_domain } {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$lockups]
      set out_net [odb::dbNet_create $block scan_lockup_q_$lockups]
      lassign [$previous_inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $out_net
      set previous_net $out_net
      incr lockups
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_inst $inst
  }
  $span_in disconnect
  $span_in connect $previous_net
  utl::info FLW 902 "Scan chain on the $side: [llength $chain_flops] top flops into $span"
}
utl::info FLW 903 "Scan lockup latches: $lockups"
