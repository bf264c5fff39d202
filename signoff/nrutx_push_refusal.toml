include = ["signoff/nrutx.limits.toml", "signoff/nrutx.common.toml"]
design = "build/eco/push_refusal/design.json"

# RELEASE 1.2
# Release 1.1's routed database with the push refusal ECO. The design file, RTL and bench are
# the patched copy that make writes from eco/push_refusal.
[files]
synth = "build/flow/results/asap7/nrutx/push_refusal/1_2_yosys.v"
odb = "build/flow/results/asap7/nrutx/push_refusal/6_final.odb"
gds = "build/flow/results/asap7/nrutx/push_refusal/6_final.gds"

# FROZEN
# The start is release 1.1's final database, which make rebuilds from the frozen RTL and flow.
[frozen]
start = "build/flow/results/asap7/nrutx/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes only the push refusal logic in the register block, by an ECO on release 1.1's routed database"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"
