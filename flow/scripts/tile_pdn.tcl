# Tile power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as the tile's power pins
#
# The tile's share of the static drop is 0.4% (2.5 mV at SS). At a 5.4 um strap pitch the routed tile
# dropped 8.6 mV: about 1 to 2 mV among the standard cells (rail segments, via stacks from M2 to M5,
# and V5 cuts each carrying a 5.4 um square), 5 mV in hot spots, and 6 to 9 mV at the register-file
# and tag macros, whose M4 pins met only one M5 strap or two. The straps are now at 2.7 um, which
# quarters the current through each M5-to-M6 crossing and halves the rail span, and every macro has
# M5 straps at 1.35 um over its M4 pins. Routing used M5 and M6 for 12% and 6% of the tile's wire.

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros, with M5 straps at twice the core density over their M4 supply pins
# The halo is 0.5 um above and below each macro: at 1 um the core's M5 straps stopped short of the first two
# rows above the bank macros, whose rails then ran up to 17 um to a strap (the worst rows of run tile_grid).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 0.5 1.0 0.5} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
