# ============================================================================
# span_antennas.tcl : antenna diodes at the span's pins in the top
# ============================================================================

# The span's abstract carries no antenna areas, so the checker cannot see a
# long top-level wire into a gate inside the span, nor one from the span
# into a top-level gate. A diode goes beside each span input and beside
# each gate that a span output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "h2r_span" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set targets {}
    if { [$iterm isInputSignal] } {
      lappend targets $iterm
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if { [$sink isInputSignal] && [$master getType] eq "CORE" } {
          lappend targets $sink
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if { !$found } {
        lassign [[$target getInst] getLocation] x y
      }
      set diode [odb::dbInst_create $block $diode_master "span_antenna_$count"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr count
    }
  }
}
puts "span_antennas: $count diodes"

global_connect
detailed_placement
check_placement -verbose
