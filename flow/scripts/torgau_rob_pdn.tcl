# ROWS UNDER MACROS
# The tapcell stage leaves two of the top's rows (152 and 355) whole across the partitions and the
# staging column. Cut only at placement (row_repair.tcl, after the resize), they would already have
# given the grid followpin rails on M1 and M2 through u_store2, u_store3 and two staging SRAMs,
# which short in the sign-off's routing check. The rows are cut before the grid is built.
source [file join [file dirname [info script]] row_repair.tcl]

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
# M8 pairs at 10 um pitch put a VSS strap under every bump row (y 26.07 um and each 50 um up)
# and a VDD strap 3.6 um north of it. At a wider pitch a bump reaches M8 through several microns of
# thin M9, where most of the VDD drop then lies. The VDD strap goes north, not south, because the
# sign-off's drop analysis joins a bump to the M8 via north of it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10 -offset 4.99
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
# Their supply pins are M4 rails, joined by the M5 straps that cross them. The staging SRAMs, 33 um
# wide, meet six of the core grid's M5 straps a supply. The link regfiles, 8.4 um wide, would meet
# only one or two a supply at the 5.4 um pitch, too few for the specification's drop limit. Their
# own grid lays M5 straps at a third of that pitch over them and their halo, in place of the core
# grid's, with five a supply over each regfile, and joins them to the core grid's M6 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
