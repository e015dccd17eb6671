Speed grade 8800
================

The chip's DDR5-8800 part runs its memory controller and mesh at 1.1 GHz, so
its slices need a faster grade of this block behind release 1.1's abstract.
The grade is release 1.1's RTL and layout, repaired for a 908 ps core clock
(see *Fujairah-ITS specification*, "Speed grade 8800"). Release 1.1 stays the
1.0 GHz grade.

Measurement
-----------

``make path-survey`` timed release 1.1's extracted final layout (the build of
the release 1.1 run, MD5 c59abcf3dd31c8baaaa3078d755a627f) against the grade's
constraints in every mode at SS and FF, in the project's own timing session
with the final SPEF. The report is kept beside this record as
``speed-grade-8800-survey.rpt``. Path classes are the kinds of the start and
end point and the capture clock.

.. list-table:: Release 1.1 at the grade's clocks (project timing, ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
   * - ``func`` SS
     - -43.2
     - -879.2
     - 55 (53 register to register, 2 into macros)
     - +31.3
   * - ``func`` FF
     - +221.9
     - 0
     - 0
     - +6.5
   * - ``capture`` SS
     - -48.5
     - -1,102.3
     - 60 (53, 2, and 5 from ``core_rst_n`` to output ports)
     - +31.3
   * - ``capture`` FF
     - +149.6
     - 0
     - 0
     - +6.5
   * - ``bist`` SS
     - -43.2
     - -879.2
     - 55, as in ``func``
     - +31.3
   * - ``bist`` FF
     - +221.9
     - 0
     - 0
     - +6.5
   * - ``shift`` SS, FF
     - +785.0, +906.4
     - 0
     - 0
     - +31.3, +6.5

Hold does not change with the period. On release 1.1 the project's timing
read 15 ps less setup slack than the sign-off command in ``func`` (+48.8 ps
against +63.8 ps) and the same in ``capture`` (+43.5 ps against +43.1 ps).

The worst 20 endpoints are of four kinds, and every cell on them but a few
was LVT already:

