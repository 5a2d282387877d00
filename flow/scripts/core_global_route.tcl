# LAYER ADJUSTMENT
# The platform keeps a quarter of every layer's tracks for detailed routing. M6 and M7 already lose a
# further 7% to the straps, and above the lanes they carry only long signal wires with room between them,
# so they keep none. With the stock value the pixel bus's entry into the east mouth fence overflowed the
# global routes, while detailed routing left the layers 86% free (run core-route-3).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# LAYOUT TOOL SETTINGS
# The hold repair of this stage follows the same settings as the tree's.
source $::env(LAYOUT_TOOL_SETTINGS)
