# counts of report_cell_usage lines ("count area cell") by ASAP7 flavour suffix
$3 ~ /_ASAP7_75t_SL$/ { slvt += $1; next }
$3 ~ /_ASAP7_75t_L$/  { lvt += $1; next }
$3 ~ /_ASAP7_75t_R$/  { rvt += $1; next }
$3 ~ /^fakeregfile_/  { macros += $1; next }
$3 == "cells" && !total { total = $1 }
END {
  cells = slvt + lvt + rvt
  printf "cells %d (kit cells %d, macros %d, other %d)\n", total, cells, macros, total - cells - macros
  if (cells == 0) { print "no kit cells found"; exit 1 }
  printf "rvt %d %.1f%%\nlvt %d %.1f%%\nslvt %d %.1f%%\n", rvt, 100 * rvt / cells, lvt, 100 * lvt / cells, slvt, 100 * slvt / cells
  if (slvt > 0.28 * cells) { print "slvt over 28% of the cells"; exit 1 }
}
