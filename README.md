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
with 68,326 placed cells and eleven macros in one row along the north edge of
a 4:1 strip (die 355.968 x 90.720 um). Two grades of it ship behind one
abstract, pin order and bump map. A derivative chip takes the same function
at the 8000 grade in an outline twice as long as it is tall (die 250.992 x
127.440 um), laid out afresh.

<img src="doc/layout.png" width="540" alt="Strip, release 1.1"> <img src="doc/layout_2to1.png" width="300" alt="Derivative 2:1">

## Status

| Grade | Release | Clocks | Layout | Signed off |
|---|---|---|---|---|
| 8000 | 1.1 | `core_clk` 1.0 ns, `reg_clk` 2.0 ns | release 1.0's layout with the saturating counters patched in, final DEF MD5 c59abcf3dd31c8baaaa3078d755a627f | 68bc12d, release 1.4 run of release 1.1 |
| 8800 | 1.2 | `core_clk` 908 ps, `reg_clk` 1.816 ns | release 1.1's layout with 631 Vt swaps and 6 sized cells, final DEF MD5 38fd51cce20273cadaff2f9db6c37788 | 68bc12d, release 1.4 run of the grade |
| 8000, derivative 2:1 | 1.4 | `core_clk` 1.0 ns, `reg_clk` 2.0 ns | release 1.1's RTL laid out afresh in a 2:1 outline, final DEF MD5 fe3d7a724e6981b08e0d4de2b00ff8a1 | d4cb901, release 1.4 run of the derivative |

Release 1.4 adds the derivative 2:1 and puts a cover abstract (the pins, the
supply pins and an obstruction over every layer, about 220 kB) in the kit of
every grade, so that the kits hold every view but the GDS, netlist and
parasitics. Release 1.0 (final DEF MD5 7b1d165c21f4b5e16a4f140cf823e530) is
superseded and kept only as the start of both grades. The run records
"Release 1.3: hand-off kit" and "Derivative 2:1" in [runs/](runs/index.rst)
quote the reports.

### Release 1.1, the 8000 grade

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Setup at SS, `func`, `capture`, `bist` | slack of at least 0 | +63.8 ps in `func` and `bist`, +43.1 ps in `capture` | 68bc12d, release 1.4 run |
| Setup at SS, `shift` at 200 MHz | slack of at least 0 | +790.6 ps | 68bc12d, release 1.4 run |
| Hold at SS and FF, every mode | slack of at least 0 | +5.9 ps at FF, +27.6 ps at SS | 68bc12d, release 1.4 run |
| All-hit latency and throughput | at most 7 cycles; at least 1000 per 1,000 cycles | 5 cycles; 1000 | 68bc12d, release 1.4 run |
| Error and drop counters | stop at 0xFFFF_FFFF | 126 cases pass on the RTL and both netlists | 68bc12d, release 1.4 run |
| Clock skew with macros | 80 ps | 44.1 ps at SS, 32.1 ps at FF | 68bc12d, release 1.4 run |
| Static IR at the heavier workload's power | 2.4% per rail | 1.64% on concurrent BIST | 68bc12d, release 1.4 run |
| SLVT share | at most 35% of cells | 0.1% | 68bc12d, release 1.4 run |
| Scan | 16 chains within 1% of the average, scan wire under 4% | 804 to 805 flops, 3.38% | 68bc12d, release 1.4 run |
| Coverage and mutants | 90% of lines and branches; the sign-off command's draw | 99.8%, 98.6%; 29 of 30, 19 of 20 | 68bc12d, release 1.4 run |
| Timing models against flat timing | within 1.0 ps, all modes at SS and FF | 0.83 ps at most | 68bc12d, release 1.4 run |
| Hand-off kit | each committed view equal to the fresh build | 21 of 21 views equal (`rebuilt`), the cover abstract among them; 3 of 3 large views at their manifest MD5 | 68bc12d, release 1.4 run |
| Planted faults | each caught | 8 of 8 caught (`faults`) | 68bc12d, release 1.4 run |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (32 checks), every project check passed | 68bc12d, release 1.4 run |

### Speed grade 8800

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Setup at SS, `func`, `capture`, `bist` | slack of at least 0 at 908 ps | +21.2 ps in `func` and `bist`, +3.3 ps in `capture` | 68bc12d, release 1.4 run |
| Setup at SS, `shift` at 200 MHz | slack of at least 0 | +790.6 ps | 68bc12d, release 1.4 run |
| Hold at SS and FF, every mode | slack of at least 0 | +5.8 ps at FF, +29.7 ps at SS | 68bc12d, release 1.4 run |
| Outline, pins, pin order, bump map | release 1.1's | unchanged (`frozen`, `pin-order-1-1`) | 68bc12d, release 1.4 run |
| All-hit latency and throughput | at most 7 cycles; at least 1000 per 1,000 cycles | 5 cycles; 1000 | 68bc12d, release 1.4 run |
| Clock skew with macros | 80 ps | 44.1 ps at SS, 32.0 ps at FF | 68bc12d, release 1.4 run |
| Static IR at the heavier workload's power | 2.4% per rail | 1.80% on concurrent BIST, 88.6 mW | 68bc12d, release 1.4 run |
| SLVT share | at most 35% of cells | 1.0% | 68bc12d, release 1.4 run |
| Memory BIST on the final netlist | passes at 908 ps and names a failing macro | passes, names each of the 11 | 68bc12d, release 1.4 run |
| Timing models against flat timing | within 1.0 ps, all modes at SS and FF | 0.60 ps at most | 68bc12d, release 1.4 run |
| Hand-off kit | each committed view equal to the fresh build | 21 of 21 views equal (`rebuilt`), the cover abstract among them; 3 of 3 large views at their manifest MD5 | 68bc12d, release 1.4 run |
| Planted faults | each caught | 8 of 8 caught (`faults`) | 68bc12d, release 1.4 run |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (32 checks), every project check passed | 68bc12d, release 1.4 run |

