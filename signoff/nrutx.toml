include = ["signoff/nrutx.limits.toml", "signoff/nrutx.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/nrutx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nrutx/eco/6_final.odb"
gds = "build/flow/results/asap7/nrutx/eco/6_final.gds"

# GOALS OF RELEASE 1.4
# Release 1.3 had 7,239.8 um2 of cells and 119.00 mW. Release 1.4 adds the spare clusters for
# metal-only changes, which count in the cell area (doc/implementation.rst), and keeps the power.
[[goal]]
figure = "cell_area_um2"
max = 7450

[[goal]]
figure = "power_mw"
max = 119.3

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
