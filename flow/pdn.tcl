source [file dirname [info script]]/common.tcl

load_checkpoint 2_1_floorplan
connect_supplies

# CORE GRID
# M1 rails with M2 doubling them, M5 and M6 straps over the logic, M7 straps,
# and an M8 and M9 mesh that carries only power. The M9 straps are the block's
# supply pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $env(PDN_M5_PITCH) -offset [expr {$env(PDN_M5_PITCH) / 2}]
add_pdn_stripe -grid core -layer M6 -width $env(PDN_M6_WIDTH) -spacing 0.096 \
    -pitch $env(PDN_M6_PITCH) -offset [expr {$env(PDN_M6_PITCH) / 2}]
add_pdn_stripe -grid core -layer M7 -width $env(PDN_M7_WIDTH) -spacing 0.16 \
    -pitch $env(PDN_M7_PITCH) -offset [expr {$env(PDN_M7_PITCH) / 4}]
add_pdn_stripe -grid core -layer M8 -width $env(PDN_MESH_WIDTH) -spacing 1.6 \
    -pitch $env(PDN_MESH_PITCH) -offset [expr {$env(PDN_MESH_PITCH) / 4}]
add_pdn_stripe -grid core -layer M9 -width $env(PDN_MESH_WIDTH) -spacing 1.6 \
    -pitch $env(PDN_MESH_PITCH) -offset [expr {$env(PDN_MESH_PITCH) / 4}]

# The default vias between M6 and M7, and between M8 and M9, break the cut
# spacing of the kit's rules, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are horizontal M4 bars across the whole macro, so M5
# straps over each macro reach them and join the M6 straps above.
lassign $env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram -macro -cells $env(SRAM_MASTER) -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width $env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $env(PDN_M5_PITCH) -offset [expr {$env(PDN_M5_PITCH) / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $env(REPORTS_DIR)/pdn_failed_vias.rpt
check_supplies -floorplanning

save_checkpoint 2_2_pdn
