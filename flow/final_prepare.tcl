# Final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, and the power grid analysis stops on the block's top straps (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
