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
# Excepted are the new PUSH_REFUSED flop, a new sink on the clk_cfg leaf clknet_leaf_0_clk_cfg,
# and the 22 gates and hold buffers of the old next-state logic of b_resp[1], push_toggle_reg and
# r_data[4] that the ECO removes once they drive nothing (eco/push_refusal/push_refusal.tcl).
[frozen]
start = "build/flow/results/asap7/nrutx/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.flags[4]$_SDFF_PP0_",
          "_55354_", "_55355_", "_55356_", "_55357_", "_55358_", "_55359_", "_55360_", "_55361_",
          "_55362_", "_55363_", "_82837_", "_82885_", "_82886_", "_82887_",
          "hold12690", "hold12691", "hold7102", "hold7103", "hold7104", "hold7105", "hold7106", "hold7420"]
reason = "release 1.2 adds the PUSH_REFUSED register on a clk_cfg leaf and replaces the next-state logic of three registers of the register block, whose old gates and hold buffers are removed once unloaded"

# ECO SIZE
# Derived in the run record from the patch: 65 cone cells and one flop from the new netlist, at
# most six hold buffers for each of the four changed registers; the replaced cones held 54 cells in
# release 1.1's netlist; unchanged cells are locked; 163 nets carry a new or changed pin, and the
# router may move half as many neighbours again.
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_removed"
max = 54

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 245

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
