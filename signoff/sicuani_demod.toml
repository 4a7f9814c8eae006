include = "signoff/sicuani_demod.limits.toml"
design = "designs/sicuani_demod.json"

[files]
synth = "build/syn/sicuani_demod/sicuani_demod.v"

[[mode]]
name = "func"
sdc = ["constraints/sicuani_demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sicuani_demod.shift.sdc"]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains"

[[macro]]
name = "demod_branch"
lef = "build/pnr/demod_branch/views/demod_branch.lef"
lib = { slow = "build/pnr/demod_branch/views/demod_branch_slow.lib", typical = "build/pnr/demod_branch/views/demod_branch_typ.lib", fast = "build/pnr/demod_branch/views/demod_branch_fast.lib" }
