# Metal-only patch mapping

# A virtual clock times the patch's cones from their layout nets to their endpoints, so that the
# mapping onto the spare kinds aims at few gate levels, which the response ports' budget needs
create_clock -name patch -period 200
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]

# An x1 spare gate and some wire at each endpoint
set_load 2 [all_outputs]
