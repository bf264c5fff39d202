include = ["signoff/nrutx.limits.toml", "signoff/nrutx.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/nrutx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nrutx/eco/6_final.odb"
gds = "build/flow/results/asap7/nrutx/eco/6_final.gds"

# HAND-OFF VIEWS
# The committed views are release 1.2's. Its LEF and pin orders are release 1.1's too, which
# the views built from this database show. The Liberty views differ by the push refusal logic and
# are judged by signoff/nrutx_push_refusal.toml.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views_1.1/*.lef"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views_1.1/*.txt"
