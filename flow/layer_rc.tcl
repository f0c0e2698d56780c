# M8 and M9 resistance, which the platform leaves at zero

# With none, the final report's drop analysis stops on the mesh (PSM-0021).
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
