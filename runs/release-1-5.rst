Release 1.5: port mends and new layouts
=======================================

Release 1.5 mends four faults at the block's ports, each of which broke a
rule of the interface, the integration notes or IEEE 1149.1 with legal input.
The RTL of releases 1.1 to 1.4, which the 8000 grade, the speed grade and the
derivative shared, had all four.

.. list-table:: Faults and their mends
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Directed test
   * - A descheduled update naming another redistributor than the entry's
       was refused and counted as a protocol error, and that redistributor
       waited for its acknowledgement
     - The command unit compared the update's redistributor with the entry's
     - The comparison is gone (``its_command``)
     - ``deschedule-ack``
   * - An AXI write or read was taken while the core was in reset, when the
       reset took effect between two ``reg_clk`` edges
     - The register port saw the synchronized core reset through one more
       flip-flop, a core cycle late
     - The port takes the synchronized reset itself (``its_regs``)
     - ``axi-core-reset``
   * - A pending line whose fetch failed was written back with the slice's
       own bits alone, over the bits that the redistributor had written
     - The line went from fetch to dirty whatever the read responses were
     - A failed fetch sends the line back to be fetched again
       (``its_pending``)
     - ``fetch-error-kept``
   * - The TAP loaded the BIST start bit and the instruction at the rising
       edge of ``tap_tck`` that leaves Update-DR or Update-IR
     - Both registers were clocked on the rising edge
     - Both load on the falling edge in Update-DR and Update-IR (``its_tap``)
     - ``tap-update-edge``

Each directed test passes on the release 1.5 RTL, and each failed when run
by hand on the RTL of commit ddda70c (release 1.4)::

    deschedule-ack:   DESCHEDULE FAIL [565] descheduled from the other redistributor: no acknowledgement of type 2 to redistributor 0456 within 400 edges
    axi-core-reset:   AXI RESET FAIL [275] writes, effect edge 273 (odd), traffic from 14 reg_clk cycles before the pin falls: write address taken at edge 276, with the core in reset from edge 273 to 279 and the ports closed at 274
    fetch-error-kept:   FETCH ERROR FAIL [494] write clears pending table byte 204: 10 becomes 00
    tap-update-edge:   TAP UPDATE FAIL [337] instruction became 1000 at 337300, not at a fall of TCK, in IDLE

