# ============================================================================
# post_global_place.tcl : cells into their channels, then scan stitching
# ============================================================================

# Global placement splits units that talk across an SRAM, such as an echo
# lane between its tap SRAM and echo_ctrl. Every cell outside its channel is
# moved into it, its height mapped from the channel it was in, and detailed
# placement legalizes it. Fence regions were not used: global placement
# diverged with them beside the SRAMs (GPL-0305).
source $::env(H2R_CHANNELS)
set block [ord::get_db_block]
set channels [lsort [array names ::channel_box]]

# Moves every cell outside its channel into it and returns the count
proc h2r_into_channels { block channels } {
  set moved 0
  foreach channel $channels {
    lassign $::channel_box($channel) x0 y0 x1 y1
    foreach name $::channel_cells($channel) {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $y >= $y0 && $y <= $y1 } {
        continue
      }
      # A cell in another channel's height is mapped into its own. A cell in
      # no channel's height (beside u_rcbuf, or in a halo band) stays where it
      # is when its own channel is the nearest: clamped to the channel's edge,
      # such cells made a row of 161% density over u_rcbuf in run 24 and
      # 3,412 overflow at global route.
      set ynew ""
      set nearest ""
      set distance 1e30
      foreach other $channels {
        lassign $::channel_box($other) ox0 oy0 ox1 oy1
        if { $y >= $oy0 && $y <= $oy1 } {
          set ynew [expr { $y0 + round(double($y - $oy0) / ($oy1 - $oy0) * ($y1 - $y0)) }]
        }
        set gap [expr { $y < $oy0 ? $oy0 - $y : $y - $oy1 }]
        if { $gap < $distance } {
          set distance $gap
          set nearest $other
        }
      }
      if { $ynew eq "" } {
        if { $nearest eq $channel } {
          continue
        }
        set ynew [expr { $y < $y0 ? $y0 : $y1 }]
      }
      set xnew [expr { min(max($x, $x0), $x1) }]
      $inst setLocation $xnew $ynew
      incr moved
    }
  }
  return $moved
}

# A moved cell keeps its x, so the moved cells pile up where global placement
# had put them in another channel's height: in run 54, lane 1's multiplier
# area of the lane channel (x = 300 to 450 um) stood at 74 to 80% after the
# move against a target of 59%, and at 96 to 99% after repair, while the
# channel's right end (x > 900 um) stayed empty; its routes then took
# detours of up to 800 um. Global placement is therefore run again from the
# moved cells, with a low initial density penalty so that cells spread
# before they move far, and the cells that it took out are moved back. On
# run 54's placement two such rounds left the lane channel at 46 to 67% in
# every 50 um column with cells, and 153 cells to move back in the second.
set moved [h2r_into_channels $block $channels]
puts "post_global_place: $moved cells moved into their channels"
foreach round {1 2} {
  global_placement -skip_initial_place -density $::env(PLACE_DENSITY) \
    -pad_left 0 -pad_right 0 -init_density_penalty 0.01 -overflow 0.1
  set moved [h2r_into_channels $block $channels]
  puts "post_global_place: spreading round $round, $moved cells moved back into their channels"
}

# Tie cells were added after synthesis, so they have no channel of their
# own: each goes to the cell that it holds.
set ties 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach sink [$net getITerms] {
      if { [$sink getInst] ne $inst } {
        $inst setLocation {*}[[$sink getInst] getLocation]
        incr ties
        break
      }
    }
  }
}
puts "post_global_place: $ties tie cells moved to their loads"

source $::env(H2R_ROOT)/flow/scripts/scan_stitch.tcl
