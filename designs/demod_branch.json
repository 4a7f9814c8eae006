{
  "top": "demod_branch",
  "files": ["rtl/branch/*.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "demod_branch_tb",
    "files": ["tb/demod_branch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+case=branch_qpsk",
      "+case=branch_8psk_16apsk",
      "+case=branch_acq_32apsk",
      "+case=branch_dummy",
      "+case=branch_blockage",
      "+case=branch_freq_offset",
      "+case=branch_reserved",
      "+case=branch_blanking",
      "+case=branch_weak_signal",
      "+case=branch_full_scale",
      "+case=branch_phase_open",
      "+case=branch_freq_limit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/branch.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/demod_branch.func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst"]}
}
