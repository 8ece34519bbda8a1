_26627_
_31186_
clknet_leaf_191_u_seed_unit.stepper_clk
net11117
net16260
net16262
net9698
seed_q[226]
