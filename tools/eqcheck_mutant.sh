#!/bin/bash
# Mutant against RTL equivalence
#
# tools/eqcheck_mutant.sh UNIT FILE OLD NEW OUT
#   UNIT  module whose ports are compared (batis_duc for the whole block)
#   FILE  RTL file that holds the mutant, one of RTL_FILES
#   OLD   text of FILE that the mutant replaces, found exactly once
#   NEW   the mutated text
#   OUT   working folder, emptied first
# EQ_RESET names the reset that both designs start from (reset: 1), if any.
# Exit 0 when the mutant is proved equal to the RTL at the unit's ports.

set -euo pipefail
threads=${THREADS:-1}
unit=$1
file=$2
old=$3
new=$4
mkdir -p "$5"
out=$(realpath "$5")
rm -rf "$out/in" "$out/out" "$out/job.yaml" "$out/rtl"
mkdir -p "$out/in" "$out/out" "$out/rtl"

# Write the mutated copy of the RTL
echo "eqcheck_mutant: $unit with $file mutated"
mutated=()
for source in $RTL_FILES; do
  if [ "$source" = "$file" ]; then
    python3 - "$source" "$out/rtl/$(basename "$source")" "$old" "$new" <<'EOF'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"eqcheck_mutant: the text to replace occurs {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
EOF
    mutated+=("$out/rtl/$(basename "$source")")
  else
    mutated+=("$source")
  fi
done
diff "$file" "$out/rtl/$(basename "$file")" || true

# Reference of the unit from the RTL as it stands
lib_args=()
for lib in $LIBS_SS; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$unit" "${lib_args[@]}" -o "$out/in/ref.v" --findings "$out/in/findings.txt" $RTL_FILES

# Netlist of the mutated unit, every register kept under its name
cat > "$out/synth.tcl" <<EOF
set_thread_count $threads
read_liberty $SYNTH_LIBS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
read_slang -top $unit ${mutated[*]}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design
synthesize -stages $out/in/stages
write_netlist $out/in/net.v
EOF
gatesyn "$out/synth.tcl" > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; echo "eqcheck_mutant: synthesis failed"; exit 1; }

# Clocks and held inputs of the unit
clocks=$(python3 - "$out/in/ref.v" "$unit" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"module\s+" + re.escape(sys.argv[2]) + r"\b(.*?)\);", text, re.S).group(1)
names = [n for n in re.findall(r"\b(\w+)\b", module) if n.endswith("clk")]
print(", ".join(dict.fromkeys(names)))
EOF
)
constants=
if grep -qE '^\s*input\s+(wire\s+)?scan_en\b' "$out/in/ref.v"; then constants="constants: {scan_en: 0}"; fi
reset=
if [ -n "${EQ_RESET:-}" ]; then reset="reset: {$EQ_RESET}
reset_cycles: ${EQ_RESET_CYCLES:-4}"; fi
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/findings.txt"; then golden_x=dont_care; fi
libs=$(for lib in $LIBS_SS; do printf "'%s', " "$lib"; done)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
$constants
$reset
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQ_WALL_S:-1800}
report_json: out/report.json
log_file: out/eqcheck.log
EOF

# Prove
echo "eqcheck_mutant: proving the mutated $unit against the RTL (clocks $clocks)"
cd "$out"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck_mutant: EQUIVALENT" ;;
  1) echo "eqcheck_mutant: NOT EQUIVALENT" ;;
  *) echo "eqcheck_mutant: NO ANSWER (exit $status)" ;;
esac
exit $status
