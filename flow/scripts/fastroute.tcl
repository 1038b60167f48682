# ============================================================================
# fastroute.tcl : routing layers and capacity for placement
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# The span's inner strip beside the SRAMs carries every wire between
# channels and holds no cells, so it keeps only a small reserve
if { [info exists ::env(STRIP_ROWS)] && [file exists $::env(STRIP_ROWS)] } {
  source $::env(STRIP_ROWS)
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach box $strip_boxes {
    set region [lmap value $box { expr { double($value) / $dbu } }]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.1
    }
  }
}
