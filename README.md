# Fujairah-ITS

Fujairah-ITS is one slice of a server processor's virtual-interrupt
translation service. It takes message-signaled interrupt writes from the root
complex on its north edge, translates each through a device cache, a
translation cache and a residency cache of memory-resident tables, and
forwards it on a credit link to the redistributors on its south edge, or sets
its pending bit through a pending buffer and rings one doorbell when the target
virtual processor is not resident. Misses walk the tables over a 256-bit memory
link with translations in flight in a slot table. A command unit applies
invalidations and residency updates, an AXI4-Lite port on a half-rate clock
holds the configuration, and an IEEE 1149.1 TAP runs March C- on all eleven
SRAM macros at once.

The block is `fujairah_its`, flat, in ASAP7 at the SS corner (0.63 V, 100 C),
with eleven macros in one row along the north edge of a 4:1 strip. The
repository carries two speed grades of it behind one abstract: release 1.1 at
1.0 GHz (the 8000 grade) and the speed grade 8800 at 1.1 GHz.

![Placed layout](doc/layout.png)

## Status

### Speed grade 8800, 1.1 GHz

Release 1.2 adds the speed grade 8800. It is release 1.1's function behind
release 1.1's outline, pins, pin order and bump map, signed off with
`core_clk` at 908 ps (the limit
is 909 ps; the testbench steps in whole picoseconds, and 908 ps halves
exactly), `reg_clk` at 1.816 ns and the neighbours' port budgets of 1.0 GHz.
Its RTL is release 1.1's, with no patch of its own. Its layout is release
1.1's routed layout, repaired in place: 631 logic cells moved up the Vt
ladder (575 to SLVT) and 6 sized on the reset's port paths, with only the
569 nets that the repair touched routed again (see the run record "Speed
grade 8800").

`make grade` builds it in `build/fujairah_its_8800/`: it rebuilds releases 1.0
and 1.1, holds their final DEFs to the MD5s in `eco/start.md5` and
`eco/release_1_1.md5`, and then repairs, routes and writes the grade's views.
`make signoff SIGNOFF_RUN=fujairah_its_8800` does that from a clean build
folder and runs the sign-off command (`signoff/fujairah_its_8800.toml`) with
every project check beside it. The grade's periods are set once, in
`constraints/8800/period.sdc`, and its settings in `flow/grade_8800.tcl`,
which only the grade's run reads.

- Record run: `signoff run signoff/fujairah_its_8800.toml --record` on the
  layout that `make grade` built in a clean clone of commit bc02515. It gave
  SIGNOFF PASS with 29 checks passed, `lock`, `goals` and `frozen` among
  them, and wrote the grade's rows of `runs/signoff.csv` (6d1dd63). Every
  project check of `make signoff` passed on that build, `reset-x` and
  `timing-summary` after the fixes of 8d1d189 and 27a7f72.
- Release 1.2, the speed grade 8800: `make signoff SIGNOFF_RUN=fujairah_its_8800
  SIGNOFF_ARGS=--release` from a clean clone of commit 6d1dd63, which carries
  that record, placed beside the lock. It gave SIGNOFF PASS with 30 checks
  passed and the release bars applied, `lock`, `goals`, `frozen` and `record`
  among them (25 figures within 2% of `runs/signoff.csv`), and every project
  check and the hand-off views passed. In the same clone the rebuilt releases
  1.0 and 1.1 kept their final DEF MD5s (7b1d165c21f4b5e16a4f140cf823e530 and
  c59abcf3dd31c8baaaa3078d755a627f), and the grade's final DEF is
  byte-identical to the record build's, so the figures of the table below hold
  for both.

Nothing is open in `signoff/pending`. The record is "Speed grade 8800" in
[runs/](runs/index.rst), and the grade's layout is
[doc/layout_8800.png](doc/layout_8800.png).

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Clocks | `core_clk` at most 909 ps in `func`, `capture`, `bist`; 5 ns in `shift`; `reg_clk` twice `core_clk`; `tap_tck` 20 ns | 908 ps and 1.816 ns, set in `constraints/8800/period.sdc`, and 20 ns; the bench runs at 908 ps | bc02515, record run (sign-off sdc, bench) |
| Port budgets | the neighbours' budgets of 1.0 GHz in every mode | 400/400 ps north, 450/500 ps south, 1.0 ns AXI, 40% east, as in release 1.1 | bc02515, record run (sign-off sdc) |
| Setup at SS, `func`, `capture`, `bist` | slack of at least 0 | +21.2 ps in `func` and `bist` (north input `cmd_valid`); +3.3 ps in `capture`, the reset's bounded path to `mreq_valid` | bc02515, record run (sign-off slack, timing-summary) |
| Setup at SS, `shift` at 200 MHz | slack of at least 0 | +790.6 ps | bc02515, record run (sign-off slack) |
| Hold at SS and FF, every mode | slack of at least 0 | +5.8 ps at FF, +29.7 ps at SS, 0 failing endpoints, no hold buffer added | bc02515, record run (sign-off slack, timing-summary) |
| Outline, pins, pin order, bump map | release 1.1's (`frozen`; die area a locked goal) | 0 changes to ports, pins, pin order or outline; die 355.968 x 90.720 um, `die_area_um2` 32,293.4; the pin order of both neighbours equal to release 1.1's (957 lines); the same bump points | bc02515, record run (sign-off frozen and goals, pin-order-1-1) |
| Releases 1.0 and 1.1 unchanged | final DEF MD5s 7b1d165c... and c59abcf3... | both rebuilt and equal in the record build | bc02515, record run (check-start, check-release-1-1) |
| All-hit latency, ingress register to forward register | at most 7 cycles | 5 cycles | bc02515, record run (sign-off bench) |
| All-hit throughput | at least 1000 per 1,000 cycles | 1000 | bc02515, record run (sign-off bench) |
| Clock skew, all sinks with macros | 80 ps | 44.1 ps at SS, 32.0 ps at FF | bc02515, record run (clock-report-final) |
| reg_clk against the mean core_clk insertion | within 20 ps | -7.1 ps at SS, -2.7 ps at FF | bc02515, record run (clock-report-final) |
| SLVT share | at most 35% of cells | 1.0% (674 of 68,326 cells) | bc02515, record run (slvt-final) |
| Static IR at the heavier workload's power at 1.1 GHz | 2.4% per rail | 1.80% (12.6 mV) on concurrent BIST, 88.6 mW | bc02515, record run (sign-off power, ir) |
| Power of the two workloads, at TT | the heavier is the IR workload | concurrent BIST 54.2 mW over its 192 cycles, all-hit 52.3 mW over 20,000 cycles: BIST heavier by 3.6% | bc02515, record run (workload-power) |
| Static IR of every mode at its own power | 2.4% for all-hit and BIST; shift and capture reported | all-hit 0.99%, BIST 0.98%, shift 0.30%, capture at 1.1 GHz 0.76%, worst rail each | bc02515, record run (ir-modes) |
| Scan chains | 16, none more than 1% over the average; a lockup latch at each clock change | release 1.1's: 16 of 804 to 805 flops (0.09% from the average), 16 lockup latches | bc02515, record run (floorplan-final) |
| Scan wire | under 4% of routed signal wire | 3.38% (17.5 of 517.2 mm) | bc02515, record run (scan-wire) |
| Scan shift and memory BIST on the final netlist | shift every chain; BIST at 1.1 GHz passes and names a failing macro | every chain shifts; BIST at 908 ps passes and names each of the 11 macros | bc02515, record run (scan-shift, netlist-bist) |
| Reset from X | no control output unknown | none, on the 1.0 RTL and the grade's final netlist | 8d1d189 on the record build (reset-x) |
| Counter saturation | as release 1.1 | 126 cases pass on the 1.1 RTL, its netlist and the grade's netlist | bc02515, record run (counter-saturate) |
| Coverage and mutants | 90% of lines and branches; the sign-off command's draw | 99.8% of lines, 98.6% of branches; mutants 29 of 30, 19 of 20 control, release 1.1's survivors | bc02515, record run (sign-off coverage, mutants) |
| Routing, DRC and LVS | no class of error beyond a stock block's | 0 router violations, 0 markers in judged deck rules, LVS with 0 shorts and 0 opens | bc02515, record run (sign-off routing, drc, lvs) |
| Equivalence | `equiv` with the 1.1 synthesis, `rtl` with the 1.1 RTL | both pass, with `scan_en` and `scan_mode` at 0 | bc02515, record run (sign-off equiv, rtl) |
| Hand-off views | every view built and read back, SDC among them | 24 views in `build/fujairah_its_8800/handoff/`, every read-back passed | bc02515, record run (handoff) |
| Sign-off, four modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `lock`, `goals` and `frozen` among them | bc02515, record run |
| Release 1.2, the speed grade 8800 | SIGNOFF PASS with `--release` from a clean clone beside the lock | SIGNOFF PASS, 30 checks passed, `frozen`, `goals`, `lock` and `record` among them; every project check and the hand-off views passed; release 1.1's final DEF MD5 c59abcf3dd31c8baaaa3078d755a627f | 6d1dd63, release run |


### Release 1.1, the 1.0 GHz grade

Release 1.1 is the 1.0 GHz grade, which release 1.2 leaves as it was. In it the five error and drop counters
(`RANGE_DROPS`, `UNMAPPED`, `MEM_ERRORS`, `PROTOCOL_ERRORS`, `CMD_ERRORS`) stop
at 0xFFFF_FFFF instead of wrapping. It was made as an ECO on the routed layout
of release 1.0: the frozen RTL and scripts stay as they are, the RTL change is
a patch in `eco/`, and a script applies the netlist change to the release 1.0
layout, with every placed cell, pin, the pin order, the outline and the clock
trees kept. `make signoff` rebuilds release 1.0 from a clean checkout, checks
that its final DEF is the one signed off, patches it, and runs the sign-off
command on the patched layout in all four modes (`func`, `shift`, `capture`,
`bist`) with every project check and the hand-off views beside it.

- Record run: `signoff run signoff/fujairah_its_eco.toml --record` on the
  layout that `make eco` built from commit 34bf093 in the working folder. It
  gave SIGNOFF PASS with 29 checks passed, `lock`, `goals` and `frozen` among
  them, and wrote the release 1.1 rows of `runs/signoff.csv`. Every project
  check passed, three of them after a fix of their inputs (fad5a8a).
- Release 1.1: `make signoff SIGNOFF_ARGS=--release` from a clean clone of
  commit 4ce40bd, which carries that record, placed beside the lock. It gave
  SIGNOFF PASS with 30 checks passed and the release bars applied, `frozen`,
  `goals`, `lock` and `record` among them (25 figures within 2% of
  `runs/signoff.csv`), and every project check and the hand-off views passed.
  The start check passed on its rebuilt release 1.0, and its patched final DEF
  is byte-identical to the record run's, so the figures of the table below
  hold for both.

To rebuild release 1.0's layout, run `make final` (the default `RUN` builds
`build/fujairah_its/` from the frozen RTL) and `make check-start`, which holds
its final DEF to release 1.0's MD5 in `eco/start.md5`. `make signoff
SIGNOFF_RUN=fujairah_its` signs off release 1.0 alone. Release 1.0 itself is
commit 538c351, recorded in bbdcb71.

Nothing is open in `signoff/pending`. The records are "Release 1.1: saturating
error counters as an ECO" and "Closing pass and release 1.0" in
[runs/](runs/index.rst).

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Frozen outline, a locked goal | `die_area_um2` 32,293 to 32,294 | core 351.648 x 86.400 um, die 355.968 x 90.720 um, `die_area_um2` 32,293.4 | 34bf093, record run (sign-off goals) |
| ECO kept the release 1.0 layout | `frozen`: ports, placement, pins, pin order, outline, clock tree | 277 cells added, 0 removed, 0 moved, 93 resized (SLVT in place), 641 nets rerouted; start DEF MD5 7b1d165c21f4b5e16a4f140cf823e530 | 34bf093, record run (sign-off frozen, check-start) |
| Counter saturation | the five error and drop counters stop at 0xFFFF_FFFF, the traffic counters wrap | 126 cases pass on the 1.1 RTL, its netlist and the patched netlist; release 1.0 fails | 34bf093, record run (counter-saturate) |
| All-hit latency, ingress register to forward register | at most 7 cycles | 5 cycles | 34bf093, record run (sign-off bench) |
| All-hit throughput | at least 1000 per 1,000 cycles | 1000 | 34bf093, record run (sign-off bench) |
| Setup at SS, 1.0 GHz, func, capture and bist | slack of at least 0 | +63.8 ps in func and bist; +43.1 ps in capture, the reset's bounded path to `fwd_active` | 34bf093, record run (sign-off slack, timing-summary) |
| Setup at SS, shift at 200 MHz | slack of at least 0 | +790.6 ps | 34bf093, record run (sign-off slack) |
| Hold at SS and FF, every mode | slack of at least 0 | +5.9 ps at FF, +27.6 ps at SS, 0 failing endpoints | 34bf093, record run (sign-off slack, timing-summary) |
| Clock skew, all sinks with macros | 80 ps | 44.1 ps at SS, 32.1 ps at FF | 34bf093, record run (clock-report-final) |
| reg_clk against the mean core_clk insertion | within 20 ps | -7.1 ps at SS, -2.7 ps at FF | 34bf093, record run (clock-report-final) |
| SLVT share | at most 35% of cells | 0.1% (100 of 68,326 cells, the ECO's swaps) | 34bf093, record run (slvt-final) |
| Static IR at the heavier workload's power | 2.4% per rail (3% at 1.25 times) | 1.64% (11.5 mV) on concurrent BIST, the heavier workload | 34bf093, record run (sign-off ir) |
| Power of the two workloads, at TT | the heavier is the IR workload | concurrent BIST 49.3 mW over its 192 cycles, all-hit 47.5 mW over 20,000 cycles: BIST heavier by 3.6% | 34bf093, record run (workload-power) |
| Static IR of every mode at its own power | 2.4% for all-hit and BIST; shift and capture reported | all-hit 0.90%, BIST 0.89%, shift at 200 MHz 0.30%, capture at 1 GHz 0.69%, worst rail each; no tester action needed | 34bf093, record run (ir-modes) |
| Scan chains | 16, none more than 1% over the average | 16 of 804 to 805 flops (0.09% from the average), 16 lockup latches, kept from release 1.0 | 34bf093, record run (floorplan-final) |
| Scan wire | under 4% of routed signal wire | 3.38% (17.5 of 517.2 mm) | 34bf093, record run (scan-wire) |
| Scan shift on the final netlist | every chain | every chain shifts, reg_clk 1 ns early and late | 34bf093, record run (scan-shift) |
| Memory BIST on the final netlist | passes and names a failing macro | passes, and names each of the 11 macros | 34bf093, record run (netlist-bist) |
| Reset from X | no control output unknown | none, on the 1.0 RTL and the patched netlist | 34bf093, record run (reset-x) |
| Placed cells | about 68,000 (corrected from 50,000) | 68,326: release 1.0's 68,049 with 3,308 hold buffers, and the ECO's 277 | 34bf093, record run (sign-off placement) |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.6% of branches on the 1.1 RTL, in CI as well | 34bf093, record run (sign-off coverage) |
| Mutants | the sign-off command's draw | 29 of 30, 19 of 20 control; the survivors of release 1.0, none in the new logic | 34bf093, record run (sign-off mutants) |
| Routing, DRC and LVS | no class of error beyond a stock block's | 0 router violations, 0 markers in judged deck rules, LVS with 0 shorts and 0 opens | 34bf093, record run (sign-off routing, drc, lvs) |
| Equivalence of the patch | `equiv` with the 1.1 synthesis, `rtl` with the 1.1 RTL | both pass, with `scan_en` and `scan_mode` at 0 | 34bf093, record run (sign-off equiv, rtl) |
| Hand-off views | every view built and read back | 24 views in `build/fujairah_its_eco/handoff/`; the func SS model within 0.83 ps of flat timing (tolerance 1.0 ps) | 34bf093, record run (handoff) |
| Hold repair with routing, forced case | routes clean | 455 buffers at an 8 ps margin on the 1.1 layout, 0 violations on read-back | 34bf093 (hold-eco-forced) |
| Sign-off, four modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `lock`, `goals` and `frozen` among them | 34bf093, record run |
| Release 1.1 | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks passed, `frozen` and `record` among them; every project check and the hand-off views passed | 4ce40bd, release run |
| Release 1.0 | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks passed, `record` among them | 538c351, release run of 1.0 |

Some checks run on less than the whole:

- The DRC deck ran on 72 of 360 of the die's windows, as the sign-off
  command draws them. Markers in 14 rules that stock blocks break too are
  not judged (35,247 in the release 1.1 record run, 35,224 in 13 rules on
  release 1.0).
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins
  and extracted no device. The SRAM macros are black boxes in DRC and LVS, and
  their timing views are typical only, so paths that touch them are estimates.
- Equivalence is proved with `scan_en` and `scan_mode` at 0, without the scan
  outputs.
- Power and IR use the macros' Liberty power and the configured power per
  access. Activity comes from simulation without delays, so glitch power is
  left out.
- The timing models were compared with flat timing at SS in `func` only.
- The saturation test runs outside the sign-off command's bench, which can
  neither reach 2^32 events nor read inside the design, and reaches the top of
  the range by deposits.
- The router takes up port nets where it works on a routed layout, so the
  ECO's routing holds the untouched ones as special nets; the cause is
  inferred, not confirmed (see the release 1.1 record).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), which lists their
versions and the step each one runs. The test command, which CI runs, is:

    make ci

Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis of the RTL |
| `make place` | Floorplan, power grid, scan, placement, with a database and a picture after each stage, then placed timing in every mode, the SLVT share and the floorplan check |
| `make ci-flow` | The flow through global placement and scan stitching, with its checks |
| `make equivalence` | Equivalence of the last netlist of `ci-flow` with the RTL |
| `make cts`, `make route`, `make final` | The clock tree with the chains restitched by leaf buffer, routing with the last hold repair on the extracted routed layout, and the final views and merged GDS, each stage from the database of the one before |
| `make signoff` | From a clean build folder to the release 1.1 GDS (release 1.0 rebuilt, checked and patched), then the sign-off command with every project check beside it on the patched layout; passes only on SIGNOFF PASS with every check passed (`SIGNOFF_ARGS=--record` writes the run table, `SIGNOFF_ARGS=--release` compares a run with it, `SIGNOFF_RUN=fujairah_its` signs off release 1.0, `SIGNOFF_RUN=fujairah_its_8800` the speed grade 8800) |
| `make start`, `make check-start` | The release 1.0 layout from the frozen RTL, and the check that its final DEF has release 1.0's MD5 |
| `make grade` | The speed grade 8800: releases 1.0 and 1.1 rebuilt and checked by MD5, Vt swaps and sizing on release 1.1's routed layout with incremental routing, hold repair and the final views in `build/fujairah_its_8800/` |
| `make check-release-1-1` | The check that release 1.1's final DEF has its release run's MD5 |
| `make path-survey` | Slack of release 1.1's layout against the grade's constraints by mode, corner and path class, with the worst paths cell by cell (`SURVEY_RESULTS`, `SURVEY_SDC` for others) |
| `make RUN=fujairah_its_8800 pin-order-1-1` | The grade's pin order for both neighbours against release 1.1's |
| `make eco` | Release 1.1: the patched RTL and its synthesis, the netlist patch on the release 1.0 layout with incremental routing, SLVT swaps on short setup paths, hold repair and the final views in `build/fujairah_its_eco/` |
| `make counter-saturate` | The saturation test on the release 1.1 RTL, its netlist and the patched netlist |
| `make counter-paths` | Worst setup and hold into each counter's registers in every mode and corner (`RUN=fujairah_its_eco` for release 1.1) |
| `make hold-eco-forced` | The routed hold repair on the release 1.1 layout with its margin raised to 8 ps, as a test of its repair and routing |
| `make handoff` | The hand-off views in `build/RUN/handoff/`, each read back by the tool that consumes it (`RUN=fujairah_its_eco` for release 1.1, `RUN=fujairah_its_8800` for the speed grade) |
| `make clock-structure` | Levels, buffers, trunk, insertion and skew of each clock tree at SS and FF, and a picture of the core_clk tree |
| `make timing-summary` | Worst setup and hold, TNS, violating endpoints and the worst paths of every mode and corner, read from a finished sign-off run |
| `make ir-modes` | Power and static IR drop of all-hit, concurrent BIST, scan shift and capture, each from its own activity |
| `make ir-signoff` | The own drop solver on the sign-off command's IR workload, window and macro power, both rails compared with the `power` and `ir` figures of a sign-off run in `IR_SIGNOFF_REPORT` |
| `make clock-report-final` | Skew over every core_clk sink with the macros, and the reg_clk balance, on the extracted final layout |
| `make floorplan-final`, `make slvt-final` | Starting utilization, outline, chains, lockup latches and the SLVT share on the final layout |
| `make scan-wire` | Routed wire that serves only the scan chains, against the routed signal wire |
| `make workload-power` | Power of the all-hit workload and of BIST with all eleven macros running, from the netlist's activity, and which is heavier |
| `make ir` | Static IR estimate from the placed design |
| `make model` | The protocol models (outside CI) |
| `make reset-x`, `make scan-shift`, `make netlist-bist` | The project's own simulation checks on the RTL and netlists |
| `make check-cases`, `make check-sims-fail`, `make check-clock-case`, `make check-scan-wire-case`, `make check-scan-wire-fail`, `make check-power-fail`, `make check-ir-modes-fail`, `make check-ir-signoff-fail`, `make check-clock-structure-fail`, `make check-timing-summary-fail`, `make check-handoff-fail`, `make check-counter-saturate-fail` | The project's checks run on inputs that break their rules; each must fail |

Build output goes to `build/`, which may be a link to a larger disk.

## Documents

The specification and its companions are in [doc/](doc/index.rst): the
specification, the interface (every port, message, table and register), the
microarchitecture, the integration notes, verification, the protocol models and
the design review. Run records are in [runs/](runs/).
