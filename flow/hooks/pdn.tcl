# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 straps are sized for routing. M6 runs over the ring band, where it is
# the only east-west layer for the ring hops, so its straps take under a
# tenth of its tracks. M7 carries few signals and M8 and M9 none, so they
# are dense: the static drop of the first grid (M7 every 21.6 um, 1.6 um
# straps on M8 and M9) was over 5% at the macros and the east edge. M8 and
# M9 straps are 2 um, the widest the rules allow.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's V6 and V8 spacing, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# Fakeram supply pins run east-west on M4, reached from the M5 straps. The
# counter banks and the hash-subkey bank draw the most current for their
# size, and with one or two core straps across each they read twice the drop
# of the cells beside them, so they get M5 straps of their own every 2.16 um.
define_pdn_grid -name small_banks -voltage_domains CORE -macro -cells {fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid small_banks -layers {M4 M5}
add_pdn_connect -grid small_banks -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
