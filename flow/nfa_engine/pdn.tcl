# Engine power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps run over the whole die and are the top's supply pins. At
# 0.544 um every 10.8 um the top's static drop was 2.1% against its 1% share,
# most of it in the M6 to M7 vias, so M7 carries four times the metal: 0.544 um
# straps every 2.7 um, on every M6 strap of the slices and the spine. Straps
# of 1.088 um every 5.4 um (top-route-15) carried as much but broke the deck's
# 640 nm limit on an M7 line's width (M7.W.2). Their vias to M6 take a 78 nm
# cut pitch, because the default cut spacing of 34 nm breaks the 45 nm V6
# spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um feed the spine's and the channels' rails. At 5.4 um,
# a clock buffer in the 12 um channel between the north slices dropped 1.048%
# on VSS (top-route-16).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices
# A slice's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name slices -macro -cells nfa_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# The SRAMs' supply pins are M4 bars across the macro.
# The core's M5 pairs every 5.4 um left the flow table's small SRAMs with a
# few cuts on their thin M4 bars, and 1.7% of drop, so denser M5 straps run
# over every SRAM.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The flow table's SRAMs draw 4.4 mW each on 14.6 by 6 um. With the dense M5
# alone they still dropped 1.0026% (top-route-11), fed from the one or two
# core M6 straps that cross them, so their grid has its own M6 pairs every
# 1.08 um, joined to the M7 straps above.
define_pdn_grid -name tables -macro -cells fakeram7_64x28 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.2
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch {0.078 0.078}
