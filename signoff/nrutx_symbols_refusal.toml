include = ["signoff/nrutx.limits.toml", "signoff/nrutx.common.toml"]
design = "build/eco/symbols_refusal/design.json"

# RELEASE 1.5
# Release 1.4.1's routed database with the symbols refusal ECO, wired from spare cells. The design
# file, RTL and bench are the patched copy that make writes from eco/symbols_refusal.
[files]
synth = "build/flow/results/asap7/nrutx/symbols_refusal/1_2_yosys.v"
odb = "build/flow/results/asap7/nrutx/symbols_refusal/6_final.odb"
gds = "build/flow/results/asap7/nrutx/symbols_refusal/6_final.gds"

# FROZEN
# The start is release 1.4.1's final database, which make rebuilds from the frozen RTL and flow.
# The ECO adds, removes, moves and resizes no cell, fill included: it rewires spare cells and
# routes the nets whose pins changed.
[frozen]
start = "build/flow/results/asap7/nrutx/eco/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO SIZE
# From the plan before the run: the mapping's five spares change the pins of 13 nets, the four
# SYMBOLS register outputs, the insertion net, the five spare outputs and the tie nets of the
# three clusters used, and only these lose their wires and are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

# HAND-OFF VIEWS
# Release 1.5's views, from this database. The LEF and the pin orders are release 1.4.1's byte
# for byte, which signoff/nrutx.toml shows against the views built from release 1.4.1's database.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"
