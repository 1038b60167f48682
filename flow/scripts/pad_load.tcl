# ============================================================================
# pad_load.tcl : output pads into the board load, slow corner
# ============================================================================

proc fail {reason} {
  puts "pad_load: FAIL, $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {PAD_LOAD_LIBS PAD_LOAD_SPAN_LIB PAD_LOAD_NETLIST PAD_LOAD_SPEF PAD_LOAD_SDC PAD_LOAD_PF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set libs [concat $::env(PAD_LOAD_LIBS) $::env(PAD_LOAD_SPAN_LIB)]
foreach path [concat $libs $::env(PAD_LOAD_NETLIST) $::env(PAD_LOAD_SPEF) $::env(PAD_LOAD_SDC)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
set board_load $::env(PAD_LOAD_PF)
if {![string is double -strict $board_load] || $board_load <= 0} {
  fail "board load '$board_load' is not a capacitance in pF"
}

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(PAD_LOAD_NETLIST)
link_design h2r_top

# Units, ns and pF
if {abs([sta::capacitance_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} {
  fail "units of [lindex $libs 0] are not ns and pF"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The bond pads exist in the layout only, so the SPEF's IO_BOND instances
# and nets are reported as not found and are left out.
read_spef $::env(PAD_LOAD_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $::env(PAD_LOAD_SDC)
set_propagated_clock [all_clocks]

# Load set by the SDC
set ports {}
foreach port [all_outputs] {
  lappend ports [get_full_name $port]
}
set ports [lsort -dictionary $ports]
if {![llength $ports]} {
  fail "h2r_top has no output ports"
}
foreach name $ports {
  set port [get_ports $name]
  set sdc_load($name) [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
}

# Board load
set_load -pin_load $board_load [all_outputs]
set_load -wire_load 0 [all_outputs]
foreach name $ports {
  set applied [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e12}]
  if {abs($applied - $board_load) > 1e-6} {
    fail "$name carries $applied pF, not $board_load pF"
  }
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
proc figure {object property what} {
  if {[catch {get_property $object $property} value] || ![string is double -strict $value] || $value <= 0} {
    fail "no $what at [get_full_name $object]"
  }
  return $value
}

# Slews are read on the pad's pins, in the pad library's 10-90% thresholds:
# at the port the timer restates them in the core library's 20-80%.
set rows {}
foreach name $ports {
  set net [get_nets -quiet $name]
  set net_ports {}
  if {$net ne ""} {
    foreach port [get_ports -quiet -of_objects $net] {
      lappend net_ports [get_full_name $port]
    }
  }
  if {$name ni $net_ports} {
    fail "$name has no net of its own"
  }
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    fail "$name has [llength $drivers] drivers"
  }
  set pad  [lindex $drivers 0]
  set inst [get_cells -of_objects $pad]
  set cell [get_property $inst ref_name]
  if {![string match sg13g2_IOPad* $cell] || [get_property $pad lib_pin_name] ne "pad"} {
    fail "$name is driven by [get_full_name $pad] ($cell), not by a pad"
  }
  if {[get_property $inst liberty_cell] eq ""} {
    fail "$cell of $name has no Liberty view"
  }
  if {[$net wire_capacitance [sta::cmd_scene] max] <= 0} {
    fail "$name has no parasitics"
  }
  set c2p  [get_pins -quiet [get_full_name $inst]/c2p]
  if {$c2p eq "" || [catch {get_timing_edges -from $c2p -to $pad} edge] || [llength $edge] != 1} {
    fail "$name has no arc c2p to pad in $cell"
  }

  # Arc figures, without the 5% derate of sign-off's paths. Sign-off's delay
  # calculator puts the rise transition at 5 pF 0.12 ns above the table value
  # and the fall 0.02 ns below it.
  lappend rows [list $name [get_full_name $inst] $cell $sdc_load($name) \
                  [figure $c2p slew_max_rise "input rise slew"] [figure $c2p slew_max_fall "input fall slew"] \
                  [figure $pad slew_max_rise "rise transition"] [figure $pad slew_max_fall "fall transition"] \
                  [figure $edge delay_max_rise "rise delay"] [figure $edge delay_max_fall "fall delay"]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts ""
puts "pad_load: h2r_top outputs into $board_load pF, slow corner, ns"
set format "%-15s %-34s %-20s %8s  %6s %6s  %10s %6s  %6s %6s"
puts [format $format port instance cell "sdc pF" "slew ^" v "transition" v "delay ^" v]
foreach row $rows {
  lassign $row name inst cell load in_rise in_fall out_rise out_fall delay_rise delay_fall
  puts [format $format $name $inst $cell [format %.3f $load] \
          [format %.3f $in_rise] [format %.3f $in_fall] [format %.3f $out_rise] [format %.3f $out_fall] \
          [format %.3f $delay_rise] [format %.3f $delay_fall]]
}

# Worst
puts ""
foreach {what rise fall} {"input slew" 4 5 transition 6 7 delay 8 9} {
  set worst {0 "" ""}
  foreach row $rows {
    foreach edge {rise fall} index [list $rise $fall] {
      if {[lindex $row $index] > [lindex $worst 0]} {
        set worst [list [lindex $row $index] [lindex $row 0] $edge]
      }
    }
  }
  puts [format "pad_load: worst %-10s %.3f ns, %s %s" $what {*}$worst]
}
puts "pad_load: done, [llength $rows] output pads"
