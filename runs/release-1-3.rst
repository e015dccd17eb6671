Release 1.3: hand-off kit
=========================

Chip integration takes two grades of the block, release 1.1 at 1.0 GHz and
the speed grade 8800 at 1.1 GHz (release 1.2), and builds the chip's timing
and power from their views without running the flow. Release 1.3 commits
those views, has the sign-off command compare them with a fresh build,
compares every timing model with flat timing, and plants the design's hazards
as faults that the sign-off must catch. No layout, RTL, locked limit or
locked bench changes: the final DEFs of releases 1.0, 1.1 and 1.2 keep their
MD5s (7b1d165c21f4b5e16a4f140cf823e530, c59abcf3dd31c8baaaa3078d755a627f and
38fd51cce20273cadaff2f9db6c37788).

Release 1.1 on its split configuration
--------------------------------------

Release 1.1's sign-off settings had been split (its modes and ``[power]``
moved into ``signoff/grade_8000.toml``) after its release run, and no whole
sign-off of release 1.1 had run since. ``make signoff SIGNOFF_ARGS=--release``
from a clean clone of b182700 beside the lock gave SIGNOFF PASS with 30
checks passed, ``lock``, ``goals``, ``frozen`` and ``record`` (25 of 25
figures) among them, and every project check passed (14, ``check-start``,
``handoff`` and ``timing-summary`` among them). The rebuilt release 1.0 and
1.1 kept their final DEF MD5s, and the timing summary gave release 1.1's
figures again::

    timing_summary: func SS: setup +63.8 ps, hold +27.6 ps, 27404 endpoints
    timing_summary: func FF: setup +313.7 ps, hold +5.9 ps, 27404 endpoints
    timing_summary: capture SS: setup +43.1 ps, hold +27.6 ps, 31854 endpoints
    SIGNOFF PASS fujairah_its_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The split of the configuration changed no figure. The run's timing checks
took 90 minutes, with two flows running beside them.

The kit
-------

``kit/grade_8000/`` and ``kit/grade_8800/`` each hold 21 files: the eight
timing models (about 2.9 MB each), the eight stand-alone constraint files
(360 kB each), the two pin orders, the STIL and the TAP description, and
``manifest.md5``. The views left out were sized first: the GDS (121 MB), the
abstract (72 MB, 1.7 million rectangles of the routed metal), the parasitics
(89 MB) and the netlist (9 MB). Their MD5s and sizes stand in the manifest,
and ``handoff-check-manifest`` compares each rebuild with it. Each file's
first line names the make target that writes it.

Two builds first differed in the GDS alone, by the dates that the stream
writer puts on the library and on each of its 221 cells. The hand-off copy
now sets them to zero (``flow/gds_dates.py``). The kits were written from the
working build, in which releases 1.0 and 1.1 and the grade were rebuilt from
b182700 with the changed hold stage and came out with their release MD5s.
The clean clone of the release 1.1 run above built its views independently,
and its GDS (with the dates set to zero), abstract, netlist and parasitics
have the MD5s of ``kit/grade_8000/manifest.md5``, and its constraint files
equal the kit's below their first line.

The sign-off configurations of both grades name the kit under
``[[rebuilt]]``: the models (Liberty figures within 1% or 0.5 ps), the
constraints, the pin orders, the STIL and the TAP description (exactly).
``make signoff`` builds the views before the sign-off command starts. ``make
check-kit`` reads both kits without a build, and CI runs it with a bad-input
case (a kit with a model removed and a constraint file cut).

Timing models in every mode and corner
--------------------------------------

``handoff-check-models`` instantiates the block as one cell of its abstract
and a model in a top of its own, and compares the worst setup and the worst
hold slack of every port with flat timing of the block under the same
constraints, for all four modes at SS and FF. ``core_rst_n`` and ``reg_rst_n``
are left out, since a ``set_max_delay`` from the pin bounds them, and the
timing-model sessions now print each reset's worst path from the pin for the
integration notes.

