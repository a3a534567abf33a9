# clock wire
# The tree is routed on M4 to M7, and M5 has about a third of the resistance that the platform
# assumes for clock wires, so the tree would otherwise be sized for wires three times as slow.
set_wire_rc -clock -layer M5
