# Unit resistance and capacitance per layer for estimate_parasitics
# -global_routing, fitted to the extraction of run 13's filled layout (OpenRCX,
# rcx_patterns.rules) against the layer lengths of its global routes, over
# every net of 2 um and more (scripts/rc_correlation.sh). The global routes
# are 29% longer than the routed wires, mostly in short nets, so these values
# are below the extracted ones per um of routed wire. Source after
# set_wire_rc -clock -layer M5, which would otherwise take the M5 value here.
# M7 carries no wire of the block in run 13 and keeps the platform's value.
set_layer_rc -layer M2 -resistance 3.648E-02 -capacitance 1.189E-01
set_layer_rc -layer M3 -resistance 3.096E-02 -capacitance 1.355E-01
set_layer_rc -layer M4 -resistance 1.846E-02 -capacitance 1.384E-01
set_layer_rc -layer M5 -resistance 2.103E-02 -capacitance 1.439E-01
set_layer_rc -layer M6 -resistance 1.085E-02 -capacitance 1.370E-01
