#!/bin/bash
# Netlist against RTL equivalence

set -euo pipefail

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$EQ_DIR"
dir=$(realpath "$EQ_DIR")
rm -rf "$dir/in" "$dir/out" "$dir/job.yaml"
mkdir -p "$dir/in" "$dir/out"

# Write the reference without the scan outputs
echo "eqcheck: reference of $TOP from the RTL"
lib_args=()
for lib in $LIBS_SS; do lib_args+=(--lib "$lib"); done
parameter_args=()
if [ -n "${NUM_CARRIERS:-}" ]; then parameter_args=(-G "NUM_CARRIERS=$NUM_CARRIERS"); fi
gatesyn ref --top "$TOP" "${parameter_args[@]}" "${lib_args[@]}" \
  --remove-port scan_out -o "$dir/in/ref.v" --findings "$dir/in/findings.txt" $RTL_FILES

# Copy the netlist without the scan outputs, which the chains drive
echo "eqcheck: candidate $EQ_NETLIST"
python3 tools/drop_ports.py "$TOP" "$EQ_NETLIST" "$dir/in/net.v" scan_out
cp -r "$SYNTH_STAGES" "$dir/in/stages"

# Let an x of the RTL match any value where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$dir/in/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck: the RTL has unknown values, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$dir/in/findings.txt" | head -20
fi

# Fill in the job
libs=$(for lib in $LIBS_SS; do printf "'%s', " "$lib"; done)
clocks=$(echo $EQ_CLOCKS | sed 's/ /, /g')
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL_S@|$EQ_WALL_S|" \
    tools/eqcheck.yaml > "$dir/job.yaml"

# Prove
echo "eqcheck: proving $EQ_NETLIST against the RTL (at most $EQ_WALL_S s)"
cd "$dir"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status)"
  exit 1
fi
echo "eqcheck: PASS"
