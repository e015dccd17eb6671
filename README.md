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
with 66,862 placed cells and eleven macros in one row along the north edge of
a 4:1 strip (die 355.968 x 90.720 um). Two grades of it ship behind one
abstract, pin order and bump map. A derivative chip takes the same function
at the 8000 grade in an outline twice as long as it is tall (die 250.560 x
127.440 um), laid out on its own.

<img src="doc/layout.png" width="540" alt="Strip, release 1.5"> <img src="doc/layout_2to1.png" width="300" alt="Derivative 2:1, release 1.5">

## Status

Release 1.5 mends four faults at the ports (see the specification, "RTL
changes after the freeze"), and every layout is built anew from that RTL.
The strip's outline, pins and bump map are unchanged. The derivative's die
is one width step narrower than release 1.4's (250.560 um against
250.992 um), since its outline follows the cell area of synthesis, and
its bump columns lie 0.216 um further west.

| Grade | Release | Clocks | Layout | Signed off |
|---|---|---|---|---|
| 8000 grade | 1.5 | `core_clk` 1.0 ns, `reg_clk` 2.0 ns | the RTL laid out in the strip, final DEF MD5 260dbf196f283459c547ca9bcbf18c43 | 02316bc, release run |
| Speed grade 8800 | 1.5 | `core_clk` 908 ps, `reg_clk` 1.816 ns | the 8000 grade's layout with 4,455 cells moved to a faster Vt, final DEF MD5 0dd3f7b91a3df0ec43e950bd7f2b111c | 02316bc, release run |
| Derivative 2:1 (8000 grade) | 1.5 | `core_clk` 1.0 ns, `reg_clk` 2.0 ns | the RTL laid out in a 2:1 outline, final DEF MD5 284af8daf18f564c01db0079486ed8b4 | 3084697, release run |

A "release run" is `make signoff ... SIGNOFF_ARGS=--release` of that grade or
the derivative from a clean clone of the named commit beside the locked
limits, with an empty build folder. The run record "Release 1.5: port mends
and new layouts" in [runs/](runs/index.rst) quotes their reports, and the
records of releases 1.0 to 1.4 hold the earlier layouts, tables and history.

### 8000 grade

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Setup at SS, `func`, `capture`, `bist` | slack of at least 0 | +28.4 ps in each | 02316bc, release run |
| Setup at SS, `shift` at 200 MHz | slack of at least 0 | +803.5 ps | 02316bc, release run |
| Hold at SS and FF, every mode | slack of at least 0 | +8.6 ps at FF, +26.9 ps at SS | 02316bc, release run |
| All-hit latency and throughput | at most 7 cycles; at least 1000 per 1,000 cycles | 5 cycles; 1000 | 02316bc, release run |
| Error and drop counters | stop at 0xFFFF_FFFF | 126 cases pass on the RTL and both netlists | 02316bc, release run |
| Clock skew with macros | 80 ps | 43.8 ps at SS, 29.8 ps at FF | 02316bc, release run |
| Static IR at the heavier workload's power | 2.4% per rail | 1.65% on VSS at 80.5 mW (2.03% by the project's solver) | 02316bc, release run |
| SLVT share | at most 35% of cells | 0% | 02316bc, release run |
| Scan | 16 chains within 1% of the average, scan wire under 4% | 804 to 805 flops, 3.24% | 02316bc, release run |
| Coverage and mutants | 90% of lines and branches; the sign-off command's draw | 99.8%, 98.6%; 29 of 30, 19 of 20 | 02316bc, release run |
| Timing models against flat timing | within 1.0 ps, all modes at SS and FF | 0.92 ps at most | 02316bc, release run |
| Hand-off kit | each committed view equal to the fresh build | 21 of 21 views equal (`rebuilt`); 3 of 3 large views at their manifest MD5 | 02316bc, release run |
| Planted faults | each caught | 8 of 8 caught (`faults`) | 02316bc, release run |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (31 checks), every project check passed | 02316bc, release run |

