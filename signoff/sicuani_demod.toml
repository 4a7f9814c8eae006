include = ["signoff/sicuani_demod.limits.toml", "signoff/sicuani_demod.sources.toml"]
design = "designs/sicuani_demod.json"

patience = 3

[files]
synth = "build/syn/sicuani_demod/sicuani_demod.v"
def = "build/pnr/sicuani_demod/6_final.def"
gds = "build/pnr/sicuani_demod/6_final.gds"

[decks]
extra_rules = false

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock group to another"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte address bits are ignored, and no register is wider than 18 bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains"

[[macro]]
name = "demod_branch"
lef = "build/pnr/demod_branch/views/demod_branch.lef"
gds = "build/pnr/demod_branch/6_final.gds"
report = "build/signoff/demod_branch.whole/report.json"
lib = { slow = "build/pnr/demod_branch/views/demod_branch_slow.lib", typical = "build/pnr/demod_branch/views/demod_branch_typ.lib", fast = "build/pnr/demod_branch/views/demod_branch_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["carrier[*].u_fifo.read_gray", "carrier[*].u_fifo.write_gray"]
stages = 3
reason = "Gray pointers of the two-clock FIFOs, which change one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.transfer_request", "u_apb_regs.status_ack", "u_core_shadow.transfer_ack", "u_core_shadow.status_request"]
reason = "toggle handshake of the configuration and status copies between clk_apb and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer"]
reason = "configuration words that the handshake holds still; the shadow loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_shadow.status"]
reason = "status words that the handshake holds still; the APB copy loads them on the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fec_n", "rst_apb_n"]
reason = "reset pins, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_clock_reset.u_core_reset.stage2", "u_clock_reset.u_fec_reset.stage2"]
reason = "each FIFO side learns through a synchronizer that the other side's domain is in reset"

[[fault]]
name = "partition_clock_pin_late"
build = "python3 tests/faults/resistive_net.py --spef build/pnr/sicuani_demod/6_final_slow.spef --pin u_branch3:clk_core --factor 1000"
command = "make --no-print-directory clock-report AS_BUILT=1 CLOCK_STAGE=6_final CLOCK_DIR=build/final_checks/clock BRANCH_CLOCK_SPEF=build/pnr/demod_branch/6_final_%.spef TOP_CLOCK_SPEF=build/pnr/sicuani_demod/6_final_%.spef || { grep -w missed build/final_checks/clock/reports/clock_report.txt; exit 1; }"
says = "spread of partition pin arrivals"
needs = ["build/pnr/demod_branch/6_final.odb", "build/pnr/sicuani_demod/6_final.odb", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

[[fault]]
name = "boundary_net_slow"
build = "python3 tests/faults/resistive_net.py --spef build/pnr/sicuani_demod/6_final_slow.spef --pin u_branch3:sts_frame_len[1] --factor 1000"
command = "make --no-print-directory flat-timing AS_BUILT=1 FLAT_STAGE=6_final FLAT_DIR=build/final_checks/flat FLAT_TOP_SPEF=build/pnr/sicuani_demod/6_final_%.spef FLAT_BRANCH_SPEF=build/pnr/demod_branch/6_final_%.spef || { grep '^violation' build/final_checks/flat/reports/flat_timing.txt; exit 1; }"
says = "violation: func.slow: setup WNS"
needs = ["build/pnr/demod_branch/6_final.v", "build/pnr/sicuani_demod/6_final.v", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

# The IR sum reads the top's own report, which a whole run writes only at
# its end, so this fault runs at a release, after make signoff has written
# both levels' reports.
[[fault]]
name = "partition_ir_over_share"
release = true
build = "python3 tests/faults/ir_over_share.py build/signoff/demod_branch.whole/report.json"
command = "python3 scripts/ir_sum.py --limit 3.0 --report build/final_checks/ir_drop.txt --partition build/signoff/demod_branch.whole/report.json --top build/signoff/sicuani_demod.whole/report.json"
says = "VDD drops"
