#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=${1:?usage: equivalence.sh NETLIST}
top=${EQUIVALENCE_TOP:-kangaroo_bre}
work=${EQUIVALENCE_DIR:-build/equivalence}
wall=${EQUIVALENCE_WALL_S:-900}
threads=${TOOL_THREADS:-8}
stages=${EQUIVALENCE_STAGES:-build/synth/stages}
scan_outputs=${EQUIVALENCE_SCAN_OUTPUTS:-scan_out}

for input in "$netlist" "$stages/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "equivalence: missing $input" >&2
    exit 5
  fi
done

# Run in the real folder, with the inputs one level below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equivalence: $netlist against the RTL in $work"

# Write the reference without the scan outputs
reference_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings" --threads "$threads")
for library in $EQUIVALENCE_LIBS; do
  reference_options+=(--lib "$library")
done
for port in $scan_outputs; do
  reference_options+=(--remove-port "$port")
done
for parameter in ${EQUIVALENCE_PARAMETERS:-}; do
  reference_options+=(-G "$parameter")
done
for define in ${EQUIVALENCE_DEFINES:-}; do
  reference_options+=(-D "$define")
done
for folder in ${EQUIVALENCE_INCLUDES:-}; do
  reference_options+=(-I "$folder")
done
echo "equivalence: writing the reference"
${SYNTHESIS_TOOL:-gatesyn} ref "${reference_options[@]}" $EQUIVALENCE_RTL > "$work/ref.log" 2>&1 \
  || { cat "$work/ref.log"; echo "equivalence: the reference could not be written" >&2; exit 4; }

# Keep an x of the reference a value of its own
# The reference's x defaults sit only on select arms that the hold arm
# covers, so the proof needs no freedom there; EQUIVALENCE_GOLDEN_X=dont_care
# lets each x take any value, as sign-off's own equivalence check does.
golden_x=${EQUIVALENCE_GOLDEN_X:-free}
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  echo "equivalence: the reference holds x, compared with golden_x $golden_x:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi

# Copy the netlist without the scan outputs, and the synthesis stages as hints
python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$work/in/net.v" "$top" $scan_outputs
cp -r "$stages" "$work/in/stages"

# Job
# Two clocks need control_rule off, so glitches and crossings are left to
# the sign-off crossing check. Scan is compared with scan_en held at 0.
# Both resets are named and held for four ticks, which covers the two-stage
# synchronizers, so that a difference is searched for from the reset state.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $EQUIVALENCE_LIBS | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove
echo "equivalence: proving, at most $wall s"
status=0
(cd "$work" && ${EQUIVALENCE_TOOL:-eqcheck} --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -i "verdict" "$work/run.log" || tail -n 20 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit "$status"
fi
echo "equivalence: PASS"
