# -----------------------------------------------------------------------------
# set_rc_route.tcl
# Layer parasitics for the global-route estimate
# -----------------------------------------------------------------------------

# The platform's layer figures run high against the extraction rules that
# sign-off uses (M2 resistance by half, M2 capacitance by a fifth). Each
# resistance is the rules' value at the layer's minimum width; each
# capacitance is a least-squares fit of extracted net capacitance to routed
# length over the signal nets of run t12. M1 carries no routing, and M7 too
# little to fit its capacitance, so both keep the platform's figures.
set_layer_rc -layer M2 -resistance 2.97E-02 -capacitance 1.54E-01
set_layer_rc -layer M3 -resistance 3.13E-02 -capacitance 1.53E-01
set_layer_rc -layer M4 -resistance 1.80E-02 -capacitance 1.89E-01
set_layer_rc -layer M5 -resistance 1.90E-02 -capacitance 1.68E-01
set_layer_rc -layer M6 -resistance 1.19E-02 -capacitance 2.16E-01
set_layer_rc -layer M7 -resistance 1.25E-02
set_layer_rc -layer M8 -resistance 8.45E-03
set_layer_rc -layer M9 -resistance 8.89E-03
