# Written by scripts/layer_rc.py from OpenRCX extraction of the routed databases below; do not edit
# M2 M3 M4 M6: the release 2.1 run's and the leading-port pass's routed databases together (eco/6_final.odb, flows of commits a29d743 and 4545333)
# M5: the release 2.1 run's routed database (eco/6_final.odb, flow of commit a29d743)
# M7: the release 2.1 run's and the leading-port pass's routed databases together (eco/6_final.odb, flows of commits a29d743 and 4545333), C of a lone M7 wire (no neighbour on the adjacent track)
# signal: the routed databases of the seventh and eighth full passes together (eco/6_final.odb, flows of commits 45f1d9f and f18cbaa)
set_layer_rc -layer M2 -resistance 2.97420E-02 -capacitance 1.56332E-01
set_layer_rc -layer M3 -resistance 3.12728E-02 -capacitance 1.44519E-01
set_layer_rc -layer M4 -resistance 1.80137E-02 -capacitance 1.80879E-01
set_layer_rc -layer M5 -resistance 1.89806E-02 -capacitance 1.59985E-01
set_layer_rc -layer M6 -resistance 1.18616E-02 -capacitance 1.68030E-01
set_layer_rc -layer M7 -resistance 1.24938E-02 -capacitance 1.38101E-01
set_wire_rc -signal -resistance 2.47335E-02 -capacitance 1.57438E-01
