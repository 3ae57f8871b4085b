# M8 and M9 carry the grid straps but have no resistance in the platform's layer table,
# which stops the power-grid analysis of the final report. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# layout picture of the routed block without the grid and the reserved-track blockages
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/* false} [file join $::env(REPORTS_DIR) final.png]
