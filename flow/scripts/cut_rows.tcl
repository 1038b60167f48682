# ============================================================================
# cut_rows.tcl : rows cut around macros with their halo
# ============================================================================

set halo $::env(MACRO_ROW_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Inner strip
# ----------------------------------------------------------------------------
# Rows beside an SRAM in the inner strip hold no cells, but their rails would
# draw a via stack to TopMetal1 at every stripe and take the vertical tracks
# that the nets crossing the SRAM need. They are removed.
if {[info exists ::env(STRIP_ROWS)]} {
  source $::env(STRIP_ROWS)
  set block [ord::get_db_block]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach strip $strip_boxes {
      lassign $strip x0 y0 x1 y1
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  puts "cut_rows: $removed rows removed beside the SRAMs in the inner strip"
}
