# SUPPLY PINS OF NEW CELLS
# Buffers that placement and repair add after the grid is built have no supply
# connection until the final stage, so each placement stage connects them.
global_connect
