# ============================================================================
# flat_timing.tcl : h2r_top and both spans timed flat, one session
# ============================================================================

# ----------------------------------------------------------------------------
# Netlists and libraries
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The span netlist is read once and linked under both instances
read_verilog $::env(FLAT_SPAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design h2r_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach span $::env(FLAT_SPANS) {
  read_spef -path $span $::env(FLAT_SPAN_SPEF)
}

# A driver whose output has no net or no load needs no parasitics, such as
# the dummy loads that the clock tree builder leaves unconnected.
set annotation_file [file join $::env(FLAT_OUT) annotation_$::env(FLAT_SESSION).rpt]
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set lines [split [read $handle] "\n"]
close $handle

set dangling 0
foreach line $lines {
  # Drivers are indented by one space, the loads of a partly annotated
  # driver by two
  if {![string match " *" $line] || [string match "  *" $line] || [string trim $line] == ""} {
    continue
  }
  set name [string trim $line]
  set pin  [get_pins -quiet $name]
  if {$pin != ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set connected 0
  if {$net != "" && $net != "NULL"} {
    set connected [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$connected < 2} {
    incr dangling
  } else {
    puts "FLAT-UNANNOTATED $name"
  }
}
puts "FLAT-FIGURE dangling_drivers $dangling"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $::env(FLAT_SDC)

set_propagated_clock [all_clocks]

# Sign-off's on-chip variation, set again after the mode's own constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
foreach {check delay} {setup max hold min} {
  puts [format "FLAT-FIGURE %s_wns %.4f" $check [sta::worst_slack -$delay]]
  puts [format "FLAT-FIGURE %s_tns %.4f" $check [sta::total_negative_slack -$delay]]
  puts [format "FLAT-FIGURE %s_violators %d" $check [sta::endpoint_violation_count $delay]]
}

# ----------------------------------------------------------------------------
# Paths across the span boundaries
# ----------------------------------------------------------------------------
set paths    $::env(FLAT_PATHS)
set boundary [get_pins -of_objects [get_cells $::env(FLAT_SPANS)]]

proc block_of {pin_name} {
  foreach span $::env(FLAT_SPANS) {
    if {[string first "$span/" $pin_name] == 0} {
      return $span
    }
  }
  return top
}

# A path's pins run from its endpoint back to the clock source. The data
# part starts at the launching register's clock pin, or at an input port.
proc path_row {path_end} {
  set pins  [lreverse [[$path_end path] pins]]
  set first 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set first [lsearch -exact $pins $pin]
    }
  }
  set blocks {}
  foreach pin [lrange $pins $first end] {
    set block [block_of [get_full_name $pin]]
    if {[lindex $blocks end] != $block} {
      lappend blocks $block
    }
  }
  return [list [$path_end slack] [get_full_name [lindex $pins $first]] \
            [get_full_name [lindex $pins end]] [join $blocks ">"]]
}

foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay \
              -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path_end $ends {
    lappend rows [path_row $path_end]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$paths - 1}]]
  foreach row $rows {
    lassign $row slack start end blocks
    puts [format "FLAT-PATH %s %.4f %s %s %s" $check [sta::time_sta_ui $slack] $blocks $start $end]
  }
}

# Worst endpoints anywhere, for each check
foreach {check delay} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 \
                      -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    lassign [path_row $path_end] slack start end blocks
    puts [format "FLAT-MISS %s %.4f %s %s %s" $check [sta::time_sta_ui $slack] $blocks $start $end]
  }
}

# Worst crossing path in full, for each check
report_checks -through $boundary -path_delay max -fields {slew cap fanout} -digits 3
report_checks -through $boundary -path_delay min -fields {slew cap fanout} -digits 3

puts "FLAT-DONE"
