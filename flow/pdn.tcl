# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the M9 straps. A 7.2 um pitch puts a whole strap of
# each net over every SRAM, the 8.93 um wide coefficient SRAMs included,
# because the SRAM grids reach M9 only where it crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.4 -pitch 7.2 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}

# Stack each rail up to M9 with two cuts a level. The 0.114 um cut pitch keeps
# V6 and V8 within the deck's spacing, and two columns leave M3 to M7 routable.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Run M8 only over the SRAMs. An M8 strap over the rows blocks the rail stacks
# beside it, and pdngen then stops with unrepairable channels (PDN-0179).
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_256x34 fakeram_256x64} \
  -orient {R0 MY} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.9
add_pdn_connect -grid sram -layers {M4 M5}
# Stack M5 to M8 with four rows of cuts. A stack as tall as the 1.6 um M8
# strap leaves a 1.54 um tall M6 pad, over the 640 nm that M6.W.2 allows for
# the height of a shape on horizontal M6; four rows at 0.114 um keep it at
# 0.40 um.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
