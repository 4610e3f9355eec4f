# Power grid: rails, straps, macro grids and the top mesh with the block's pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rows up to the mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
# M8 at half the M9 pitch: at 21.6 um the top 13 um of the north macro band
# hung on M7 alone, and the drop there was twice the south band's
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# V6 cuts at the rule's own pitch stand 34 nm apart, where the deck wants 45,
# and V8 cuts need more room than their via rule gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Ring macros: M5 straps across their M4 supply stripes, joined to the M6 straps
define_pdn_grid -name ring_macros -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo [um $halo]
add_pdn_stripe -grid ring_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid ring_macros -layers {M4 M5}
add_pdn_connect -grid ring_macros -layers {M5 M6}

# Return stacks draw about twice the ring macros' power per area, so their
# M5 straps are twice as dense. The offset keeps the last strap 0.9 um from
# the pin edge.
define_pdn_grid -name stack_macros -voltage_domains CORE -macro -cells {fakeram_32x46} -halo [um $halo]
add_pdn_stripe -grid stack_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.8
add_pdn_connect -grid stack_macros -layers {M4 M5}
add_pdn_connect -grid stack_macros -layers {M5 M6}

pdngen
