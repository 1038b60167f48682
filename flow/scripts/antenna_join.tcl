# ============================================================================
# antenna_join.tcl : each gate that metal outside the level's own view
#                    reaches has a diode joined to it at that metal's layer
#                    or below
# ============================================================================
# Run through the flow's 'run' target, with
#   H2R_ECO_IN          database in RESULTS_DIR
#   H2R_ECO_OUT         database written in RESULTS_DIR
#   H2R_JOIN_STEM       (optional) stem of the reports, 5_6_antenna_join by
#                       default
#   H2R_ANTENNA_BLOCK   at the top: master of the hardened block
#   H2R_JOIN_PORTS      in the block: 1 to judge the loads of its input
#                       ports and its macros' inputs
#   H2R_ANTENNA_MACRO_SHARE  with H2R_JOIN_PORTS: share of the plain ratio
#                       above which a macro's input needs a joined diode
#   H2R_JOIN_CHECK_ONLY (optional) 1: read and judge only, write nothing,
#                       and fail if a gate is left without a joined diode
#
# The block's abstract carries no metal of its own, so the router counts a
# gate on a block output with the top's wiring alone. In the chip's GDS the
# strict copy of the kit's antenna deck (make own-antenna) adds the block's
# own wiring behind its pin, and counts a diffusion only on the layers that
# join it to the gate. On top run 48 the diode span_antenna_208 stood 7.5 um
# from the hold buffer hold525 on span_b_rdata[6], but its route joined the
# buffer's Metal3 trunk only through Metal4: the copy read a Metal3 ratio of
# 240.0 against 200 there, where the router read 56.7.
#
# Inside the block the same holds the other way round for a gate on one of
# its input ports: the block's router cannot see the top's wiring in front
# of the pin. On chip run 56 the copy read 209.2 on Metal3 at span B's
# hold7480, on the input port reg_wdata[6]. With H2R_JOIN_PORTS, each
# standard-cell load of an input port is judged at the port pin's lowest
# layer, as a load of a block output is at the top.
#
# A macro input is judged on every metal layer on which the router's
# cumulative ratio is above H2R_ANTENNA_MACRO_SHARE of the plain ratio:
# behind the SRAMs' pins the copy reads up to 1.46 times the router (see
# antenna_margin.tcl), and the diode that the antenna margin stage puts in
# the nearest row does not always end up joined. On run 56 the diode of
# u_eq's A_BIST_ADDR[4] stood 42 um below the pin and joined it only
# through Metal4; the router read 161.1 on Metal3 and the copy 234.4.
#
# The router's verbose report (check_antennas) says for each gate and layer
# which cumulative ratio it requires: the plain one while no diffusion of
# the net is joined to the gate through that layer and the ones below it,
# and a far larger one once a diffusion is. This stage reads that, for each
# gate it judges, on the layer it judges it at: a gate with the plain ratio
# there has no diffusion joined below that metal. Each such gate gets an
# sg13g2_antennanp in the next row, under its pin (for a macro, the rows
# nearest its pin), the net is routed again, and the reading is repeated,
# up to three rounds. A gate still without a joined diode after that stops
# the stage.
#
# Where that row has no free site near the pin, the diode takes one in the
# row above or in the load's own row, and then one further along the three
# rows. Where none of the three rows has one,
# the cells beside a slot are pushed aside by up to a diode width, clock
# tree cells excepted. Left to the legaliser, the diode can land several
# rows off in a full channel, where the router joins it to the load only
# above the block pin's layer.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode_master eq "NULL" } {
  error "antenna_join: no sg13g2_antennanp in the libraries"
}
set ::h2r_join_ports [expr { [info exists ::env(H2R_JOIN_PORTS)] && $::env(H2R_JOIN_PORTS) eq "1" }]
if { !$::h2r_join_ports && ![info exists ::env(H2R_ANTENNA_BLOCK)] } {
  error "antenna_join: neither H2R_ANTENNA_BLOCK nor H2R_JOIN_PORTS is set"
}
if { $::h2r_join_ports && ![info exists ::env(H2R_ANTENNA_MACRO_SHARE)] } {
  error "antenna_join: H2R_JOIN_PORTS needs H2R_ANTENNA_MACRO_SHARE"
}
set ::h2r_join_stem [expr { [info exists ::env(H2R_JOIN_STEM)] ? $::env(H2R_JOIN_STEM) : "5_6_antenna_join" }]
set check_only [expr { [info exists ::env(H2R_JOIN_CHECK_ONLY)] && $::env(H2R_JOIN_CHECK_ONLY) eq "1" }]

