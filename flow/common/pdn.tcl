# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and the M6 straps are the pins
# that the level above lands on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# VDD and VSS straps alternate every 1.08 um on M5 and M6, so that each via
# stack from the rails feeds only a short stretch of row. At 4.32 um the
# stacks and the M5 straps dropped about 1.6% at 60 mW, over the tile's share.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.92 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

