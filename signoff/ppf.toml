# Speedwell-PPF sign-off configuration
include = ["signoff/ppf.limits.toml", "signoff/ppf.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ppf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ppf/base/6_final.odb"
gds = "build/flow/results/asap7/ppf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppf_shift.sdc"]

# Scan ports in the functional mode
# scan_en holds every scan path off there, and the specification budgets the scan ports in the shift mode alone. The
# inputs carry the 40% budget of the other core ports only so that each has a clock.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Whole-word model: the installed one ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Resets: plain two-flop synchronizers in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer without asynchronous clear in its own domain"

# test_mode replaces each synchronized reset by its pin for scan test
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in scan test the reset pins drive the resets directly, through the test_mode bypass of the synchronizers"
