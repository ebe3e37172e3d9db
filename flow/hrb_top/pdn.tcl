# hrb_top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strip rails on M1 and M2 and straps on M5, under a mesh on M8 and M9 fed at the bumps.
# M6 and M7 stay free for the buses over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays break the cut spacing above M6, so the cut pitch is set
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop via stacks from the mesh onto the partitions' M5 straps. Each stack is
# kept to two rows of cuts: at the strap's full width its M6 and M7 pads
# took every M6 track under the M8 straps, a quarter of M6 over the
# partitions, where the buses cross (run top-12). Four rows served until run
# top-21, which took two to free more M6; a trial found M6's capacity only
# 0.5% higher with two and the overflow no lower (trials top-22 and top-23),
# since what was left lay at the partitions' pins. The top's drop check
# judges the smaller stacks.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hrb_bank
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
