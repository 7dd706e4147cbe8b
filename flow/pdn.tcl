# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $pdn_ring_width \
  -spacings $pdn_ring_spacing -core_offsets $pdn_ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_top1_width -pitch $pdn_top1_pitch \
  -offset [expr {$pdn_top1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_top2_width -pitch $pdn_top2_pitch \
  -offset [expr {$pdn_top2_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAMs' supply pins run north to south on Metal4, so Metal5 stripes
# across each macro take them up to the TopMetal1 straps. The stripes keep
# a few microns inside the macro, clear of the vias on the rails beside it.
define_pdn_grid -name sram -macro -cells $kit_srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_width -pitch $pdn_macro_pitch \
  -offset $pdn_macro_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
