set corner $::env(RESET_CORNER)
set def_file $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set sinks_file $::env(SINKS_FILE)
set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/lapwing.cfg.tcl

proc report_fail {message} {
  puts "FAIL $message"
  exit 1
}

# CORNER VIEWS
if {![info exists kit_liberty($corner)]} {
  report_fail "no libraries for corner $corner"
}
foreach file [list $def_file $spef_file] {
  if {![file readable $file]} {
    report_fail "$file missing"
  }
}

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_io_lef
read_lef $kit_bondpad_lef
foreach sram $kit_srams {
  read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
}
foreach library $kit_liberty($corner) {
  read_liberty $library
}
foreach sram $kit_srams {
  read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$kit_sram_suffix($corner).lib
}
read_def $def_file

# CONSTRAINTS AND PARASITICS
read_sdc $project_dir/$design_sdc(func)
set_propagated_clock [all_clocks]
read_spef $spef_file

# SYNCHRONIZER
# The core domain's reset leaves the synchronizer's last flop through the
# test-mode bypass multiplexer, whose output is the root of the reset net.
set sync_pattern {u_core.u_reset_control.u_core_reset.held_rst_n$*}
set sync_cells [get_cells -quiet $sync_pattern]
if {[llength $sync_cells] != 1} {
  report_fail "[llength $sync_cells] cells match $sync_pattern"
}
set sync_name [get_full_name $sync_cells]
set sync_clock [get_pins $sync_name/CLK]
set root_pin [get_pins -quiet u_core.u_reset_control.u_core_reset.u_bypass.u_cell/X]
if {[llength $root_pin] != 1} {
  report_fail "bypass multiplexer of the core reset not found"
}

# RESET SINKS
# Buffers and inverters are followed; any other input pin on the way is a sink.
proc is_repeater {cell} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]
}

set sinks {}
set reset_pins {}
set repeaters 0
set pending [list [list $root_pin 0]]
set deepest 0
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] driver level
  set pending [lrange $pending 1 end]
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_repeater $cell]} {
      incr repeaters
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [list $output [expr {$level + 1}]]
      }
    } else {
      lappend sinks [list $pin $level]
      set deepest [expr {max($deepest, $level)}]
      if {[regexp {^(RESET_B|SET_B)$} [get_property $pin lib_pin_name]]} {
        lappend reset_pins $pin
      }
    }
  }
}
if {[llength $reset_pins] == 0} {
  report_fail "the core reset reaches no flop reset pin"
}

# RECOVERY AND REMOVAL
foreach {check delay} {recovery max removal min} {
  set paths [find_timing_paths -to $reset_pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    report_fail "no $check path to the core reset pins at corner $corner"
  }
  set path [lindex $paths 0]
  puts [format "CHECK %s %s %.4f %s" $corner $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -to $reset_pins -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 4
}

# INSERTION DELAY
# The release of an active-low reset is its rising edge at the sink, and
# delays are taken from the synchronizer's own clock pin.
set clock_late [get_property $sync_clock arrival_max_rise]
set clock_early [get_property $sync_clock arrival_min_rise]
if {$clock_late eq "" || $clock_early eq ""} {
  report_fail "no clock arrival at $sync_name/CLK"
}
set output [open $sinks_file w]
foreach sink $sinks {
  lassign $sink pin level
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    report_fail "no arrival at [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  puts $output [format "%s %s %s %d %.4f %.4f" $corner [get_full_name $pin] [get_property $cell ref_name] \
    $level [expr {$late - $clock_late}] [expr {$early - $clock_early}]]
}
close $output
puts [format "NOTE corner %s: %d sinks, %d of them flop reset pins, %d repeaters, at most %d levels" \
  $corner [llength $sinks] [llength $reset_pins] $repeaters $deepest]
puts [format "NOTE corner %s: synchronizer clock pin at %.4f ns late, %.4f ns early" $corner $clock_late $clock_early]

puts "sinks of corner $corner written to $sinks_file"
