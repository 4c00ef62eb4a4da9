include = "signoff/fusion.limits.toml"
design = "designs/fusion.json"

[files]
synth = "build/fusion/1_synth.v"
odb = "build/fusion/6_final.odb"
gds = "build/fusion/fusion.gds"

[[mode]]
name = "func"
sdc = ["constraints/fusion.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fusion.sdc"]

# PORT BUDGETS
# The share of each cross-partition path that fusion keeps, as its SDC
# derives them. Named entries bind first, and "*" covers scan and drives.
# An input that a register drives has 24 ps of minimum delay, an LVT flop's
# clock to output at FF with the early derate.
[[timing.port]]
name = ["lookup_select*", "lookup_valid*"]
input_ns = [0.024, 0.440]

[[timing.port]]
name = "lookup_hist"
input_ns = [0.024, 0.190]

[[timing.port]]
name = "lookup_taken"
output_ns = [0.0, 0.170]

[[timing.port]]
name = "lookup_pred_*"
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["lookup_read", "lookup_entry", "lookup_a2*", "lookup_set*", "lookup_fold*"]
input_ns = [0.024, 0.240]

[[timing.port]]
name = ["lookup_enable", "lookup_segment*"]
input_ns = [0.024, 0.240]

[[timing.port]]
name = "train_*"
input_ns = [0.024, 0.380]
output_ns = [0.0, 0.8866]

[[timing.port]]
name = "fetch_redirect"
input_ns = [0.0, 0.730]

[[timing.port]]
name = "fetch_valid"
input_ns = [0.0, 0.7833]

[[timing.port]]
name = "fetch_*"
input_ns = [0.0, 0.680]

[[timing.port]]
name = "rst_n"
input_ns = [0.024, 0.380]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis with SI tied low, and the chains are stitched at placement"

# Inputs that the bank interface carries past fusion.
[[allow]]
what = "unread_input"
names = ["lookup_fold[0]"]
reason = "bit 0 of the fusion index comes from a2, so the fold's lowest bit is not used here"

[[allow]]
what = "unread_input"
names = ["train_choice[0]", "train_choice[1]", "train_choice[2]", "train_choice[3]", "train_choice[4]", "train_choice[5]", "train_choice[6]", "train_choice[7]"]
reason = "the choice bits of a training packet are written by the banks only; fusion receives the whole packet"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.sv"]

# The bench drives fusion through the whole design, which holds the banks' macros too.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
