# the 130 MHz speed grade of the top: clk_core at 7.692 ns, the budgets of
# the test ports in the functional mode that the plan's speed-grade section
# gives for it, and the partition as signed off in the same grade. The
# constraints take the period and budgets from the mode's variables, so
# every grade times the same layout at its own period. Keep these figures
# equal to the Makefile's GRADE_130.

[[mode]]
name = "func"
sdc = ["constraints/sicuani_demod.func.sdc"]
vars = { CORE_PERIOD_NS = "7.692", TOP_TEST_INPUT_MAX_NS = "3.0", TOP_TEST_OUTPUT_MAX_NS = "4.6" }

[[mode]]
name = "shift"
sdc = ["constraints/sicuani_demod.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "demod_branch"
lef = "build/pnr/demod_branch/views/demod_branch.lef"
gds = "build/pnr/demod_branch/6_final.gds"
report = "build/signoff/demod_branch_130.whole/report.json"
lib = { slow = "build/pnr/demod_branch/views/demod_branch_slow.lib", typical = "build/pnr/demod_branch/views/demod_branch_typ.lib", fast = "build/pnr/demod_branch/views/demod_branch_fast.lib" }
