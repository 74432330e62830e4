#!/bin/bash
# BAD INPUT
# Copies the RTL to $1 with the link credit register left out of the reset.
set -e
mkdir -p "$1"
cp rtl/*.v "$1"/
sed -i 's/^      credit <= 1'"'"'b0;$/      credit <= credit;/' "$1"/link_rx.v
grep -q '^      credit <= credit;$' "$1"/link_rx.v
