# Swap the second and third pins of a pin order
NR == 3 { held = $0; next }
NR == 4 { print; print held; next }
{ print }
