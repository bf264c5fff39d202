include = ["signoff/nrutx.limits.toml", "signoff/nrutx.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/nrutx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nrutx/eco/6_final.odb"
gds = "build/flow/results/asap7/nrutx/eco/6_final.gds"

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
