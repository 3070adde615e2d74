# Fill cells ahead of detailed routing

# Fill every free site with plain fill cells and join their rails
# Placed before routing, they are routed around. Placed after it, they can clash with the router's Metal1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
