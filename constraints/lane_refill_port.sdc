# Added refill path of the read-port ECO, for its synthesis only
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# core clock, virtual: the path lies between the partition's registers
create_clock -name clk -period 1176

# register outputs, through the ECO's tap buffers
set_input_delay -clock clk 250 [all_inputs]

# The old read-port mux arrives late, close to the macro's setup, so it may
# pass only the final select gate of the added logic.
set_input_delay -clock clk 1000 [get_ports {old_address* old_word*}]

# macro address, read word and pointer registers, behind their wires
set_output_delay -clock clk 120 [all_outputs]
set_load 6 [all_outputs]