* ``core_rst_n`` to ``fwd_active`` (-48.5 ps), ``res_ready`` (-47.5 ps),
  ``mreq_valid`` (-45.7 ps), ``cmd_ready`` (-40.7 ps) and ``msi_ready``
  (-40.5 ps) in ``capture``. In scan mode the reset comes straight from its
  pin through the bypass of ``its_reset_sync``, and the outputs are gated
  with it. The path is 7 to 11 LVT cells (inverter pairs of the reset tree,
  NOR2x2, AO21x2, the output's gate and buffer). The pin lies at x = 179 um
  on the south edge and the gates at x = 250 um. The reset's input delay
  counts from the mean clock arrival (257 ps in the project's timing, 251 ps
  in the sign-off command's), and ``set_max_delay`` of one period ignores the
  latency at the output, so the path has about 908 - 500 - 257 = 151 ps of
  its own.
* The counter increments in ``u_regs``, from ``pulse_command[1]`` to
  ``counter[1][31]`` (-43.2 ps) and their kin: 20 to 22 LVT cells (full
  adders, OR and AND trees, the saturation AO33), within 20 um around
  x = 85 um.
* The walk address, from ``u_slots.walk_grant[8]`` (x = 169 um) to
  ``u_walker.walk_req_addr[27..47]`` (x = 100 um): 19 to 21 cells, one RVT
  OA222x2 among LVT, running 70 um west along the core.
* The retire decision into a slot, from ``u_lookup.retire[151]`` (x = 137 um)
  to ``u_slots.g_slot[23].state[2]`` (x = 174 um), -36.5 ps: 22 cells, two
  RVT AO32 and AO33 among LVT.

Among the other kinds, the worst path into a macro ran from
``u_lookup.s1[139]`` (x = 66 um) to ``we_in`` of ``u_trans_cache.u_way1``
(x = 195 um) at -7.4 ps (19 cells, 17 LVT). The worst path out of a macro,
from ``u_res_cache.u_way0`` to ``u_forward.fwd_data[44]``, had +19.7 ps. The
worst input path (``cmd_valid``) had +16.4 ps and the worst output path from a
register (``mreq_addr[17]``) +50.0 ps, so the neighbours' unchanged budgets
cost no port path its slack.

Route
-----

The grade is repaired on release 1.1's routed layout, not placed again:

* Only 60 endpoints fail, by at most 48.5 ps: 55 in ``func`` and ``bist``,
  which fail alike, and the 5 reset port paths in ``capture``. Hold has
  margin at both corners.
* The failing logic is LVT, and its SLVT twin of the same size has the same
  footprint and pins. A swap in place needs no new route, and the placement,
  the clock trees, the chains and the grid stay as signed off, which a new
  placement would open again.
* No failing path is too deep for the period: the deepest, at 22 cells,
  needed no more than the Vt step. The two that fail into a macro end at its
  write enable after 19 cells of logic, and no path out of a macro fails, so
  no macro's access path binds.

No macro moved, and the RTL is release 1.1's.

Fixes
-----

``flow/grade_setup.tcl`` works in ``15_setup_grade``, then ``16_hold_grade``
repairs hold as release 1.1 does, and the final stage writes the views.

*Vt in place.* Each logic cell of every path at SS short of 10 ps moves one
step up the ladder, RVT to LVT and LVT to SLVT, one path per endpoint in
each mode at speed, round after round. Two rounds moved 631 cells (575 to
SLVT, 56 to LVT), most in the west half where the counters, the walker and
the slots lie::

    grade_setup: round 1, 290 endpoint paths short of 10 ps, 631 cells one Vt step faster
    grade_setup: round 2, 4 endpoint paths short of 10 ps, 1 cells one Vt step faster
    grade_setup: swapped func_ss    setup     12.5 ps  tns        0.0 ps  hold     31.3 ps
    grade_setup: swapped capture_ss setup     -7.3 ps  tns      -18.5 ps  hold     31.3 ps
    grade_setup: swapped x  50-100 um SL 142
    grade_setup: swapped x 100-150 um SL 127
    grade_setup: swapped x 150-200 um SL 235

*The reset's port paths.* After the swap every cell of the ``core_rst_n``
paths was SLVT, and three of them still missed (``fwd_active`` -7.3 ps,
``res_ready``, ``mreq_valid``). These attempts were made in trial runs of the
stage on release 1.1's layout, each judged on the project's timing before
routing:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst setup in ``capture`` at SS
   * - The Vt ladder alone
     - -7.3 ps
   * - Sizing, with every other cell locked
     - -7.3 ps: the repair cannot size a locked cell
   * - Sizing and buffering, cells free, SLVT barred to the repair
     - -5.6 ps (3 cells sized)
   * - The same with SLVT allowed
     - -0.1 ps (5 cells sized)
   * - The same with the repair's price of area raised
       (``set_opt_config -area_per_period 30``)
     - +0.9 ps (6 cells sized), +3.0 ps extracted
   * - Feeding the output gates ahead of the reset tree's inverter pairs,
       then the repair
     - ``fwd_active`` +13.3 ps, but the load slowed ``mreq_valid``, and the
       repair ended at -2.3 ps

The fifth is the stage's repair. It sized the reset's input buffer
(BUFx2 to BUFx6f), the two inverters behind it (to INVx8 and INVx11) and
three cells of the tree, one of them (``rebuffer5205``) back to LVT, and
legalization moved one of the sized cells (``rebuffer9226``) by 0.27 um. The
repair also takes up the wires of nets whose changes it tries and takes back
(the router warns of 560 nets), so the stage routes every signal net without
wires again with the nets of the changed cells: 569 nets, of which 9 still
had wires, with the untouched port nets held. The router left no violation
and nothing to take back::

    grade_setup: 6 cells sized, 0 moved, 0 added
    grade_setup: 559 more nets without wires after the repair
    grade_setup: 569 touched nets, 9 of them had wires
    restored: 0 violations

*Hold.* The swap left hold at +6.5 ps at FF, above the 3 ps margin, and the
hold stage added no buffer.

Results
-------

The record run is ``signoff run signoff/fujairah_its_8800.toml --record`` on
the layout that ``make grade`` built in a clean clone of bc02515. It gave
SIGNOFF PASS with 29 checks passed, ``frozen`` and ``goals`` among them, and
wrote the grade's rows of ``runs/signoff.csv``. Every project check of
``make signoff`` passed on that build, ``reset-x`` and ``timing-summary``
after the fixes of 8d1d189 and 27a7f72 (see `What failed or went
unchecked`_). On the same build, ``check-power-fail``, ``check-ir-modes-fail``
and ``check-sims-fail`` failed each case as they must, the 909 ps period
(simulated as 910 ps) among them, and ``check-timing-summary-fail`` failed
both its cases::

    PASS  frozen       4 of 4 items passed
    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS fujairah_its_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off command counts 631 cells resized (the Vt swaps and sizes), none
added or removed, one moved by the sizing's legalization and 198 nets
rerouted against release 1.1, and no port, pin, pin order or outline change.
The timing summary of the run::

    Mode     Corner    Setup      TNS  Failing       Hold      TNS  Failing
    func     SS        +21.2      0.0        0      +29.7      0.0        0
    func     FF       +221.6      0.0        0       +5.8      0.0        0
    capture  SS         +3.3      0.0        0      +29.7      0.0        0
    capture  FF       +166.9      0.0        0       +5.8      0.0        0

    Worst setup paths, capture at SS
         +3.3     404.7  path delay    core_rst_n -> mreq_valid
         +3.7     404.3  path delay    core_rst_n -> fwd_active
         +4.2     403.8  path delay    core_rst_n -> res_ready

The worst ``func`` path is now the north input ``cmd_valid`` into
``u_command.cmd_event`` (+21.2 ps), whose budget the grade kept.

Release 1.1 figures are its record run's (*Runs*, "Release 1.1: saturating
error counters as an ECO"). Slack is the sign-off command's, in ps. Power of
the two workloads is the project's ``workload-power`` at TT; the power of the
IR workload and the IR drop are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 1.0 GHz
     - Speed grade 8800, 908 ps
   * - Setup ``func`` and ``bist``, SS / FF
     - +63.8 / +313.7
     - +21.2 / +221.6
   * - Setup ``capture``, SS / FF
     - +43.1 / +241.9
     - +3.3 / +166.9
   * - Setup ``shift``, SS / FF
     - +790.6 / +908.4
     - +790.6 / +908.4
   * - Hold, every mode, SS / FF
     - +27.6 / +5.9
     - +29.7 / +5.8
   * - Placed cells
     - 68,326
     - 68,326
   * - Cells changed
     - 277 added, 93 swapped to SLVT
     - 631 swapped (575 to SLVT, 56 to LVT), 6 sized (one back to LVT), none
       added
   * - SLVT share
     - 100 cells (0.1%)
     - 674 cells (1.0%)
   * - Hold buffers
     - 3,308, all from release 1.0
     - 3,308, none added
   * - Cell area, utilization of the core with the macros (sign-off)
     - 10,054 um2, 59.5%
     - 10,054 um2, 59.5%
   * - Clock insertion (mean of the registers), SS / FF
     - 232.4 / 134.4 ps
     - 232.5 / 134.5 ps
   * - Clock skew over every sink with the macros, SS / FF
     - 44.1 / 32.1 ps
     - 44.1 / 32.0 ps
   * - Power, all-hit workload / concurrent BIST, TT
     - 47.5 / 49.3 mW
     - 52.3 / 54.2 mW
   * - Power of the IR workload (sign-off)
     - 80.6 mW
     - 88.6 mW
   * - Static IR, worst rail (sign-off)
     - 1.64% (11.5 mV)
     - 1.80% (12.6 mV)
   * - Static IR of every mode, worst rail (``ir-modes``)
     - all-hit 0.90%, BIST 0.89%, shift 0.30%, capture 0.69%
     - all-hit 0.99%, BIST 0.98%, shift 0.30%, capture 0.76%
   * - Scan wire
     - 3.38% (17.5 of 517.2 mm)
     - 3.38% (17.5 of 517.2 mm)


Release run
-----------

Release 1.2 is ``make signoff SIGNOFF_RUN=fujairah_its_8800
SIGNOFF_ARGS=--release`` from a clean clone of 6d1dd63, which carries the
record, placed beside the lock. The clone rebuilt release 1.0 and release 1.1
and held them to their MD5s, built the grade and ran the sign-off command with
every project check beside it::

    check-start: build/fujairah_its/final.def is release 1.0's, MD5 7b1d165c21f4b5e16a4f140cf823e530
    check-release-1-1: build/fujairah_its_eco/final.def is release 1.1's, MD5 c59abcf3dd31c8baaaa3078d755a627f
    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS fujairah_its_8800: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed, ``timing-summary`` among them, and its timing
summary equals the record run's. The grade's final DEF is byte-identical to
the record build's (MD5 38fd51cce20273cadaff2f9db6c37788).

Targets and results
-------------------

The table stood in the README at release 1.2. Each figure names the commit
and run that made it.

.. list-table:: The speed grade 8800 against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Commit and run
   * - Clocks
     - ``core_clk`` at most 909 ps in ``func``, ``capture``, ``bist``; 5 ns in ``shift``; ``reg_clk`` twice ``core_clk``; ``tap_tck`` 20 ns
     - 908 ps and 1.816 ns, set in ``constraints/8800/period.sdc``, and 20 ns; the bench runs at 908 ps
     - bc02515, record run (sign-off sdc, bench)
   * - Port budgets
     - the neighbours' budgets of 1.0 GHz in every mode
     - 400/400 ps north, 450/500 ps south, 1.0 ns AXI, 40% east, as in release 1.1
     - bc02515, record run (sign-off sdc)
   * - Setup at SS, ``func``, ``capture``, ``bist``
     - slack of at least 0
     - +21.2 ps in ``func`` and ``bist`` (north input ``cmd_valid``); +3.3 ps in ``capture``, the reset's bounded path to ``mreq_valid``
     - bc02515, record run (sign-off slack, timing-summary)
   * - Setup at SS, ``shift`` at 200 MHz
     - slack of at least 0
     - +790.6 ps
     - bc02515, record run (sign-off slack)
   * - Hold at SS and FF, every mode
     - slack of at least 0
     - +5.8 ps at FF, +29.7 ps at SS, 0 failing endpoints, no hold buffer added
     - bc02515, record run (sign-off slack, timing-summary)
   * - Outline, pins, pin order, bump map
     - release 1.1's (``frozen``; die area a locked goal)
     - 0 changes to ports, pins, pin order or outline; die 355.968 x 90.720 um, ``die_area_um2`` 32,293.4; the pin order of both neighbours equal to release 1.1's (957 lines); the same bump points
     - bc02515, record run (sign-off frozen and goals, pin-order-1-1)
   * - Releases 1.0 and 1.1 unchanged
     - final DEF MD5s 7b1d165c... and c59abcf3...
     - both rebuilt and equal in the record build
     - bc02515, record run (check-start, check-release-1-1)
   * - All-hit latency, ingress register to forward register
     - at most 7 cycles
     - 5 cycles
     - bc02515, record run (sign-off bench)
   * - All-hit throughput
     - at least 1000 per 1,000 cycles
     - 1000
     - bc02515, record run (sign-off bench)
   * - Clock skew, all sinks with macros
     - 80 ps
     - 44.1 ps at SS, 32.0 ps at FF
     - bc02515, record run (clock-report-final)
   * - reg_clk against the mean core_clk insertion
     - within 20 ps
     - -7.1 ps at SS, -2.7 ps at FF
     - bc02515, record run (clock-report-final)
   * - SLVT share
     - at most 35% of cells
     - 1.0% (674 of 68,326 cells)
     - bc02515, record run (slvt-final)
   * - Static IR at the heavier workload's power at 1.1 GHz
     - 2.4% per rail
     - 1.80% (12.6 mV) on concurrent BIST, 88.6 mW
     - bc02515, record run (sign-off power, ir)
   * - Power of the two workloads, at TT
     - the heavier is the IR workload
     - concurrent BIST 54.2 mW over its 192 cycles, all-hit 52.3 mW over 20,000 cycles: BIST heavier by 3.6%
     - bc02515, record run (workload-power)
   * - Static IR of every mode at its own power
     - 2.4% for all-hit and BIST; shift and capture reported
     - all-hit 0.99%, BIST 0.98%, shift 0.30%, capture at 1.1 GHz 0.76%, worst rail each
     - bc02515, record run (ir-modes)
   * - Scan chains
     - 16, none more than 1% over the average; a lockup latch at each clock change
     - release 1.1's: 16 of 804 to 805 flops (0.09% from the average), 16 lockup latches
     - bc02515, record run (floorplan-final)
   * - Scan wire
     - under 4% of routed signal wire
     - 3.38% (17.5 of 517.2 mm)
     - bc02515, record run (scan-wire)
   * - Scan shift and memory BIST on the final netlist
     - shift every chain; BIST at 1.1 GHz passes and names a failing macro
     - every chain shifts; BIST at 908 ps passes and names each of the 11 macros
     - bc02515, record run (scan-shift, netlist-bist)
   * - Reset from X
     - no control output unknown
     - none, on the 1.0 RTL and the grade's final netlist
     - 8d1d189 on the record build (reset-x)
   * - Counter saturation
     - as release 1.1
     - 126 cases pass on the 1.1 RTL, its netlist and the grade's netlist
     - bc02515, record run (counter-saturate)
   * - Coverage and mutants
     - 90% of lines and branches; the sign-off command's draw
     - 99.8% of lines, 98.6% of branches; mutants 29 of 30, 19 of 20 control, release 1.1's survivors
     - bc02515, record run (sign-off coverage, mutants)
   * - Routing, DRC and LVS
     - no class of error beyond a stock block's
     - 0 router violations, 0 markers in judged deck rules, LVS with 0 shorts and 0 opens
     - bc02515, record run (sign-off routing, drc, lvs)
   * - Equivalence
     - ``equiv`` with the 1.1 synthesis, ``rtl`` with the 1.1 RTL
     - both pass, with ``scan_en`` and ``scan_mode`` at 0
     - bc02515, record run (sign-off equiv, rtl)
   * - Hand-off views
     - every view built and read back, SDC among them
     - 24 views in ``build/fujairah_its_8800/handoff/``, every read-back passed
     - bc02515, record run (handoff)
   * - Sign-off, four modes
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, ``lock``, ``goals`` and ``frozen`` among them
     - bc02515, record run
   * - Release 1.2, the speed grade 8800
     - SIGNOFF PASS with ``--release`` from a clean clone beside the lock
     - SIGNOFF PASS, 30 checks passed, ``frozen``, ``goals``, ``lock`` and ``record`` among them; every project check and the hand-off views passed; release 1.1's final DEF MD5 c59abcf3dd31c8baaaa3078d755a627f
     - 6d1dd63, release run

What failed or went unchecked
-----------------------------

* The ``capture`` paths from ``core_rst_n`` to ``mreq_valid``,
  ``fwd_active`` and ``res_ready`` pass with 3.3 to 4.2 ps, the grade's least
  margin. Their bound is the project's own: one period from the reset pin,
  with its input delay counted from the mean clock arrival (257 ps) and the
  output's clock latency ignored. The project's timing read +3.0 ps on the
  final layout, the sign-off command +3.3 ps.
* The repair took up the wires of about 560 nets whose changes it tried and
  took back, and those nets were routed again with the nets of the changed
  cells. The sign-off command finds 198 nets whose routing differs from
  release 1.1's. The grade's ``frozen`` check keeps ports, pins, pin order and
  outline; placement and the clock trees are not in it, and one sized cell
  moved.
* The first whole sign-off run of the grade, on the build of c2988cc, failed
  ``grid``: 783,080 supply pins were on no net. That run was stopped and its
  folder not kept. Release 1.1's layout comes back from DEF with no
  connection rules, so the supply connection after the repair's fill did
  nothing, and the DEF lost its wildcard supply connection. The rules are now
  given again before each such connection (bc02515), in the hold repair too,
  whose fix has not run on a layout where that repair adds cells.
* In the first build's checks, ``reset-x`` passed on the RTL alone and
  printed that the netlist it was given did not exist. It now fails on a
  missing netlist and checks the grade's final netlist (8d1d189). It runs the
  frozen RTL of release 1.0, whose reset behaviour release 1.1 does not
  change.
* ``timing-summary`` stopped at the timer's warning that ``core_clk`` and
  ``tap_tck`` have no common period at 908 ps. That one warning is now read
  and listed (27a7f72).
* The bench prints the BIST and workload windows in whole ns, so at 908 ps
  ``workload-power`` puts each bound on the nearest clock edge (moves of
  -380 to +252 ps, listed in its report).
* Equivalence is proved with ``scan_en`` and ``scan_mode`` at 0, and 33 of
  40,504 compare points of the ``rtl`` check rest on 20,000 random cycles.
  The timing model read back in a top was compared with flat timing at SS in
  ``func`` only.
* The sign-off settings of release 1.1 were split (its modes and ``[power]``
  moved to ``signoff/grade_8000.toml``, with no change of content) after its
  release run. The split configuration was validated, and CI runs its
  ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks. A run
  of ``lock``, ``frozen``, ``slack``, ``power`` and ``ir`` alone on release
  1.1's rebuilt layout (in the clone of bc02515) gave the release 1.1 record's
  figures exactly: setup +43.1 ps, hold +5.9 ps, 80.6 mW, IR 1.64%, 277
  cells added. Its ``goals`` check failed there only for want of the figures of
  the checks left out. No whole release 1.1 sign-off ran on the split
  configuration.
* No ATPG, and the ID register is not bumped for the grade.
