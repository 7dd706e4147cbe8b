set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set project_dir [file normalize $flow_dir/..]
source $flow_dir/lapwing.cfg.tcl
# The chip's own settings, named by the level that make passes in.
if {![info exists ::env(LEVEL)] || ![file exists $flow_dir/levels/$::env(LEVEL).tcl]} {
  puts "FLOW-ERROR no settings for level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : {(unset)}}] in $flow_dir/levels"
  exit 1
}
source $flow_dir/levels/$::env(LEVEL).tcl
# The constraints read the functional core clock's period from the environment: the level's.
if {![info exists clock_core_period]} {
  puts "FLOW-ERROR level $::env(LEVEL) sets no clock_core_period"
  exit 1
}
set ::env(CORE_PERIOD_NS) $clock_core_period

# Runs must repeat exactly, so the thread count is always given.
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) $design_threads
}
set_thread_count $::env(THREADS)

proc flow_fail {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

proc flow_read_views {} {
  global kit_tech_lef kit_cell_lef kit_io_lef kit_bondpad_lef kit_dir kit_srams
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  read_lef $kit_io_lef
  read_lef $kit_bondpad_lef
  foreach sram $kit_srams {
    read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
  }
}

proc flow_libraries {corner} {
  global kit_liberty kit_sram_suffix kit_srams kit_dir
  set libraries $kit_liberty($corner)
  foreach sram $kit_srams {
    lappend libraries $kit_dir/sg13g2_sram/lib/${sram}_$kit_sram_suffix($corner).lib
  }
  return $libraries
}

proc flow_read_timing {} {
  global kit_corners
  foreach corner $kit_corners {
    foreach library [flow_libraries $corner] {
      read_liberty $library
    }
  }
}

# Each mode gets a scene at each corner. Any warning while reading the
# constraints (an object or list that matches nothing) and any unconstrained
# endpoint stops the flow. A mode read before is read again, as behind the
# clock tree, where the constraints may time ports on the built tree.
set flow_modes {}
proc flow_read_constraints {modes} {
  global design_sdc project_dir kit_dont_use kit_corners flow_modes
  if {[info exists ::env(FLOW_SDC)]} {
    set design_sdc(func) $::env(FLOW_SDC)
  }
  foreach mode $modes {
    set file $design_sdc($mode)
    if {[file pathtype $file] ne "absolute"} {
      set file $project_dir/$file
    }
    if {![file exists $file]} {
      flow_fail "constraints $file missing"
    }
    tee -variable messages [list read_sdc -mode $mode $file]
    # The warning that names no scene for a command comes only from the second reading.
    regsub -all {[^\n]*STA-1556[^\n]*} $messages {} messages
    if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
      flow_fail "constraints $file do not read cleanly"
    }
  }
  foreach mode $modes {
    if {$mode in $flow_modes} {
      continue
    }
    foreach corner $kit_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [flow_libraries $corner]
    }
    lappend flow_modes $mode
  }
  foreach mode $flow_modes {
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    tee -variable messages [list check_setup -unconstrained_endpoints -verbose]
    if {[regexp {There (are|is) (\d+) unconstrained endpoint} $messages -> verb count]} {
      flow_fail "$count unconstrained endpoints in mode $mode"
    }
  }
  set_mode [lindex $flow_modes 0]

  set_dont_use $kit_dont_use
  flow_wire_estimates
}

# Each scene estimates its wires with the fitted values of each layer, scaled
# to its corner as the extraction is.
proc flow_wire_estimates {} {
  global flow_modes kit_corners route_layer_rc route_capacitance_scale
  foreach mode $flow_modes {
    foreach corner $kit_corners {
      set scene ${mode}_$corner
      foreach {layer values} $route_layer_rc {
        lassign $values resistance capacitance
        set_layer_rc -layer $layer -corner $scene -resistance [expr {$resistance * 1e-3}] \
          -capacitance [expr {$capacitance * 1e-3 * $route_capacitance_scale($corner)}]
      }
      set_wire_rc -corner $scene -signal -layer Metal3
      set_wire_rc -corner $scene -clock -layer Metal5
    }
  }
}

# Worst setup and hold slack and their sums over every scene, for the run table
proc flow_report {stage} {
  set figures {}
  foreach {command check} {report_worst_slack max report_tns max report_worst_slack min report_tns min} {
    tee -quiet -variable text [list $command -$check -digits 3]
    lappend figures [lindex $text end]
  }
  lassign $figures setup setup_total hold hold_total
  puts "$stage: worst setup slack $setup ns, setup TNS $setup_total ns, worst hold slack $hold ns, hold TNS $hold_total ns"
  report_design_area
}

# A stage behind the clock tree times propagated clocks.
proc flow_load {stage modes {tree_built 0}} {
  global build_dir
  set ::clock_tree_built $tree_built
  flow_read_timing
  read_db $build_dir/$stage.odb
  flow_read_constraints $modes
}

