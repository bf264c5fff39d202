[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "FULL"
sdc = ["constraints/nrutx_full.sdc"]

[[mode]]
name = "ECO"
sdc = ["constraints/nrutx_eco.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/nrutx_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["mode_eco"]
to = ["u_clocks.u_mode_sync.stage0", "u_clocks.mode_stage0"]
gated_by = ["u_clocks.core_rst_reg"]
reason = "mode_eco is an asynchronous level from the chip's clock controller, taken by two flops in clk_core for the switch controller and two on clk_pll for the restart choice"

# The crossing search takes the switch cell's A2 and B2 case analysis as the value of the whole
# enable net. While sr_enable and pll_enable drive those pins unbuffered, it does not see them into
# the run synchronizers, select_eco and sr_stage0. scripts/check_sr_select.tcl checks those paths.
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.pll_enable", "u_clocks.sr_enable"]
to = ["u_clocks.u_pll_run_sync.stage0", "u_clocks.u_sr_run_sync.stage0"]
gated_by = ["u_clocks.core_rst_reg"]
reason = "the switch controller sees in clk_core which source runs"

[[crossing]]
scheme = "other"
from = ["u_clocks.select_eco", "u_clocks.restart_go", "u_clocks.restart_eco", "u_clocks.pll_enable", "u_clocks.sr_enable", "u_clocks.pll_started", "u_clocks.sr_started"]
to = ["u_clocks.pll_stage0", "u_clocks.sr_stage0"]
reason = "glitch-free switch: the first enable stage of each source takes the select and the other source's enable, and rises only once that enable has fallen, so a late sample only delays the switch by a falling edge"

[[crossing]]
scheme = "other"
from = ["u_clocks.pll_started", "u_clocks.sr_started"]
to = ["u_clocks.core_rst_reg"]
reason = "the flag of the restarted source rises one falling edge of that source after its enable, between the first and second clk_core edges after rst_n, on a half-cycle path that is timed in the restarted mode. The other flag rises only at a later source switch, when the first already holds the D input of core_rst_reg at 0. Both stay high until the next rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.release_stage0", "u_clocks.release_pll", "u_clocks.restart_go", "u_clocks.u_core_rst_dfe_sync.stage0"]
reason = "rst_n is released into clk_pll through three stages before either enable may rise, and reaches the DFE side through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clocks.pll_stage0", "u_clocks.pll_enable", "u_clocks.pll_started", "u_clocks.sr_stage0", "u_clocks.sr_enable", "u_clocks.sr_started", "u_clocks.core_rst_reg", "u_clocks.cfg_enable", "u_clocks.cfg_core_rst_reg"]
reason = "rst_n clears the switch registers and sets core_rst_reg, cfg_enable and cfg_core_rst_reg. At its release clk_pll and clk_sr still run, and the switch registers on their falling edges are safe because each D input equals its reset value until restart_go rises, three falling clk_pll edges later. core_rst_reg takes the inverted started flags, which are still low, so its D input equals its reset value too. cfg_enable sees no edge in functional mode, because clk_core is stopped while both enables are low. In test mode clk_core is clk_scan, and cfg_enable then takes test_mode, its reset value. cfg_core_rst_reg on clk_cfg likewise sees no edge in functional mode, and in test mode it takes core_rst_reg, which is still 1"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn", "dfe_rst_n"]
to = ["u_clocks.u_cfg_reset_sync.stage0", "u_clocks.u_dfe_reset_sync.stage0", "u_clocks.u_dfe_rst_core_sync.stage0"]
reason = "assertion and release are both synchronized, into clk_cfg and the DFE clock, and dfe_rst_n into clk_core to abort a transmission"

[[crossing]]
scheme = "synchroniser"
from = ["u_txfifo.wgray", "u_txfifo.rgray", "u_txfifo.rptr[4]", "u_txfifo.request", "u_txfifo.ack", "u_txfifo.u_dfeout.end_reg", "u_txfifo.u_dfeout.underflow_reg"]
gated_by = ["u_clocks.core_rst_reg"]
reason = "FIFO Gray pointers, the four-phase flush handshake, and the end and underflow toggles, each through two flops; a Gray pointer's top bit equals its binary pointer's top bit, and synthesis keeps one register for both (u_txfifo.rptr[4])"

[[crossing]]
scheme = "qualified"
from = ["u_txfifo.entry"]
reason = "a FIFO word is read on the DFE side only once the Gray write pointer that covers it has passed its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the functional netlist is compared with the clock bypasses and shift off"

[[retimed]]
registers = ["u_ifft.u_twiddle.rom_addr[8]",
             "u_ifft.u_butterfly.u_cmul1.partial_a[174]", "u_ifft.u_butterfly.u_cmul1.partial_b[174]",
             "u_ifft.u_butterfly.u_cmul2.partial_a[174]", "u_ifft.u_butterfly.u_cmul2.partial_b[174]",
             "u_ifft.u_butterfly.u_cmul3.partial_a[174]", "u_ifft.u_butterfly.u_cmul3.partial_b[174]",
             "u_ifft.u_butterfly.u_cmul1.vector_re[0]", "u_ifft.u_butterfly.u_cmul1.vector_re[1]",
             "u_ifft.u_butterfly.u_cmul1.vector_im[0]", "u_ifft.u_butterfly.u_cmul1.vector_im[1]"]
reason = "synthesis merges registers whose next states are equal (the three twiddle addresses' low bits, the partial sums' top sign bits, cmul1's constant low vector bits), so these RTL registers have no netlist partner"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "the slave answers only OKAY or SLVERR to writes and always OKAY to reads"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word addressed, so the byte address bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next, clocked like the flop before them"
