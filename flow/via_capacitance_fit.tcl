# Written by scripts/via_capacitance.py from the release 2.1 run's routed database (eco/6_final.odb, flow of commit a29d743), with the set-up's wire C refitted from it on M5 and M7; do not edit
set_layer_rc -layer M2 -resistance 2.97441E-02 -capacitance 0.18278
set_layer_rc -layer M3 -resistance 3.12880E-02 -capacitance 0.16736
set_layer_rc -layer M4 -resistance 1.80016E-02 -capacitance 0.19123
set_layer_rc -layer M5 -resistance 1.89806E-02 -capacitance 0.16922
set_layer_rc -layer M6 -resistance 1.18602E-02 -capacitance 0.17788
set_layer_rc -layer M7 -resistance 1.24974E-02 -capacitance 0.15178
