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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis with SI tied low, and the chains are stitched at placement"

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
