source $::env(FLOW_DIR)/setup.tcl

# DESIGN
flow_read_views
flow_read_timing
read_verilog $build_dir/$design_netlist
link_design $design_top
flow_read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}]
}

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# MACROS BY ROLE
set sample_rings {}
set fft_banks {}
set packet_buffer {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $macro_sample_ring $name -> index]} {
    lappend sample_rings [list $index $inst]
  } elseif {[regexp $macro_fft_bank $name -> index]} {
    lappend fft_banks [list $index $inst]
  } elseif {[regexp $macro_packet_buffer $name]} {
    set packet_buffer $inst
  } else {
    flow_fail "macro $name has no place in the floorplan"
  }
}
if {[llength $sample_rings] != 4 || [llength $fft_banks] != 4 || $packet_buffer eq ""} {
  flow_fail "expected four sample rings, four FFT banks and a packet buffer"
}
set sample_rings [lsort -integer -index 0 $sample_rings]
set fft_banks [lsort -integer -index 0 $fft_banks]
set ring_master [[lindex $sample_rings 0 1] getMaster]
set ring_width [microns [$ring_master getWidth]]
set ring_height [microns [$ring_master getHeight]]
set bank_master [[lindex $fft_banks 0 1] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set packet_master [$packet_buffer getMaster]

# CORE AND DIE
if {$floorplan_core_side ne ""} {
  set core_side $floorplan_core_side
} else {
  set core_side [expr {sqrt(($cell_area + $macro_area) / $floorplan_utilization)}]
}

# A row of two sample rings with their halos sets the least core width. A
# netlist that is not yet complete gets that width and a lower utilization.
set ring_row [expr {2 * $ring_width + $macro_row_gap + 2 * $macro_halo}]
if {$core_side < $ring_row} {
  puts [format "core widened from %.1f to %.1f um to hold the sample ring rows" $core_side $ring_row]
  set core_side $ring_row
}
set core_width [snap_up $core_side $floorplan_track_pitch_x]
set core_height [snap_up $core_side $kit_row_height]

set pad_master [$db findMaster sg13g2_IOPadIn]
set corner_master [$db findMaster $pad_corner_master]
set bond_master [$db findMaster $pad_bond_master]
set pad_width [microns [$pad_master getWidth]]
set pad_height [microns [$pad_master getHeight]]
set corner_size [microns [$corner_master getWidth]]
set bond_size [microns [$bond_master getHeight]]
set ring_offset [expr {$floorplan_seal_ring_space + $bond_size}]

set core_span [expr {max($core_width, $core_height)}]
set die_side [snap_up [expr {$core_span + 2 * ($floorplan_core_to_pads + $pad_height + $ring_offset)}] 2.0]
set core_x [snap [expr {($die_side - $core_width) / 2}] $floorplan_track_pitch_x]
set core_y [snap [expr {($die_side - $core_height) / 2}] $kit_row_height]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $kit_site
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_side \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Metal1 to Metal5 share the cells' grid of 0.48 by 0.42; the LEF pitches are off it.
foreach layer $floorplan_track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $floorplan_track_pitch_x -y_offset 0 -y_pitch $floorplan_track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY NETS
# Pad pins join their supply nets before the ring abuts, so that abutment
# and the bond pads keep those nets and give them terminals on the pads.
add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VSS!|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD RING
make_io_sites -horizontal_site $pad_io_site -vertical_site $pad_io_site \
  -corner_site $pad_corner_site -offset $ring_offset

set row_start [expr {$ring_offset + $corner_size}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach side {north south east west} {
  set row IO_[string toupper $side]
  set count [llength $pad_order($side)]
  set pitch [expr {$row_length / $count}]
  # Some supply pads break the kit's rules where they abut another pad, so
  # every pad keeps at least one filler from its neighbours.
  if {$pitch - $pad_width < 2.0} {
    flow_fail "the $side side has no room for fillers between its pads"
  }
  set index 0
  foreach name $pad_order($side) {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      flow_fail "pad u_pad_$name missing"
    }
    set location [snap [expr {$row_start + $pitch * $index + ($pitch - $pad_width) / 2}] 1.0]
    place_pad -row $row -location $location u_pad_$name
    incr index
  }
}

foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && ![$inst isPlaced]} {
    flow_fail "pad [$inst getName] has no place in the pad order"
  }
}

place_corners $pad_corner_master
foreach side {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$side {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $pad_bond_master -offset [list [expr {($pad_width - [microns [$bond_master getWidth]]) / 2}] [expr {-$bond_size}]] u_pad_*
# Signal ports keep only their pins on the pads' own pin edge; a second pin
# on the bond pad, joined to it by no metal of its layer, reads as an open.
place_io_terminals */pad
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pad [[lindex [[$bterm getNet] getITerms] 0] getInst]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad [$iterm getInst]
    }
  }
  set box [$pad getBBox]
  foreach bpin [$bterm getBPins] {
    set pin_box [lindex [$bpin getBoxes] 0]
    if {[$pin_box yMin] < [$box yMin] || [$pin_box yMax] > [$box yMax] || [$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]} {
      odb::dbBPin_destroy $bpin
    }
  }
}
remove_io_rows

