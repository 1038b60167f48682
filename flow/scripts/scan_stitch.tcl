# ============================================================================
# scan_stitch.tcl : scan chain in placement order
# ============================================================================

# The chain runs in a serpentine over horizontal bands of the placed flops.
# A synchronizer's second stage follows its first stage directly, so that no
# chain ends on, or branches from, a first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round($::env(SCAN_BAND_UM) * $dbu) }]
lassign $::env(SCAN_CHAIN_PORTS) scan_in scan_out

# Serpentine order
set keyed {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  set along [expr { $row % 2 ? -$x : $x }]
  lappend keyed [list $row $along [$inst getName]]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
  lappend ordered [lindex $item 2]
}

# Synchronizer pairs
set second_of {}
foreach name $ordered {
  if { [regsub {stage1} $name {stage2} partner] && [$block findInst $partner] ne "NULL" } {
    dict set second_of $name $partner
  }
}
set seconds [dict values $second_of]
set chain {}
foreach name $ordered {
  if { $name in $seconds } {
    continue
  }
  lappend chain $name
  if { [dict exists $second_of $name] } {
    lappend chain [dict get $second_of $name]
  }
}

# The last flop drives scan_out, so it must be no first stage and no port
# register, whose output net already carries a port.
for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
  set name [lindex $chain $index]
  set net [[[$block findInst $name] findITerm Q] getNet]
  if { ![dict exists $second_of $name] && [llength [$net getBTerms]] == 0 } {
    break
  }
}
set chain [concat [lreplace $chain $index $index] [list $name]]

# Stitch
set previous [[$block findBTerm $scan_in] getNet]
foreach name $chain {
  set inst [$block findInst $name]
  set data [$inst findITerm SCD]
  $data disconnect
  $data connect $previous
  set previous [[$inst findITerm Q] getNet]
}

# scan_out leaves its tie cell for the last flop
set out_term [$block findBTerm $scan_out]
set old_net [$out_term getNet]
$out_term disconnect
$out_term connect $previous
set loads 0
set drivers {}
foreach iterm [$old_net getITerms] {
  if { [$iterm isInputSignal] } {
    incr loads
  } else {
    lappend drivers [$iterm getInst]
  }
}
if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
  foreach driver $drivers {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $old_net
}

utl::info FLW 901 "Scan chain $scan_in to $scan_out: [llength $chain] flops, last $name"
