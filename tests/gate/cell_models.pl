#!/usr/bin/perl
# ======================================================================
# cell_models.pl : kit cell models for every threshold flavour
# ======================================================================

use strict;
use warnings;

my $kit_dir = shift or die "usage: cell_models.pl KIT_MODEL_DIR > cells.v\n";
my @files   = sort glob("$kit_dir/asap7sc7p5t_*_RVT_*.v");
die "no regular threshold models in $kit_dir\n" unless @files;

# ---------------------------------------------------------------- read
# Every model file carries its own copy of the shared primitives, which
# are kept once.
my %primitives;
my @modules;
for my $file (@files) {
  open(my $in, '<', $file) or die "$file: $!\n";
  local $/;
  my $text = <$in>;
  close($in);
  while ($text =~ /^(primitive\s+(\w+).*?^endprimitive)/msg) {
    $primitives{$2} //= $1;
  }
  while ($text =~ /^(module\s+\w+_ASAP7_75t_R\b.*?^endmodule)/msg) {
    my $module = $1;

    # The netlist runs without delays, and the order of events within one
    # time step is the simulator's choice. Flop and latch outputs change
    # 10 ps after the edge, so that a flop behind a deeper clock branch
    # still takes the old value; clock gate outputs stay undelayed.
    if ($module =~ /^module\s+(SDF|DFF|DHL|DLL)/) {
      $module =~ s/^(\s*)buf\s*\((\w+),\s*(int_fwire_IQN?)\)/$1buf #(0.01) ($2, $3)/mg
        or die "no output buffer in the model of " . ($module =~ /^module\s+(\w+)/)[0] . "\n";
    }
    push @modules, $module;
  }
}
die "no cell models in $kit_dir\n" unless @modules;

# ---------------------------------------------------------------- write
print "`timescale 1ns/10ps\n\n";
print "$primitives{$_}\n\n" for sort keys %primitives;

# Physical cells without pins
for my $name (qw(TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10)) {
  print "module ${name}_ASAP7_75t_$_;\nendmodule\n\n" for qw(R L SL);
}

# The kit models its regular threshold cells only. The LVT and SLVT
# cells have the same functions, so each model is written again under
# their names.
for my $flavour (qw(R L SL)) {
  for my $module (@modules) {
    (my $copy = $module) =~ s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g;
    print "`celldefine\n$copy\n`endcelldefine\n\n";
  }
}
printf STDERR "cell models: %d cells in each of 3 flavours, %d primitives\n",
  scalar(@modules), scalar(keys %primitives);
