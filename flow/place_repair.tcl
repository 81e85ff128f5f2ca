# Setup repair at placement

# Repair setup on the placed netlist before legalization. Synthesis maps for delay with the smallest drives, and
# the resize step before this only fixes slew and load, so most long paths here are a matter of sizing.
repair_timing -setup -skip_last_gasp -setup_margin $::env(GRACKLE_SETUP_MARGIN)
report_worst_slack -max -digits 1
report_tns -digits 1
