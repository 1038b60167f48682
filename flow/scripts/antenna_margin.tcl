# ============================================================================
# antenna_margin.tcl : antenna diodes where the router's ratio leaves too
#                      little margin for the chip's GDS
# ============================================================================
# Run through the flow's 'run' target, with
#   H2R_ECO_IN                database in RESULTS_DIR (the ECO's result)
#   H2R_ECO_OUT               database written in RESULTS_DIR
#   H2R_ANTENNA_MACRO_SHARE   share of the limit above which a macro's input
#                             gets a diode
#   H2R_ANTENNA_CELL_SHARE    the same at a standard cell's input
#   H2R_ANTENNA_BLOCK         (optional) master of a hardened block whose
#                             outputs' standard-cell loads each get a diode
#
# The router judges a pin by the gate area of its LEF. Behind the SRAMs'
# inputs the strict copy of the kit's antenna deck (make own-antenna) finds
# less gate, or more metal inside the macro, than that area gives: on chip
# run 46 it read 1.02 to 1.46 times the router's cumulative ratio at the
# nine SRAM pins that it marked (273.6 where check_antennas read 192.1 on
# Metal4 against 200), so the router's own repair left them. At standard
# cells the copy read 1.006 times the router (200.7 against 199.6). This
# session reads the router's cumulative ratio of every pin, on each metal
# layer that no diffusion of the net has joined yet (the layers on which
# the router requires the plain ratio), and puts an sg13g2_antennanp beside
# each pin whose ratio is above its share of that limit: 0.60 at a macro,
# which covers a copy that reads up to 1.67 times the router, and 0.90 at
# a standard cell.
#
# At the top, the router sees no metal of a net inside a span, so a gate
# that a span output drives gets a diode beside it (span_antennas.tcl).
# The hold buffers that the ECO puts on such nets come after that step:
# run 46's hold527 on span_b_rdata[6] read 240.0 in the copy and 56.7 in
# the router. With H2R_ANTENNA_BLOCK set, each such load without a diode
# within 20 um gets one here.
#
# The diodes' nets lose their wires and are routed again incrementally, as
# in the ECO (eco.tcl), with the router's antenna repair after it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode_master eq "NULL" } {
  error "antenna_margin: no sg13g2_antennanp in the libraries"
}
set macro_share $::env(H2R_ANTENNA_MACRO_SHARE)
set cell_share $::env(H2R_ANTENNA_CELL_SHARE)

# The plain cumulative ratio of the metal layers, from the technology
set plain {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule] } {
    set rule [$layer getDefaultAntennaRule]
    set ratio [$rule getCAR]
    if { $ratio > 0 } {
      lappend plain $ratio
    }
  }
}
if { [llength $plain] == 0 } {
  error "antenna_margin: no metal layer of the technology has a cumulative antenna ratio"
}
set limit [lindex [lsort -real $plain] 0]
puts "antenna_margin: plain cumulative ratio $limit, shares $macro_share at macros and $cell_share at cells"

# The router's ratios of every pin
set report $::env(REPORTS_DIR)/5_5_antenna_ratios.txt
file delete $report
check_antennas -verbose -report_file $report
if { ![file exists $report] } {
  error "antenna_margin: check_antennas wrote no report"
}

# Worst share of the plain limit per pin: "Cumulative area ratio: X"
# followed by "Required ratio: R (Cumulative area)" on a metal layer
proc h2r_antenna_shares { report limit } {
  set worst [dict create]
  set net ""
  set pin ""
  set master ""
  set layer ""
  set ratio ""
  set lines 0
  set judged 0
  set in [open $report r]
  while { [gets $in line] >= 0 } {
    incr lines
    set line [string trim $line]
    if { [regexp {^Net: (.+)$} $line -> net] } {
      set pin ""
    } elseif { [regexp {^Pin: +(\S+) \((\S+)\)$} $line -> pin master] } {
    } elseif { [regexp {^Layer: (\S+)$} $line -> layer] } {
      set ratio ""
    } elseif { [regexp {^Cumulative area ratio: +([-0-9.]+)$} $line -> value] } {
      set ratio $value
    } elseif { [regexp {^Required ratio: +([-0-9.]+) \(Cumulative area\)$} $line -> required] } {
      if { $ratio ne "" && $pin ne "" && [string match *Metal* $layer] && $required > 0 && $required <= $limit } {
        incr judged
        set share [expr { $ratio / $required }]
        set key [list $net $pin $master]
        if { ![dict exists $worst $key] || $share > [lindex [dict get $worst $key] 0] } {
          dict set worst $key [list $share $ratio $layer]
        }
      }
      set ratio ""
    }
  }
  close $in
  if { $judged == 0 } {
    error "antenna_margin: no cumulative ratio read from $lines lines of $report"
  }
  puts "antenna_margin: $judged layer ratios of [dict size $worst] pins read from $report"
  return $worst
}

