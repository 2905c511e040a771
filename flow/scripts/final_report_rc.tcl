# Top final report, before its power-grid analysis

# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis
# (PSM-0021) on the top's M8 and M9 mesh. Give them the resistance per micron of the
# platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
