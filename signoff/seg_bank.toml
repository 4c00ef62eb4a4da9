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
