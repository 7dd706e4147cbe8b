source $::env(FLOW_DIR)/setup.tcl
flow_load 3_place func

# SPARE CELLS
source $flow_dir/spares.tcl
global_connect
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built for the
# registers, and hang on it afterwards at a point that is early enough.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach name $cts_macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  lappend macro_pins [list $inst $pins]
}

# CLOCK TREES
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -root_buf $cts_root_buffer
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK TAPS
# Each macro's clock buffer is tried on the tree nets whose arrival, with the
# buffer and its wire at half a nanosecond per millimetre, comes nearest to the
# advance ahead of the mean register leaf, among nets with a load to spare.
# The estimate alone missed by up to 0.25 ns, which the read paths of the
# late banks paid for, so the few best are timed and the closest is kept.
set leaves {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend leaves [get_property $pin arrival_max_rise]
  }
}
set leaf_mean [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
set target [expr {$leaf_mean - $cts_macro_advance}]

# The tree's nets are found from the clock pad down through its buffers.
set clock_root [[[$block findInst $spare_clock_pad] findITerm p2c] getNet]
set taps {}
set pending [list $clock_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set box [$inst getBBox]
    lappend taps [list $output [get_property [get_pins [$inst getName]/X] arrival_max_rise] [$box xCenter] [$box yCenter]]
    lappend pending $output
  }
}

set buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set index 0
foreach entry $macro_pins {
  lassign $entry inst pins
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {[llength [$net getITerms]] > $cts_cluster_size} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) / 1000}]
    set cost [expr {abs($arrival + 0.15 + 0.5 * $distance - $target) + 0.5 * $distance}]
    lappend candidates [list $cost $net]
  }
  if {[llength $candidates] == 0} {
    flow_fail "no clock tap with a load to spare for [$inst getName]"
  }

  # The buffer and its net take different names: a parasitics file names a net's inner
  # nodes NET:NUMBER, which a reader takes for a pin where an instance has that name.
  # The buffer sits just outside the pin edge, where the macro's channel is.
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set offset [expr {[$inst getOrient] eq "R0" ? -10 * $dbu : 10 * $dbu}]
  $buffer setLocation $x [expr {$y + $offset}]
  $buffer setPlacementStatus PLACED

  set clock_pin [get_pins [$inst getName]/[lindex $cts_macro_clock_pins 0]]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$cts_macro_tap_trials - 1}]] {
    set tap_net [lindex $candidate 1]
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set miss [expr {abs([get_property $clock_pin arrival_max_rise] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $tap_net]
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [lindex $best 1]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $macro_pins {
  lassign $entry inst pins
  set arrival [get_property [get_pins [$inst getName]/[lindex $cts_macro_clock_pins 0]] arrival_max_rise]
  puts [format "macro clock %s: %.3f ns, %.3f ns ahead of the register leaves" [$inst getName] $arrival [expr {$leaf_mean - $arrival}]]
}

# TIMING REPAIR
# The constraints are read again on the built tree, with the shift mode, so
# that repairs see both modes at both corners. Hold into the SRAMs is repaired
# with a further margin, as their hold times are large and vary.
flow_read_constraints {func shift}
set macro_clocks {}
foreach entry $macro_pins {
  lassign $entry inst pins
  foreach iterm $pins {
    lappend macro_clocks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $cts_macro_hold_margin}] $macro_clocks
}
set_mode func
estimate_parasitics -placement
flow_report 4_cts_tree
repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# CHECKS
global_connect
flow_check_supplies
estimate_parasitics -placement
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report 4_cts
flow_save 4_cts
