include = ["signoff/wryneck_im2c.limits.toml", "signoff/power_sources.toml"]
name = "wryneck_im2c-eco"
design = "$build/eco/source/design.json"

# A build folder outside the checkout is given with -D build=PATH.
[vars]
build = "build"

# The ECO's layout, and for equivalence the patched RTL synthesized as release 1.1's was
[files]
synth = "$build/eco/synth/wryneck_im2c.v"
def = "$build/flow/results/sky130hd/wryneck_im2c/eco/6_final.def"
gds = "$build/flow/results/sky130hd/wryneck_im2c/eco/wryneck_im2c.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout was made with run-time LEFs that give each SRAM input a gate area for antenna repair.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAMs' Liberty limits the transition on their address and mask pins to 0.04 ns, which no
# cell of the library meets at ss. These pins are held to the constraints' 0.75 ns instead.
[[timing.macro_pin]]
name = ["u_*_mem*.u_macro/addr0*", "u_*_mem*.u_macro/addr1*", "u_*_mem*.u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns of transition, which no sky130_fd_sc_hd cell reaches at ss"

# PORT BUDGETS OF THE PLANNING CHOICES
[[timing.port]]
name = ["rx_tready"]
modes = ["func"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["cor_tready"]
modes = ["func"]
input_ns = [0.0, 4.3]

# hresetn is AHB-Lite's HRESETn, released synchronously to hclk by the system and timed into the
# bus front's reset pins as a bus input, so it takes the other AHB inputs' budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]

# The tester drives and samples every port against scan_clk, a fifth of the period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the eight chains, the scan_en tree and the scan port gates are added by the layout flow after synthesis"

# POWER
# The workload's steady window: all carriers active, two automatic updates.
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's htrans[0] tells SEQ from NONSEQ, and this slave answers both alike"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ref_stop", "cor_stop", "est_stop", "ctl_stop"]
reason = "stop requests are outside pins, synchronized in their domain's free clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_env_fifo*.u_write.write_gray", "u_env_fifo*.u_read.read_gray"]
reason = "Gray-coded FIFO pointers, each changing by at most one bit per edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_env_fifo*.u_write.overflow_flag", "u_env_fifo*.u_read.overflow_ack"]
reason = "overflow level and its acknowledge, held until the far side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cor_command.request", "u_cor_command.acknowledge", "u_cor_command.engaged", "u_est_command.request", "u_est_command.acknowledge", "u_est_command.engaged"]
reason = "four-phase request and acknowledge levels of the command channels, and the level that holds a taken command at the destination"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ref_rst_n", "cor_rst_n", "est_rst_n", "ctl_rst_n"]
reason = "reset pins assert asynchronously and release through their domain's synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_ref_reset.stage[1]", "u_cor_reset.stage[1]", "u_est_reset.stage[1]"]
reason = "a domain's synchronized reset reaches another domain only through a synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_env_fifo*.u_write.entries"]
reason = "FIFO entries are read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_est_command.held_data", "u_cor_command.held_data"]
reason = "command words are held from the request until the destination has taken them"

[[crossing]]
scheme = "qualified"
from = ["u_est_command.held_return", "u_cor_command.held_return"]
reason = "returned words are held until the source has seen the acknowledge"

# FROZEN LAYOUT OF RELEASE 1.1
# The ECO starts from release 1.1's routed layout and keeps its ports, pins, outline, clock trees
# and the place of every cell. The exceptions are the ECO's own edits.
[frozen]
start = "$build/flow/results/sky130hd/wryneck_im2c/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_bus_command.held_return[32]$_DFF_P_", "_3331_", "u_ahb_front._092_", "u_ahb_front._097_",
  "u_ahb_front._098_", "u_bus_command._142_", "u_bus_command._143_", "rebuffer9107", "rebuffer16412",
  "clkbuf_tap_0__2756_", "clkbuf_leaf_2__2756_"]
reason = "held_return[32] is the bus handshake's new error flag, a sink added to a leaf of the hclk tree, and the eight gates that the patched cones no longer use are removed. In the correction tree, the clkbuf_4 clkbuf_tap_0__2756_ is added under the trunk clknet_leaf_0__2756_ and clkbuf_leaf_2__2756_ (the buffer ahead of the filter's total gate, same cell and place) is taken off clknet_2_1__f__2756_ and hung on it, because the old branch ran 400 um out through the control block and back and left the total gate's 40 sum registers 3 ps under the insertion limit; clknet_2_1__f__2756_ loses that wire and clknet_leaf_0__2756_ gains the tap's via stack and stub, and only the new net clknet_tap_0__2756_ is routed"

# ECO SIZE
# From the patch: 29 cells from the netlist step (the changed cones of the register file, bus
# front and bus handshake with the new flag flop), 12 from placement repair (hold and slew
# buffers), a scan_en buffer and the clock branch's tap, 8 gates removed, and the nets that the
# ECO routes anew or extends with the branch's new net and the two nets that its cut and tap
# change. Each bound leaves about a fifth in hand.
[[goal]]
figure = "cells_added"
max = 52

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 165

# HAND-OFF VIEWS
# The committed abstract and timing models are the ECO's, which make handoff writes from its layout.
[[rebuilt]]
committed = "views/wryneck_im2c.lef"
built = "$build/eco/handoff/wryneck_im2c.lef"

[[rebuilt]]
committed = "views/wryneck_im2c_*.lib"
built = "$build/eco/handoff/wryneck_im2c_*.lib"
