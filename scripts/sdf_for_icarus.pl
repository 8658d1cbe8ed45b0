#!/usr/bin/env perl
use strict;
use warnings;

# sdf_for_icarus.pl min|max IN.sdf OUT.sdf
my ($pick, $input, $output) = @ARGV;
die "usage: sdf_for_icarus.pl min|max IN.sdf OUT.sdf\n" unless $output && $pick =~ /^(min|max)$/;

open(my $in, '<', $input) or die "sdf_for_icarus: cannot read $input: $!\n";
my $text = do { local $/; <$in> };
close $in;

# WIRE DELAYS
# Icarus needs about 45 minutes per run on the block's INTERCONNECT entries and rejects those
# driven from ports, so each wire delay is added to every IOPATH that starts at the load pin.
# The larger of the rise and fall wire delay goes on both output edges at max, the smaller at min.
my %wire;
my $wires = 0;
# Tie cells drive one edge only, so their wires have a single delay.
while ($text =~ /^\s*\(INTERCONNECT\s+\S+\s+(\S+)\s+\(([-0-9.]*)::([-0-9.]*)\)(?:\s+\(([-0-9.]*)::([-0-9.]*)\))?\)\s*$/mg) {
  my ($load, @value) = ($1, $2, $3, $4 // $2, $5 // $3);
  die "sdf_for_icarus: empty wire delay to $load\n" if grep { $_ eq '' } @value;
  my $min = $value[0] < $value[2] ? $value[0] : $value[2];
  my $max = $value[1] > $value[3] ? $value[1] : $value[3];
  die "sdf_for_icarus: two wires into $load\n" if exists $wire{$load};
  $wire{$load} = [$min, $max];
  $wires++;
}
my $interconnect_lines = () = $text =~ /\(INTERCONNECT /g;
die "sdf_for_icarus: $interconnect_lines INTERCONNECT entries, $wires read\n" if $wires != $interconnect_lines;
die "sdf_for_icarus: no INTERCONNECT entries in $input\n" if $wires == 0;

my %folded;
sub fold {
  my ($instance, $pin, $triplet) = @_;
  my $load = "$instance/$pin";
  return $triplet if $triplet eq '()';
  my ($min, $max) = $triplet =~ /^\(([-0-9.]+)::([-0-9.]+)\)$/
    or die "sdf_for_icarus: unexpected delay $triplet on $load\n";
  if (my $delay = $wire{$load}) {
    $min += $delay->[0];
    $max += $delay->[1];
    $folded{$load} = 1;
  }
  my $value = sprintf '%.4f', $pick eq 'max' ? $max : $min;
  return "($value:$value:$value)";
}

sub iopath {
  my ($instance, $from, $to, @triplets) = @_;
  my @values = map { fold($instance, $from, $_) } grep { defined } @triplets;
  return "(IOPATH $from $to @values)";
}

# CELLS
# The top cell holds only the wires, the SRAM models have no timing, and Icarus ignores
# timing checks, so these are dropped. So are the spare cells (spare_*), which drive no net:
# Icarus cannot match a path to an output that is not connected.
$text =~ s/\)\s*\z//;
my @cells = split /(?=^ \(CELL\b)/m, $text;
my $header = shift @cells;
my $kept = '';
my %srams;
my $spares = 0;
my $iopaths = 0;
for my $cell (@cells) {
  my ($type) = $cell =~ /\(CELLTYPE "(\w+)"\)/ or die "sdf_for_icarus: cell without a type\n";
  next if $type eq 'pct_evr';
  my ($instance) = $cell =~ /\(INSTANCE ([^)\s]+)\)/ or die "sdf_for_icarus: $type cell without an instance\n";
  if ($type =~ /^RM_IHPSG13_/) {
    $srams{$instance} = 1;
    next;
  }
  if ($instance =~ /^spare_\d+_/) {
    $spares++;
    next;
  }
  $cell =~ s/^  \(TIMINGCHECK\n.*?^  \)\n//ms;
  my $found = () = $cell =~ /\(IOPATH /g;
  my $changed = $cell =~ s{\(IOPATH (\S+) (\S+) (\([-0-9.:]*\))(?: (\([-0-9.:]*\)))?\)}
                          {iopath($instance, $1, $2, $3, $4)}ge;
  die "sdf_for_icarus: unread IOPATH in $instance\n" if $found != $changed;
  $iopaths += $changed;
  $kept .= $cell;
}
$kept .= ")\n";
die "sdf_for_icarus: no IOPATH entries in $input\n" if $iopaths == 0;

# SUMMARY
# Wires into pins without an IOPATH (flop data, scan and clock-gate enables), into SRAMs and
# to output ports keep no delay.
my %unfolded;
for my $load (keys %wire) {
  next if $folded{$load};
  my ($instance, $pin) = $load =~ m{^(.*)/([^/]+)$};
  my $kind = !defined $pin ? 'output port'
           : $srams{$instance} ? 'SRAM pin'
           : "pin $pin";
  $unfolded{$kind}++;
}
printf "sdf_for_icarus: %d wire delays, %d added to %d IOPATHs, %s values, %d spare cells left out\n", $wires, scalar(keys %folded), $iopaths, $pick, $spares;
for my $kind (sort { $unfolded{$b} <=> $unfolded{$a} } keys %unfolded) {
  printf "sdf_for_icarus: %6d wires into %s left out\n", $unfolded{$kind}, $kind;
}

# Icarus' SDF reader splits instance names at every dot, escaped or not, so the flat names get
# '|' in place of their hierarchy dots, as in the netlist.
$header =~ s{([-0-9.]+)::([-0-9.]+)}{my $value = $pick eq 'max' ? $2 : $1; "$value:$value:$value"}ge;
(my $result = $header . $kept) =~ s/\\\./\\|/g;
open(my $out, '>', $output) or die "sdf_for_icarus: cannot write $output: $!\n";
print $out $result;
close $out;
