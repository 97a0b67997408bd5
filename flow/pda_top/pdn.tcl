# pda_top power grid

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rows and the top's straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 1.35 -spacing 2.156
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.0 -offset 0.7 -spacing 0.9
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.0 -offset 0.7 -spacing 0.9

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts go at a 78 nm pitch, since at the stock pitch they stand 34 nm apart,
# under the deck's 45 nm spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# V8 cuts go at a 114 nm pitch, since the stock arrays fail the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles, fed on their M6 supply pins from the M7 straps
define_pdn_grid -name tile -macro -cells $::top_tile_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs, fed on their M4 supply pins from the M5 straps
define_pdn_grid -name sram -macro -cells $::top_sram_master -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
