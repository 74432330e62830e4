#!/bin/bash
# BAD INPUT
# Copies the SDC $1 to $2 with a clock-path max transition of 50 ps, below the small tree's slews.
set -e
cp "$1" "$2"
echo 'set_max_transition 0.05 -clock_path [all_clocks]' >> "$2"
