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

The RTL is frozen, with the outline of the table below. The whole flow runs
from a clean checkout to GDS with `make signoff`, which then runs the sign-off
command in all four modes (`func`, `shift`, `capture`, `bist`) and every
project check on the final layout. The design is signed off: a run of
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit e017ee1
gave SIGNOFF PASS, every project check passed, and the run wrote
`runs/signoff.csv`. The bench has changed since that run in one test
(`bist_fail` now fails a bit in every macro), which CI runs.

Changes to the frozen RTL need a reason from a report, a review or a failing
test. No item is open in `signoff/pending`.

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Frozen outline | 4:1, 53% starting utilization | core 351.648 x 86.400 um, die 355.968 x 90.720 um, `die_area_um2` 32,293.4; 53.0% at the floorplan, aspect 4.07 | e017ee1, `make signoff` (floorplan-final) |
| All-hit latency, ingress register to forward register | at most 7 cycles | 5 cycles | e017ee1, `make signoff` (sign-off bench) |
| All-hit throughput | at least 1000 per 1,000 cycles | 1000 | e017ee1, `make signoff` (sign-off bench) |
| Setup at SS, 1.0 GHz, func, capture and bist | slack of at least 0 | +55.3 ps into registers and macros; +26.4 ps worst of any item, an output path in capture mode | e017ee1, `make signoff` (sign-off slack) |
| Setup at SS, shift at 200 MHz | slack of at least 0 | +800.9 ps | e017ee1, `make signoff` (sign-off slack) |
| Hold at SS and FF, every mode | slack of at least 0 | +12.0 ps at FF, +35.4 ps at SS | e017ee1, `make signoff` (sign-off slack) |
| Clock skew, all sinks with macros | 80 ps | 49.3 ps at SS, 36.5 ps at FF | e017ee1, `make signoff` (clock-report-final) |
| reg_clk against the mean core_clk insertion | within 20 ps | -10.8 ps at SS, -7.4 ps at FF | e017ee1, `make signoff` (clock-report-final) |
| SLVT share | at most 35% of cells | 0% (0 of 70,900 cells) | e017ee1, `make signoff` (slvt-final) |
| Static IR at the heavier workload's power | 2.4% per rail (3% at 1.25 times) | 1.65% on VSS, 1.54% on VDD, on the all-hit workload | e017ee1, `make signoff` (sign-off ir) |
| Power of the two workloads, at TT | the heavier is the IR workload | all-hit 47.6 mW, BIST 43.6 mW: all-hit heavier by 9.1% | e017ee1, `make signoff` (workload-power) |
| Scan chains | 16, none more than 1% over the average | 16 of 804 to 805 flops (0.09% from the average), 16 lockup latches | e017ee1, `make signoff` (floorplan-final) |
| Scan wire | under 4% of routed signal wire | 3.40% (17.7 of 519.4 mm) | e017ee1, `make signoff` (scan-wire) |
| Scan shift on the final netlist | every chain | every chain shifts, reg_clk 1 ns early and late | e017ee1, `make signoff` (scan-shift) |
| Memory BIST on the final netlist | passes and names a failing macro | passes, and names each of the 11 macros | e017ee1, `make signoff` (netlist-bist) |
| Reset from X | no control output unknown | none, on the RTL and the stitched netlist | e017ee1, `make signoff` (reset-x) |
| Placed cells | about 71,000 (corrected from 50,000) | 70,900, with 981 clock and 6,125 hold buffers; `SLOT_COUNT` 24, the bottom of its range | e017ee1, `make signoff` (sign-off placement) |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches, in CI as well | e017ee1, `make signoff` (sign-off coverage) |
| Routing, DRC and LVS | no class of error beyond a stock block's | 0 router violations, 0 markers in judged deck rules, LVS with 0 shorts and 0 opens | e017ee1, `make signoff` |
| Sign-off, four modes | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | e017ee1, `make signoff` |

The last run record is "Third routed pass and RTL freeze" in
[runs/](runs/index.rst).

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
| `make cts`, `make route`, `make final` | The clock tree, routing, and the final views and merged GDS, each stage from the database of the one before |
| `make signoff` | From a clean build folder to GDS, then the sign-off command and every project check on the final layout; passes only on SIGNOFF PASS with every check passed (`SIGNOFF_ARGS=--record` writes the run table) |
| `make clock-report-final` | Skew over every core_clk sink with the macros, and the reg_clk balance, on the extracted final layout |
| `make floorplan-final`, `make slvt-final` | Starting utilization, outline, chains, lockup latches and the SLVT share on the final layout |
| `make scan-wire` | Routed wire that serves only the scan chains, against the routed signal wire |
| `make workload-power` | Power of the all-hit and the BIST workload from the netlist's activity, and which is heavier |
| `make ir` | Static IR estimate from the placed design |
| `make model` | The protocol models (outside CI) |
| `make reset-x`, `make scan-shift`, `make netlist-bist` | The project's own simulation checks on the RTL and netlists |
| `make check-cases`, `make check-sims-fail`, `make check-clock-case`, `make check-scan-wire-case`, `make check-scan-wire-fail`, `make check-power-fail` | The project's checks run on inputs that break their rules; each must fail |

Build output goes to `build/`, which may be a link to a larger disk.

## Documents

The specification and its companions are in [doc/](doc/index.rst): the
specification, the interface (every port, message, table and register), the
microarchitecture, the integration notes, verification, the protocol models and
the design review. Run records are in [runs/](runs/).
