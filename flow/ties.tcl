# TIE CELLS
# Synthesis gives each constant one tie cell for the whole chip (about 4,900
# loads on the high one: reset pins of flops without a reset and the SRAM
# masks). Each is replaced by tie cells near their loads, at most the fanout
# limit on each, so that repair adds no buffer chains behind them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ties {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

set tie_cells {}
foreach tie $ties {
  set master [$tie getMaster]
  set output NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [flow_sink $iterm]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    flow_fail "tie net [$net getName] reaches a port"
  }
  set pin [[$output getMTerm] getName]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net

  set band [expr {round(sqrt($tie_fanout * double([$core dx]) * [$core dy] / max(1, [llength $sinks])))}]
  set ordered [flow_snake $sinks $band 1]
  for {set start 0} {$start < [llength $ordered]} {incr start $tie_fanout} {
    set group [lrange $ordered $start [expr {$start + $tie_fanout - 1}]]
    set name [$master getName]_[llength $tie_cells]
    set cell [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm $pin] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    flow_place_new $cell [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend tie_cells $name
  }
}
set_dont_touch $tie_cells
puts "tie cells: [llength $ties] replaced by [llength $tie_cells]"
