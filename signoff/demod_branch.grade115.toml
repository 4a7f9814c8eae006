# the 115 MHz speed grade of the partition: clk_core at 8.695 ns, and the
# partition's port budgets that the plan's boundary-budget section derives
# for it, as MIN:MAX pairs. The constraints take the period and budgets from
# the mode's variables, so every grade times the same layout at its own
# period. Keep these figures equal to the Makefile's GRADE_115.

[[mode]]
name = "func"
sdc = ["constraints/demod_branch.func.sdc"]
vars = { CORE_PERIOD_NS = "8.695", BRANCH_ADC_NS = "3.40:4.95", BRANCH_CONFIG_NS = "0.00:4.50", BRANCH_RESET_NS = "0.20:3.30", BRANCH_TEST_NS = "-0.04:5.70", BRANCH_SYMBOL_NS = "0.05:6.05", BRANCH_STATUS_NS = "-0.07:7.25", BRANCH_SCAN_OUT_NS = "-0.05:7.25" }

[[mode]]
name = "shift"
sdc = ["constraints/demod_branch.shift.sdc"]
vars = { BRANCH_SHIFT_INPUT_NS = "-0.03:19.25", BRANCH_SHIFT_OUTPUT_NS = "0.00:17.95" }

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.03, 19.25]
output_ns = [0.00, 17.95]

# each group's own budgets bind first, in the functional mode

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [3.40, 4.95]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.00, 4.50]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.20, 3.30]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.04, 5.70]
output_ns = [-0.05, 7.25]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.05, 6.05]

[[timing.port]]
name = "snr_*"
modes = ["func"]
output_ns = [-0.07, 7.25]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [-0.07, 7.25]

[[timing.port]]
name = "*"
input_ns = [0.00, 4.50]
output_ns = [0.05, 6.05]
driver = "sg13g2_buf_4"
load_ff = 10
