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

# REFERENCE
# Scan is stitched after synthesis, so the scan outputs are compared in neither design.
gatesyn ref --top "$EQ_TOP" "${lib_options[@]}" "${box_options[@]}" \
  --remove-port scan_out --threads 4 \
  -o "$run/in/ref.v" --findings "$run/in/ref.found" $EQ_FILES \
  > "$run/ref.log" 2>&1 || { tail -20 "$run/ref.log"; exit 1; }

# NETLIST WITHOUT SCAN OUTPUTS
perl -0pe '
  s/^(module\s+\Q'"$EQ_TOP"'\E\s*\(.*?\);)/ my $h = $1; $h =~ s{\s*\\?\bscan_out\b\s*,}{}; $h =~ s{,\s*\\?\bscan_out\b\s*\)}{)}; $h /mse;
  s/^(\s*)output(\s+(?:wire\s+)?\[\d+:\d+\]\s+scan_out\s*;)/$1wire$2/m;
' "$EQ_NETLIST" > "$run/in/net.v"
if grep -Eq '^\s*output\b[^;]*\bscan_out\b' "$run/in/net.v"; then
  echo "scan_out is still an output of $run/in/net.v"
  exit 1
fi

# HINTS
cp -r "$(realpath "$EQ_STAGES")" "$run/in/stages"

# BLACK BOXES
# A box that has a Liberty view is read from that view. Its ports in ref.v.boxes would
# then shadow the library cell, which the checker refuses.
boxes=", 'in/ref.v.boxes'"
box_libs=""
for lib in ${EQ_BOX_LIBS:-}; do
  cp "$(realpath "$lib")" "$run/in/"
  box_libs="$box_libs, 'in/$(basename "$lib")'"
  boxes=""
done

# An x or an undriven net of the RTL may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$run/in/ref.found"; then
  golden_x=dont_care
fi

# JOB
liberty_list=$(printf "'%s', " $EQ_LIBS)
clock_list=$(printf "'%s', " $EQ_CLOCKS)
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v'$boxes]
  - ['in/net.v'$boxes]
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${liberty_list%, }$box_libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {${EQ_CONSTANTS-scan_en: 0}}
hints: ['in/stages']
threads: 4
budget_wall_s: ${EQ_BUDGET_S:-3600}
report_json: report.json
log_file: eqcheck.log
EOF

# RUN
# Only exit 0 is a proof. A 2 (no answer) fails like a difference does.
cd "$run"
eqcheck --config job.yaml
