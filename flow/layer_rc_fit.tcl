# Written by scripts/layer_rc.py from OpenRCX extraction of the routed databases below; do not edit
# M2 M3 M4 M6 signal: the routed databases of the seventh and eighth full passes together (eco/6_final.odb, flows of commits 45f1d9f and f18cbaa)
# M5: the release 2.1 run's routed database (eco/6_final.odb, flow of commit a29d743)
# M7: the release 2.1 run's routed database (eco/6_final.odb, flow of commit a29d743), C of a lone M7 wire (no neighbour on the adjacent track)
set_layer_rc -layer M2 -resistance 2.97441E-02 -capacitance 1.51027E-01
set_layer_rc -layer M3 -resistance 3.12880E-02 -capacitance 1.44326E-01
set_layer_rc -layer M4 -resistance 1.80016E-02 -capacitance 1.75523E-01
set_layer_rc -layer M5 -resistance 1.89806E-02 -capacitance 1.59985E-01
set_layer_rc -layer M6 -resistance 1.18602E-02 -capacitance 1.65102E-01
set_layer_rc -layer M7 -resistance 1.24974E-02 -capacitance 1.42241E-01
set_wire_rc -signal -resistance 2.47335E-02 -capacitance 1.57438E-01
