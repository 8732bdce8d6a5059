source flow/common.tcl
open_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries only one-track straps, VDD on track 3n+1 and VSS on track 3n+2, so the vias between M6
# and M8 land on tracks of the block. The offset counts from the core edge to the first strap's
# centre, which is track 19 (x = 1.232 um from the die edge). At the least width these straps are
# the most resistive part of the grid, since the current runs along them from M8 to M6, so they
# come every 84 tracks and M8 every 5.4 um, with no M6 strap more than 2.7 um from its M8.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $::env(GRID_M7_PITCH) -offset 0.152 \
    -starts_with POWER

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the via rules give, because the default arrays break the V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
# The V7 array stops a row short of the M8 width. With all 21 rows its end cut sits 4 nm inside the
# M8 edge, where pdngen trims the M7 strap that leads past the last M8 strap, and M7 then encloses
# it by less than the 11 nm of rule V7.M7.EN.1.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078} -max_rows 20
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# M5 straps over each SRAM reach its M4 supply pins and meet the core M6 straps. The core grid stops
# inside the placement halo, so that the followpins still reach every row beside the macro.
set halo $::env(MACRO_HALO)
set halo_y [expr {min($halo, 1.5)}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM) -halo [list $halo $halo_y $halo $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M7 RESERVATION
# Each reserved track (0, 3, 6 ... from x = 0.016 um) is obstructed over the whole die, so that no
# wire, jog, via or pin of the block can touch it. This comes after pdngen, which drops any strap
# that stands beside an obstruction.
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [[block] getDieArea]
set reserved 0
set half [microns 0.016]
for {set x [microns 0.016]} {$x + $half <= [$die xMax]} {incr x [microns 0.192]} {
    odb::dbObstruction_create [block] $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
}
puts "M7 reservation: $reserved tracks"

# Every supply net must hold together from the M9 pins down to the rails and the SRAM pins.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

connect_supplies
check_constraints
save_stage 2_grid
