# Resistance of M8 and M9

# Give the grid-only layers the extraction rules' resistance, which the platform leaves out, so that the
# flow's own drop analysis can run on the M8 and M9 straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
