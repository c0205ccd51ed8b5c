add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins $::env(TOP_SUPPLY_LAYER)

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# twice the density of the first plan on M5 and M7, and twice its width on
# M6, brought the drop at SS from 3.6% to 1.5% (VDD) and 4.1% to 2.0% (VSS)
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.368 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 2.124 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.4
# M8 and M9 carry power only: 1.8 um straps (under the 1.805 um width that
# asks for double cuts) at 6 um pitch cover 30% of each layer for each net,
# against 20% at 1.6 on 8, for a drop that came 0.03 points over the top's
# share with sign-off's tile power not yet counted
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.2
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.2

# the default via arrays above M6 break the V6 spacing and the V8 wire rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -macro -cells htf_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

# memories
define_pdn_grid -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} -name sram \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
