# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, light straps on the signal layers M5 to M7 to carry the rails' current up,
# and the block's own mesh on M8 and M9, which carry no signal. The chip feeds it on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4

# The mesh spreads each bump's current, so it is as wide as the deck allows: 2.0 um is the
# maximum width on M8 and M9, and 1.24 um clears the 1.0 um spacing of wide metal. The offset
# puts one M9 strap of each rail over the upper RAMs' column (x 72.0 and 75.24 um).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the deck's cut spacing, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM GRID
# The RAMs' supply rails run along their long side on M4 and take M5 straps across them. Each
# RAM also carries its own M6 and M7 straps up to the mesh, so that its current no longer
# funnels through the one core M6 or M7 strap that crosses it.
define_pdn_grid -name ram_upright -voltage_domains CORE -macro -cells fakeregfile_32x46 -orient {R0 R180 MX MY} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid ram_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 1.92 -offset 0.6
add_pdn_stripe -grid ram_upright -layer M6 -width 0.288 -spacing 0.096 -pitch 3.84 -offset 0.6
add_pdn_stripe -grid ram_upright -layer M7 -width 0.288 -spacing 0.096 -pitch 3.84 -offset 0.6
add_pdn_connect -grid ram_upright -layers {M4 M5}
add_pdn_connect -grid ram_upright -layers {M5 M6}
add_pdn_connect -grid ram_upright -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid ram_upright -layers {M7 M8}

