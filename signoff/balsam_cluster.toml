include = ["signoff/balsam_cluster.limits.toml", "signoff/balsam_cluster.bumps.toml"]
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
from = ["u_ctl_master.request_mask", "u_cluster_regs.ack", "part_ack_q"]
to = ["u_cluster_regs.*", "u_ctl_master.*"]
reason = "four-phase control handshake: each request and acknowledge flop, with no logic after it, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_master.target_addr", "u_ctl_master.target_we", "u_ctl_master.target_wdata"]
to = ["u_cluster_regs.*"]
reason = "address, write flag and data are held while the request is high, and the cluster registers take them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cluster_regs.read_data", "part_rdata_q"]
to = ["u_ctl_master.read_data"]
reason = "read data registered in clk_core without a reset, so that it is held, through a core reset too, until the control master takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ctl_master.request_mask", "u_ctl_master.target_addr", "u_ctl_master.target_we", "u_ctl_master.target_wdata"]
to = ["u_part0.*", "u_part1.*", "u_part2.*", "u_part3.*"]
reason = "each partition synchronizes its request and takes the held address, write flag and data after it, which the partition's sign-off run checks"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_part0.rst_core_n", "u_part1.rst_core_n", "u_part2.rst_core_n", "u_part3.rst_core_n"]
modes = ["func"]
reason = "each partition synchronizes rst_core_n in its own reset synchronizer, which the partition's sign-off run checks"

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "the chain inputs reach only the scan inputs of the partitions' first flops, which take their functional input while scan_en is 0; shift mode times them against the shift clock"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ctl_addr[20]", "ctl_addr[21]", "ctl_addr[22]", "ctl_addr[23]", "ctl_addr[24]", "ctl_addr[25]", "ctl_addr[26]", "ctl_addr[27]", "ctl_addr[28]", "ctl_addr[29]", "ctl_addr[30]", "ctl_addr[31]"]
reason = "the register map decodes address bits 19:0, and the interface ignores bits 31:20"
