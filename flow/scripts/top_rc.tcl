# Wire estimates of the top, read by every stage in place of the platform's

source $::env(PLATFORM_DIR)/setRC.tcl

# Over a lane only M7 is free, and it runs north to south, so the long
# vertical wires of the top (the sensor stream, clk and the records) are
# estimated on M7. Horizontal wires keep the platform's average of the
# lower layers, which the spine's M2, M4 and M6 lie around.
set_wire_rc -signal -h_resistance 3.23151E-02 -h_capacitance 1.73323E-01 \
    -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# Clock wires run on M4 along the spine and on M7 down to it.
set_wire_rc -clock -h_resistance 2.03083E-02 -h_capacitance 1.89434E-01 \
    -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops on them (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10
