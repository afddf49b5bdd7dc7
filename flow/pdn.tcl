# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh with the supply pins on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M7 carry no straps. M5 reaches M8 through via stacks, whose M6 and M7
# cuts need a wider pitch than pdngen's default to keep their spacing rule.
# A stack filled across the whole width of an M8 strap leaves M6 pads 1.536 um
# tall on a 1.6 um strap, over the deck's 0.64 um limit (M6.W.2 in the sign-off
# run of r15), and takes M6 and M7 tracks from the signal wiring; four rows of
# cuts keep the pads at 0.288 um.
# Four rows are a fifth of the cuts, and with M8 straps every 21.6 um the drop
# at the event queue's register files rose from 1.49% (run r15b) to 2.79% (run
# r18). M8 straps every 5.4 um give four times as many stacks, for 1.03% on the
# placed database of r18 and at most 1.17% wherever the macros fall against the
# straps (run r20). The offset puts the first pair at the south core edge, over
# the lower rows of the macros there. M9 and its pins are unchanged.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# The M5 straps pass over every macro and drop onto its M4 supply bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_connect -grid macros -layers {M4 M5}
