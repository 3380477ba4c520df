# ============================================================================
# final_report.tcl : supply layer resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's IR-drop
# analysis stops on the straps there (PSM-0021). The values are those of
# the kit's extraction rules, in the units of the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
