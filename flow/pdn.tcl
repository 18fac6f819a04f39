# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the drop budget of 2% is 14 mV. With M8 and M9 at 21.6 um, the middle of the strip dropped 24.4 mV
# (run 26), most of it along M7 and M8 between their taps. M8 and M9 carry nothing but power, so they
# run at 10.8 um, which left 15.9 mV (run 27), spread over the M5 to M6 vias, M6 between the M7
# straps, M7 and its vias. M5 and M7 carry a fifth of their signal tracks (global routing, run 26),
# so the M5 straps are nearly twice as wide (0.216 um, a width that the layer allows), for more cuts
# to M6, and the M7 straps twice as dense, which halves the current of each M7 strap and via and
# quarters the drop along M6 (run 28)
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's deck wants wider via spacing above M6 than the grid generator gives by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
