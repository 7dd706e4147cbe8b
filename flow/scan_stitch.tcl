# SCAN CELLS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set box [$inst getBBox]
    lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $cells]
if {$total < $scan_chains} {
  flow_fail "only $total scan cells"
}

# CHAIN ORDER
# The core is cut into one strip per chain, west to east, with equal counts.
# Each chain runs north through the west half of its strip and back south
# through the east half, in bands of a few rows, so that it starts and ends
# near the scan pads on the south edge.
set band [expr {round(4 * $kit_row_height * $dbu)}]
proc sync_first_stage {inst} {
  set names [$inst getName]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL"} {
    lappend names [$q_net getName]
  }
  return [regexp $::scan_sync_first_stage $names]
}

set by_x [lsort -integer -index 1 $cells]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat [flow_snake [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
    [flow_snake [lrange $strip $middle end] $band 0]]

  # A synchronizer's first stage must not drive the scan output, so the
  # nearest other flop takes the end of the chain.
  set keep [llength $order]
  while {$keep > 0 && [sync_first_stage [lindex $order $keep-1 0]]} {
    incr keep -1
  }
  if {$keep == 0} {
    flow_fail "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $keep-1 $keep-1] [list [lindex $order $keep-1]]]
  lappend chains $order
}

# STITCHING
set test_mode_net [[[$block findInst $scan_test_mode_pad] findITerm p2c] getNet]
set gate_master [$db findMaster $scan_gate_master]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  lappend lengths [llength $order]

  set in_pad [$block findInst [format $scan_in_pad $chain]]
  set out_pad [$block findInst [format $scan_out_pad $chain]]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    flow_fail "scan pads of chain $chain missing"
  }
  set in_net [[$in_pad findITerm p2c] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_${chain}_core]
    [$in_pad findITerm p2c] connect $in_net
  }

  # Scan input, gated by test mode
  lassign [lindex $order 0] first_inst x y
  set gate [odb::dbInst_create $block $gate_master scan_in_gate_$chain]
  set data_net [odb::dbNet_create $block scan_in_${chain}_gated]
  [$gate findITerm A] connect $in_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $data_net
  flow_place_new $gate $x $y

  foreach cell $order {
    set inst [lindex $cell 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $data_net
    set data_net [[$inst findITerm Q] getNet]
  }

  # Scan output, gated by test mode; the constant that drove the pad goes.
  set pad_pin [$out_pad findITerm c2p]
  set old_net [$pad_pin getNet]
  if {$old_net ne "NULL"} {
    $pad_pin disconnect
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
      odb::dbNet_destroy $old_net
      foreach driver $drivers {
        if {[string match *tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  lassign [lindex $order end] last_inst x y
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set out_net [odb::dbNet_create $block scan_out_${chain}_core]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $out_net
  $pad_pin connect $out_net
  flow_place_new $gate $x $y
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: $lengths"
if {$longest - $shortest > $scan_balance * $longest} {
  flow_fail "scan chains differ by more than [expr {100 * $scan_balance}]%"
}

# SCAN ENABLE TREE
# Scan enable switches only in test, at the shift clock, so the leaves take
# the smallest buffer and each level above a larger one.
set enable_net [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [flow_sink $iterm]
  }
}
lassign [flow_buffer_tree $enable_net $sinks $scan_buffer_masters scan_enable $scan_fanout $band] tree_cells levels tree_nets
set_dont_touch $tree_cells
set_dont_touch [get_nets $tree_nets]
puts "scan enable tree: [llength $tree_cells] buffers in $levels levels"
