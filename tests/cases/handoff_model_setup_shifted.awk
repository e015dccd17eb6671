# Raise every setup constraint of cmd_valid by 2 ps
/^ *pin\("/ { inside = ($0 ~ /pin\("cmd_valid"\)/); setup = 0 }
inside && /timing_type : setup_rising;/ { setup = 1 }
inside && /timing_type : hold_rising;/ { setup = 0 }
setup && /^ *(values\()?"/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 2.0)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
}
{ print }