### Derivative 2:1

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Outline | core aspect 1.96 to 2.04, core area 30,100 to 30,800 um2 | 246.672 x 123.120 um, aspect 2.0035, 30,370.3 um2 (`goals`) | d4cb901, release 1.4 run |
| Synthesized cells | at most 100,000 | 58,588 | d4cb901, release 1.4 run |
| Setup at SS, `func`, `capture`, `bist` | slack of at least 0 | +42.1 ps | d4cb901, release 1.4 run |
| Setup at SS, `shift` at 200 MHz | slack of at least 0 | +804.2 ps | d4cb901, release 1.4 run |
| Hold at SS and FF, every mode | slack of at least 0 | +6.7 ps at FF, +30.4 ps at SS | d4cb901, release 1.4 run |
| All-hit latency and throughput | at most 7 cycles; at least 1000 per 1,000 cycles | 5 cycles; 1000 | d4cb901, release 1.4 run |
| Clock skew with macros | 80 ps; `reg_clk` within 20 ps of the mean `core_clk` insertion | 43.4 ps at SS, 27.3 ps at FF; +11.3 ps | d4cb901, release 1.4 run |
| Static IR at the heavier workload's power | 2.4% per rail | 1.94% on VSS at 80.5 mW (1.00% by the project's solver on concurrent BIST) | d4cb901, release 1.4 run |
| SLVT share | at most 35% of cells | 0% | d4cb901, release 1.4 run |
| Scan | 16 chains within 1% of the average, scan wire under 4% | 804 to 805 flops, 16 lockup latches, 3.44% | d4cb901, release 1.4 run |
| Memory BIST on the final netlist | passes and names a failing macro | passes, names each of the 11 | d4cb901, release 1.4 run |
| Coverage and mutants | 90% of lines and branches; the sign-off command's draw | 99.8%, 98.6%; 29 of 30, 19 of 20 | d4cb901, release 1.4 run |
| Timing models against flat timing | within 1.0 ps, all modes at SS and FF | 0.92 ps at most | d4cb901, release 1.4 run |
| Hand-off kit | each committed view equal to the fresh build | 22 of 22 (`rebuilt`), the cover abstract and the grid's feed points among them | d4cb901, release 1.4 run |
| Planted faults | each caught | 8 of 8 caught (`faults`) | d4cb901, release 1.4 run |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (31 checks), every project check passed; its figures recorded first by the record run | d4cb901, release 1.4 run |

The derivative's figures were recorded first by its "record run", `signoff
run signoff/fujairah_its_2to1.toml --record` on the build of its second
layout, and its release run gave the same figures. A "release 1.4 run" is
`make signoff ... SIGNOFF_ARGS=--release` of that grade or derivative from a
clean clone of the named commit beside the locked limits, with
an empty build folder. The run record "Derivative 2:1", section "Release
runs", quotes their reports, and the records of releases 1.0 to 1.3 hold the
earlier tables and history.

## Hand-off kit

`kit/grade_8000/` (release 1.1), `kit/grade_8800/` (the speed grade) and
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
  difference in an arc that does not set a port's worst slack is not seen
  (the `bist` and `func` models differ by 9.9 ps at `cmd_valid` and compare
  alike).
- On the strip the project's IR solver reads VSS 23% above the sign-off
  command's, from the way each spreads a macro's current, and keeps the
  higher figure. On the derivative, whose macros have M5 straps of their own,
  the two agree within 8%.
- The derivative's worst IR point is VSS at the north-east corner (1.94%),
  whose nearest bump is VDD; the chip must keep the bump map of the
  integration notes.
- The locked bench misses two planted hazards (a second doorbell, and
  `msi_ready` open in a core reset at 908 ps); two directed tests of the
  project catch them. One slot and one lockup latch were planted.
- The grade's reset paths in `capture` pass with +3.3 ps, on the project's
  own one-period bound.
- The DRC deck runs on 72 of the die's 360 windows, and 14 rules that stock
  blocks break too are not judged. ASAP7 has no LVS deck, and the SRAMs are
  black boxes with typical timing only.
- Equivalence is proved with `scan_en` and `scan_mode` at 0, and 33 compare
  points rest on random cycles. No ATPG patterns exist.
- The `ID` register reads 0x49545301 in every release, grade and the
  derivative.
- In the derivative, the TAP's 76 flip-flops were placed west of the strip
  under the pending buffer, towards the BIST controller, since the placer
  has no region constraint. The strip holds only port buffers.
- The cover abstract's M9 obstruction covers 3.7% of the block: the spacing
  rule of the 1.6 um supply straps leaves no room for it in the 1.12 um gaps
  between them, which no wire fits either.

## Documents

The specification and its companions are in [doc/](doc/index.rst): the
specification, the interface (every port, message, table and register), the
microarchitecture, the integration notes, verification, the protocol models and
the design review. Run records are in [runs/](runs/index.rst).
