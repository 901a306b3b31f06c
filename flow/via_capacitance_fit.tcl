# Written by scripts/via_capacitance.py from the release 1.0 run's routed database (eco/6_final.odb, commit 8bcd5c9), with the set-up's wire C of commit 31d40ef; do not edit
set_layer_rc -layer M2 -resistance 2.97441E-02 -capacitance 0.18259
set_layer_rc -layer M3 -resistance 3.12880E-02 -capacitance 0.16687
set_layer_rc -layer M4 -resistance 1.80016E-02 -capacitance 0.19124
set_layer_rc -layer M5 -resistance 1.89807E-02 -capacitance 0.17487
set_layer_rc -layer M6 -resistance 1.18602E-02 -capacitance 0.18419
set_layer_rc -layer M7 -resistance 1.24871E-02 -capacitance 0.18555
