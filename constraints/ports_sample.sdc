set sample_inputs [get_ports {smp_data[*] smp_valid smp_chan[*] smp_first}]
set_input_delay -clock smp_clk -max 28.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs
