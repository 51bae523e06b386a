# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the top grid
# M9 is the bump layer and carries the supply pins, so the hand-off view shows the
# straps that the bumps land on.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Add the band's rails and straps
# The M6 straps take the same tracks as the cross-strip nets, so they stand at 10.8 um,
# twice the lane pitch, while M5 keeps the platform's 5.4 um.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Add the straps over lanes and band
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.0

# Connect the layers
# The deck wants 45 nm between V6 cuts and more than pdngen's default between V8 cuts,
# so both connections get a cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the lanes' M6 pins
define_pdn_grid -name lanes -macro -cells wla_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Land the M5 straps on the SRAMs' M4 pins
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
