source $::env(FLOW_DIR)/setup.tcl

# The router moves neighbouring wires and clock trunks when it routes a changed
# net in the full database. Every net that the ECO leaves alone is therefore
# held as fixed special wiring in this session, read from the DEF, and only the
# touched nets are routed. Their wires are spliced into the patched database.
flow_read_views
read_def $build_dir/7_eco_edit.def
set block [ord::get_db_block]

set handle [open $build_dir/7_eco_edit.nets]
set touched [split [string trim [read $handle]] \n]
close $handle
if {[llength $touched] == 0} {
  flow_fail "no touched nets in $build_dir/7_eco_edit.nets"
}

# HELD WIRING
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $touched} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [llength $touched] to route"

# ROUTING
set_routing_layers -signal [join $route_signal_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/7_eco_route.guide
detailed_route -output_drc $build_dir/7_eco_route_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer [lindex $route_signal_layers end]

# The held wiring is dropped again before the DEF is written, since only the
# touched nets are taken from it.
set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    puts "eco route: $name has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  flow_fail "$unrouted touched nets unrouted"
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
flow_save 7_eco_route
