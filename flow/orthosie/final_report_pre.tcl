# ===========================================================================
# final_report_pre.tcl : resistance of the supply-only layers
# ===========================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there. The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
