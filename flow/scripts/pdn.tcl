# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins, fed from above by the shader core's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Between two M5 straps the current runs along the thin M1 and M2 rails, which give most of
# the static drop, so M5 is twice as dense as M6.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 PINS
# As many strap pairs as the core width holds, centred, so that both edges keep a pair.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set m7_width 0.544
set m7_spacing 0.16
set m7_pitch 10.8
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_pairs [expr {int(floor(($core_width - $m7_pair) / $m7_pitch)) + 1}]
set m7_margin [expr {($core_width - ($m7_pairs - 1) * $m7_pitch - $m7_pair) / 2.0}]
set m7_offset [expr {round(($m7_margin + $m7_width / 2.0) * 1000.0) / 1000.0}]
utl::info FLW 40 [format "M7: %d strap pairs, offset %.3f um, %.3f um from each core edge" $m7_pairs $m7_offset $m7_margin]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays put cuts 34 nm apart, below the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# BANKS
# Each bank's supply is a set of M4 rails across its width. Dense M5 straps cross every
# rail and join the core grid's M6.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
