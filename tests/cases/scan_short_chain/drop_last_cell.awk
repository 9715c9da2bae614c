# ====================================================================
# drop_last_cell.awk
# Chain file with the last cell of chain 3 left out
# ====================================================================

# The netlist keeps the cell, so the chain returns its pattern one
# shift later than the file says
{
  lines[NR] = $0
  if ($1 == "3") {
    last = NR
  }
}

END {
  for (number = 1; number <= NR; number++) {
    if (number != last) {
      print lines[number]
    }
  }
}
