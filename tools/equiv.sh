#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, run by verify.mk with EQUIV_* settings
set -uo pipefail

fail() {
  echo "equiv $EQUIV_TOP: FAIL, $*" >&2
  exit 1
}

for name in EQUIV_DIR EQUIV_TOP EQUIV_NETLIST EQUIV_SOURCES EQUIV_CLOCKS EQUIV_LIBS; do
  [[ -n "${!name:-}" ]] || { echo "equiv: $name is not set" >&2; exit 1; }
done
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
template=$(dirname "$0")/equiv_job.yaml
start=$(date +%s)

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -s "$EQUIV_NETLIST" ]] || fail "no netlist $EQUIV_NETLIST"

# Inputs
# The checker refuses inputs in its working folder, so they go one folder below.
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
cp "$EQUIV_NETLIST" "$EQUIV_DIR/in/net.v"

# Reference
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$EQUIV_DIR/in/ref.findings" --threads "$threads" -o "$EQUIV_DIR/in/ref.v" \
  $EQUIV_SOURCES > "$EQUIV_DIR/ref.log" 2>&1 || { tail -n 20 "$EQUIV_DIR/ref.log"; fail "no reference"; }
[[ -s "$EQUIV_DIR/in/ref.v" && -f "$EQUIV_DIR/in/ref.v.boxes" ]] || fail "the reference is incomplete"
grep -q '^stop' "$EQUIV_DIR/in/ref.findings" && fail "the reference stopped: $(grep '^stop' "$EQUIV_DIR/in/ref.findings")"

# An x in the RTL (a case default, say) is a don't-care, and must be declared one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$EQUIV_DIR/in/ref.findings"; then
  golden_x=dont_care
fi

# Job
hints=""
if [[ -n "${EQUIV_HINTS:-}" ]]; then
  [[ -s "$EQUIV_HINTS/hints.lec" ]] || fail "no synthesis stages in $EQUIV_HINTS"
  cp -r "$EQUIV_HINTS" "$EQUIV_DIR/in/hints"
  hints="'in/hints'"
fi

# The stages name the black boxes without defining them, and the checker reads
# no stage that holds an undefined module, so each gets the boxes' stubs.
if [[ -n "$hints" && -n "${EQUIV_BLACKBOXES:-}" ]]; then
  for stage in "$EQUIV_DIR"/in/hints/*.v; do
    cat "$EQUIV_DIR/in/ref.v.boxes" >> "$stage"
  done
fi
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
lib_list=$(printf "'%s', " $EQUIV_LIBS)
control_rule=on
[[ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]] && control_rule=off
sed -e "s|@TOP@|$EQUIV_TOP|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|${clocks%, }|" -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@HINTS@|$hints|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$template" > "$EQUIV_DIR/job.yaml"

# Run
# The checker refuses paths through symbolic links, so it runs in the real folder.
cd "$(cd "$EQUIV_DIR" && pwd -P)" || fail "no folder $EQUIV_DIR"
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -E 'Verdict|Found difference|diagnosis' eqcheck.out | cut -c1-400 | head -n 12

# Only exit 0 with a report that says EQUIVALENT passes.
summary=$(python3 - <<'PY'
import json, sys
try:
    report = json.load(open("report.json"))
    comparison = report["comparison"]
    print(report["verdict"], report["resources"]["wall_s"], comparison["compare_points_compared"],
          report["counted"]["box_pins_compared"])
except Exception as error:
    print("UNREADABLE", error)
PY
)
read -r verdict wall points box_pins _ <<< "$summary"
elapsed=$(( $(date +%s) - start ))
echo "$EQUIV_TOP $verdict exit $status, $points points and $box_pins box pins compared, check ${wall%.*} s, all $elapsed s, golden_x $golden_x, control_rule $control_rule" | tee result.txt
case $status in
  0) [[ $verdict == EQUIVALENT ]] || fail "exit 0 without an EQUIVALENT report ($summary)" ;;
  1) fail "not equivalent, see $EQUIV_DIR/eqcheck.log" ;;
  2) fail "no answer within the budget, see $EQUIV_DIR/eqcheck.log" ;;
  124) fail "stopped after $((budget + 300)) s" ;;
  *) tail -n 20 eqcheck.out; fail "the checker ended with exit $status" ;;
esac
