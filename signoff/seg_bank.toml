include = "signoff/seg_bank.limits.toml"
design = "designs/seg_bank.json"

[files]
synth = "build/seg_bank/1_synth.v"
odb = "build/seg_bank/6_final.odb"
gds = "build/seg_bank/seg_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/seg_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_bank.sdc"]

# PORT BUDGETS
# The share of each cross-partition path that the bank keeps, as its SDC
# derives them. Named entries bind first, and "*" covers scan and drives.
# An input that a register drives has 24 ps of minimum delay, an LVT flop's
# clock to output at FF with the early derate.
[[timing.port]]
name = ["lookup_select*", "lookup_valid"]
output_ns = [0.0, 0.7366]

[[timing.port]]
name = "lookup_hist"
input_ns = [0.024, 0.450]

[[timing.port]]
name = ["lookup_index*", "lookup_read", "lookup_entry"]
input_ns = [0.024, 0.450]

[[timing.port]]
name = "fetch_valid"
input_ns = [0.0, 0.7833]

[[timing.port]]
name = "fetch_*"
input_ns = [0.0, 0.680]

# The segment lanes leave unregistered in the training cycle.
[[timing.port]]
name = "train_seg_*"
output_ns = [0.0, 0.4866]

[[timing.port]]
name = "train_*"
input_ns = [0.024, 0.380]
output_ns = [0.0, 0.8866]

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

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

# The bench drives the bank through the whole design, which holds these too.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
