add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's supply
# pins for the chip's M8 grid. M6 and M7 straps are as wide as the kit allows and M7 stands at
# twice the first pitch, because those two layers carried 60% of the drop at the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default M6 to M7 via arrays break the V6 spacing rule of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Return buffer macros: six pairs of M5 straps at five times the core density cross their M4
# supply pins, 1.3 um clear of either edge, because the drop at the sustained workload accrues
# in those pins and their few V4 cuts. The reorder macros keep the core straps alone: their M4
# supply pins run to 24 nm of the signal pin column, where the router's pin stubs then broke
# the corner spacing once denser straps crossed them, and their drop leaves room.
define_pdn_grid -name return_buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid return_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.380 \
  -number_of_straps 6
add_pdn_connect -grid return_buffers -layers {M4 M5}
add_pdn_connect -grid return_buffers -layers {M5 M6}

# other macros: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
