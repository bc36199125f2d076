# cells of each synthesis report, without buffers, tie cells and black boxes, and its registers
for f in "$@"; do
  awk -v name="$f" '
    /^ +[0-9]+ +[0-9.]+ +cells$/ { total = $1 }
    NF == 3 && $1 ~ /^[0-9]+$/ && $3 != "cells" {
      if ($3 ~ /^sg13g2_buf_/ || $3 ~ /^sg13g2_tie/) buffers += $1
      else if ($3 ~ /^jdec_/) boxes += $1
      else if ($3 ~ /^RM_/) macros += $1
      if ($3 ~ /^sg13g2_s?dfr/) registers += $1
    }
    END { printf "%-40s total %6d  buffers+ties %5d  boxes %2d  macros %d  counted %6d  registers %5d\n", name, total, buffers, boxes, macros, total - buffers - boxes, registers }' "$f"
done
