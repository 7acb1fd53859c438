#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the
# run goes into the real folder behind build/ with every input one level below.
run=$(realpath -m "$EQ_RUN")
rm -rf "$run/in" "$run/job.yaml" "$run/report.json" "$run/eqcheck.log" "$run/ref.log"
mkdir -p "$run/in"

lib_options=()
for lib in $EQ_LIBS; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in $EQ_BLACKBOXES; do
  box_options+=(--blackbox "$box")
done

# Scan is stitched after synthesis, so the scan outputs are compared in neither design.
without_scan_out() {
  perl -0pe '
    s/^(module\s+\Q'"$EQ_TOP"'\E\s*\(.*?\);)/ my $h = $1; $h =~ s{\s*\\?\bscan_out\b\s*,}{}; $h =~ s{,\s*\\?\bscan_out\b\s*\)}{)}; $h /mse;
    s/^(\s*)output(\s+(?:wire\s+)?\[\d+:\d+\]\s+scan_out\s*;)/$1wire$2/m;
  ' "$1" > "$2"
  if grep -Eq '^\s*output\b[^;]*\bscan_out\b' "$2"; then
    echo "scan_out is still an output of $2"
    exit 1
  fi
}

# REFERENCE
# The RTL as gatesyn writes it, or with EQ_GOLDEN a netlist, such as the synthesized
# reference of a metal-only ECO.
if [ -n "${EQ_GOLDEN:-}" ]; then
  if [ -n "$EQ_BLACKBOXES" ] && [ -z "${EQ_BOX_LIBS:-}" ]; then
    echo "a reference netlist needs the Liberty views of its black boxes (EQ_BOX_LIBS)"
    exit 1
  fi
  without_scan_out "$EQ_GOLDEN" "$run/in/ref.v"
else
  gatesyn ref --top "$EQ_TOP" "${lib_options[@]}" "${box_options[@]}" \
    --remove-port scan_out --threads 4 \
    -o "$run/in/ref.v" --findings "$run/in/ref.found" $EQ_FILES \
    > "$run/ref.log" 2>&1 || { tail -20 "$run/ref.log"; exit 1; }
fi

# NETLIST WITHOUT SCAN OUTPUTS
without_scan_out "$EQ_NETLIST" "$run/in/net.v"

# REGISTER NAMES
# Each NET=REGISTER of EQ_REGISTER_MAP gives the netlist's flop whose D pin is on NET,
# such as a spare flop that an ECO rewired, the name of the reference's REGISTER.
# Registers stay free in the proof, so a name only guides the search.
for pair in ${EQ_REGISTER_MAP:-}; do
  MAP_NET=${pair%%=*} MAP_REGISTER=${pair#*=} perl -0777 -i -pe '
    BEGIN { $ref = do { local $/; open my $f, "<", "'"$run/in/ref.v"'" or die; <$f> } }
    my $cell = qr/^\s*\w+\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);/ms;
    my @flops;
    while (/$cell/g) {
      my ($name, $pins) = ($1, $2);
      push @flops, $name if $pins =~ /\.D\(\s*\Q$ENV{MAP_NET}\E\s*\)/ && $pins =~ /\.CLK\(/;
    }
    my @golden;
    while ($ref =~ /$cell/g) {
      my $name = $1;
      (my $bare = $name) =~ s/^\\|\s+$//g;
      push @golden, $name if $bare eq $ENV{MAP_REGISTER} || index($bare, "$ENV{MAP_REGISTER}\$") == 0;
    }
    die "register map: " . scalar(@flops) . " flops have D on $ENV{MAP_NET}, not one\n" if @flops != 1;
    die "register map: " . scalar(@golden) . " registers of the reference are named $ENV{MAP_REGISTER}, not one\n"
      if @golden != 1;
    (my $from = $flops[0]) =~ s/\s+$//;
    (my $to = $golden[0]) =~ s/\s+$//;
    die "register map: the netlist already has $to\n" if /^\s*\w+\s+\Q$to\E\s*\(/m;
    s/^(\s*\w+\s+)\Q$from\E(\s*\()/$1$to $2/m or die "register map: $from not renamed\n";
    print STDERR "register map: $from (D on $ENV{MAP_NET}) is $to\n";
  ' "$run/in/net.v"
done

# HINTS
hints=""
if [ -n "${EQ_STAGES:-}" ]; then
  cp -r "$(realpath "$EQ_STAGES")" "$run/in/stages"
  hints="hints: ['in/stages']"
fi

# BLACK BOXES
# A box that has a Liberty view is read from that view. Its ports in ref.v.boxes would
# then shadow the library cell, which the checker refuses.
boxes=""
if [ -z "${EQ_GOLDEN:-}" ]; then
  boxes=", 'in/ref.v.boxes'"
fi
box_libs=""
for lib in ${EQ_BOX_LIBS:-}; do
  cp "$(realpath "$lib")" "$run/in/"
  box_libs="$box_libs, 'in/$(basename "$lib")'"
  boxes=""
done

# An x or an undriven net of the RTL may take any value in the netlist. The word cells
# that gatesyn writes are read as such.
golden_x=free
coarse_cells=""
if [ -z "${EQ_GOLDEN:-}" ]; then
  if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$run/in/ref.found"; then
    golden_x=dont_care
  fi
  coarse_cells="coarse_cells: true"
fi

# JOB
liberty_list=$(printf "'%s', " $EQ_LIBS)
clock_list=$(printf "'%s', " $EQ_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v'$boxes]"
  echo "  - ['in/net.v'$boxes]"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [${liberty_list%, }$box_libs]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  if [ -n "$coarse_cells" ]; then
    echo "$coarse_cells"
  fi
  echo "clock: [${clock_list%, }]"
  echo "control_rule: off"
  echo "constants: {${EQ_CONSTANTS-scan_en: 0}}"
  if [ -n "$hints" ]; then
    echo "$hints"
  fi
  echo "threads: 4"
  echo "budget_wall_s: ${EQ_BUDGET_S:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run/job.yaml"

# RUN
# Only exit 0 is a proof. A 2 (no answer) fails like a difference does.
cd "$run"
eqcheck --config job.yaml
