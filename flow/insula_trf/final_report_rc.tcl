# Upper metal resistance

# Give M8 and M9 their extraction values
# The platform leaves both at zero resistance, which stops the drop analysis
# of the final report (PSM-0021) on the top's power mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
