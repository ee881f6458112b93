# WIRING CHECK
# The layout tool's own trace of the routed wires: opens, loops and wires above the top layer.
check_wiring
