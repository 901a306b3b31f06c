# Written by scripts/via_capacitance.py from the release 1.2 second development pass's routed database (eco/6_final.odb, flow of commit c288539), with the set-up's wire C refitted from it on M5 and M7; do not edit
set_layer_rc -layer M2 -resistance 2.97441E-02 -capacitance 0.18130
set_layer_rc -layer M3 -resistance 3.12880E-02 -capacitance 0.16679
set_layer_rc -layer M4 -resistance 1.80016E-02 -capacitance 0.19340
set_layer_rc -layer M5 -resistance 1.89852E-02 -capacitance 0.16921
set_layer_rc -layer M6 -resistance 1.18602E-02 -capacitance 0.18654
set_layer_rc -layer M7 -resistance 1.24856E-02 -capacitance 0.16805
