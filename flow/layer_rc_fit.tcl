# Written by scripts/layer_rc.py from OpenRCX extraction of the routed databases below; do not edit
# M2 M3 M4 M6 signal: the routed databases of the seventh and eighth full passes together (eco/6_final.odb, flows of commits 45f1d9f and f18cbaa)
# M5: the release 1.2 second development pass's routed database (eco/6_final.odb, flow of commit c288539)
# M7: the first development pass at 1.176 ns's routed database (eco/6_final.odb, flow of commit 30400f5), C from the pooled fit
set_layer_rc -layer M2 -resistance 2.97441E-02 -capacitance 1.51027E-01
set_layer_rc -layer M3 -resistance 3.12880E-02 -capacitance 1.44326E-01
set_layer_rc -layer M4 -resistance 1.80016E-02 -capacitance 1.75523E-01
set_layer_rc -layer M5 -resistance 1.89852E-02 -capacitance 1.50463E-01
set_layer_rc -layer M6 -resistance 1.18602E-02 -capacitance 1.65102E-01
set_layer_rc -layer M7 -resistance 1.24778E-02 -capacitance 1.75010E-01
set_wire_rc -signal -resistance 2.47335E-02 -capacitance 1.57438E-01
