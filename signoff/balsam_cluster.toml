include = "signoff/balsam_cluster.limits.toml"
design = "designs/balsam_cluster.json"
patience = 3

[files]
synth = "build/balsam_cluster/synth/balsam_cluster.v"
def = "build/balsam_cluster/final/balsam_cluster.def"
gds = "build/balsam_cluster/final/balsam_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/balsam_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balsam_cluster.shift.sdc"]

# SCAN PORTS
# The chains carry no data in func, so the scan ports get a small budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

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
from = ["u_ctl_master.*", "u_cluster_regs.*", "u_part*"]
reason = "four-phase control handshake between clk_ctl and clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n"]
modes = ["func"]
reason = "asynchronous reset pins into their synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctl_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the chains control reset directly"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# PARTITIONS
[[macro]]
name = "balsam_part"
model = ["rtl/part/*.v"]
lef = "build/balsam_part/abstract/balsam_part.lef"
gds = "build/balsam_part/final/balsam_part.gds"
lib = { slow = "build/balsam_part/abstract/balsam_part_slow.lib", typical = "build/balsam_part/abstract/balsam_part_typical.lib", fast = "build/balsam_part/abstract/balsam_part_fast.lib" }
