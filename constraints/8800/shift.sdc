# Fujairah-ITS scan shift mode, speed grade 8800

# Shift runs at 5 ns in both grades, so the grade's shift mode is release
# 1.1's: scan mode held on, scan_en free, both clocks at 5 ns.
source constraints/shift.sdc
