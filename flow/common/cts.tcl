# the platform prices clock wire at the mean of the low layers; the tree is
# routed from M4 up, where the wire has about a third of that resistance
set_wire_rc -clock -layer M5
