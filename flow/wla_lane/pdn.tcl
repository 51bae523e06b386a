# Lane power grid
#
# Strap pitch. At the virus power (about 55 mW, 19.2 mW of it in the
# SRAMs) the lane draws about 87 mA over 32,500 um2, 2.7 uA/um2 on average
# and about three times that over the CRC trees. Fed where the top's M7
# straps land, about every 10 um, M6 straps at a 5.4 um pitch lose about
# 1 mV, and M5 straps at 2.7 um with their via stacks about 2 mV at such a
# hot spot. That is 3 mV of the 4.4 mV that the lane's 0.7% of 0.63 V
# allows. The M5 pair takes 14% of the M5 tracks.

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the supply pins on M6
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM grid: M5 straps across the M4 supply pins, up to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
