# Final report setup

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves them at none and the drop
# analysis of the final report stops on that
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
