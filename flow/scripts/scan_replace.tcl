# ============================================================================
# scan_replace.tcl : swap flops for scan flops and wire scan enable
# ============================================================================

# This runs before the power grid, because scan_replace crashes on this
# platform once the grid is built.
set_dft_config -clock_mixing clock_mix
scan_replace

# Scan enable
set block [ord::get_db_block]
if { [info exists ::env(SCAN_ENABLE_NET)] } {
  set enable_net [$block findNet $::env(SCAN_ENABLE_NET)]
} else {
  set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_sdf* [$master getName]] } {
    continue
  }
  [$inst findITerm SCE] connect $enable_net
  incr scan_flops
}
utl::info FLW 900 "Scan flops after replacement: $scan_flops"