# The plain cumulative ratio of the metal layers, from the technology
set plain {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule] } {
    set ratio [[$layer getDefaultAntennaRule] getCAR]
    if { $ratio > 0 } {
      lappend plain $ratio
    }
  }
}
if { [llength $plain] == 0 } {
  error "antenna_join: no metal layer of the technology has a cumulative antenna ratio"
}
set ::h2r_join_limit [lindex [lsort -real -decreasing $plain] 0]

# Required cumulative ratio of every pin on every layer of the report:
# dict pin -> dict layer -> required ratio; pins keyed without backslashes.
# The cumulative ratios themselves go to ::h2r_join_ratio, keyed the same.
proc h2r_join_read { report } {
  set required [dict create]
  set ::h2r_join_ratio [dict create]
  set ratio ""
  set pin ""
  set layer ""
  set lines 0
  set read 0
  set in [open $report r]
  while { [gets $in line] >= 0 } {
    incr lines
    set line [string trim $line]
    if { [regexp {^Net: (.+)$} $line] } {
      set pin ""
    } elseif { [regexp {^Pin: +(\S+) \((\S+)\)$} $line -> name master] } {
      set pin [string map {\\ {}} $name]
      if { ![dict exists $required $pin] } {
        dict set required $pin [dict create]
      }
    } elseif { [regexp {^Layer: (\S+)$} $line -> layer] } {
      set ratio ""
    } elseif { [regexp {^Cumulative area ratio: +([-0-9.]+)$} $line -> value] } {
      set ratio $value
    } elseif { [regexp {^Required ratio: +([-0-9.]+) \(Cumulative area\)$} $line -> value] } {
      if { $pin ne "" && [string match Metal* $layer] } {
        dict set required $pin $layer $value
        if { $ratio ne "" } {
          dict set ::h2r_join_ratio $pin $layer $ratio
        }
        incr read
      }
      set ratio ""
    }
  }
  close $in
  if { $read == 0 } {
    error "antenna_join: no required cumulative ratio read from $lines lines of $report"
  }
  return $required
}

# Lowest routing layer of a block pin
proc h2r_join_pin_layer { mterm } {
  set best ""
  set level 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
        if { $best eq "" || [$layer getRoutingLevel] < $level } {
          set best [$layer getName]
          set level [$layer getRoutingLevel]
        }
      }
    }
  }
  if { $best eq "" } {
    error "antenna_join: block pin [$mterm getName] has no routing layer"
  }
  return $best
}

# Lowest routing layer of one of the block's own ports
proc h2r_join_port_layer { bterm } {
  set best ""
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
        if { $best eq "" || [$layer getRoutingLevel] < $level } {
          set best [$layer getName]
          set level [$layer getRoutingLevel]
        }
      }
    }
  }
  if { $best eq "" } {
    error "antenna_join: port [$bterm getName] has no routing layer"
  }
  return $best
}

# Metal layers in routing order
proc h2r_join_metal_order { } {
  set order {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      lappend order [$layer getName]
    }
  }
  return $order
}

# Cells of every row, by the row's lower edge: dict y -> list of {xmin xmax inst}
proc h2r_join_row_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { $type eq "CORE" || $type eq "CORE_ANTENNACELL" } {
      set box [$inst getBBox]
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $cells
}

# Clock tree cells and fixed cells stay where they are. A flop may be
# pushed, and its clock net is then routed again with the others.
proc h2r_join_movable { inst } {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] } {
      return 0
    }
  }
  return 1
}

