# Top power grid: rails and straps in the spine as in the partitions, a mesh from M7 to M9 above all
#
# The M9 straps are the top's supply pins, where the bumps land. M7 straps cross the partitions'
# M6 supply pins, which run the same way as M8, so the via stacks reach them through M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals, so the mesh takes 40% of M8 (the widest strap that M8 allows) and
# 60% of M9. With straps of 1.6 um every 25 um for each rail, the static drop read 3.7% on VDD at
# the partitions and 3.8% on VSS at the register files (run 13): each rail's mesh then had about
# 6 ohms a square on M8 and on M9, and the M7 straps carried the register files' current up to
# 12 um to the next M8 strap.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays between these straps stand 34 nm apart, and the kit's rules want 45: a
# pitch of 80 nm keeps 48. The first pitch of 0.34 um across M7 left two to six cuts a crossing,
# and with the mesh above made stronger the partitions' supply still read 2.2% (run 15), about
# 5 mV of it in those cuts next to each partition's feed.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default cut pitch between M8 and M9 breaks the kit's rules in the GDS; a pitch of four
# times the least one keeps each crossing at about 0.3 ohm with a tenth of the cuts.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.456 0.456}

# Partitions
# Over each partition the M7 straps stand every 5.4 um for each rail, twice as close as the core's,
# and replace those. The drop analysis feeds a partition's current into each of its M6 supply pins
# at the partition's centre line, and with the core's 10.8 um pitch up to 7.6 um of the 0.288 um
# M6 pin lay between an M7 strap and that line: the largest drop of any segment of the top's
# supply (9.2 mV of the 14.6 mV at u_partition_2, run 16). The top routes almost no signal over
# the partitions on M7 (70 um of wire before this change), so these straps cost no routing.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells bank_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# Pending table SRAMs
# The core's M5 straps cross each SRAM's M4 supply bars only once or twice, and the register
# files then sat 30 mV (4.8%) below the supply. Straps of their own every 2.16 um over them carry
# the current up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
