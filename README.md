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

The block is `fujairah_its`, flat, in ASAP7 at 1.0 GHz at the SS corner
(0.63 V, 100 C), with eleven macros in one row along the north edge of a 4:1
strip.

![Placed layout](doc/layout.png)

## Status

Release 1.0 is commit 538c351, signed off by the release run below. The RTL is
frozen, and the outline is a locked limit. The whole flow runs from a clean checkout to GDS with `make signoff`,
which runs the sign-off command in all four modes (`func`, `shift`, `capture`,
`bist`) and, beside it, every project check and the hand-off views on the final
layout.

- Closing run: `signoff run` with `--record` on the layout that
  `make signoff` rebuilt from a clean clone of commit 56083b9, placed beside the
  lock. It gave SIGNOFF PASS with 28 checks passed, `lock` and `goals` among them, and wrote `runs/signoff.csv`, and every
  project check of that `make signoff` passed. The sign-off command refuses
  `--release` and `--record` together, so the record was written in this run
  of its own.
- Release 1.0: `make signoff SIGNOFF_ARGS=--release` from a clean clone of
  commit 538c351, which carries that record, placed beside the lock. It gave
  SIGNOFF PASS with 29 checks passed and the release bars applied, `record`
  among them (every main figure within 2% of `runs/signoff.csv`), every
  project check passed, and `make handoff` built and read back every view. Its
  final DEF is byte-identical to the closing run's, so the figures of the table
  below hold for both.

Nothing is open in `signoff/pending`. Changes to the frozen RTL need a reason
from a report, a review or a failing test. The record of both runs is
"Closing pass and release 1.0" in [runs/](runs/index.rst).

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Frozen outline, a locked goal | `die_area_um2` 32,293 to 32,294 | core 351.648 x 86.400 um, die 355.968 x 90.720 um, `die_area_um2` 32,293.4; 53.0% at the floorplan, aspect 4.07 | 56083b9, closing run (sign-off goals, floorplan-final) |
| All-hit latency, ingress register to forward register | at most 7 cycles | 5 cycles | 56083b9, closing run (sign-off bench) |
| All-hit throughput | at least 1000 per 1,000 cycles | 1000 | 56083b9, closing run (sign-off bench) |
| Setup at SS, 1.0 GHz, func, capture and bist | slack of at least 0 | +60.3 ps in func and bist; +46.3 ps in capture, the reset's bounded path to `fwd_active` | 56083b9, closing run (sign-off slack, timing-summary) |
| Setup at SS, shift at 200 MHz | slack of at least 0 | +790.6 ps | 56083b9, closing run (sign-off slack) |
| Hold at SS and FF, every mode | slack of at least 0 | +5.8 ps at FF, +30.7 ps at SS, 0 failing endpoints | 56083b9, closing run (sign-off slack, timing-summary) |
| Clock skew, all sinks with macros | 80 ps | 44.1 ps at SS, 32.1 ps at FF | 56083b9, closing run (clock-report-final) |
| reg_clk against the mean core_clk insertion | within 20 ps | -7.2 ps at SS, -2.8 ps at FF | 56083b9, closing run (clock-report-final) |
| SLVT share | at most 35% of cells | 0% (0 of 68,049 cells) | 56083b9, closing run (slvt-final) |
| Static IR at the heavier workload's power | 2.4% per rail (3% at 1.25 times) | 1.64% (11.5 mV) on concurrent BIST, the heavier workload | 56083b9, closing run (sign-off ir) |
| Power of the two workloads, at TT | the heavier is the IR workload | concurrent BIST 49.3 mW over its 192 cycles, all-hit 47.5 mW over 20,000 cycles: BIST heavier by 3.6% | 56083b9, closing run (workload-power) |
| Static IR of every mode at its own power | 2.4% for all-hit and BIST; shift and capture reported | all-hit 0.90%, BIST 0.89%, shift at 200 MHz 0.30%, capture at 1 GHz 0.69%, worst rail each; no tester action needed | 56083b9, closing run (ir-modes) |
| Scan chains | 16, none more than 1% over the average | 16 of 804 to 805 flops (0.09% from the average), 16 lockup latches | 56083b9, closing run (floorplan-final) |
| Scan wire | under 4% of routed signal wire | 3.41% (17.5 of 514.7 mm) | 56083b9, closing run (scan-wire) |
| Scan shift on the final netlist | every chain | every chain shifts, reg_clk 1 ns early and late | 56083b9, closing run (scan-shift) |
| Memory BIST on the final netlist | passes and names a failing macro | passes, and names each of the 11 macros | 56083b9, closing run (netlist-bist) |
| Reset from X | no control output unknown | none, on the RTL and the stitched netlist | 56083b9, closing run (reset-x) |
| Placed cells | about 68,000 (corrected from 50,000) | 68,049, with 3,308 hold buffers; `SLOT_COUNT` 24, the bottom of its range | 56083b9, closing run (sign-off placement) |
| Coverage | 90% of lines and branches | 99.9% of lines, 98.8% of branches, in CI as well | 56083b9, closing run (sign-off coverage) |
| Mutants | the sign-off command's draw | 29 of 30, 19 of 20 control; survivors listed in the verification document | 56083b9, closing run (sign-off mutants) |
| Routing, DRC and LVS | no class of error beyond a stock block's | 0 router violations, 0 markers in judged deck rules, LVS with 0 shorts and 0 opens | 56083b9, closing run (sign-off routing, drc, lvs) |
| Hand-off views | every view built and read back | 24 views in `build/fujairah_its/handoff/`; the func SS model within 0.82 ps of flat timing (tolerance 1.0 ps) | 56083b9, closing run (handoff) |
| Sign-off, four modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, `lock` and `goals` among them | 56083b9, closing run |
| Release 1.0 | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks passed, `record` among them; every project check and the hand-off views passed | 538c351, release run |

