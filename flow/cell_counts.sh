#!/bin/sh
# Sums a synthesis cell table into logic, flops, buffers, ties, memories and hardened blocks.
awk '$1 ~ /^[0-9]+$/ && NF == 3 && $2 != "-" && $3 != "cells" {
  if ($3 ~ /^RM_/) memories += $1
  else if ($3 !~ /^sg13g2_/) blocks += $1
  else if ($3 ~ /_(sdf|df)/) flops += $1
  else if ($3 ~ /_buf_/) buffers += $1
  else if ($3 ~ /_tie/) ties += $1
  else logic += $1
}
END {
  printf "cells: %d in all, %d logic, %d flops, %d buffers, %d ties, %d memories, %d blocks\n",
    logic + flops + buffers + ties + memories + blocks, logic, flops, buffers, ties, memories, blocks
}' "$1"
