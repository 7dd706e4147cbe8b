source $::env(FLOW_DIR)/setup.tcl
flow_load 5_route {func shift} 1
set block [ord::get_db_block]
set_routing_layers -signal [join $route_signal_layers -]

# Cells and nets as they stand, so that a round can tell what its repairs changed
proc final_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return [list $cells $nets]
}

# Counts of slew and capacitance violators over every scene, only
# on cell pins; ports and the pads' own pins keep the board's load and slew.
proc final_limit_violations {} {
  return [llength [final_limit_violators]]
}

proc final_limit_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin] && ![string match u_pad_* $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The scan enable, reset and tie trees are kept from the repairs while they are
# built. A tree driver still over its limit here is given back to the repair,
# with its output net, since the tree's shape no longer matters.
proc final_release_violators {} {
  global block
  foreach pin [lsort -unique [final_limit_violators]] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
      continue
    }
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
        unset_dont_touch [get_nets [$net getName]]
      }
    }
    puts "released from dont_touch for repair: [$inst getName]"
  }
}

# ECO ROUND
# Repairs run on the routed database with the wires extracted at each corner.
# Only cells that a repair added, resized or moved are placed again, and only
# the nets whose pins changed lose their wires and are routed again.
proc final_eco_round {round repairs} {
  global block build_dir route_signal_layers route_fillers route_diode final_eco_margin
  lassign [final_snapshot] cells_before nets_before

  remove_fillers
  global_route -start_incremental
  uplevel #0 $repairs

  # Unchanged cells are locked while the new and resized ones are legalized.
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The macro halos return while the new cells are legalized, since the
  # routing stage took them away for fill.
  set keepouts [flow_macro_keepouts 0]
  detailed_placement
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco round $round: $added cells added, $resized resized, $touched nets to route again"
  global_route -end_incremental

  # Decap and fill go back before detailed routing, as in the routing stage.
  filler_placement $route_fillers
  global_connect
  check_placement -verbose
  flow_with_halos {
    detailed_route -output_drc $build_dir/6_final_drc.rpt \
      -bottom_routing_layer Metal1 -top_routing_layer [lindex $route_signal_layers end]
    set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
    if {$antennas > 0} {
      repair_antennas $route_diode
      check_placement -verbose
      detailed_route -output_drc $build_dir/6_final_drc.rpt \
        -bottom_routing_layer Metal1 -top_routing_layer [lindex $route_signal_layers end]
    }
  }
}

# PARASITICS
flow_read_parasitics 6_final_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report 6_final_routed

# POWER RECOVERY
# Repairs before routing size cells up against estimated wires that come out
# shorter once extracted. Cells on paths with more slack than the recovery
# margin go down in size again. Their nets, routed again, lose some of it,
# which the rounds below repair. The recovery is taken back whole when it
# ends a few picoseconds under its margin, so it runs at falling margins, each
# from where the one before left the design.
final_eco_round recovery {
  foreach margin $final_recover_margins {
    repair_timing -recover_power $final_recover_paths -setup_margin $margin
  }
}
flow_read_parasitics 6_final_eco
flow_report 6_final_recovered

# ECO ROUNDS
for {set round 1} {$round <= $final_eco_rounds} {incr round} {
  set violations [final_limit_violations]
  tee -quiet -variable text {report_worst_slack -max -digits 3}
  set setup [lindex $text end]
  tee -quiet -variable text {report_worst_slack -min -digits 3}
  set hold [lindex $text end]
  puts "eco round $round: $violations limit violations, worst setup slack $setup ns, worst hold slack $hold ns"
  if {$violations == 0 && $setup >= [dict get $final_eco_margin setup] && $hold >= 0} {
    break
  }
  final_release_violators
  final_eco_round $round {
    repair_design -slew_margin [dict get $final_eco_margin slew] -cap_margin [dict get $final_eco_margin cap]
    repair_timing -setup -skip_pin_swap -setup_margin [dict get $final_eco_margin setup]
    repair_timing -hold -hold_margin [dict get $final_eco_margin hold]
  }
  flow_read_parasitics 6_final_eco
  flow_report 6_final_eco_$round
}

# FILL
# Gaps left behind detailed routing take plain fill only; decap there would
# break the Metal1 rules against the routed wires.
filler_placement $final_fillers
global_connect
check_placement -verbose

# CHECKS
flow_check_supplies
flow_check_macros
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
if {$antennas > 0} {
  flow_fail "$antennas antenna violations"
}
flow_save 6_final

# TIMING
flow_read_parasitics 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report 6_final
puts "6_final: [final_limit_violations] slew and capacitance violations on cell pins"
file delete {*}[glob -nocomplain $build_dir/6_final_routed*.spef $build_dir/6_final_eco*.spef]
