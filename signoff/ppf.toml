# Speedwell-PPF sign-off configuration
include = ["signoff/ppf.limits.toml", "signoff/ppf.power.toml"]
design = "design.json"
patience = 4

# The flow's results; another work folder of the flow is given with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/ppf/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
reason = "each reset pin enters a two-flop synchronizer without asynchronous clear in its own domain, and apb_rst_n enters a second one in the core domain (u_cfg_sync.u_sync_apb_rst_pin)"

# The APB reset carried to the core side
[[crossing]]
scheme = "reset"
from = ["u_apb_rst_sync.sync"]
modes = ["func"]
reason = "the APB domain's synchronized reset enters a two-flop synchronizer in the core domain (u_cfg_sync.u_sync_apb_rst), which clears the core side of the configuration and event handshakes"

# Handshakes between the register file and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.fetch_req", "u_cfg_sync.fetch_ack", "u_cfg_sync.event_req", "u_cfg_sync.event_ack",
        "u_cfg_sync.have_set", "u_cfg_sync.pending_set", "u_frame_ctrl.frame_active"]
modes = ["func"]
reason = "four-phase request and acknowledge levels of the configuration fetch and of the two event channels, and the level status bits have_set, pending_set and frame_active, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.set_apb"]
to = ["u_cfg_sync.cfg_set"]
modes = ["func"]
reason = "the committed configuration set is held in the APB domain while fetch_ack is high, since a commit waits for the handshake, and the core loads it only once fetch_ack has passed its synchronizer"

# The shift mode has no entry: sign-off searches it for no crossing, since it only shifts the scan chains. In scan
# test, test_mode replaces each synchronized reset by its pin.

# Unread inputs that the register map gives
# apb_prdata[29] and [31] were listed as constant outputs. On run r13's netlist (synthesis of ff74338, which keeps
# flops that load constants) the structure check found no constant output, so that entry matched nothing and failed.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
         "side_in_data[55]", "side_in_data[56]", "side_in_data[57]", "side_in_data[58]", "side_in_data[59]"]
reason = "the interface ignores address bits 1:0 and the record's reserved bits 59:55, and no register has a field in write-data bits 15:12 or 31:29"
