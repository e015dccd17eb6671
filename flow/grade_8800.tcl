# Fujairah-ITS speed grade 8800 settings

# Constraints, one file a mode, with the grade's periods
set mode_sdc_dir constraints/8800
set flow_sdc $mode_sdc_dir/func.sdc

# Setup repair on release 1.1's routed layout. First every logic cell of a
# path at SS short of the margin moves one step up the Vt ladder in place,
# RVT to LVT and LVT to SLVT, round after round. The flavours share
# footprints and pins, so no wire changes. The margin covers the difference
# between the project's timing and the sign-off command's, which read 15 ps
# more slack on release 1.1 (+48.8 ps against +63.8 ps in func at SS).
set vt_swap_margin 10
set vt_swap_rounds 12

# What Vt cannot close is repaired on its paths alone, by sizing and
# buffering with SLVT allowed, and the nets of every changed cell are routed
# again. Port paths time alike in both timers (+43.5 ps here against +43.1 ps
# at sign-off in capture on release 1.1), so this margin is smaller. The
# repair's price of area is raised, since the few cells it sizes cost little.
set size_margin 5
set repair_allowed_cells *_ASAP7_75t_SL
set repair_area_per_period 30

# Hold repair on the routed layout keeps release 1.1's margin and cells.
# SLVT stays barred there, since a hold buffer should be slow.
set eco_hold_margin 3
