set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set_input_delay -clock ring_clk -max 40.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out[*] ring_out_frame irq}]
set_output_delay -clock ring_clk -max 50.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs
