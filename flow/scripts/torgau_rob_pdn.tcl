# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps serve the bands and channels. M7 crosses the partitions' M6 supply
# pins, and M8 and M9 carry the bumps' current over the block. M9 straps lie under the bump
# columns, 50 um apart and alternating VDD and VSS, and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 48.4 -pitch 100 -offset 24.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the V6 and V8 spacing rules of the deck (V6
# cuts stand 34 nm apart where 45 are needed).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 straps are its supply pins, joined from the M7 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells context_store
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORIES
# Their supply pins are M4 rails, joined by the M5 straps that cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
