# Tie the first scan enable of the netlist low, so that its flop takes its D input
0,/\.SE([^)]*)/s//.SE(1'b0)/
