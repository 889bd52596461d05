# ============================================================================
# layer_rc.tcl : Wire estimates for layout timing
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, where the trees run on
# M4 to M6 at about 19. Clock nets take M5's figures, or the tree is built
# against a delay it never has.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the top's mesh. The platform gives them no
# resistance, which stops the flow's own drop analysis, so they take the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