.. list-table:: Largest difference to flat timing, in ps (working build of 4dda9fa)
   :header-rows: 1

   * - Mode
     - Release 1.1, SS
     - Release 1.1, FF
     - Grade 8800, SS
     - Grade 8800, FF
   * - ``func``
     - -0.83 / -0.60
     - -0.42 / -0.28
     - +0.58 / -0.60
     - -0.42 / -0.28
   * - ``capture``
     - -0.83 / -0.60
     - -0.36 / -0.28
     - +0.58 / -0.60
     - -0.36 / -0.28
   * - ``shift``
     - -0.83 / -0.60
     - -0.36 / -0.28
     - +0.58 / -0.60
     - -0.36 / -0.28
   * - ``bist``
     - -0.83 / -0.60
     - -0.42 / -0.28
     - +0.58 / -0.60
     - -0.42 / -0.28

Each cell gives setup / hold, 1,032 or 1,033 ports compared. The tolerance
stays at 1.0 ps, set from the measured differences. The check's bad inputs
gained a func SS model whose ``cmd_valid`` setup arcs are 2 ps too long, which
fails with ``largest difference to flat timing -2.00 ps setup at cmd_valid``.
The ``bist`` model in place of the ``func`` one was tried as a bad input first
and passed: the two models differ by 9.9 ps at ``cmd_valid`` in a table that
does not set that port's worst slack.

The first run of the check in ``shift`` failed at ``reg_rst_n`` by 89.3 ps of
hold. The check left out ports bounded by a ``set_max_delay`` only where the
constraint named one port, and in ``shift`` one constraint names both resets.
It now reads every port of such a constraint.

Planted faults
--------------

Eight ``[[fault]]`` entries plant the hazards of the specification and the
review table, six in ``signoff/faults.toml``, which both grades include, and
the lockup fault in ``signoff/faults_8000.toml`` and
``signoff/faults_8800.toml``, since it edits each grade's own final netlist.
*Fujairah-ITS verification*, "Planted faults", gives what each plants and its
source.

.. list-table:: Faults and what caught them (``--only faults`` on the working build)
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``slot_kill_late``
     - bench ``invalidate``
   * - ``slot_kill_missing``
     - bench ``invalidate``
   * - ``doorbell_twice``
     - ``make doorbell-once`` (new)
   * - ``forward_without_credit``
     - bench ``residency``
   * - ``msi_ready_in_reset``
     - ``make ports-in-reset`` (new)
   * - ``axi_ready_in_reset``
     - bench ``reg_reset``
   * - ``bist_fail_bit_lost``
     - bench ``bist_fail``
   * - ``scan_lockup_removed``
     - ``make scan-shift``

Two faults passed the locked bench, so the project gained two directed tests
of its own. The bench never rang a second doorbell with ``doorbell_twice``,
because the invalidation key sent with the write of doorbell rung kills every
stale entry before a second request can reach the command unit.
``make doorbell-once`` tests the command unit alone. With
``msi_ready_in_reset`` the bench's ``core_reset`` caught the fault at 1.0 ns
but passed at 908 ps, where ``msi_ready`` happened to be low at both of its
core resets. ``make ports-in-reset`` asserts each reset with the ports open
and requires every ready output low from the first cycle of reset. Both tests
pass on the clean RTL, fail on their fault, and run in CI.

The lockup fault first named no file under ``needs``. A clean build of a
grade is over 3 GB, and the sign-off command then copies only the built files
it reads, so the copy would have lacked the final netlist. Each lockup entry
now names it. ``signoff run ... --only faults`` on the working build, over
3 GB, gave ``PASS faults 8 of 8 items passed`` for both grades, in 372 s
(release 1.1) and 490 s (the grade) with two runs side by side.

Own IR against the sign-off command
-----------------------------------

``make ir-signoff`` runs the project's solver on the sign-off command's own
IR workload (the ``bist`` run's window from ``bist_all_start_ns`` to
``bist_all_end_ns``), at TT with each macro's ``[power] macro_mw`` added, and
compares both rails with the figures of a sign-off run. ``make signoff`` now
runs it on its own run's folder after the sign-off command.

