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
# The committed views are release 1.5's, from the symbols refusal ECO's database, and
# signoff/nrutx_symbols_refusal.toml compares all of them. Release 1.4.1's views are built into a
# folder of their own, and its LEF, pin orders and notch pins must equal the committed ones byte
# for byte, so that release 1.5 drops in for release 1.4.1.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views_1.4.1/*.lef"

[[rebuilt]]
committed = "views/nrutx_pin_order.txt"
built = "build/views_1.4.1/nrutx_pin_order.txt"

[[rebuilt]]
committed = "views/nrutx_notch_pins.txt"
built = "build/views_1.4.1/nrutx_notch_pins.txt"
