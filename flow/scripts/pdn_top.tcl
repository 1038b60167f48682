# ============================================================================
# pdn_top.tcl : h2r_top power grid on TopMetal1 and TopMetal2
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The ring is fed only by the core supply pads. TopMetal2 runs across the
# spans, whose TopMetal1 stripes are their supply pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {5.0} -spacings {2.0} \
  -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0    -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0  -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Spans
# ----------------------------------------------------------------------------
define_pdn_grid -name span -macro -cells {h2r_span} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid span -layers {TopMetal1 TopMetal2}
