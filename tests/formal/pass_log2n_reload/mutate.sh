#!/bin/bash
# Writes job_sequencer_mutant to $2 from the job sequencer in $1: start_pass_log2n loads at every stage
# clock edge but a job's capture, and holds at the capture.
set -e
count() { grep -c -F "$1" "$2" || true; }
for pattern in "      start_pass_log2n <= pass_log2n;" "  // GROUP LAUNCH"; do
  [ "$(count "$pattern" "$1")" -eq 1 ] || { echo "mutate: '$pattern' not found once in $1"; exit 1; }
done
mkdir -p "$(dirname "$2")"
sed -e 's/^module job_sequencer #(/module job_sequencer_mutant #(/' \
    -e '/^      start_pass_log2n <= pass_log2n;$/d' \
    -e 's/^  \/\/ GROUP LAUNCH$/  always @(posedge stage_clk) begin\n    if (!capture)\n      start_pass_log2n <= pass_log2n;\n  end\n\n  \/\/ GROUP LAUNCH/' \
    "$1" > "$2"
grep -q '^module job_sequencer_mutant #(' "$2"
[ "$(grep -c 'start_pass_log2n <= pass_log2n;' "$2")" -eq 1 ]
grep -q '^    if (!capture)$' "$2"
