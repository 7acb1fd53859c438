#!/usr/bin/env bash
set -euo pipefail

# One mutation case against the RTL: synthesis of the module as it stands and of a
# copy with the mutation written in, then a proof that the two behave alike at the
# module's ports. The case's header names the module, the file and the expected
# verdict, and the run fails unless that verdict comes out.
case_file=$1
run=$(realpath -m "$2")
header() {
  sed -n "s#^\(\#\|//\) $1: ##p" "$case_file" | head -1
}
expect=$(header Expect)
top=$(header Top)
target=$(header File)
# A case may name another RTL folder, such as the release 1.1 copy.
base=$(header Base)
base=${base:-rtl}
if [ -z "$expect" ] || [ -z "$top" ] || [ -z "$target" ]; then
  echo "$case_file: no Expect, Top or File line"
  exit 1
fi

rm -rf "$run" && mkdir -p "$run/golden/rtl" "$run/rtl" "$run/proof/in"
if ! ls "$base"/*.sv > /dev/null 2>&1; then
  echo "$case_file: no RTL in $base"
  exit 1
fi
cp "$base"/*.sv "$run/golden/rtl/"
cp "$base"/*.sv "$run/rtl/"
case "$case_file" in
  *.sed) sed -f "$case_file" "$run/golden/$target" > "$run/$target" ;;
  *.sv) cp "$case_file" "$run/$target" ;;
  *) echo "$case_file: a case is a .sed or a .sv file"; exit 1 ;;
esac
if cmp -s "$run/golden/$target" "$run/$target"; then
  echo "$case_file changes nothing in $target"
  exit 1
fi

lib_options=()
for lib in $MUTANT_LIBS; do
  lib_options+=(--lib "$lib")
done
files() {
  echo "$1/rtl/adccal_pkg.sv"
  ls "$1"/rtl/*.sv | grep -v '/adccal_pkg\.sv$'
}

# SYNTHESIS
for side in golden mutant; do
  root=$run/golden
  [ "$side" = mutant ] && root=$run
  gatesyn --top "$top" "${lib_options[@]}" --threads 4 --dont-use 'DFFHQx4*' --same-polarity \
    -o "$run/proof/in/$side.v" $(files "$root") > "$run/$side.synth.log" 2>&1 \
    || { tail -5 "$run/$side.synth.log"; echo "$case_file: synthesis of the $side stopped"; exit 1; }
done

# PROOF
# Registers are free, so a register that differs but is never read does not count.
# Only exit 0 is a proof and only exit 1 a difference: anything else fails the case.
clock_options=()
for clock in $MUTANT_CLOCKS; do
  if grep -Eq "^\s*input\s+$clock\s*;" "$run/proof/in/golden.v"; then
    clock_options+=(--clock "$clock")
  fi
done
if [ ${#clock_options[@]} -eq 0 ]; then
  echo "$case_file: $top has none of the clocks $MUTANT_CLOCKS"
  exit 1
fi
const_options=()
if grep -q "\bscan_en\b" "$run/proof/in/golden.v"; then
  const_options+=(--const scan_en=0)
fi
cd "$run/proof"
set +e
eqcheck in/golden.v in/mutant.v --top "$top" "${lib_options[@]}" "${clock_options[@]}" \
  "${const_options[@]}" --threads 4 --wall 600 --report report.json > eqcheck.log 2>&1
status=$?
set -e
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  *) verdict="no answer (exit $status)" ;;
esac
head -1 eqcheck.log
if [ "$verdict" != "$expect" ]; then
  echo "MUTANT PROOF FAIL $case_file: $verdict, expected $expect (log in $run/proof)"
  exit 1
fi
echo "mutant proof $case_file: $verdict, as expected"
