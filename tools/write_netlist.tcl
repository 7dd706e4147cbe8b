read_db $::env(DATABASE)

# Bond pads, pad fillers and corner cells have neither function nor timing view.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $::env(NETLIST)
