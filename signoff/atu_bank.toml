# The revision's file gives the built files, and the narrowed one also the name (-D revision=narrow).
include = ["signoff/atu_bank.limits.toml", "signoff/atu_bank.$revision.toml"]
design = "designs/atu_bank.json"

[vars]
revision = "full"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/atu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and the chains stitched after global placement"

[[allow]]
what = "constant_output"
names = ["walk_req_id[5]"]
reason = "the walk request carries a miss-queue index wide enough for the largest MISS_DEPTH of 48, so with 24 entries its top bit is always 0; the top holds the walker's copy of that bit by case analysis"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is held low in functional operation and high in shift, and changes only between modes"

# port budgets of the partition, from the spine's share of each cycle
[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.02, 0.60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pull_*"
modes = ["func"]
input_ns = [0.02, 0.60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "walk_req_ready"
modes = ["func"]
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "walk_req_*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "walk_rsp_*"
modes = ["func"]
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fence_*"
modes = ["func"]
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cpl_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pulled_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.25]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
