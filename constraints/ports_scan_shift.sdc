set test_inputs [get_ports {scan_en scan_in[*] smp_data[*] smp_valid smp_chan[*] smp_first ring_in[*] ring_in_frame}]
set_input_delay -clock clk -max 20.0 $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs

set test_outputs [get_ports {scan_out[*] ring_out[*] ring_out_frame irq}]
set_output_delay -clock clk -max 20.0 $test_outputs
set_output_delay -clock clk -min 0.0 $test_outputs
