# clock tree with a bound on its skew
# without the bound the tree builder spends skew on data paths.
proc build_clock_tree {options max_skew} {
  clock_tree_synthesis {*}$options -max_skew $max_skew
}

# a constant held on scan_en reaches the partitions' scan_en pins, and the
# tool warns that their models cannot follow it inside. The sign-off holds
# the same constant, so the warning is expected in the top's functional mode.
proc accepted_constraint_message {message} {
  return [string match {\[WARNING STA-3793\] tied pins may make gates within a model switch as one*} $message]
}
