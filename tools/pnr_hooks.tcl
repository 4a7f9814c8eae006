# clock tree with a bound on its skew
# without the bound the tree builder spends skew on data paths.
proc build_clock_tree {options max_skew} {
  clock_tree_synthesis {*}$options -max_skew $max_skew
}
