# ====================================================================
# thin.awk
# Activity file with one pin entry in ten
# ====================================================================

# Port entries have no dot in their name and are all kept
/^set "::so::activity\(/ {
  name = $2
  if (name ~ /\./ && ++pins % 10 != 1) {
    next
  }
}

{ print }
