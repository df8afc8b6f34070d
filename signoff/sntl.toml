include = "signoff/sntl.limits.toml"
# about 230,000 instances after routing, so every tool gets four times its usual time
patience = 4
design = "design.json"

# the flow's output folder; -D out=build/OTHER judges another build
[vars]
out = "build/sntl"

[files]
synth = "$out/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_ring"]
reason = "lockup latch between the ring_clk flops and the clk flops of scan chain 0"

# the kit's models are missing for two of these and OR the write data in the others
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift"

# port environment of every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# register ring, 40% of the ring period
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, 40% of the core period while idle and of the shift period while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports keep their budgets in mode shift
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["sq_*", "dsr_*"]
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["cq_*"]
modes = ["shift"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
