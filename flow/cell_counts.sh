#!/bin/sh
# Sums a synthesis cell count table into macros, flops, buffers, ties and other logic.
awk '$1 ~ /^[0-9]+$/ && NF == 3 && $3 != "cells" {
  if ($3 ~ /^RM_/) macros += $1
  else if ($3 ~ /_(sdf|df)/) flops += $1
  else if ($3 ~ /_buf_/) buffers += $1
  else if ($3 ~ /_tie/) ties += $1
  else logic += $1
}
END {
  printf "cells: %d in all, %d logic, %d flops, %d buffers, %d ties, %d macros\n",
    logic + flops + buffers + ties + macros, logic, flops, buffers, ties, macros
}' "$1"
