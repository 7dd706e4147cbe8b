# SCAN FLOPS
# Each flop becomes its scan twin under the same name, so that register names
# stay. Until the chains are stitched by location, each scan data pin takes
# its own flop's output, so that no endpoint is left open.
set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin $scan_flops
set scan_enable_net [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
if {$scan_enable_net eq "NULL"} {
  flow_fail "$scan_enable_pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    if {[regexp {^sg13g2_df} $master_name]} {
      flow_fail "flop [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  incr swapped
}
puts "scan flops: $swapped"
