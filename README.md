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

The design is not signed off. The RTL, the testbench, the protocol models,
the constraints for all four modes and the flow to GDS are in place. The first
whole sign-off ran on the routed layout of commit 56ce271 and failed; a second
layout (commit b15fdee) then cleared its short and its hold miss, and the
checks rerun on it (structure, crossings, routing, slack and electrical)
pass except for one reset port without a buffer; the clocks check of that run
had not finished when this was written. DRC at the power grid's via
stacks, LVS and the gate-level simulations are still open. Every open item
stands in `signoff/pending` with its figure. The RTL is not frozen yet.

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| All-hit latency, ingress register to forward register | at most 7 cycles | 5 cycles | 56ce271, first full sign-off |
| All-hit throughput | at least 1000 per 1,000 cycles | 1000 | 56ce271, first full sign-off |
| Setup at SS, 1.0 GHz, func, capture and bist | slack of at least 0 | +43.1 ps on the first layout; +22.3 ps (flow) and every setup item of sign-off's slack check on the second | 56ce271, first full sign-off; b15fdee, `signoff run --only slack` |
| Setup at SS, shift at 200 MHz | slack of at least 0 | +808.8 ps | 56ce271, first full sign-off |
| Hold at SS and FF, every mode | slack of at least 0 | FF +11.1 ps (flow), and every hold item of sign-off's slack check passes | b15fdee, `make final` and `signoff run --only slack` |
| Clock skew, all sinks with macros | 80 ps | 50.8 ps at SS, 40.7 ps at FF | b15fdee, `make clock-report-final` |
| reg_clk against the mean core_clk insertion | within 20 ps | -14.7 ps at SS | b15fdee, `make clock-report-final` |
| Outline | 4:1, 53% starting utilization | 351.648 x 86.400 um core, 4.07:1, 53.0% at the floorplan | d78c48f, `make place` |
| SLVT share | at most 35% of cells | 0% (0 of 63,907 placed) | d78c48f, `make place` |
| Static IR at the workload's power | 2.4% per rail (3% at 1.25 times) | 1.38% on the all-hit workload; the BIST workload is not yet compared | 56ce271, first full sign-off |
| Power, all-hit workload | | 84.0 mW, of which 63.8 mW in macros | 56ce271, first full sign-off |
| Scan chains | 16, none more than 1% over the average | 16 of 804 to 805 flops (0.09% from the average), 18 lockup latches | d78c48f, `make place` |
| Scan wire | under 4% of routed signal wire | not measured yet | |
| Memory BIST on the netlist | passes and names a failing macro | passes, and names each of the 11 macros, on the placed netlist | 4edfcbe, `make netlist-bist` |
| Placed cells | about 70,000 (corrected from 50,000) | 68,943 routed, with 1,049 clock and 2,622 hold buffers | 56ce271, first full sign-off |
| Routing | no violation | 0 router violations | b15fdee, `signoff run --only routing` |
| DRC and LVS | no class of error beyond a stock block's | 503 markers on M6.W.2 and V7.M7.EN.1 at power vias, and one short in LVS, on the first layout; not rerun | 56ce271, first full sign-off |
| Sign-off, four modes | SIGNOFF PASS | SIGNOFF FAIL on the first layout; not rerun whole on the second | 56ce271, first full sign-off |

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
