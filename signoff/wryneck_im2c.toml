include = "signoff/wryneck_im2c.limits.toml"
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
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
