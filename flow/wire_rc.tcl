# Wire values for estimates at global routing, written by scripts/wire_rc.py
# (make back-wire-rc) from the routed, extracted base of run r12: the fit per
# layer, with R x 1.075 and C x 0.903 from the nets of the worst paths
set_layer_rc -layer M2 -resistance 3.34588e-02 -capacitance 1.47553e-01
set_layer_rc -layer M3 -resistance 3.53454e-02 -capacitance 1.21819e-01
set_layer_rc -layer M4 -resistance 1.84501e-02 -capacitance 1.75410e-01
set_layer_rc -layer M5 -resistance 1.91675e-02 -capacitance 1.56019e-01
set_layer_rc -layer M6 -resistance 1.07274e-02 -capacitance 1.62432e-01
set_layer_rc -layer M7 -resistance 1.13896e-02 -capacitance 1.42110e-01
