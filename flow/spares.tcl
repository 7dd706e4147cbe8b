# SPARE GROUP CONTENTS
# Each group repeats the kit list often enough that all groups together hold
# the share of the cell area that later functional changes may need.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set kit_area 0.0
foreach {name count} [concat $spare_gates $spare_flops] {
  set master [$db findMaster $name]
  set kit_area [expr {$kit_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# GROUP PLACES
# Groups start on a grid over the core. One that falls on a macro or its halo
# moves to the nearest free edge of that keep-out, and groups are added where
# some point of the core is still beyond reach.
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
      [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
  }
}

proc free_place {x y} {
  upvar keep_outs keep_outs core_x1 core_x1 core_y1 core_y1 core_x2 core_x2 core_y2 core_y2
  set margin 10.0
  set x [expr {min(max($x, $core_x1 + $margin), $core_x2 - $margin)}]
  set y [expr {min(max($y, $core_y1 + $margin), $core_y2 - $margin)}]
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
      continue
    }
    set best {}
    foreach candidate [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                            [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
      lassign $candidate cx cy
      if {$cx < $core_x1 + $margin || $cx > $core_x2 - $margin || $cy < $core_y1 + $margin || $cy > $core_y2 - $margin} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set places {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $columns}]
    set y [expr {$core_y1 + ($line + 0.5) * ($core_y2 - $core_y1) / $lines}]
    lappend places [free_place $x $y]
  }
}

set step 20.0
while 1 {
  set worst {0.0 0 0}
  for {set x $core_x1} {$x <= $core_x2} {set x [expr {$x + $step}]} {
    for {set y $core_y1} {$y <= $core_y2} {set y [expr {$y + $step}]} {
      set nearest 1e9
      foreach place $places {
        lassign $place px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  lassign $worst reach x y
  if {$reach <= $spare_reach} {
    break
  }
  if {[llength $places] > 4 * $columns * $lines} {
    flow_fail "spare groups cannot cover the core within $spare_reach um"
  }
  lappend places [free_place $x $y]
}

# SPARE CELLS
# The copies of the kit list that the share needs are spread evenly over the
# groups, one or two each. Gate inputs are tied low, at most the fanout limit
# on each tie cell, and gates and ties stay untouched by repairs. Spare flops sit on the core clock
# and stay free, since the tree builder must be able to move them.
set copies [expr {max([llength $places], int(ceil($spare_share * $cell_area / $kit_area)))}]
set clock_net [[[$block findInst $spare_clock_pad] findITerm p2c] getNet]
set tie_master [$db findMaster $spare_tie_master]
set untouched {}
set spare_area 0.0
set group 0
foreach place $places {
  lassign $place x y
  set kinds {}
  set repeats [expr {$copies * ($group + 1) / [llength $places] - $copies * $group / [llength $places]}]
  for {set repeat 0} {$repeat < $repeats} {incr repeat} {
    foreach {name count} [concat $spare_gates $spare_flops] {
      for {set n 0} {$n < $count} {incr n} {
        lappend kinds $name
      }
    }
  }
  set offset 0
  set tie_loads $scan_fanout
  set tie_count 0
  set index 0
  foreach name $kinds {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {$tie_loads == $scan_fanout} {
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$tie_count]
        set low [odb::dbNet_create $block spare_${group}_low_$tie_count]
        [$tie findITerm $spare_tie_pin] connect $low
        $tie setLocation [expr {round(($x - 20) * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        lappend untouched [$tie getName]
        set tie_loads 0
        incr tie_count
      }
      $iterm connect $low
      incr tie_loads
    }
    $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    if {[lsearch -exact $spare_flops $name] < 0} {
      lappend untouched [$inst getName]
    }
    incr index
  }
  incr group
}
set_dont_touch $untouched
puts [format "spare cells: %d groups, %.0f um2, %.2f%% of the cell area, farthest point %.0f um from a group" \
  $group $spare_area [expr {100 * $spare_area / $cell_area}] $reach]
