# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 and M6 (19 ohm/um and less).
set_wire_rc -clock -layer M5

# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops the flow's own grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
