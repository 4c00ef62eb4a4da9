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

# The scan inputs carry data only in shift. In func their setup is off
# (constraints, section RESET AND SCAN), so the crossing search takes them for
# asynchronous inputs into the partitions' chains.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_fusion.scan_in", "u_seg_bank*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in func and every scan mux selects D, so scan_in reaches no register's data; make scan-proof proves this on the final netlists, and shift times the chains"

# Address bits that the specification leaves unused.
[[allow]]
what = "unread_input"
names = ["fetch_addr[0]", "fetch_addr[1]"]
reason = "byte offset inside a 4-byte slot; a fetch block is predicted from its slot and block address"

[[allow]]
what = "unread_input"
names = ["redirect_addr[0]", "redirect_addr[1]", "redirect_addr[2]", "redirect_addr[3]", "redirect_addr[4]"]
reason = "the redirect address stands for the block two earlier, of which only the block address A[47:5] is folded into a2"

[[allow]]
what = "unread_input"
names = ["update_addr[16]", "update_addr[17]", "update_addr[18]", "update_addr[19]", "update_addr[20]", "update_addr[21]", "update_addr[22]", "update_addr[23]", "update_addr[24]", "update_addr[25]", "update_addr[26]", "update_addr[27]", "update_addr[28]", "update_addr[29]", "update_addr[30]", "update_addr[31]", "update_addr[32]", "update_addr[33]", "update_addr[34]", "update_addr[35]", "update_addr[36]", "update_addr[37]", "update_addr[38]", "update_addr[39]", "update_addr[40]", "update_addr[41]", "update_addr[42]", "update_addr[43]", "update_addr[44]", "update_addr[45]", "update_addr[46]", "update_addr[47]"]
reason = "an update reads A[14:5] (the set and the select bits) and a configuration packet bits 15:0; a2 comes from update_snapshot"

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

# One-line faults of the key swap in a2 (rtl/fetch_history.sv) that only the
# redirect run shows, in its key changes that take effect at a redirect's
# edge or at the edge after it (verification notes, section Key change
# around a redirect).
[[fault]]
patch = "tests/cases/faults/a2_hold_or.patch"
fails = "bench:run/test=redirect"

[[fault]]
patch = "tests/cases/faults/a2_hold_old_key.patch"
fails = "bench:run/test=redirect"

[[fault]]
patch = "tests/cases/faults/a2_redirect_old_key.patch"
fails = "bench:run/test=redirect"
