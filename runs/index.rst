Runs
====

Each run that decided something has a record below. Figures are at the SS
corner with 5% derates and 30 ps setup uncertainty, clocks ideal until the
clock tree is built. Cells are placed cells, fill and taps aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`first-synthesis`
     - working tree before 11464c3
     - synthesis
     - -256 (ideal wires)
     - not recorded
     - not run
     - not run
     - not run
     - 73,409 synthesized
     - 18,089 (macros included)
   * - :doc:`slot-count`, 32 slots
     - 4edfcbe
     - detailed placement
     - +37.5
     - 0
     - +21 (ideal clocks)
     - not run
     - not run
     - 70,532
     - not recorded
   * - :doc:`slot-count`, 24 slots
     - the commit that sets ``SLOT_COUNT`` to 24
     - detailed placement
     - +33.0
     - 0
     - +21.6 (ideal clocks)
     - not run
     - not run
     - 63,907
     - 15,921 synthesized (macros included)
   * - :doc:`first-route`, clock tree
     - working tree after 3418481
     - clock tree
     - +11.0 (SS)
     - 0
     - +9.9 (FF, estimated wires)
     - not run
     - not run
     - 67,380
     - 17,953 (macros included)
   * - :doc:`first-route`, global routing
     - working tree after 3418481
     - global routing
     - +3.9 (SS)
     - 0
     - +10.4 (FF, estimated wires)
     - 0
     - not run
     - 68,943
     - 18,104 (macros included)
   * - :doc:`first-route`, final
     - working tree after 3418481
     - GDS, sign-off FAIL
     - +27.3 (SS, extracted)
     - 0
     - +0.2 (FF, extracted)
     - 0
     - 3 router, 503 deck (2 rules)
     - 68,943
     - 18,104 (macros included)
   * - :doc:`second-route`
     - b15fdee
     - GDS, partial sign-off
     - +22.3 (flow, extracted)
     - 0
     - +11.1 at FF
     - 0 at the end of global routing
     - 0 router violations; DRC not run
     - not recorded
     - not recorded
   * - :doc:`third-route`
     - 543c9ff
     - GDS, whole sign-off FAIL (pending rows to remove, one port buffer)
     - +41.9 (sign-off, extracted)
     - 0
     - +10.5 at FF (sign-off)
     - 0
     - 0 router violations, 0 in judged deck rules
     - 70,963
     - 10,261 cells (sign-off)
   * - :doc:`third-route`, release run
     - e017ee1
     - GDS, whole sign-off PASS, every project check passed
     - +26.4 (sign-off, extracted)
     - 0
     - +12.0 at FF (sign-off)
     - 0
     - 0 router violations, 0 in judged deck rules
     - 70,900
     - 10,215 cells (sign-off)
   * - :doc:`closing-pass`, closing run
     - 56083b9
     - GDS, whole sign-off PASS with the lock applied, every project check
       passed
     - +46.3 (sign-off, extracted)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0 router violations, 0 in judged deck rules
     - 68,049
     - 10,028 cells (sign-off)
   * - :doc:`closing-pass`, release 1.0
     - 538c351
     - GDS, whole sign-off PASS with ``--release``, every project check
       passed
     - +46.3 (sign-off, extracted)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0 router violations, 0 in judged deck rules
     - 68,049
     - 10,028 cells (sign-off)
   * - :doc:`release-1-1`, record run
     - 34bf093
     - ECO on the release 1.0 layout, whole sign-off PASS with ``frozen``,
       every project check passed
     - +43.1 (sign-off, extracted)
     - 0
     - +5.9 at FF (sign-off)
     - 0
     - 0 router violations, 0 in judged deck rules
     - 68,326
     - 10,054 cells (sign-off)
   * - :doc:`release-1-1`, release 1.1
     - 4ce40bd
     - ECO on the release 1.0 layout, whole sign-off PASS with ``--release``,
       every project check passed
     - +43.1 (sign-off, extracted)
     - 0
     - +5.9 at FF (sign-off)
     - 0
     - 0 router violations, 0 in judged deck rules
     - 68,326
     - 10,054 cells (sign-off)
   * - :doc:`speed-grade-8800`, release 1.1 at 908 ps
     - build of the release 1.1 run
     - extracted final layout, the project's timing against the grade's
       constraints
     - -48.5 (project, extracted)
     - -1,102.3 (``capture``)
     - +6.5 at FF (project)
     - not recorded
     - not run
     - 68,326
     - 10,054 cells (sign-off)
   * - :doc:`speed-grade-8800`, record run
     - bc02515
     - Vt swaps and sizing on the release 1.1 layout, whole sign-off PASS
       with ``frozen``, every project check passed
     - +3.3 (sign-off, extracted)
     - 0
     - +5.8 at FF (sign-off)
     - not recorded
     - 0 router violations, 0 in judged deck rules
     - 68,326
     - 10,054 cells (sign-off)
   * - :doc:`speed-grade-8800`, release 1.2
     - 6d1dd63
     - Vt swaps and sizing on the release 1.1 layout, whole sign-off PASS
       with ``--release``, every project check passed
     - +3.3 (sign-off, extracted)
     - 0
     - +5.8 at FF (sign-off)
     - not recorded
     - 0 router violations, 0 in judged deck rules
     - 68,326
     - 10,054 cells (sign-off)
   * - :doc:`release-1-3`, release runs
     - c34dcf0
     - hand-off kit of both grades, no layout change; whole sign-off of
       release 1.1 and of the grade with ``--release``
     - +63.8 (1.1), +3.3 (grade), sign-off, extracted
     - 0
     - +5.9 (1.1), +5.8 (grade) at FF, sign-off
     - not recorded
     - 0 router violations, 0 in judged deck rules
     - 68,326
     - 10,054 cells (grade, sign-off)
   * - :doc:`derivative-2to1`, first layout
     - 05f18d1
     - whole sign-off with ``--record``, stopped after ``ir`` failed
       (VSS 2.60%)
     - +52.5, sign-off, extracted
     - 0
     - +7.2 at FF, sign-off
     - 0 after global routing's iterations (878 tracks on the first routes)
     - 0 router violations, ``drc`` passed
     - 67,725
     - 18,053 cells (placed area at hold repair)
   * - :doc:`derivative-2to1`, second layout
     - a700535
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +42.1, sign-off, extracted
     - 0
     - +6.7 at FF, sign-off
     - 0 after global routing's iterations (2,245 tracks on the first routes)
     - 0 router violations, ``drc`` passed
     - 67,717
     - 10,016 cells (sign-off)
   * - :doc:`derivative-2to1`, release run
     - d4cb901
     - whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS,
       every project check passed
     - +42.1, sign-off, extracted
     - 0
     - +6.7 at FF, sign-off
     - 0
     - 0 router violations, ``drc`` passed
     - 67,717
     - 10,016 cells (sign-off)
   * - :doc:`release-1-5`, 8000 grade, first release run
     - cd85acf
     - new layout from the release 1.5 RTL, whole sign-off with
       ``--release`` from a clean clone, SIGNOFF FAIL on ``record`` alone
       (excepted endpoints), every project check passed
     - +28.4 (sign-off, extracted)
     - 0
     - +8.6 at FF (sign-off)
     - 0
     - 0 router violations, ``drc`` passed
     - 66,862
     - 10,000 cells (sign-off)
   * - :doc:`release-1-5`, 8000 grade
     - 02316bc
     - new layout from the release 1.5 RTL, whole sign-off with
       ``--release`` from a clean clone, SIGNOFF PASS, every project check passed
     - +28.4 (sign-off, extracted)
     - 0
     - +8.6 at FF (sign-off)
     - 0
     - 0 router violations, ``drc`` passed
     - 66,862
     - 10,000 cells (sign-off)
   * - :doc:`release-1-5`, speed grade 8800
     - 02316bc
     - the 8000 grade's new layout repaired for 908 ps, whole sign-off with
       ``--release`` from a clean clone, SIGNOFF PASS, every project check passed
     - +5.5 (``capture``), +14.9 (``func``), sign-off, extracted
     - 0
     - +8.6 at FF (sign-off)
     - 0
     - 0 router violations, ``drc`` passed
     - 66,862
     - 10,000 cells (sign-off)
   * - :doc:`release-1-5`, derivative 2:1
     - 3084697
     - new layout from the release 1.5 RTL, whole sign-off with
       ``--release`` from a clean clone, SIGNOFF PASS, every project check passed
     - +34.0 (sign-off, extracted)
     - 0
     - +3.3 at FF (sign-off)
     - 0
     - 0 router violations, ``drc`` passed
     - 65,866
     - 9,929 cells (sign-off)

.. toctree::
   :hidden:

   first-synthesis
   slot-count
   first-route
   second-route
   third-route
   closing-pass
   release-1-1
   speed-grade-8800
   release-1-3
   derivative-2to1
   release-1-5
