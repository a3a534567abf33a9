# expect: on no chain
# the first scan flop in the netlist takes a constant on SI, which cuts its chain in two
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