# Cheapest slot for a diode in a row within reach of x, with the cells that
# make way for it: {cost x moves}, moves a list of {inst new_x}; {} if none
proc h2r_join_slot { row cells x width reach } {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_min [$box xMin]
  set row_max [$box xMax]
  set sorted [lsort -integer -index 0 $cells]
  set first [expr { max($row_min, $row_min + (($x - $reach - $row_min) / $site) * $site) }]
  set last [expr { min($x + $reach, $row_max - $width) }]
  set best {}
  for { set slot $first } { $slot <= $last } { incr slot $site } {
    set moves {}
    set cost 0
    set fits 1

    # Left of the slot
    set edge $slot
    foreach cell [lreverse $sorted] {
      lassign $cell xmin xmax inst
      if { $xmin >= $slot } {
        continue
      }
      if { $xmax <= $edge } {
        break
      }
      set to [expr { $edge - ($xmax - $xmin) }]
      if { $to < $row_min || $xmin - $to > $width || ![h2r_join_movable $inst] } {
        set fits 0
        break
      }
      lappend moves [list $inst $to]
      incr cost [expr { $xmin - $to }]
      set edge $to
    }

    # Right of the slot
    set edge [expr { $slot + $width }]
    foreach cell $sorted {
      lassign $cell xmin xmax inst
      if { !$fits || $xmin >= $edge } {
        break
      }
      if { $xmin < $slot } {
        continue
      }
      set to $edge
      if { $to + ($xmax - $xmin) > $row_max || $to - $xmin > $width || ![h2r_join_movable $inst] } {
        set fits 0
        break
      }
      lappend moves [list $inst $to]
      incr cost [expr { $to - $xmin }]
      set edge [expr { $to + $xmax - $xmin }]
    }

    set distance [expr { abs($slot - $x) }]
    if { $fits && ($best eq "" || $cost < [lindex $best 0]
                   || ($cost == [lindex $best 0] && $distance < [lindex $best 3])) } {
      set best [list $cost $slot $moves $distance]
    }
  }
  return [lrange $best 0 2]
}

# Judge one standard-cell load at a layer: appended to the caller's
# unjoined list when the router requires the plain ratio there
proc h2r_join_judge_load { required sink layer report unjoined_var } {
  upvar $unjoined_var unjoined
  set pin [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  if { ![dict exists $required $pin] } {
    error "antenna_join: $pin on [[$sink getNet] getName] is not in $report"
  }
  # A gate whose wiring does not reach the layer is not joined to the
  # outside metal through it
  if { ![dict exists $required $pin $layer] } {
    return
  }
  set ratio [dict get $required $pin $layer]
  if { $ratio <= $::h2r_join_limit } {
    lappend unjoined [list $sink $pin $layer $ratio]
  }
}

# Gates without a diffusion joined at the layer they are judged at; list of
# {iterm pin layer required}. At the top: the standard-cell loads of the
# block's outputs, at the block pin's layer. In a block (H2R_JOIN_PORTS):
# the standard-cell loads of its input ports, at the port's layer, and its
# macros' inputs, at the lowest metal layer whose ratio is above the share.
proc h2r_join_unjoined { report_name } {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set report $::env(REPORTS_DIR)/$report_name
  file delete $report
  check_antennas -verbose -report_file $report
  if { ![file exists $report] } {
    error "antenna_join: check_antennas wrote no report"
  }
  set required [h2r_join_read $report]
  set unjoined {}
  set loads 0
  set macro_pins 0
  if { !$::h2r_join_ports } {
    set what "loads of $::env(H2R_ANTENNA_BLOCK) outputs"
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne $::env(H2R_ANTENNA_BLOCK) } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        set layer [h2r_join_pin_layer [$iterm getMTerm]]
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if { $master eq $diode_master || ![$sink isInputSignal] || [$master getType] ne "CORE" } {
            continue
          }
          incr loads
          h2r_join_judge_load $required $sink $layer $report unjoined
        }
      }
    }
    if { $loads == 0 } {
      error "antenna_join: no standard-cell load of a $::env(H2R_ANTENNA_BLOCK) output found"
    }
  } else {
    set what "loads of input ports and macro inputs"
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set layer [h2r_join_port_layer $bterm]
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if { $master eq $diode_master || ![$sink isInputSignal] || [$master getType] ne "CORE" } {
          continue
        }
        incr loads
        h2r_join_judge_load $required $sink $layer $report unjoined
      }
    }
    if { $loads == 0 } {
      error "antenna_join: no standard-cell load of an input port found"
    }
    set share $::env(H2R_ANTENNA_MACRO_SHARE)
    set order [h2r_join_metal_order]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] ne "BLOCK" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        incr macro_pins
        set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if { ![dict exists $required $pin] } {
          error "antenna_join: $pin on [$net getName] is not in $report"
        }
        foreach layer $order {
          if { ![dict exists $required $pin $layer] || ![dict exists $::h2r_join_ratio $pin $layer] } {
            continue
          }
          set plain [dict get $required $pin $layer]
          set ratio [dict get $::h2r_join_ratio $pin $layer]
          if { $plain > 0 && $plain <= $::h2r_join_limit && $ratio > $share * $plain } {
            lappend unjoined [list $iterm $pin $layer $plain]
            puts [format "antenna_join: %-50s %s ratio %.1f, above %.2f of %g" $pin $layer $ratio $share $plain]
            break
          }
        }
      }
    }
    if { $macro_pins == 0 } {
      error "antenna_join: no macro input found"
    }
  }
  puts "antenna_join: $loads standard-cell $what read ($macro_pins macro inputs), [llength $unjoined] without a diode joined at their layer"
  foreach item $unjoined {
    lassign $item sink pin layer ratio
    puts [format "antenna_join: %-40s on %-30s %s requires %.2f: no diffusion joined" \
      $pin [[$sink getNet] getName] $layer $ratio]
  }
  return $unjoined
}