# The routed wires are extracted at nominal once, and a copy for each corner
# has its capacitance unit scaled to that corner's RC (max at slow, min at
# fast), as sign-off extracts them; the nominal file alone left slow-corner
# slew and setup misses unseen. The corners of the session read their copies.
proc flow_read_parasitics {stage} {
  global build_dir route_extraction_rules route_capacitance_scale kit_corners flow_modes
  extract_parasitics -ext_model_file $route_extraction_rules
  write_spef $build_dir/$stage.spef
  set file [open $build_dir/$stage.spef]
  set text [read $file]
  close $file
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$unit < 0} {
    flow_fail "no capacitance unit of 1 PF in $build_dir/$stage.spef"
  }
  foreach corner [lsort [array names route_capacitance_scale]] {
    set file [open $build_dir/${stage}_$corner.spef w]
    puts -nonewline $file [string range $text 0 [expr {$unit - 1}]]
    puts -nonewline $file "*C_UNIT $route_capacitance_scale($corner) PF"
    puts -nonewline $file [string range $text [expr {$unit + 12}] end]
    close $file
    if {$corner ni $kit_corners} {
      continue
    }
    foreach mode $flow_modes {
      read_spef -corner ${mode}_$corner $build_dir/${stage}_$corner.spef
    }
  }
}

proc flow_save {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Every supply pin must sit on a net, pads, fillers and bond pads included.
proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins unconnected"
  }
}

# Macros stay inside the core, unrotated, on the manufacturing grid and apart.
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      flow_fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        flow_fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep-outs around each macro: a hard halo on the side edges and the edge away
# from the pins, and with channels set, a partial blockage over the channel in
# front of the pins. Returns the blockages made, so that a stage can take them
# away again before fill.
proc flow_macro_keepouts {channels} {
  global macro_halo macro_channel macro_channel_density
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set made {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set h [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set c [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set regions [list [list [expr {$x1 - $h}] $y1 $x1 $y2 0] [list $x2 $y1 [expr {$x2 + $h}] $y2 0]]
    if {[$inst getOrient] eq "R0"} {
      lappend regions [list [expr {$x1 - $h}] $y2 [expr {$x2 + $h}] [expr {$y2 + $h}] 0]
      lappend regions [list $x1 [expr {$y1 - $c}] $x2 $y1 $macro_channel_density]
    } else {
      lappend regions [list [expr {$x1 - $h}] [expr {$y1 - $h}] [expr {$x2 + $h}] $y1 0]
      lappend regions [list $x1 $y2 $x2 [expr {$y2 + $c}] $macro_channel_density]
    }
    foreach region $regions {
      lassign $region bx1 by1 bx2 by2 density
      if {$density > 0 && !$channels} {
        continue
      }
      set bx1 [expr {max($bx1, [$core xMin])}]
      set by1 [expr {max($by1, [$core yMin])}]
      set bx2 [expr {min($bx2, [$core xMax])}]
      set by2 [expr {min($by2, [$core yMax])}]
      if {$bx2 - $bx1 < 10 || $by2 - $by1 < 10} {
        continue
      }
      set blockage [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
      if {$density > 0} {
        $blockage setMaxDensity $density
      }
      lappend made $blockage
    }
  }
  return $made
}

# Cells ({object x y}, database units) in serpentine order: by bands of the
# given height, along x, turning at the end of each band.
proc flow_snake {cells band upward} {
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $along $cell]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc flow_place_new {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A load pin with the centre of its shapes, or of its cell where the pin
# has no placed shape yet
proc flow_sink {iterm} {
  set box [$iterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    set box [[$iterm getInst] getBBox]
  }
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BUFFER TREES
# The loads of a net are cut into groups of at most the fanout in serpentine
# order, each group driven by a new buffer at its centre, level by level
# until the net drives no more than the fanout. Each level takes the next
# master of the list, the last one repeating, and the band grows by the
# square root of the fanout from level to level. Returns the buffers, the
# number of levels and the nets between the buffers.
proc flow_buffer_tree {root_net sinks masters prefix fanout band} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set level 0
  set cells {}
  set nets {}
  while {[llength $sinks] > $fanout} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set ordered [flow_snake $sinks $band 1]
    set drivers {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      set name ${prefix}_${level}_[expr {$start / $fanout}]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      lappend nets $name
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      flow_place_new $buffer $x $y
      [$buffer findITerm A] connect $root_net
      lappend drivers [list [$buffer findITerm A] $x $y]
      lappend cells ${name}_buffer
    }
    set sinks $drivers
    set band [expr {round($band * sqrt($fanout))}]
    incr level
  }
  return [list $cells $level $nets]
}

# Runs a script with the macros' hard halos in place as placement blockages,
# and takes them away again after it. Detailed routing and the antenna repair
# after it place diodes once fill has taken the halos' blockages away; with
# the halos back, no diode lands in a halo, where only fill and decap stand.
proc flow_with_halos {script} {
  set keepouts [flow_macro_keepouts 0]
  set code [catch {uplevel 1 $script} result options]
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
  return -options $options $result
}
