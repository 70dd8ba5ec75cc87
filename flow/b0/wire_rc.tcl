# Wire values for estimates at global routing, written by scripts/wire_rc.py
# (make back-wire-rc) from the routed, extracted base of B0's first routed layout: the fit per
# layer, with R x 1.020 and C x 0.914 from the nets of the worst paths
set_layer_rc -layer M2 -resistance 3.21287e-02 -capacitance 1.65316e-01
set_layer_rc -layer M3 -resistance 3.39767e-02 -capacitance 1.13755e-01
set_layer_rc -layer M4 -resistance 1.72984e-02 -capacitance 1.68915e-01
set_layer_rc -layer M5 -resistance 1.79832e-02 -capacitance 1.43199e-01
set_layer_rc -layer M6 -resistance 1.00803e-02 -capacitance 1.68960e-01
set_layer_rc -layer M7 -resistance 1.06658e-02 -capacitance 1.47506e-01
