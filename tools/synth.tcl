set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(OUT_DIR)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads are placed only where the RTL instantiates them; left free, the mapper takes input pads for buffers.
set_dont_use sg13g2_IOPad*
# Plain flops only: the layout flow swaps each for its scan twin and wires the scan enable.
set_dont_use sg13g2_sdf*

# SETTINGS
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A report-only build keeps every module, so that cells and area can be counted by unit.
if {[info exists ::env(KEEP_UNITS)]} {
  set_keep_hierarchy -all
}

# DESIGN
# Bits of unpacked arrays are counted over the whole array, with entry 0 in the highest bits
# (timeout[0][0] is the cell timeout[44]), and a register that drives an output port takes the
# port's name. The RTL reading of the sign-off register comparison names them so, and pairs
# registers by name. registers.txt maps each declared bit to its cell.
read_rtl -top $::env(TOP) -arrays bits {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Scan inputs have no reader until the chains are stitched, and their pads must stay for that.
set_dont_touch [get_cells u_pad_*]
# Clock gates, clock multiplexers and reset multiplexers stay as the wrappers instantiate them,
# including a gate whose enable is constant.
set_dont_touch [get_cells *.u_cell]

if {[info exists ::env(KEEP_UNITS)]} {
  synthesize
  report_results
  write_netlist -flat -paths $out_dir/$::env(NETLIST)
} else {
  synthesize -effort high -stages $out_dir/stages
  report_results
  report_design_area
  report_cell_usage
  write_netlist $out_dir/$::env(NETLIST)
  write_register_record -declared $out_dir/registers.txt
}
