#!/usr/bin/env bash
# Equivalence run of one netlist
set -uo pipefail

run_dir=$1
netlist=$2
shift 2
copy_options=("$@")
tools_dir=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "equiv: FAIL: $*"
  exit 1
}

# Check the inputs
[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$EQUIV_REFERENCE/ref.v" ] || fail "no reference at $EQUIV_REFERENCE/ref.v"
[ -f "$EQUIV_REFERENCE/ref.v.boxes" ] || fail "no box list at $EQUIV_REFERENCE/ref.v.boxes"
[ -f "$EQUIV_HINTS/ladder.txt" ] || fail "no synthesis stages at $EQUIV_HINTS (ladder.txt missing)"
for library in $EQUIV_LIBS; do
  [ -f "$library" ] || fail "no library $library"
done
command -v eqcheck > /dev/null || fail "eqcheck is not on the path"

# Work in the real folder, since eqcheck refuses a path through a symbolic link
run_dir=$(realpath -m "$run_dir")
hints=$(realpath "$EQUIV_HINTS")
rm -rf "$run_dir"
mkdir -p "$run_dir/in" || fail "cannot make $run_dir"
echo "equiv: run folder $run_dir"

# Copy the reference and the netlist one folder below
cp "$EQUIV_REFERENCE/ref.v" "$EQUIV_REFERENCE/ref.v.boxes" "$run_dir/in/" || fail "cannot copy the reference"
python3 "$tools_dir/equiv_netlist.py" "$netlist" "$run_dir/in/net.v" --top iad --remove-port scan_out "${copy_options[@]}" \
  || fail "cannot prepare the netlist copy"

# Fill in the job
library_list=$(for library in $EQUIV_LIBS; do printf "'%s', " "$library"; done)
sed -e "s#@LIBS@#${library_list%, }#" -e "s#@HINTS@#$hints#" -e "s#@THREADS@#$EQUIV_THREADS#" \
  -e "s#@WALL@#$EQUIV_WALL#" -e "s#@RSS@#$EQUIV_RSS#" "$tools_dir/equiv_job.yaml" > "$run_dir/job.yaml"
echo "equiv: clocks clk_core and clk_ring, scan_en and scan_mode held at 0, scan_out off both designs"
echo "equiv: control_rule is off for the two clocks, so glitches on clocks and resets and the clock-domain crossings are NOT checked by this proof"

# Run the check
echo "equiv: eqcheck started with $EQUIV_THREADS threads, budget $EQUIV_WALL s and $EQUIV_RSS GB"
cd "$run_dir" || fail "cannot enter $run_dir"
/usr/bin/time -f "%e %M" -o time.txt eqcheck --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered "search is at work"
status=${PIPESTATUS[0]}
echo "$status" > exit_code
# The last line of time.txt holds the figures, after a line on a non-zero exit
read -r seconds kilobytes < <(tail -1 time.txt 2> /dev/null)
[[ ${kilobytes:-} =~ ^[0-9]+$ ]] || { seconds=unknown; kilobytes=0; }
echo "equiv: eqcheck ended with exit $status after $seconds s, peak memory $((kilobytes / 1024)) MB"
grep -E "diagnosis:|Verdict:" eqcheck.out | sed 's/^.*\[eqcheck\] /equiv: /' | cut -c1-600

# Judge the exit code: only 0 passes
case $status in
  0)
    grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.out || fail "exit 0 without an EQUIVALENT verdict line"
    echo "equiv: PASS: $netlist equals the RTL";;
  1) fail "the netlist is not equivalent to the RTL";;
  2) fail "no answer (undecided proof, budget spent or no relation found), which is not a pass";;
  3) fail "eqcheck refused the candidate netlist";;
  4) fail "eqcheck refused the job, a library or the reference";;
  5) fail "eqcheck could not run";;
  *) fail "eqcheck ended with exit $status (crash or signal)";;
esac
