# removes every component of the spare group nearest the die's lower left
# corner, which leaves the logic in that corner beyond the reach of each kind
layout_def=$1
damaged=$2
awk '
  /^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0}
  FNR == NR {
    if (inside && $2 ~ /^spare_[0-9]+_[0-9]+_/ && match($0, /\+ FIXED \( -?[0-9]+ -?[0-9]+ \)/)) {
      split(substr($0, RSTART, RLENGTH), words, " ")
      name = $2; sub(/_[^_]+$/, "", name)
      members[name]++
      if (group == "" || words[4] + words[5] < nearest) { nearest = words[4] + words[5]; group = name }
    }
    next
  }
  FNR == 1 && group == "" { print "no FIXED spare group" > "/dev/stderr"; exit 1 }
  /^COMPONENTS [0-9]+ ;$/ { print "COMPONENTS " $2 - members[group] " ;"; next }
  inside && index($2, group "_") == 1 { next }
  { print }
  END { if (group != "") print "removed the " members[group] " components of " group > "/dev/stderr" }
' "$layout_def" "$layout_def" > "$damaged"
