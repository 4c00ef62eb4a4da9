include = ["signoff/havelock_bpu.limits.toml", "signoff/havelock_bpu.power.toml"]
design = "design.json"

[files]
synth = "build/havelock_bpu/1_synth.v"
odb = "build/havelock_bpu/6_final.odb"
gds = "build/havelock_bpu/havelock_bpu.gds"

[[mode]]
name = "func"
sdc = ["constraints/havelock_bpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/havelock_bpu.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis with SI tied low, and the chains are stitched at placement"

# The partitions' memories need their entries at this level too.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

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

[[macro]]
name = "seg_bank"
lef = "build/seg_bank/seg_bank.lef"
gds = "build/seg_bank/seg_bank.gds"
report = "build/signoff_seg_bank/report.json"
lib = { slow = "build/seg_bank/seg_bank_SS.lib", typical = "build/seg_bank/seg_bank_TT.lib", fast = "build/seg_bank/seg_bank_FF.lib" }

[[macro]]
name = "fusion"
lef = "build/fusion/fusion.lef"
gds = "build/fusion/fusion.gds"
report = "build/signoff_fusion/report.json"
lib = { slow = "build/fusion/fusion_SS.lib", typical = "build/fusion/fusion_TT.lib", fast = "build/fusion/fusion_FF.lib" }
