include = "signoff/balsam_part.limits.toml"
design = "designs/balsam_part.json"
patience = 3

[files]
synth = "build/balsam_part/synth/balsam_part.v"
def = "build/balsam_part/final/balsam_part.def"
gds = "build/balsam_part/final/balsam_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/balsam_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balsam_part.shift.sdc"]

# BUS PORT BUDGETS
# Written by scripts/bus_plan.py: for each group, the least maximum and the
# greatest minimum of its ranges' budgets (doc/bus_plan.rst).
[[timing.port]]
name = "dsp_data*"
modes = ["func"]
input_ns = [0.000, 0.388]

[[timing.port]]
name = "dsp_last"
modes = ["func"]
input_ns = [0.000, 0.450]

[[timing.port]]
name = "dsp_ready"
modes = ["func"]
output_ns = [0.000, 0.394]

[[timing.port]]
name = "dsp_valid"
modes = ["func"]
input_ns = [0.000, 0.400]

[[timing.port]]
name = "fti_data*"
modes = ["func"]
input_ns = [0.000, 0.386]

[[timing.port]]
name = "fti_last"
modes = ["func"]
input_ns = [0.000, 0.428]

[[timing.port]]
name = "fti_ready"
modes = ["func"]
output_ns = [0.000, 0.412]

[[timing.port]]
name = "fti_valid"
modes = ["func"]
input_ns = [0.000, 0.357]

[[timing.port]]
name = "fto_data*"
modes = ["func"]
output_ns = [0.000, 0.438]

[[timing.port]]
name = "fto_last"
modes = ["func"]
output_ns = [0.000, 0.263]

[[timing.port]]
name = "fto_ready"
modes = ["func"]
input_ns = [0.000, 0.390]

[[timing.port]]
name = "fto_valid"
modes = ["func"]
output_ns = [0.000, 0.459]

[[timing.port]]
name = "ret_data*"
modes = ["func"]
output_ns = [-0.005, 0.444]

[[timing.port]]
name = "ret_last"
modes = ["func"]
output_ns = [0.000, 0.393]

[[timing.port]]
name = "ret_ready"
modes = ["func"]
input_ns = [0.000, 0.385]

[[timing.port]]
name = "ret_valid"
modes = ["func"]
output_ns = [0.000, 0.382]

# CONTROL PORT BUDGETS
# The acknowledge and read data are registered by the cluster in clk_core and keep
# the freeze's 450 ps outside.
[[timing.port]]
name = "ctl_ack"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ctl_rdata*"
modes = ["func"]
output_ns = [0.0, 0.450]

# The chains carry no data in func, so the scan ports get a small budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# IDLE STATUS BENCH
# The partition alone, with STATUS read in every cycle around the return of a block. The
# cluster testbench cannot place a read on a given core cycle, because clk_ctl is asynchronous.
[[extra_bench]]
top = "tb_part_idle"
files = ["tests/unit/part/tb_part_idle.sv"]
plusargs = ["+idle=build/bench/part_idle"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ctl_req"]
reason = "control request from clk_ctl in the cluster"

[[crossing]]
scheme = "qualified"
from = ["ctl_we", "ctl_addr", "ctl_wdata"]
reason = "held steady while the request is high and sampled only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin into its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer so that the chains control reset directly"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ctl_addr[0]", "ctl_addr[1]"]
reason = "registers are 32-bit words, and the interface ignores byte address bits 1:0"

[[allow]]
what = "unread_input"
names = ["dsp_last"]
reason = "the packer takes a block's length from its descriptor beat, and dsp_last is read only by an assertion"
