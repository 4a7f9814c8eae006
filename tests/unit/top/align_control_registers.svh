// Every register of align_control except the turn, which runs on the ungated clock. The build fails when this
// list and the registers of the RTL differ, so a register added there must be added here.
`define ALIGN_REGISTER(gated, free, differing, name) \
  if (differing == "" && gated.name !== free.name) differing = `"name`";

`define ALIGN_FIRST_DIFFERENCE(gated, free, differing) \
  `ALIGN_REGISTER(gated, free, differing, arrive_valid) \
  `ALIGN_REGISTER(gated, free, differing, arrive_valid_d) \
  `ALIGN_REGISTER(gated, free, differing, arrive_first) \
  `ALIGN_REGISTER(gated, free, differing, arrive_beyond) \
  `ALIGN_REGISTER(gated, free, differing, arrive_word) \
  `ALIGN_REGISTER(gated, free, differing, lock_line) \
  `ALIGN_REGISTER(gated, free, differing, report_line) \
  `ALIGN_REGISTER(gated, free, differing, report_due) \
  `ALIGN_REGISTER(gated, free, differing, lock_now) \
  `ALIGN_REGISTER(gated, free, differing, lock_before) \
  `ALIGN_REGISTER(gated, free, differing, arrive_decided) \
  `ALIGN_REGISTER(gated, free, differing, report_len) \
  `ALIGN_REGISTER(gated, free, differing, report_pls) \
  `ALIGN_REGISTER(gated, free, differing, report_pending) \
  `ALIGN_REGISTER(gated, free, differing, frame_decided) \
  `ALIGN_REGISTER(gated, free, differing, arrive_place) \
  `ALIGN_REGISTER(gated, free, differing, pend_valid) \
  `ALIGN_REGISTER(gated, free, differing, pend_passed) \
  `ALIGN_REGISTER(gated, free, differing, pend_from) \
  `ALIGN_REGISTER(gated, free, differing, pend_until) \
  `ALIGN_REGISTER(gated, free, differing, early_valid) \
  `ALIGN_REGISTER(gated, free, differing, early_passed) \
  `ALIGN_REGISTER(gated, free, differing, early_from) \
  `ALIGN_REGISTER(gated, free, differing, early_until) \
  `ALIGN_REGISTER(gated, free, differing, frame_valid) \
  `ALIGN_REGISTER(gated, free, differing, frame_start) \
  `ALIGN_REGISTER(gated, free, differing, frame_open) \
  `ALIGN_REGISTER(gated, free, differing, frame_paired) \
  `ALIGN_REGISTER(gated, free, differing, written_valid) \
  `ALIGN_REGISTER(gated, free, differing, written_to) \
  `ALIGN_REGISTER(gated, free, differing, interval) \
  `ALIGN_REGISTER(gated, free, differing, from_passed) \
  `ALIGN_REGISTER(gated, free, differing, from_written) \
  `ALIGN_REGISTER(gated, free, differing, in_set) \
  `ALIGN_REGISTER(gated, free, differing, kick_late) \
  `ALIGN_REGISTER(gated, free, differing, kick_late_written) \
  `ALIGN_REGISTER(gated, free, differing, kick_late_until) \
  `ALIGN_REGISTER(gated, free, differing, counts_from) \
  `ALIGN_REGISTER(gated, free, differing, counts_until) \
  `ALIGN_REGISTER(gated, free, differing, next_start) \
  `ALIGN_REGISTER(gated, free, differing, counted_valid) \
  `ALIGN_REGISTER(gated, free, differing, counted_start) \
  `ALIGN_REGISTER(gated, free, differing, counted_len) \
  `ALIGN_REGISTER(gated, free, differing, counted_pls) \
  `ALIGN_REGISTER(gated, free, differing, restart_pending) \
  `ALIGN_REGISTER(gated, free, differing, restart_target) \
  `ALIGN_REGISTER(gated, free, differing, started) \
  `ALIGN_REGISTER(gated, free, differing, position) \
  `ALIGN_REGISTER(gated, free, differing, frame_end) \
  `ALIGN_REGISTER(gated, free, differing, frame_after) \
  `ALIGN_REGISTER(gated, free, differing, frame_pls) \
  `ALIGN_REGISTER(gated, free, differing, frame_known) \
  `ALIGN_REGISTER(gated, free, differing, read_request) \
  `ALIGN_REGISTER(gated, free, differing, read_issued) \
  `ALIGN_REGISTER(gated, free, differing, read_counts) \
  `ALIGN_REGISTER(gated, free, differing, read_frame) \
  `ALIGN_REGISTER(gated, free, differing, read_slot)
