# Written by scripts/via_capacitance.py from the release 2.2 run's routed database (eco/6_final.odb, flow of commit 0982480), over the wire R and C of flow/layer_rc_fit.tcl recorded below; do not edit
# wire -layer M2 -resistance 2.974200E-02 -capacitance 1.563320E-01
# wire -layer M3 -resistance 3.127280E-02 -capacitance 1.445190E-01
# wire -layer M4 -resistance 1.801370E-02 -capacitance 1.808790E-01
# wire -layer M5 -resistance 1.898060E-02 -capacitance 1.599850E-01
# wire -layer M6 -resistance 1.186160E-02 -capacitance 1.680300E-01
# wire -layer M7 -resistance 1.249380E-02 -capacitance 1.381010E-01
set_layer_rc -layer M2 -resistance 2.97420E-02 -capacitance 0.18525
set_layer_rc -layer M3 -resistance 3.12728E-02 -capacitance 0.16612
set_layer_rc -layer M4 -resistance 1.80137E-02 -capacitance 0.19454
set_layer_rc -layer M5 -resistance 1.89806E-02 -capacitance 0.17044
set_layer_rc -layer M6 -resistance 1.18616E-02 -capacitance 0.18917
set_layer_rc -layer M7 -resistance 1.24938E-02 -capacitance 0.15216
