include = ["signoff/nrutx.limits.toml", "signoff/nrutx.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/nrutx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nrutx/eco/6_final.odb"
gds = "build/flow/results/asap7/nrutx/eco/6_final.gds"

# GOALS OF RELEASE 1.3
# Release 1.2 had 7,621.0 um2 of cells and 119.30 mW. Release 1.3 implements the same function
# again with the hold padding planned around the clock tree, and must come in under both.
[[goal]]
figure = "cell_area_um2"
max = 7350

[[goal]]
figure = "power_mw"
max = 119.3

# HAND-OFF VIEWS
# The committed views are the ones that make views writes from this database. The LEF and the pin
# orders must stay byte for byte release 1.2's, so that release 1.3 drops in for it.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"
