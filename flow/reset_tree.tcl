# RESET NETS
# A net that drives the reset pins of more than a few hundred flops is a
# domain reset behind its synchronizer and scan bypass. Left to repair, such a
# net became a chain of some 30 buffers, so each gets a tree by place here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reset_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $reset_tree_pin} {
      incr resets
    }
  }
  if {$resets <= $reset_tree_min_loads} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend reset_nets $net
}

# RESET TREES
# Leaf groups are about square for the density of the net's loads, and the
# tree ends in one buffer, so that the synchronizer's bypass mux drives a
# single short wire. The tree's cells and the nets between them are kept
# from repair, which else buffers the longer nets of the upper levels again
# and adds levels; the buffer sizes grow with the levels for those wires.
set index 0
foreach net $reset_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [flow_sink $iterm]
    }
  }
  set band [expr {round(sqrt($reset_tree_fanout * double([$core dx]) * [$core dy] / [llength $sinks]))}]
  lassign [flow_buffer_tree $net $sinks $reset_tree_buffers reset_tree_$index $reset_tree_fanout $band] tree_cells levels tree_nets
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_tree_buffers end]] reset_tree_${index}_root]
  set root_net [odb::dbNet_create $block reset_tree_${index}_root_net]
  [$root findITerm X] connect $root_net
  set sum_x 0
  set sum_y 0
  set tops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tops [flow_sink $iterm]
    }
  }
  foreach top $tops {
    lassign $top iterm x y
    $iterm disconnect
    $iterm connect $root_net
    incr sum_x $x
    incr sum_y $y
  }
  flow_place_new $root [expr {$sum_x / [llength $tops]}] [expr {$sum_y / [llength $tops]}]
  [$root findITerm A] connect $net
  lappend tree_cells [$root getName]
  lappend tree_nets [$root_net getName]
  incr levels
  set_dont_touch $tree_cells
  set_dont_touch [get_nets $tree_nets]
  puts [format "reset tree %s: %d loads, %d buffers in %d levels" [$net getName] [llength $sinks] [llength $tree_cells] $levels]
  incr index
}
