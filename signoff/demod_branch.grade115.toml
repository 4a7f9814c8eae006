# the 115 MHz speed grade of the partition: clk_core at 8.695 ns, and the
# partition's port budgets that the plan's speed-grade section gives for it.
# The constraints take the period and budgets from the mode's variables, so
# every grade times the same layout at its own period. Keep these figures
# equal to the Makefile's GRADE_115.

[[mode]]
name = "func"
sdc = ["constraints/demod_branch.func.sdc"]
vars = { CORE_PERIOD_NS = "8.695", BRANCH_INPUT_MAX_NS = "3.5", BRANCH_OUTPUT_MAX_NS = "5.2" }

[[mode]]
name = "shift"
sdc = ["constraints/demod_branch.shift.sdc"]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [3.75, 3.75]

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
load_ff = 10
