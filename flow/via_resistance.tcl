# VIA RESISTANCE
# The router bends its nets between M2 and M3 about every 1.8 um, so the routed path from a driver
# to a critical sink on a net of 8 or more sinks crossed 22.7 vias where the estimate counted 8.4,
# and its resistance was 26% higher. At 1.176 ns that cost the 50 worst paths 12.4 ps on average
# after global route's repair (runs/route_loss_850.rst). Each via's resistance is therefore 2.3
# times the set-up's here, which brought the estimate within 2.5 ps of the routed slack on those
# endpoints on both the 1.176 and the 1.25 ns databases.
set_layer_rc -via V1 -resistance 0.03956
set_layer_rc -via V2 -resistance 0.03956
set_layer_rc -via V3 -resistance 0.03956
set_layer_rc -via V4 -resistance 0.02714
set_layer_rc -via V5 -resistance 0.02714
set_layer_rc -via V6 -resistance 0.01886
set_layer_rc -via V7 -resistance 0.01886
set_layer_rc -via V8 -resistance 0.01449
