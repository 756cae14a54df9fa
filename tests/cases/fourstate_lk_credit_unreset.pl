# the partition's lk_credit register without reset: its D takes its own QN, so it keeps toggling
# the unknown value that it powers up with
s{(\\lk_credit\$_SDFF_PN0_\s*\()(.*?)(\);)}{
  my ($head, $pins, $tail) = ($1, $2, $3);
  my ($output) = $pins =~ /\.QN\(([^)]*)\)/;
  $pins =~ s/\.D\([^)]*\)/.D($output)/;
  "$head$pins$tail"
}se or die "no lk_credit register in the partition netlist\n";
