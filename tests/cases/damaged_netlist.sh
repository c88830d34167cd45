#!/bin/sh
# Writes a copy of the placed netlist whose first two survivor bits trade places, which the
# equivalence check must refuse.
sed -e 's/surv_data\[0\]/surv_data_swap/g' -e 's/surv_data\[1\]/surv_data[0]/g' -e 's/surv_data_swap/surv_data[1]/g' "$1" > "$2"
