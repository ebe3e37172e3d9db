# hrb_top final report setup

# The platform gives the mesh layers no resistance, which stops the drop
# analysis, so they take the extraction rules' sheet values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
