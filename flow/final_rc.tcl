# L1D upper layer resistance

# Give M8 and M9 the extraction rules' resistance. The platform leaves them at
# zero, which stops the drop analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nets named like instances, which the extraction's node names would confuse
source flow/final_names.tcl