# A bond pad only abuts its pad's pin, which extraction takes for an open, so
# a strip of Metal5 across the seam joins the two. It stays within the
# signal layers, since the router takes higher wire for a net to route anew.
set bridge_layer [[ord::get_db_tech] findLayer Metal5]
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $pad_bond_master} {
    continue
  }
  set net [[lindex [$bond getITerms] 0] getNet]
  set pad [$block findInst [string range [$bond getName] [string length IO_BOND_] end]]
  if {$net eq "NULL" || $pad eq "NULL"} {
    flow_fail "bond pad [$bond getName] has no pad or net"
  }
  set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set a [$bond getBBox]
  set b [$pad getBBox]
  set x1 [expr {max([$a xMin], [$b xMin] - $grow)}]
  set y1 [expr {max([$a yMin], [$b yMin] - $grow)}]
  set x2 [expr {min([$a xMax], [$b xMax] + $grow)}]
  set y2 [expr {min([$a yMax], [$b yMax] + $grow)}]
  if {$x2 - $x1 > $y2 - $y1} {
    set y1 [expr {$y1 - $grow}]
    set y2 [expr {$y2 + $grow}]
  } else {
    set x1 [expr {$x1 - $grow}]
    set x2 [expr {$x2 + $grow}]
  }
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $bridge_layer $x1 $y1 $x2 $y2 STRIPE
}

# MACRO PLACEMENT
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set core_middle_y [expr {$core_y + $core_height / 2}]

# Sample rings: 0 and 1 along the north edge with pins south, 2 and 3 along
# the south edge flipped with pins north.
set ring_x [snap [expr {$core_x + ($core_width - 2 * $ring_width - $macro_row_gap) / 2}] $floorplan_track_pitch_x]
foreach entry $sample_rings {
  lassign $entry index inst
  set x [expr {$ring_x + ($index % 2) * ($ring_width + $macro_row_gap)}]
  if {$index < 2} {
    place_block $inst $x [expr {$core_top - $ring_height}] R0
  } else {
    place_block $inst $x $core_y MX
  }
}

# FFT banks: two facing rows at the centre with the butterfly datapath
# between them.
set fft_row_width [expr {2 * $bank_width + $macro_bank_gap}]
set fft_area 0.0
set units_report $build_dir/reports/units.txt
if {$macro_fft_gap ne ""} {
  set fft_gap $macro_fft_gap
} elseif {[file exists $units_report]} {
  set report [open $units_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp $macro_fft_unit [lindex $line 0]]} {
      set fft_area [expr {$fft_area + [lindex $line end]}]
    }
  }
  close $report
  set fft_gap [expr {max($macro_fft_gap_min, $fft_area / $macro_fft_density / $fft_row_width)}]
} else {
  flow_fail "no FFT gap given and no report by unit in $units_report"
}
set fft_gap [snap_up $fft_gap $kit_row_height]
puts [format "gap between the FFT bank rows %.2f um" $fft_gap]

set fft_upper_y [expr {$core_y + [snap_up [expr {$core_middle_y + $fft_gap / 2 - $core_y}] $kit_row_height]}]
set fft_lower_y [expr {$core_y + [snap [expr {$core_middle_y - $fft_gap / 2 - $bank_height - $core_y}] $kit_row_height]}]

# Packet buffer on the east edge below the north channel, pins south. The
# clearance above it lets the pins of the ring over it escape west. Level
# with an FFT row it would close the datapath gap or wall off the east side.
set packet_x [expr {$core_right - [microns [$packet_master getWidth]]}]
set packet_top [expr {$core_top - $ring_height - $macro_channel - $macro_packet_clearance}]
set packet_y [expr {$core_y + [snap [expr {$packet_top - [microns [$packet_master getHeight]] - $core_y}] $kit_row_height]}]
place_block $packet_buffer $packet_x $packet_y R0

# The FFT group moves west of the packet buffer where their keep-outs would meet.
set fft_x [snap [expr {$core_x + ($core_width - $fft_row_width) / 2}] $floorplan_track_pitch_x]
set fft_top [expr {$fft_upper_y + $bank_height + $macro_halo}]
if {$packet_y - $macro_channel < $fft_top && $fft_x + $fft_row_width + 2 * $macro_halo > $packet_x} {
  set fft_x [snap [expr {$packet_x - 2 * $macro_halo - $fft_row_width}] $floorplan_track_pitch_x]
}
foreach entry $fft_banks {
  lassign $entry index inst
  set x [expr {$fft_x + ($index % 2) * ($bank_width + $macro_bank_gap)}]
  if {$index < 2} {
    place_block $inst $x $fft_upper_y R0
  } else {
    place_block $inst $x $fft_lower_y MX
  }
}
flow_check_macros

# HALOS AND CHANNELS
# Rows are cut under the macros and within 5 um of them. Cells and fillers
# closer than that put their n-well within the kit's 1.8 um of the macro's
# n-well and 2.2 um of its buried n-layer (rules NW.b1 and NBL.d), which are
# on other nets. The pin edges keep their rows for the registers that
# capture read data, under a partial blockage.
cut_rows -halo_width_x $macro_row_keepout -halo_width_y $macro_row_keepout

flow_macro_keepouts 1

# SCAN AND POWER
source $flow_dir/scan_insert.tcl
source $flow_dir/pdn.tcl

flow_check_supplies
flow_save 2_floorplan
