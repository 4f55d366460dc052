source flow/common/load.tcl
read_db $::env(IN).odb
source $::env(SIZES)

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on m1 and m2, straps on m5 and m6 in the spine, caps and channels
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the first m5 pair a pitch in from the west edge: at 0.3 um its vias lay within the end-of-line keep-out
# of the west pins on m4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.7
lassign $::m6_strap width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.513

# m7 over the whole die, between the south pins; m8 and m9 carry only power
lassign $::m7_strap width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset $offset

# m8 as dense as its width and spacing rules allow: the spread from each slice's m7 straps to the m9 columns
# takes most of the drop
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# two m9 straps under each bump column, their centres 3.5 um either side of it: power columns at 25 + 50i,
# ground columns at 50 + 50i. Every bump row carries both rails, so that both slice rows see the same pattern
# (integration notes, bump map). A third strap at the column's centre was not built by the grid generator.
foreach {net column} {VDD 25.0 VSS 50.0} {
  foreach shift {-3.5 3.5} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset [expr {$column + $shift}] -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays break the V6 and V8 spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their m6 supply pins join the m7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells qm_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT).odb
write_def $::env(OUT).def
