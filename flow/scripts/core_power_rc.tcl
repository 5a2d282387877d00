# The platform gives M8 and M9 no resistance, which stops the flow's grid analysis. These are the extraction
# rules' values; the power mesh is the only user of both layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
