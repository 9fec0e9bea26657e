# Cell count report from the table of gatesyn counts

$3 ~ /_ASAP7_75t_/ {
  cells += $1
  area += $2
  vt = $3
  sub(/.*_ASAP7_75t_/, "", vt)
  by_vt[vt] += $1
  if ($3 ~ /^(DFF|SDF|ASYNC_DFF)/) flops += $1
  if ($3 ~ /^ICG/) gates += $1
  next
}

$3 ~ /^fake/ {
  macros += $1
  macro_area += $2
}

END {
  if (cells == 0) {
    print "no standard cells found" > "/dev/stderr"
    exit 1
  }
  printf "standard cells  %7d  %9.1f um2\n", cells, area
  printf "  LVT           %7d  %5.1f%%\n", by_vt["L"], 100 * by_vt["L"] / cells
  printf "  SLVT          %7d  %5.1f%%\n", by_vt["SL"], 100 * by_vt["SL"] / cells
  printf "  RVT           %7d  %5.1f%%\n", by_vt["R"], 100 * by_vt["R"] / cells
  printf "flops           %7d\n", flops
  printf "clock gates     %7d\n", gates
  printf "macros          %7d  %9.1f um2\n", macros, macro_area
  printf "total area               %9.1f um2\n", area + macro_area
}
