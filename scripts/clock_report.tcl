set corner $::env(CLOCK_CORNER)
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
set kit_liberty(typ) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set kit_sram_suffix(typ) typ_1p20V_25C
if {![info exists kit_liberty($corner)]} {
  report_fail "no libraries for corner $corner"
}
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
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

set clock_names {clk smp_clk ring_clk}
foreach name $clock_names {
  if {[llength [get_clocks -quiet $name]] == 0} {
    report_fail "clock $name not defined"
  }
}

proc is_macro {cell} {
  global kit_srams
  return [expr {[get_property $cell ref_name] in $kit_srams}]
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc clocks_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Each sink gets its late rise arrival, derated as the constraints say.
set output [open $sinks_file w]
proc write_sink {group clock pin} {
  global output corner
  set arrival [get_property $pin arrival_max_rise]
  puts $output "$corner $clock $group [get_full_name $pin] $arrival"
}

# REGISTERS AND MACRO PINS
# A register goes with the clocks that reach its clock pin under the case
# analysis. The register search of a clock alone looks through the test-mode
# clock multiplexers and would put every sample and ring register on clk too.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_macro $cell]} {
    continue
  }
  set clocks [clocks_of $pin]
  if {$clocks eq ""} {
    incr unclocked
  }
  foreach clock $clocks {
    write_sink register $clock $pin
  }
}
puts "NOTE $unclocked register clock pins reached by no clock at corner $corner"
foreach cell [get_cells -hierarchical *] {
  if {![is_macro $cell]} {
    continue
  }
  foreach pin_name $cts_macro_clock_pins {
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    foreach clock [clocks_of $pin] {
      write_sink macro $clock $pin
    }
  }
}

# PORT REGISTERS
# Registers that an input port's path ends at or an output port's path starts from
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach path_end [find_timing_paths -from $data_inputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
  set pin [get_property $path_end startpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach name [dict keys $port_cells] {
  set cell [get_cells $name]
  if {[is_macro $cell]} {
    continue
  }
  set pin [clock_pin_of $cell]
  if {$pin eq ""} {
    puts "NOTE a port path ends at $name, which is no register"
    continue
  }
  foreach clock [clocks_of $pin] {
    write_sink port $clock $pin
  }
}
close $output
puts "sinks of corner $corner written to $sinks_file"
