# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the block grid with its supply pins on M8 and M9
define_pdn_grid -name block -voltage_domains CORE -pins {M8 M9}

# Add the rails
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add the M5 straps
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.356

# Add the M6 straps, each with an M8 strap of the same net right above it
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the M9 straps
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 21.504 -offset 4.0

# Connect the layers
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M5 M8} -max_columns 1
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Connect the SRAM pins
# Each macro's VDD and VSS pins run along M4, so the M5 straps over it pick them up
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
