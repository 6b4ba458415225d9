include = ["signoff/wryneck_im2c.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# A build folder outside the checkout is given with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/synth/wryneck_im2c.v"
def = "$build/flow/results/sky130hd/wryneck_im2c/base/6_final.def"
gds = "$build/flow/results/sky130hd/wryneck_im2c/base/wryneck_im2c.gds"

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

# HAND-OFF VIEWS
# The committed views are compared with the ones that make handoff writes from this layout.
# Releases 1.1 and 1.2 are rebuilt from commit b34ca2d (see the README).
[[rebuilt]]
committed = "views/wryneck_im2c.lef"
built = "$build/handoff/wryneck_im2c.lef"

[[rebuilt]]
committed = "views/wryneck_im2c_*.lib"
built = "$build/handoff/wryneck_im2c_*.lib"