.. list-table:: Own solver against the ``ir`` check, worst drop (``--only power,ir`` and ``make ir-signoff`` on the working build)
   :header-rows: 1

   * - Grade
     - Rail
     - Own
     - Sign-off
     - Difference
   * - 1.1
     - VDD
     - 1.485% (10.40 mV)
     - 1.541% (10.79 mV)
     - -3.6%
   * - 1.1
     - VSS
     - 2.026% (14.18 mV)
     - 1.643% (11.50 mV)
     - +23.3%
   * - 8800
     - VDD
     - 1.632% (11.42 mV)
     - 1.692% (11.84 mV)
     - -3.5%
   * - 8800
     - VSS
     - 2.224% (15.57 mV)
     - 1.803% (12.62 mV)
     - +23.4%

Power agrees within 0.3% (80.40 against 80.63 mW for release 1.1). The VSS
difference comes from the macros. The project's solver spreads each macro's
current evenly over its M4 pin stripes and includes their resistance, while
the sign-off solver joins the pin nodes into one node, so the current enters
where the grid is stiffest. With each macro fed into one node, the project's
grid solved in a circuit simulator dropped VSS from 14.92 to 10.38 mV, which
accounts for the gap. The project's model is the more pessimistic, and it was
kept. The M8 and M9 sheet resistances make up most of the VDD difference. The
project takes the extraction rules' 0.338 and 0.356 ohm a square, which
extraction and timing use too, and the sign-off command 0.401. Both grades
stay under the 2.4% limit in either solver. These step-by-step diagnostics
ran on release 1.1 alone, and their scripts are not in the repository.
*Fujairah-ITS verification*, "IR drop against the sign-off command", has the
averages and the windows.

Release runs
------------

Both release runs started from clean clones of c34dcf0, the commit that
first carries the kit and this record, placed beside the lock, with empty
build folders.

The grade, ``make signoff SIGNOFF_RUN=fujairah_its_8800 SIGNOFF_ARGS=--release``,
gave SIGNOFF PASS with 32 checks passed and every one of its 17 project checks
passed. Its rebuilt releases 1.0 and 1.1 kept their final DEF MD5s
(``check-start``, ``check-release-1-1``), and ``md5sum`` of the three final
DEFs in its build folder gave 7b1d165c21f4b5e16a4f140cf823e530,
c59abcf3dd31c8baaaa3078d755a627f and 38fd51cce20273cadaff2f9db6c37788::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      20 of 20 items passed, 63 s
    PASS  frozen       4 of 4 items passed, 1204 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 289 s
            note: the project is over 3 GB, so its copies lack 126 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fujairah_its_8800: 32 passed; not applicable: antenna, levels
    kit_manifest: PASS 4 views in build/fujairah_its_8800/handoff equal kit/grade_8800/manifest.md5
    pin-order-1-1: 959 lines, equal to release 1.1's for both neighbours
    Mode     Corner    Setup      TNS  Failing       Hold      TNS  Failing   Endpoints   Sign-off items
    func     SS        +21.2      0.0        0      +29.7      0.0        0       27404   pass
    func     FF       +221.6      0.0        0       +5.8      0.0        0       27404   pass
    capture  SS         +3.3      0.0        0      +29.7      0.0        0       31854   pass
    VDD    1.632 %  11.42 mV   1.692 %   11.8 mV    -3.5%      2.86 mV           3.31 mV   -13.6%
    VSS    2.224 %  15.57 mV   1.803 %   12.6 mV   +23.4%      2.84 mV           3.11 mV    -8.7%

The timing lines are ``timing-summary``'s, and the last two ``ir-signoff``'s,
own solver against the ``ir`` check (rail, own worst, sign-off worst,
difference, then the averages).

The sign-off command's ``faults`` check named what caught each fault:

.. list-table:: Faults in the release runs
   :header-rows: 1

   * - Fault
     - What the sign-off command saw (the grade's run)
   * - ``slot_kill_late``
     - bench ``invalidate``: assertion "writeback to slot 19 that is not
       replaying"
   * - ``slot_kill_missing``
     - bench ``invalidate``: 11 checks failed, an interrupt that matches no
       MSI taken (stale)
   * - ``doorbell_twice``
     - ``make doorbell-once`` exited with 2: "DOORBELL FAIL second request
       in the period"
   * - ``forward_without_credit``
     - bench ``residency``: assertion "forward credit counter overflow"
   * - ``msi_ready_in_reset``
     - ``make ports-in-reset`` exited with 2: "msi_ready is 1 while the core
       is in reset"
   * - ``axi_ready_in_reset``
     - bench ``reg_reset``: "AXI ready or response high while the register
       port is in reset"
   * - ``bist_fail_bit_lost``
     - bench ``bist_fail`` with a failing macro: status 3ff4 where all 11
       fail bits were expected
   * - ``scan_lockup_removed``
     - ``make scan-shift`` exited with 2: "SCAN FAIL chain 6"

Release 1.1, ``make signoff SIGNOFF_ARGS=--release``, gave SIGNOFF PASS with
32 checks passed and every one of its 15 project checks passed. The rebuilt
release 1.0 kept its MD5 (``check-start``), and ``md5sum`` of the two final
DEFs in its build folder gave 7b1d165c21f4b5e16a4f140cf823e530 and
c59abcf3dd31c8baaaa3078d755a627f. The same faults were caught by the same
checks as in the grade's run (slot 8 in place of slot 19 for
``slot_kill_late``)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      20 of 20 items passed, 19 s
    PASS  frozen       6 of 6 items passed, 538 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 264 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fujairah_its_eco: 32 passed; not applicable: antenna, levels
    kit_manifest: PASS 4 views in build/fujairah_its_eco/handoff equal kit/grade_8000/manifest.md5
    Mode     Corner    Setup      TNS  Failing       Hold      TNS  Failing   Endpoints   Sign-off items
    func     SS        +63.8      0.0        0      +27.6      0.0        0       27404   pass
    func     FF       +313.7      0.0        0       +5.9      0.0        0       27404   pass
    capture  SS        +43.1      0.0        0      +27.6      0.0        0       31854   pass
    VDD    1.485 %  10.40 mV   1.541 %   10.8 mV    -3.6%      2.60 mV           3.02 mV   -13.9%
    VSS    2.026 %  14.18 mV   1.643 %   11.5 mV   +23.3%      2.58 mV           2.83 mV    -8.8%

The first release 1.1 run, started beside the grade's, was stopped by the
machine's out-of-memory killer after 21 of its checks had passed: the two
sign-off commands held 8.8 and 7.4 GB with 14 timing sessions of about
1.7 GB between them, on 47 GB. Release 1.1 then ran again alone from a new
clean clone of the same commit, with the result above. Two whole sign-offs
side by side do not fit this machine's memory.

Every figure of both runs equals the figure of releases 1.1 and 1.2 that the
README and the integration notes give: setup, hold, skew, power, IR, scan
and the model differences did not move, and ``record`` passed 25 of 25
figures in each run without new rows.

What failed or went unchecked
-----------------------------

* Failed and fixed on the way: two builds' GDS differed by the stream dates
  until the hand-off copy set them to zero; the model check failed in
  ``shift`` at ``reg_rst_n`` until it read every port of a ``set_max_delay``;
  the lockup fault lacked the final netlist in the sign-off command's copy
  until its entry named it under ``needs``.
* The ``bist`` model standing in for the ``func`` one passes the model check,
  which compares each port's worst setup and hold slack only. An error in an
  arc that does not set a port's worst slack is not seen.
* Two faults, ``doorbell_twice`` and ``msi_ready_in_reset`` at 908 ps, pass
  the locked bench. The project's own directed tests catch them; the locked
  bench is unchanged.
* The project's IR solver reads VSS 23% above the sign-off command's (see
  above). The step-by-step diagnostics that found the cause are not in the
  repository.
* The abstract, GDS, netlist and parasitics are not committed; only their
  MD5s are, so integration that takes them from the kit must rebuild them.
* The models carry timing only: they hold no power or leakage figures.
* ``core_rst_n`` and ``reg_rst_n`` stay out of the model comparison; the
  integration notes give their worst paths and how to time them.
* The grade's reset paths in ``capture`` pass by +3.3 ps on the project's
  own one-period bound.