Some checks run on less than the whole:

- The DRC deck ran on 72 of 360 of the die's windows, as the sign-off
  command draws them. Markers in 13 rules that stock blocks break too are
  not judged (35,224 in the closing run).
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins
  and extracted no device. The SRAM macros are black boxes in DRC and LVS, and
  their timing views are typical only, so paths that touch them are estimates.
- Equivalence is proved with `scan_en` and `scan_mode` at 0, without the scan
  outputs.
- Power and IR use the macros' Liberty power and the configured power per
  access. Activity comes from simulation without delays, so glitch power is
  left out.
- The timing models were compared with flat timing at SS in `func` only.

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
| `make signoff` | From a clean build folder to GDS, then the sign-off command with every project check beside it on the final layout; passes only on SIGNOFF PASS with every check passed (`SIGNOFF_ARGS=--record` writes the run table, `SIGNOFF_ARGS=--release` compares a run with it) |
| `make handoff` | The hand-off views in `build/fujairah_its/handoff/`, each read back by the tool that consumes it |
| `make clock-structure` | Levels, buffers, trunk, insertion and skew of each clock tree at SS and FF, and a picture of the core_clk tree |
| `make timing-summary` | Worst setup and hold, TNS, violating endpoints and the worst paths of every mode and corner, read from a finished sign-off run |
| `make ir-modes` | Power and static IR drop of all-hit, concurrent BIST, scan shift and capture, each from its own activity |
| `make clock-report-final` | Skew over every core_clk sink with the macros, and the reg_clk balance, on the extracted final layout |
| `make floorplan-final`, `make slvt-final` | Starting utilization, outline, chains, lockup latches and the SLVT share on the final layout |
| `make scan-wire` | Routed wire that serves only the scan chains, against the routed signal wire |
| `make workload-power` | Power of the all-hit workload and of BIST with all eleven macros running, from the netlist's activity, and which is heavier |
| `make ir` | Static IR estimate from the placed design |
| `make model` | The protocol models (outside CI) |
| `make reset-x`, `make scan-shift`, `make netlist-bist` | The project's own simulation checks on the RTL and netlists |
| `make check-cases`, `make check-sims-fail`, `make check-clock-case`, `make check-scan-wire-case`, `make check-scan-wire-fail`, `make check-power-fail`, `make check-ir-modes-fail`, `make check-clock-structure-fail`, `make check-timing-summary-fail`, `make check-handoff-fail` | The project's checks run on inputs that break their rules; each must fail |

Build output goes to `build/`, which may be a link to a larger disk.

## Documents

The specification and its companions are in [doc/](doc/index.rst): the
specification, the interface (every port, message, table and register), the
microarchitecture, the integration notes, verification, the protocol models and
the design review. Run records are in [runs/](runs/).