set unjoined [h2r_join_unjoined ${::h2r_join_stem}_0.txt]
if { $check_only } {
  if { [llength $unjoined] > 0 } {
    error "antenna_join: FAIL, [llength $unjoined] loads without a joined diode"
  }
  puts "antenna_join: PASS"
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${::h2r_join_stem}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Slots are looked for within ten sites of the pin, then within thirty.
# In a full channel no slot lay within ten sites of a hold buffer (top run
# 56, hold380 on span_a_rdata[23]), and the legaliser put each of its three
# diodes 35 to 50 um away.
set join_reach [expr { 10 * [[[lindex [$block getRows] 0] getSite] getWidth] }]
set join_reach_wide [expr { 3 * $join_reach }]
set round 0
set added 0
set shifted [dict create]
while { [llength $unjoined] > 0 && $round < 3 } {
  incr round
  remove_fillers
  global_route -start_incremental

  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend placed $inst
    }
  }
  set index 0
  set nets {}
  foreach item $unjoined {
    lassign $item sink pin layer ratio
    set net [$sink getNet]
    lassign [$sink getAvgXY] found x y
    if { !$found } {
      lassign [[$sink getInst] getLocation] x y
    }
    while { [$block findInst "antenna_join_$index"] ne "NULL" } {
      incr index
    }
    # The diode goes into the row next to the load, under its pin, so that
    # a Metal2 wire along the pin's track can join the two. Beside the load
    # in its own row, the router joined a diode through a Metal3 jog, which
    # leaves the load unprotected at Metal2, so that row comes last. A load
    # still unjoined starts one row further along in the next round.
    set load_y [lindex [[$sink getInst] getLocation] 1]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [$diode_master getWidth]
    set x [expr { $x - $width / 2 }]
    set core [$block getCoreArea]
    set pin_y $y
    set y [expr { $load_y - $row_height >= [$core yMin] ? $load_y - $row_height : $load_y + $row_height }]
    set cells [h2r_join_row_cells $block]
    set row_order [list [expr { $load_y - $row_height }] [expr { $load_y + $row_height }] $load_y]
    # A macro's pin stands on its edge, beyond its halo: the three rows
    # nearest the pin, nearest first
    if { [[[$sink getInst] getMaster] getType] eq "BLOCK" } {
      set near {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        if { [$box xMin] <= $x && [$box xMax] >= $x + $width } {
          lappend near [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }] [$box yMin]]
        }
      }
      set near [lsort -integer -index 0 [lsort -unique -integer -index 1 $near]]
      if { [llength $near] == 0 } {
        error "antenna_join: no row under x [expr { $x / 1000.0 }] um for $pin"
      }
      set row_order {}
      foreach item [lrange $near 0 2] {
        lappend row_order [lindex $item 1]
      }
      set y [lindex $row_order 0]
    }
    set turn [expr { ($round - 1) % 3 }]
    set row_order [concat [lrange $row_order $turn end] [lrange $row_order 0 [expr { $turn - 1 }]]]
    set slots {}
    foreach reach [list $join_reach $join_reach_wide] {
      foreach row_y $row_order {
        foreach row [$block getRows] {
          set box [$row getBBox]
          if { [$box yMin] == $row_y && [$box xMin] <= $x && [$box xMax] >= $x + $width } {
            set row_cells [expr { [dict exists $cells $row_y] ? [dict get $cells $row_y] : {} }]
            set found [h2r_join_slot $row $row_cells $x $width $reach]
            if { $found ne "" } {
              lappend slots [list $row_y {*}$found]
            }
            break
          }
        }
      }
      if { [llength $slots] > 0 } {
        break
      }
    }
    set slot {}
    foreach candidate $slots {
      if { [lindex $candidate 1] == 0 } {
        set slot $candidate
        break
      }
    }
    if { $slot eq "" && [llength $slots] > 0 } {
      set slot [lindex $slots 0]
    }

    # Cells pushed aside
    if { $slot ne "" } {
      lassign $slot y cost x moves
      foreach move $moves {
        lassign $move inst to
        $inst setLocation $to [lindex [$inst getLocation] 1]
        foreach iterm [$inst getITerms] {
          set moved_net [$iterm getNet]
          if { $moved_net ne "NULL" && [$moved_net getSigType] ni {POWER GROUND} } {
            lappend nets $moved_net
          }
        }
        dict set shifted [$inst getName] 1
      }
      puts [format "antenna_join: round %d: slot at (%.2f, %.2f) um for %s, %d cells pushed aside" \
        $round [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $pin [llength $moves]]
    } else {
      puts [format "antenna_join: round %d: no slot within %.2f um of %s, left to the legaliser" \
        $round [expr { $join_reach_wide / 1000.0 }] $pin]
    }

    set diode [odb::dbInst_create $block $diode_master "antenna_join_$index"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend nets $net
    incr added
  }
  # Only the diodes move in legalisation
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach item $unjoined {
    lassign $item sink pin
    lassign [$sink getAvgXY] found x y
    foreach diode_iterm [[$sink getNet] getITerms] {
      set inst [$diode_iterm getInst]
      if { [string match antenna_join_* [$inst getName]] } {
        lassign [$inst getLocation] dx dy
        puts [format "antenna_join: round %d: %s at (%.2f, %.2f) um for %s at (%.2f, %.2f) um" $round \
          [$inst getName] [expr { $dx / 1000.0 }] [expr { $dy / 1000.0 }] $pin [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
      }
    }
  }

  if { [info exists ::env(H2R_DECAP_CELLS)] } {
    source $::env(H2R_ROOT)/flow/scripts/decaps.tcl
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args

  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  puts "antenna_join: round $round: $antenna_rounds rounds of the router's antenna repair"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if { ![design_is_routed] } {
    error "antenna_join: nets are left unrouted"
  }
  set unjoined [h2r_join_unjoined ${::h2r_join_stem}_$round.txt]
}
if { [llength $unjoined] > 0 } {
  error "antenna_join: [llength $unjoined] gates still without a joined diode after $round rounds"
}
puts "antenna_join: $added diodes added and [dict size $shifted] cells pushed aside in $round rounds; every gate judged has a diode joined at its layer"
orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
