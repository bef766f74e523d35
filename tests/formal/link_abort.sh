#!/usr/bin/env bash
# Telemetry abort word proof

set -uo pipefail

fail() {
  echo "LINK ABORT PROOF FAIL: $*"
  exit 1
}

trap 'fail "unexpected error at line $LINENO"' ERR
set -E

[ $# -eq 2 ] || fail "usage: $0 RTL_DIR WORK_DIR"
rtl_dir=$1
work_dir=$2
here=$(cd "$(dirname "$0")" && pwd)
time_limit=${LINK_ABORT_TIME_LIMIT:-600}

# Check tools and inputs
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 perl timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$rtl_dir/telemetry_link.sv" "$here/link_abort.sby" "$here/link_abort_check.sv" "$here/clock_gate_free.sv"; do
  [ -f "$file" ] || fail "$file not found"
done

# Copy the check into the work folder
mkdir -p "$work_dir" || fail "cannot create $work_dir"
work_dir=$(cd "$work_dir" && pwd)
cp "$here/link_abort.sby" "$here/link_abort_check.sv" "$here/clock_gate_free.sv" "$work_dir/"
echo "copied check files to $work_dir"

# Load the gated registers by enable, since the proof runs on one clock. Each edit must
# match exactly once, so a changed register is refused rather than proved unedited.
perl -0pe '
  $skid   = 0 + s/always_ff \@\(posedge skid_clk\) begin/always_ff \@(posedge link_clk) if (arrival_to_skid | scan_en) begin/g;
  $output = 0 + s/(always_ff \@\()posedge output_clk( or negedge link_rst_n\) begin\s*if \(!link_rst_n\) begin.*?end) else begin/${1}posedge link_clk${2} else if (output_load | scan_en) begin/sg;
  die "skid register matched $skid times\n" unless $skid == 1;
  die "output register matched $output times\n" unless $output == 1;
' "$rtl_dir/telemetry_link.sv" > "$work_dir/telemetry_link.sv" 2> "$work_dir/edit.log" \
  || fail "clock gate edit: $(head -1 "$work_dir/edit.log")"
if grep -q "posedge \(skid\|output\)_clk" "$work_dir/telemetry_link.sv"; then
  fail "gated clock left in telemetry_link.sv"
fi
echo "edited gated registers of $rtl_dir/telemetry_link.sv"

# Run each task under the time limit
cd "$work_dir"
for task in prove cover; do
  echo "running $task, limit $time_limit s"
  start=$(date +%s)
  status=0
  timeout "$time_limit" sby -f link_abort.sby "$task" > "$task.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$task.log" | tail -1)
  echo "$task: ${verdict:-no verdict}, exit $status, $seconds s"

  [ $status -ne 124 ] || fail "$task timed out after $time_limit s"
  if [ "$verdict" != PASS ] || [ $status -ne 0 ]; then
    trace=$(sed -n 's/.*counterexample trace: \(.*\)/\1/p' "$task.log" | tail -1)
    grep "summary: .*failed\|summary: .*unreached" "$task.log" | sed 's/.*summary: */  /' | head -6 || true
    [ "$task" != cover ] || fail "cover ${verdict:-error}, see $work_dir/cover.log"
    [ -z "$trace" ] || fail "prove ${verdict:-error}, trace $work_dir/$trace"
    fail "prove ${verdict:-error}, see $work_dir/prove.log"
  fi
done

echo "LINK ABORT PROOF PASS"
