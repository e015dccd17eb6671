# Reverse the 11th to 30th cells of chain 3
/ScanChain "chain3"/ { chain = 1 }
chain && /ScanCells/ { cells = 1; count = 0; print; next }
chain && cells && /^ *!? *"/ {
  count++
  if (count >= 11 && count <= 30) {
    held[count] = $0
    if (count == 30) for (i = 30; i >= 11; i--) print held[i]
    next
  }
}
chain && cells && /^ *;/ { chain = 0; cells = 0 }
{ print }
