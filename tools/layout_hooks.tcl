# laypnr's own options, read by flow/settings.tcl when the make include names this file

# The tree builder spends skew on data paths unless a limit bounds it.
proc cts_skew_options {skew} {
  return [list -max_skew $skew]
}
