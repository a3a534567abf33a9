add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# standard cells of the spine, channels and port strips
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 5.4 um, so that no cell sits more than 2.7 um of M1 and M2 rail from a via stack. Run 15's
# worst drop (2.02% against the top's 2%) lay in the spine's densest rows with M5 every 10.8 um.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# upper mesh over the whole die, fed at the bumps
# The M8 and M9 pairs repeat every 8 um with their centres on multiples of 4 um from the die's
# origin, so every 16 um bump pad on the 40 um grids spans two straps of its own rail.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.92
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.92

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants the M6-M7 cuts 45 nm apart, where pdngen would put them 34 nm apart
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# the default M8-M9 arrays break the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks, whose own grid ends in M6 pins under the top's M7 straps
# The M6 pins reach the top only where M7 crosses them, so a bank's current gathers in the few crossings
# near where it enters. M7 over the banks every 5.4 um takes the bank's drop from 3.46% to 1.23% where
# the straps every 21.6 um alone gave (exploration on run 14's floorplan, 47.5 mW a bank).
define_pdn_grid -name bank -macro -cells atu_bank -halo {2.0 1.08 2.0 1.08} -voltage_domains CORE
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.35
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bank -layers {M7 M8}