# Share of each pin against its bound: macro or standard cell
proc h2r_antenna_bound { master_name macro_share cell_share } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "antenna_margin: no master $master_name"
  }
  return [expr { [$master getType] eq "BLOCK" ? $macro_share : $cell_share }]
}

set worst [h2r_antenna_shares $report $limit]

# Pins over their share
set targets {}
dict for {key figures} $worst {
  lassign $key net_name pin_name master_name
  lassign $figures share ratio layer
  set bound [h2r_antenna_bound $master_name $macro_share $cell_share]
  set is_macro [expr { [[[ord::get_db] findMaster $master_name] getType] eq "BLOCK" }]
  if { $share <= $bound } {
    continue
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    error "antenna_margin: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "antenna_margin: no pin $pin_name"
  }
  puts [format "antenna_margin: %-60s %-8s ratio %6.1f, %.2f of %g (%s)" $pin_name $layer $ratio $share $limit \
    [expr { $is_macro ? "macro" : "cell" }]]
  lappend targets $iterm
}
set by_ratio [llength $targets]

# Standard-cell loads of a hardened block's outputs without a diode nearby
set by_block 0
if { [info exists ::env(H2R_ANTENNA_BLOCK)] } {
  set near 20000
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(H2R_ANTENNA_BLOCK) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set diodes {}
      set loads {}
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if { $master eq $diode_master } {
          lappend diodes [[$sink getInst] getLocation]
        } elseif { [$sink isInputSignal] && [$master getType] eq "CORE" } {
          lappend loads $sink
        }
      }
      foreach sink $loads {
        if { [lsearch -exact $targets $sink] >= 0 } {
          continue
        }
        lassign [[$sink getInst] getLocation] x y
        set covered 0
        foreach place $diodes {
          lassign $place dx dy
          if { abs($dx - $x) + abs($dy - $y) <= $near } {
            set covered 1
          }
        }
        if { !$covered } {
          puts "antenna_margin: [[$sink getInst] getName]/[[$sink getMTerm] getName] on [$net getName], an output of [$inst getName], has no diode within 20 um"
          lappend targets $sink
          incr by_block
        }
      }
    }
  }
}
puts "antenna_margin: [llength $targets] diodes to add, $by_ratio by ratio and $by_block at block outputs"

if { [llength $targets] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
  exit
}

# Decaps are spacer cells, so they go with the fillers and come back before
# the route
remove_fillers
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend placed $inst
  }
}
# A second pass on the same database numbers on after the first one's diodes
set count 0
set index 0
set nets {}
foreach iterm $targets {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  while { [$block findInst "antenna_margin_$index"] ne "NULL" } {
    incr index
  }
  set name "antenna_margin_$index"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend nets $net
  incr count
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

if { [info exists ::env(H2R_DECAP_CELLS)] } {
  source $::env(H2R_ROOT)/flow/scripts/decaps.tcl
}

set rerouted 0
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "antenna_margin: $count diodes added, $rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_antenna_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "antenna_margin: $antenna_rounds rounds of the router's antenna repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "antenna_margin: nets are left unrouted"
}

# The same reading after the route: pins still above their share
set after $::env(REPORTS_DIR)/5_5_antenna_ratios_after.txt
file delete $after
check_antennas -verbose -report_file $after
set left 0
dict for {key figures} [h2r_antenna_shares $after $limit] {
  lassign $key net_name pin_name master_name
  lassign $figures share ratio layer
  if { $share > [h2r_antenna_bound $master_name $macro_share $cell_share] } {
    puts [format "antenna_margin: still above its share: %-50s %-8s ratio %6.1f" $pin_name $layer $ratio]
    incr left
  }
}
puts "antenna_margin: $left pins still above their share after the route"
orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