### Speed grade 8800

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Setup at SS, `func`, `capture`, `bist` | slack of at least 0 at 908 ps | +14.9 ps in `func` and `bist`, +5.5 ps in `capture` | 02316bc, release run |
| Setup at SS, `shift` at 200 MHz | slack of at least 0 | +803.5 ps | 02316bc, release run |
| Hold at SS and FF, every mode | slack of at least 0 | +8.6 ps at FF, +26.9 ps at SS | 02316bc, release run |
| Outline, pins, pin order, bump map | the 8000 grade's | unchanged (`frozen`, `pin-order-8000`) | 02316bc, release run |
| All-hit latency and throughput | at most 7 cycles; at least 1000 per 1,000 cycles | 5 cycles; 1000 | 02316bc, release run |
| Clock skew with macros | 80 ps | 43.8 ps at SS, 29.8 ps at FF | 02316bc, release run |
| Static IR at the heavier workload's power | 2.4% per rail | 1.81% on VSS at 88.4 mW (2.23% by the project's solver) | 02316bc, release run |
| SLVT share | at most 35% of cells | 1.1% | 02316bc, release run |
| Memory BIST on the final netlist | passes at 908 ps and names a failing macro | passes, names each of the 11 | 02316bc, release run |
| Coverage and mutants | 90% of lines and branches; the sign-off command's draw | 99.8%, 98.5%; 29 of 30, 19 of 20 | 02316bc, release run |
| Timing models against flat timing | within 1.0 ps, all modes at SS and FF | 0.87 ps at most | 02316bc, release run |
| Hand-off kit | each committed view equal to the fresh build | 21 of 21 views equal (`rebuilt`); 3 of 3 large views at their manifest MD5 | 02316bc, release run |
| Planted faults | each caught | 8 of 8 caught (`faults`) | 02316bc, release run |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (32 checks), every project check passed | 02316bc, release run |

### Derivative 2:1

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Outline | core aspect 1.96 to 2.04, core area 30,100 to 30,800 um2 | 246.240 x 123.120 um, aspect 2.000, 30,317.1 um2 (`goals`) | 3084697, release run |
| Synthesized cells | at most 100,000 | 57,693 | 3084697, release run |
| Setup at SS, `func`, `capture`, `bist` | slack of at least 0 | +34.0 ps in each | 3084697, release run |
| Setup at SS, `shift` at 200 MHz | slack of at least 0 | +786.4 ps | 3084697, release run |
| Hold at SS and FF, every mode | slack of at least 0 | +3.3 ps at FF, +23.8 ps at SS | 3084697, release run |
| All-hit latency and throughput | at most 7 cycles; at least 1000 per 1,000 cycles | 5 cycles; 1000 | 3084697, release run |
| Clock skew with macros | 80 ps; `reg_clk` within 20 ps of the mean `core_clk` insertion | 35.9 ps at SS, 22.0 ps at FF; +2.1 ps at SS, +4.7 ps at FF | 3084697, release run |
| Static IR at the heavier workload's power | 2.4% per rail | 1.89% on VSS at 80.6 mW (1.73% by the project's solver) | 3084697, release run |
| SLVT share | at most 35% of cells | 0% | 3084697, release run |
| Scan | 16 chains within 1% of the average, scan wire under 4% | 804 to 805 flops, 16 lockup latches, 3.49% | 3084697, release run |
| Memory BIST on the final netlist | passes and names a failing macro | passes, names each of the 11 | 3084697, release run |
| Coverage and mutants | 90% of lines and branches; the sign-off command's draw | 99.8%, 98.6%; 29 of 30, 19 of 20 | 3084697, release run |
| Timing models against flat timing | within 1.0 ps, all modes at SS and FF | 0.66 ps at most | 3084697, release run |
| Hand-off kit | each committed view equal to the fresh build | 22 of 22 (`rebuilt`), the cover abstract and the grid's feed points among them; 3 of 3 large views at their manifest MD5 | 3084697, release run |
| Planted faults | each caught | 8 of 8 caught (`faults`) | 3084697, release run |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (31 checks), every project check passed | 3084697, release run |

## Hand-off kit

`kit/grade_8000/` (the 8000 grade), `kit/grade_8800/` (the speed grade) and
`kit/derivative_2to1/` hold the cover abstract (the pins, `VDD` and `VSS` on
their M9 straps, and an obstruction over every layer the block uses, about
220 kB), the timing model of each mode at SS and FF, the stand-alone
constraints of each mode and corner, the pin order for the root complex and
the mesh stop, and the scan and TAP descriptions. The GDS, netlist and
parasitics are too large for the repository: they are build outputs, and
each kit's `manifest.md5` holds their MD5s, which a project check compares
with every rebuild. Each file's first line names the make target that writes
it. The integration notes list every file with its checks, and give the
derivative's pins and bump map.

## Building

