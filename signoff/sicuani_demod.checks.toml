# settings shared by every configuration of this level, in both speed grades: the whole
# sign-off, its extra-rule DRC run and a metal-only ECO variant
patience = 3

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# The project's own top cases (tests/more_cases/generate_top_cases.py) on the top bench. The test false_sof
# compares every FEC word of each case with the model's, and reset_apb asserts rst_apb_n in traffic and checks
# the restart after it. The sign-off counts these runs for coverage and mutants, and not at a release.
[[extra_bench]]
top = "sicuani_demod_tb"
files = ["tb/sicuani_demod_tb.sv"]
plusargs = ["+test=false_sof +cases=top_restart_backlog,top_false_pair,top_weak_antenna,top_long_frames",
            "+test=reset_apb +cases=top_apb_reset_backlog"]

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
