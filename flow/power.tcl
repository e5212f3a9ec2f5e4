source flow/load.tcl

# TAP CELLS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins, where the chip's M8 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(M7_PITCH) -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# Dense M5 straps over every macro reach its M4 supply pins. The core straps stop at the grid's
# halo around a macro. Above and below a macro that halo is kept one rail pitch or more inside
# the placement halo, so that the last rail that carries cells still gets its via to M5: with
# the full halo the M5 straps ended 5 nm short of the VDD rail under the estimate store, which
# was then fed along M1 and M2 from beyond the macro's ends (3.25% of drop at a clock buffer
# there in R15, 0.8% one row lower).
define_pdn_grid -name macros -macro -voltage_domains CORE -orient {R0 MY MX R180} \
  -cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_32x46} \
  -halo [list $::env(MACRO_HALO) $::env(GRID_HALO_Y) $::env(MACRO_HALO) $::env(GRID_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(OUTPUT)
