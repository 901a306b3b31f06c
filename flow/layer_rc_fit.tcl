# Written by scripts/layer_rc.py from OpenRCX extraction of the routed databases below; do not edit
# M2 M3 M4 M5 M6 signal: the routed databases of the seventh and eighth full passes together (eco/6_final.odb, flows of commits 45f1d9f and f18cbaa)
# M7: the release 1.0 run's routed database (eco/6_final.odb, commit 8bcd5c9), C at its 0.473 M7 neighbours per micron
set_layer_rc -layer M2 -resistance 2.97441E-02 -capacitance 1.51027E-01
set_layer_rc -layer M3 -resistance 3.12880E-02 -capacitance 1.44326E-01
set_layer_rc -layer M4 -resistance 1.80016E-02 -capacitance 1.75523E-01
set_layer_rc -layer M5 -resistance 1.89807E-02 -capacitance 1.61013E-01
set_layer_rc -layer M6 -resistance 1.18602E-02 -capacitance 1.65102E-01
set_layer_rc -layer M7 -resistance 1.24871E-02 -capacitance 1.74986E-01
set_wire_rc -signal -resistance 2.47335E-02 -capacitance 1.57438E-01
