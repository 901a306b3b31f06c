# Written by scripts/layer_rc.py from OpenRCX extraction of the routed database of the first full pass (base/6_final.odb, frozen RTL); do not edit
set_layer_rc -layer M2 -resistance 2.97270E-02 -capacitance 1.70539E-01
set_layer_rc -layer M3 -resistance 3.12954E-02 -capacitance 1.60401E-01
set_layer_rc -layer M4 -resistance 1.79996E-02 -capacitance 1.82933E-01
set_layer_rc -layer M5 -resistance 1.89795E-02 -capacitance 1.44039E-01
set_layer_rc -layer M6 -resistance 1.18632E-02 -capacitance 1.74414E-01
set_layer_rc -layer M7 -resistance 1.24972E-02 -capacitance 1.53937E-01
