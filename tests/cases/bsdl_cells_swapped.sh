#!/bin/bash
# BAD INPUT
# Writes to $1 a copy of the BSDL with input cells 47 and 48 and output cells 8 and 9 swapped.
set -e
sed -e 's/^\(    "47 *(BC_4, \)link_data(15)/\1link_data(14)/' \
    -e 's/^\(    "48 *(BC_4, \)link_data(14)/\1link_data(15)/' \
    -e 's/^\(    "8 *(BC_1, \)head_data(10)/\1head_data(11)/' \
    -e 's/^\(    "9 *(BC_1, \)head_data(11)/\1head_data(10)/' doc/phdp_chip.bsd > "$1"
test "$(diff doc/phdp_chip.bsd "$1" | grep -c '^>')" -eq 4
