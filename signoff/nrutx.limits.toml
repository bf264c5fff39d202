kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                # static drop per rail

[routing]
top_layer = "M7"                 # signals on M1 to M7

[power]
macro_mw.fakeram_256x128 = 5.0   # per SRAM macro, for IR
macro_mw.fakeram7_256x32 = 5.0

[timing]
max_delay_ns = 1.0               # crossings and asynchronous inputs

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = ["clk_pll"]
modes = ["FULL", "ECO", "SHIFT"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_sr"]
modes = ["FULL", "ECO", "SHIFT"]
period_ns = 2.0345052            # 491.52 MHz
uncertainty_ns = [0.010, 0.061035]

[[timing.clock]]
name = ["clk_scan"]
modes = ["FULL", "ECO", "SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["clk_dfe"]
modes = ["FULL", "ECO", "SHIFT"]
period_ns = 8.1380208            # 122.88 MHz
uncertainty_ns = [0.010, 0.244141]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["FULL"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["ECO"]
period_ns = 4.0690104
uncertainty_ns = [0.010, 0.122070]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["SHIFT"]
period_ns = 10.0                 # divider bypassed in test mode
uncertainty_ns = [0.010, 0.300]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["FULL"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["ECO"]
period_ns = 2.0345052
uncertainty_ns = [0.010, 0.061035]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["FULL"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["ECO"]
uncertainty_ns = [0.010, 0.061035]

[[timing.clock]]
name = ["*"]
modes = ["SHIFT"]
uncertainty_ns = [0.010, 0.300]

# PORTS
# ECO and SHIFT keep the FULL fractions of their own clock's period.
[[timing.port]]
name = ["lbt_*"]
modes = ["FULL", "ECO", "SHIFT"]
input_pct = [0.0, 40.0]          # 400 ps at 1 GHz

[[timing.port]]
name = ["pusch_*"]
modes = ["FULL", "ECO", "SHIFT"]
input_pct = [0.0, 45.0]          # 450 ps at 1 GHz
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*", "grant_*", "cfg_phase"]
modes = ["FULL", "ECO", "SHIFT"]
input_pct = [0.0, 55.0]          # 1.1 ns of clk_cfg's 2.0 ns
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["dfe_*"]
modes = ["FULL", "ECO"]
output_ns = [0.0, 4.07]

[[timing.port]]
name = ["dfe_*"]
modes = ["SHIFT"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["FULL", "ECO", "SHIFT"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["FULL", "ECO", "SHIFT"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT
# Three candidates and one live symbol in one 35.677 us symbol.
[[goal]]
figure = "bench_symbol_cycles"
max = 35677                      # clk_pll cycles, FULL

[[goal]]
figure = "bench_eco_symbol_cycles"
max = 17536                      # clk_sr cycles, ECO

# OUTLINE
# Fixed at RTL freeze: 244.600 x 195.680 um, 1.25:1, with the 35% by 40% northeast
# notch; the synthesized area fills the L to 54%.
[[goal]]
figure = "die_area_um2"
min = 47863
max = 47864
