# Wire estimates of the top, read by every stage in place of the platform's

source $::env(PLATFORM_DIR)/setRC.tcl

# Global-route estimate by layer
# These are fitted by scripts/rc_calibrate.py to sign-off's extraction of two
# routed tops. Coupling within the spine's dense M4 and M6 buses puts those
# layers 16 and 43% above the platform's capacitance, and the sparse M5 and
# M7 wires in the channels and over the lanes 44 and 30% below it. The
# resistance is the extraction's own, which on M2 and M3 is 36 and 14% below
# the platform's. The vias keep the platform's values, which the extraction
# matches within 4%.
set_layer_rc -layer M2 -resistance 2.97027E-02 -capacitance 1.71732E-01
set_layer_rc -layer M3 -resistance 3.13187E-02 -capacitance 1.27336E-01
set_layer_rc -layer M4 -resistance 1.80264E-02 -capacitance 2.19844E-01
set_layer_rc -layer M5 -resistance 1.89776E-02 -capacitance 9.66990E-02
set_layer_rc -layer M6 -resistance 1.18714E-02 -capacitance 2.51182E-01
set_layer_rc -layer M7 -resistance 1.25041E-02 -capacitance 1.02377E-01

# Over a lane only M7 is free, and it runs north to south, so the long
# vertical wires of the top (the sensor stream, clk and the records) are
# estimated on M7. Horizontal wires keep the platform's average of the
# lower layers, which the spine's M2, M4 and M6 lie around. These feed the
# placement estimate and the tree builder only, and keep the platform's layer
# figures, because the fit above was made at global route alone.
set_wire_rc -signal -h_resistance 3.23151E-02 -h_capacitance 1.73323E-01 \
    -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# Clock wires run on M4 along the spine and on M7 down to it.
set_wire_rc -clock -h_resistance 2.03083E-02 -h_capacitance 1.89434E-01 \
    -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops on them (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10
