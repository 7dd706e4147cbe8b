source $::env(FLOW_DIR)/setup.tcl
set step $::env(ECO_STEP)

# ECO SETTINGS
# The record interrupt takes the record close itself, the NAND of the symbol decoder's word
# write and word close, in place of the record count comparator.
set eco_status_register {u_core.u_register_file.irq_status[0]$_DFF_PN0_}
set eco_close_registers {u_core.u_symbol_decoder.word_write$_DFF_PN0_ u_core.u_symbol_decoder.word_close$_DFF_PN0_}
set eco_merge_master sg13g2_o21ai_1
set eco_spare_master sg13g2_nand2_2
set eco_close_net eco_record_closed_n
set eco_scan_pins {CLK RESET_B SCD SCE}

proc eco_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  return $inst
}

# A spare is unused while every input sits on a tie net and its output is open.
proc eco_unused_spare {inst} {
  global spare_tie_master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL"} {
        return 0
      }
      set driver [eco_driver $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie_master} {
        return 0
      }
    }
  }
  return 1
}

proc eco_signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

if {$step eq "edit"} {
  flow_load 6_final {func shift} 1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set touched {}

  # MERGE GATE
  # The status bit's D input comes from an OAI whose OR inputs carry the inverted
  # comparator result and whose third input keeps the bit until it is cleared.
  set status [eco_find_inst $eco_status_register]
  set merge_output [eco_driver [[$status findITerm D] getNet]]
  set merge [$merge_output getInst]
  if {[[$merge getMaster] getName] ne $eco_merge_master} {
    flow_fail "[$status getName] is driven by [[$merge getMaster] getName], not $eco_merge_master"
  }
  set merge_pins [list [$merge findITerm A1] [$merge findITerm A2]]
  set old_nets [lmap iterm $merge_pins {$iterm getNet}]

  # CLOSE SIGNALS
  set close_nets {}
  foreach name $eco_close_registers {
    lappend close_nets [[[eco_find_inst $name] findITerm Q] getNet]
  }

  # SPARE GATE
  # The unused spare NAND nearest to the merge gate and the two registers, by the
  # sum of the distances.
  set targets [list [eco_location [lindex $merge_pins 0]]]
  foreach net $close_nets {
    lappend targets [eco_location [eco_driver $net]]
  }
  set spare NULL
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $eco_spare_master
        || ![eco_unused_spare $inst]} {
      continue
    }
    set place [eco_location [$inst findITerm Y]]
    set distance 0
    foreach target $targets {
      incr distance [eco_distance $place $target]
    }
    if {$spare eq "NULL" || $distance < $spare_distance} {
      set spare $inst
      set spare_distance $distance
    }
  }
  if {$spare eq "NULL"} {
    flow_fail "no unused $eco_spare_master spare"
  }
  lassign [eco_location [$spare findITerm Y]] x y
  puts [format "eco: spare %s at (%.2f, %.2f) um, %.1f um of distance to the merge gate and registers" \
    [$spare getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($spare_distance) / $dbu}]]

  # NEW LOGIC
  $spare setDoNotTouch 0
  foreach pin {A B} net $close_nets {
    set iterm [$spare findITerm $pin]
    lappend touched [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
  }
  set close_net [odb::dbNet_create $block $eco_close_net]
  [$spare findITerm Y] connect $close_net
  foreach iterm $merge_pins {
    $iterm disconnect
    $iterm connect $close_net
  }
  lappend touched $eco_close_net

  # DEAD LOGIC
  # A cell is dead when nothing live reads its outputs. The scan input of the next
  # register in a chain does not count, so a dead register stays in its chain with
  # its clock, reset and scan pins as they are.
  set dead {}
  set pending {}
  foreach net $old_nets {
    lappend pending [[eco_driver $net] getInst]
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [lsort -unique $pending] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $dead $name] || [string match spare_* $name] || ![string match CORE* [$master getType]]
          || [$master getName] eq $spare_tie_master} {
        continue
      }
      set live 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"
              && ![dict exists $dead [[$load getInst] getName]]} {
            set live 1
          }
        }
      }
      if {$live} {
        continue
      }
      dict set dead $name $inst
      set changed 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $eco_scan_pins} {
          set driver [eco_driver [$iterm getNet]]
          if {$driver ne "NULL"} {
            lappend pending [$driver getInst]
          }
        }
      }
    }
  }
  puts "eco: [dict size $dead] dead cells: [lsort [dict keys $dead]]"

  # NETS LEFT WITHOUT LOADS
  foreach net $old_nets {
    if {[eco_signal_loads $net] == 0} {
      lappend touched [$net getName]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      puts "eco: net [$net getName] removed"
      odb::dbNet_destroy $net
    }
  }

  # TIES
  # Inputs of dead cells that a live cell drives go to the nearest tie-low net
  # with room under the fanout limit.
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_tie_master} {
      set net [[$inst findITerm $spare_tie_pin] getNet]
      if {$net ne "NULL"} {
        dict set ties [$net getName] [list $net [eco_location [$inst findITerm $spare_tie_pin]]]
      }
    }
  }
  set tied 0
  dict for {name inst} $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in $eco_scan_pins} {
        continue
      }
      set driver [eco_driver $net]
      if {$driver ne "NULL" && [dict exists $dead [[$driver getInst] getName]]} {
        continue
      }
      set place [eco_location $iterm]
      set best NULL
      dict for {tie_name tie} $ties {
        lassign $tie tie_net tie_place
        if {[eco_signal_loads $tie_net] >= $scan_fanout} {
          continue
        }
        set distance [eco_distance $place $tie_place]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $tie_net
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        flow_fail "no tie-low net with room for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend touched [$net getName] [$best getName]
      $iterm disconnect
      $iterm connect $best
      puts [format "eco: %s/%s from %s to %s, %.1f um away" $name [[$iterm getMTerm] getName] [$net getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
      incr tied
    }
  }
  puts "eco: $tied dead inputs tied low"

  # TOUCHED NETS
  # Their wires go, and the routing session lays them again.
  set touched [lsort -unique $touched]
  set handle [open $build_dir/7_eco_edit.nets w]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $handle $name
  }
  close $handle
  puts "eco: [llength $touched] nets touched"
  flow_save 7_eco_edit
  exit
}

# FINAL DATABASE
# The patched netlist with the touched nets' new wires, read from the spliced DEF.
set ::clock_tree_built 1
flow_read_timing
flow_read_views
read_def $build_dir/7_eco_spliced.def
flow_read_constraints {func shift}
set block [ord::get_db_block]
set_routing_layers -signal [join $route_signal_layers -]

# CHECKS
check_placement -verbose
flow_check_supplies
flow_check_macros
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
if {$antennas > 0} {
  flow_fail "$antennas antenna violations"
}
flow_save 7_eco

# TIMING
flow_read_parasitics 7_eco
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report 7_eco
report_checks -path_delay max -through [get_nets $eco_close_net] -format full_clock_expanded
report_checks -path_delay min -through [get_nets $eco_close_net] -format full_clock_expanded