``make
check-port-faults-fail`` plants each fault back into a copy of the RTL
(``tests/cases/*_fault.patch``) and requires its test to fail there, and CI
runs it after ``make directed-tests``. The interface now states the outcome of a failed
pending-line fetch and the AXI readies' closing edge in a core reset.

Layouts
-------

The mends touch four units across the die, and the pending buffer's gains a
new state path, so each layout was built anew from the release 1.5 RTL
rather than patched: the flow takes the strip from RTL to GDS in about
10 minutes on this machine. The 8000 grade is now the strip run
(``fujairah_its``), which until release 1.4 had been release 1.0's layout with
the saturating counters patched in. The speed grade repairs the 8000 grade's
new layout as before, and the derivative is laid out afresh in its own
outline. The netlist patch of release 1.1 and the grade's setup swap of
release 1.2 left the build for ``eco/``, and run at commit ddda70c.

Synthesis gave 57,704 cells (12,951 registers, 15,894.9 um2), 895 fewer than
release 1.1's RTL, and the same netlist for the strip and the derivative.

.. list-table:: Flow figures of the 8000 grade (working build of cd85acf, SS unless named, ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other figures
   * - Detailed placement
     - +30.5
     - ideal clocks
     - 17,576 um2, 58%
   * - Clock tree
     - +7.3
     - +10.0 at FF
     - mean insertion 226.2 ps (``core_clk``), 232.3 ps (``reg_clk``)
   * - Global routing
     - +10.0
     - +10.1 at FF
     - 0 overflow
   * - Detailed routing and routed ECO
     - +15.0 (extracted)
     - +8.4 at FF
     - 0 router violations, 0 antenna violations, 1 open net patched, 0
       hold buffers added
   * - Speed grade at 908 ps, before and after its repair
     - -79.1, then +10.4
     - +8.0 at FF
     - 4,455 cells moved to a faster Vt (3,696 to LVT, 759 to SLVT), 0
       sized
   * - Derivative, detailed routing and routed ECO
     - +25.1 (extracted)
     - +5.9 at FF
     - 0 router violations, 0 open nets

The worst setup paths of the strip end in the saturating counters, from an
event pulse to bit 31 of a counter at a depth of 21 cells, and at the slot
grants.

One open net on the strip
-------------------------

The project checks of the new strip's first layout failed ``scan-wire``, which
traces the scan chains on the routed wires. Net ``_003678_`` (a slot's device
bit, ``u_slots.g_slot[20].device[6]``, and its scan path) began on M2 13 nm
short of a via's pad, and the router had counted it as joined, with 0
violations. Routing the net again gave the same gap. The routed ECO stage now
traces every routed net of ``10_route_detail.def`` (``flow/route_opens.py``),
extends a wire end that stops short of its via, reads the patched layout back
and checks it with the router before the hold repair, and fails if any net
stays open::

    route_opens: open: net _003678_: the routing does not join u_slots.g_slot\[20\].device\[6\]$_DFF_P_/QN to _071712_/C2
    route_opens: 68335 routed nets traced in 23 s, 1 open
    route_opens: patch: wrote build/fujairah_its/10_route_patched.def, 1 of 1 open nets joined
    restored: 0 violations

The derivative and the speed grade's own routed stages had no open net.
``make check-route-opens-fail`` runs the trace on a case with such a gap
(``tests/cases/route_open.def``), where it must report the net and join it.

Release runs
------------

Each release run is ``make signoff ... SIGNOFF_ARGS=--release`` from a clean
clone placed beside the locked limits, with an empty build folder. The layout
of each came out with the final DEF MD5 of the working build that wrote its
kit.

The derivative (``make signoff SIGNOFF_RUN=fujairah_its_2to1
SIGNOFF_ARGS=--release``) was released from 3084697, the commit that carries
its renewed record. It synthesized the release 1.5 RTL, laid the derivative
out to final DEF MD5 284af8daf18f564c01db0079486ed8b4, wrote its views and
signed off::

    PASS  rebuilt      22 of 22 items passed, 12 s
    PASS  slack        96 of 96 items passed, 793 s
    PASS  exceptions   3 of 3 items passed, 1890 s
    PASS  faults       8 of 8 items passed, 134 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fujairah_its_2to1: 31 passed; not applicable: frozen, antenna, levels

    timing_summary: func SS: setup +34.0 ps, hold +23.8 ps, 27405 endpoints
    timing_summary: func FF: setup +305.4 ps, hold +3.3 ps, 27405 endpoints
    timing_summary: shift SS: setup +786.4 ps, hold +23.8 ps, 44796 endpoints

Every project check passed: ``clock-report-final`` (skew 35.9 ps at SS and
22.0 ps at FF, ``reg_clk`` +2.1 ps at SS), ``scan-wire`` (3.49%),
``ir-modes`` and ``ir-signoff`` (VSS 1.89% by the sign-off command at
80.6 mW, 1.73% by the project's solver), ``handoff`` (the cover abstract
routed with 0 markers and 0 opens, models within 0.66 ps) and the rest. The
run took 48 minutes, with the two grades' layouts running beside it and
their sign-off commands held stopped until it ended.

The 8000 grade (``make signoff SIGNOFF_ARGS=--release``) was released from
02316bc, which carries both grades' renewed records. It laid the strip out
to final DEF MD5 260dbf196f283459c547ca9bcbf18c43, with the one open net
joined as above, and signed off::

    PASS  rebuilt      21 of 21 items passed, 9 s
    PASS  faults       8 of 8 items passed, 146 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fujairah_its: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of the failed run of cd85acf: setup +28.4 ps at SS
in ``func``, ``capture`` and ``bist`` (a saturating counter, from
``u_regs.pulse_pending[1]`` to ``u_regs.counter[1][31]``), +803.5 ps in
``shift``, hold +8.6 ps at FF and +26.9 ps at SS, IR 1.65% on VSS at
80.5 mW by the sign-off command and 2.03% by the project's solver, skew
43.8 ps at SS and 29.8 ps at FF, scan wire 3.24%, models within 0.92 ps.
Every project check passed. The run took 71 minutes, of which its sign-off
command was held stopped for 27 minutes while the derivative's ran.

The speed grade (``make signoff SIGNOFF_RUN=fujairah_its_8800
SIGNOFF_ARGS=--release``) was released from the same commit. It laid the
8000 grade out again to its MD5, repaired it to final DEF MD5
0dd3f7b91a3df0ec43e950bd7f2b111c with the same 4,455 swaps, and signed off::

    PASS  rebuilt      21 of 21 items passed, 2584 s
    PASS  frozen       4 of 4 items passed, 2865 s
    PASS  faults       8 of 8 items passed, 155 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fujairah_its_8800: 32 passed; not applicable: antenna, levels

Setup at 908 ps is +14.9 ps in ``func`` and ``bist`` (from the pending
buffer's read data to its BIST fail flag) and +5.5 ps in ``capture`` (from
``core_rst_n`` to ``fwd_active``, on the project's one-period bound), with
hold +8.6 ps at FF and +26.9 ps at SS. IR is 1.81% on VSS at 88.4 mW by the
sign-off command and 2.23% by the project's solver, SLVT 1.1% (759 cells),
models within 0.87 ps. Every project check passed, ``pin-order-8000`` among
them. The run took 91 minutes, of which its sign-off command was held
stopped for 43 minutes while the 8000 grade's ran, which is why ``rebuilt``
and ``frozen`` show long times.

Before and after, on the layouts that each release run signed off:

.. list-table:: Release 1.4 and release 1.5 (sign-off, ps unless named)
   :header-rows: 1

   * - Figure
     - 8000 grade, 1.1 (run of 68bc12d)
     - 8000 grade, 1.5
     - Speed grade, 1.2 (run of 68bc12d)
     - Speed grade, 1.5
     - Derivative, 1.4 (run of d4cb901)
     - Derivative, 1.5
   * - Setup at SS, ``func``
     - +63.8
     - +28.4
     - +21.2
     - +14.9
     - +42.1
     - +34.0
   * - Setup at SS, ``capture``
     - +43.1
     - +28.4
     - +3.3
     - +5.5
     - +42.1
     - +34.0
   * - Hold at FF
     - +5.9
     - +8.6
     - +5.8
     - +8.6
     - +6.7
     - +3.3
   * - Static IR (sign-off command)
     - 1.64%
     - 1.65%
     - 1.80%
     - 1.81%
     - 1.94%
     - 1.89%
   * - Placed cells
     - 68,326
     - 66,862
     - 68,326
     - 66,862
     - 67,717
     - 65,866
   * - Models against flat timing
     - 0.83
     - 0.92
     - 0.60
     - 0.87
     - 0.92
     - 0.66

What failed or went unchecked
-----------------------------

* The first release run of the 8000 grade, from a clean clone of cd85acf,
  failed ``record`` alone: the sign-off counted 9,036 excepted endpoints
  against the 9,028 recorded for release 1.0's layout, a figure that the
  record compares exactly. Its 30 other checks and every project check
  passed. ``signoff run ... --record --only exceptions`` on the working build
  renewed that figure for both grades (the speed grade's from 9,074 to
  9,082), and both grades were released again from 02316bc. The speed
  grade's run of 2909d61 was stopped before its sign-off command started,
  since it would have failed the same way.
* The derivative's record run of this release (``--record --only
  exceptions,routing``) renewed its excepted endpoints and wire length only.
  Its other recorded figures were compared by its release run.
* Three runs were ended by the kernel when memory ran out, and each was made
  again from the start: the first release runs of the 8000 grade and of the
  speed grade, each at the clock tree while two other layouts ran beside it
  (the router takes about 17 GB there), and the derivative's first release
  run of 3084697, whose sign-off command was stopped after ``bench`` while
  the two record runs ran beside it. After that at most one sign-off and one
  layout ran at a time.
* The locked bench does not see three of the four port faults, and accepts a
  pending line written back after a failed read (see the README's open
  items). The directed tests and ``check-port-faults-fail`` stand in for it.
* A pending line whose reads fail every time is fetched again until a core
  reset, and the resident flush and a BIST drain wait for it, as the
  interface states. No test runs that case; ``fetch-error-kept`` runs one
  failed read, after which the fetch succeeds and the flush ends.
* The ``ID`` register still reads 0x49545301 in all three layouts.