You need the installed `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with their versions
and the step each one runs. The test command, which CI runs, is:

    make ci

| Command | Builds |
|---|---|
| `make signoff SIGNOFF_ARGS=--release` | The 8000 grade from a clean build folder: synthesis to GDS, its views, then the sign-off command with every project check beside it |
| `make signoff SIGNOFF_RUN=fujairah_its_8800 SIGNOFF_ARGS=--release` | The speed grade the same way, from the 8000 grade's layout |
| `make signoff SIGNOFF_RUN=fujairah_its_2to1 SIGNOFF_ARGS=--release` | The derivative the same way |
| `make final`, `make grade`, `make derivative` | The layout of the 8000 grade, of the speed grade or of the derivative, without the sign-off |
| `make RUN=... handoff` | The views of a grade or the derivative, each read back by the tool that consumes it |
| `make RUN=... kit`, `make check-kit` | Copy the text views into the kit and write its manifest; read every kit without a build |

`make signoff` passes only on SIGNOFF PASS with every project check passed.
`SIGNOFF_ARGS=--record` writes the run table `runs/signoff.csv`. Build output
goes to `build/`, which may be a link to a larger disk.

`eco/` keeps the scripts of the earlier layouts that the release 1.5
layouts no longer need: the netlist patch of release 1.1 (the saturating
counters patched into the release 1.0 layout), its sign-off configuration
and MD5s, and the setup swap that made the speed grade's release 1.2 from
it. They are outside the build and CI, and run at commit ddda70c, where they
stood in `flow/` and `signoff/`: `make signoff` there builds release 1.0 and
patches it, and `SIGNOFF_RUN=fujairah_its_8800` repairs that layout for the
speed grade.

Other targets build single stages (`synth`, `place`, `cts`, `route`,
`final`, `ci-flow`, `equivalence`) or run one project check: `clock-report-final`,
`clock-structure`, `floorplan-final`, `slvt-final`, `scan-wire`,
`workload-power`, `ir-modes`, `ir-signoff`, `reset-x`, `scan-shift`,
`netlist-bist`, `counter-saturate`, `doorbell-once`, `ports-in-reset`,
`directed-tests` (`deschedule-ack`, `axi-core-reset`, `fetch-error-kept`,
`tap-update-edge`), `pin-order-8000`, `timing-summary` and `path-survey`. Each
`check-*-fail` target runs a check on a bad input, where it must fail. Add
`RUN=fujairah_its_8800` or `RUN=fujairah_its_2to1` for the speed grade or the
derivative.

## Open items

Nothing is open in `signoff/pending`. These are known limits of what was run:

- The GDS, netlist and parasitics are not committed; the kit holds their
  MD5s, which every sign-off build is compared with.
- The model comparison takes each port's worst setup and hold slack. A
  difference in an arc that does not set a port's worst slack is not seen.
- On the strip the project's IR solver reads VSS 23% above the sign-off
  command's (2.03% against 1.65% in the 8000 grade's release run), from the
  way each spreads a macro's current, and keeps the higher figure. On the
  derivative, whose macros have M5 straps of their own, the two agree within
  10%.
- The derivative's worst IR point is VSS at the residency way in the
  north-east corner (1.89%), whose nearest bump is VDD. The chip must keep
  the bump map of the integration notes.
- The locked bench misses two planted hazards (a second doorbell, and
  `msi_ready` open in a core reset at 908 ps); two directed tests of the
  project catch them. One slot and one lockup latch were planted.
- The locked bench does not see three of the four port faults that release
  1.5 mends (the refused descheduled update, the AXI transfer in a core
  reset and the TAP's late update), and it accepts a pending line written
  back after a failed read. The directed tests `deschedule-ack`,
  `axi-core-reset`, `fetch-error-kept` and `tap-update-edge` are what catch
  them, and `check-port-faults-fail` plants each fault back to show it.
- The TAP's instruction register has no port of its own, so
  `tap-update-edge` watches it and the BIST start bit inside the TAP.
- A memory error that repeats on every read of one pending line holds that
  line in its fetch, so the resident flush and a BIST drain wait for it until
  a core reset. A single failed read is fetched again and passes.
- The speed grade's reset path in `capture`, from `core_rst_n` to
  `fwd_active`, passes with +5.5 ps, on the project's own one-period bound.
- The DRC deck runs on 72 of the die's 360 windows, and 14 rules that stock
  blocks break too are not judged. ASAP7 has no LVS deck, and the SRAMs are
  black boxes with typical timing only.
- Equivalence is proved with `scan_en` and `scan_mode` at 0, and 33 compare
  points rest on random cycles. No ATPG patterns exist.
- The `ID` register reads 0x49545301 in every release, grade and the
  derivative.
- In the derivative, the TAP's 76 flip-flops were placed at x 126 to 168 um
  and y 19 to 35 um, towards the BIST controller, and not in the strip by
  the east edge that holds the TAP's pins, since the placer has no region
  constraint.
- On the strip the router left one wire end 13 nm short of its via, and
  counted the net as joined. The routed ECO stage traces every net, extends
  such an end to its via, and fails if a net stays open.
- The cover abstract's M9 obstruction covers 3.7% of the strip and 2.7% of
  the derivative: the spacing
  rule of the 1.6 um supply straps leaves no room for it in the 1.12 um gaps
  between them, which no wire fits either.

## Documents

The specification and its companions are in [doc/](doc/index.rst): the
specification, the interface (every port, message, table and register), the
microarchitecture, the integration notes, verification, the protocol models and
the design review. Run records are in [runs/](runs/index.rst).
