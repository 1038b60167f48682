# ============================================================================
# decaps.tcl : decap cells in the free rows before detailed routing
# ============================================================================
# Placed before the router, which then keeps its Metal1 clear of them.
# Placed after it, they break M1.b beside some neighbours. Under filler cells
# no front-end fill may go, so the top's free rows held the chip's GatPoly
# and Activ density below GFil.g and AFil.g2 (run 35). Fill cells close the
# gaps that no decap fits, and every fourth decap is taken out again, so
# that antenna diodes and ECO cells still find sites (DPL-0036 in run 36).
filler_placement $::env(H2R_DECAP_CELLS)

set decap_block [ord::get_db_block]
set decap_count 0
set decap_removed 0
foreach inst [$decap_block getInsts] {
  if { ![string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    continue
  }
  incr decap_count
  if { $decap_count % 4 == 0 } {
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
puts "decaps: [expr { $decap_count - $decap_removed }] decap cells in the free rows, $decap_removed left out for diodes and ECO cells"

global_connect
check_placement -verbose
