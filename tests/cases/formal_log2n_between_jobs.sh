#!/bin/bash
# BAD INPUT
# Writes job_sequencer_mutant to $2 from the job sequencer in $1 with start_pass_log2n loaded only
# between jobs, neither at a capture nor while a job waits, so a job whose pass started just before its
# first word takes the old pass's N. The pass_log2n reload proof must fail on it.
set -e
count() { grep -c -F "$1" "$2" || true; }
for pattern in "      start_pass_log2n <= pass_log2n;" "  // GROUP LAUNCH"; do
  [ "$(count "$pattern" "$1")" -eq 1 ] || { echo "case: '$pattern' not found once in $1"; exit 1; }
done
mkdir -p "$(dirname "$2")"
sed -e 's/^module job_sequencer #(/module job_sequencer_mutant #(/' \
    -e '/^      start_pass_log2n <= pass_log2n;$/d' \
    -e 's/^  \/\/ GROUP LAUNCH$/  always @(posedge stage_clk) begin\n    if (!capture \&\& !pending)\n      start_pass_log2n <= pass_log2n;\n  end\n\n  \/\/ GROUP LAUNCH/' \
    "$1" > "$2"
grep -q '^    if (!capture && !pending)$' "$2"
