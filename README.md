# dfs_detector

The chirp-aware DFS radar detector of an enterprise access point's 5 GHz
radio. It watches two 200 Msps complex receive streams, transforms 128-sample
frames of both with one shared FFT, compares every bin with its noise floor,
joins bins above threshold into time-frequency tracks, fits each track's
frequency slope, logs and reports every pulse to the MAC, and votes chirped
pulses across bursts to raise a vacate interrupt per stream. Configuration and
pulse-log readout are over APB. It is one flat block in ASAP7 at 1.0 GHz, with
15 SRAM macros, built in two revisions (`base` and `short`) from the same RTL,
constraints and limits.

| Base revision (R28b) | Short revision (R26) |
|---|---|
| ![Routed base revision](runs/img/r28_routed_base.png) | ![Routed short revision](runs/img/r26_routed_short.png) |

The pictures are the routed revisions: macros orange, channel blockages pink,
flops blue, other cells and fillers grey. The short revision gives up the
north strip of the base die to the north neighbour.

## Targets and results

The table gives R28b (base) and R26 (short). R25 and R26 are one `make
signoff SIGNOFF_ARGS=--record` of commit `7d88b26` from a clean checkout
with an empty build folder (3 h 37 min): the short revision is SIGNOFF PASS,
and the base revision failed on one M3 corner-spacing fault that the router's
own count at the end of detailed routing missed (design review B6). R28b is
`make signoff SIGNOFF_ARGS=--record` of commit `262eeb5`, which adds the
`route_check` stage between detailed routing and the ECO, in a copy of that
build folder for the base revision: every stage up to detailed routing was
kept, and `route_check`, the ECO stage, the final database, the own checks
and sign-off were rebuilt (later commits change documents, run records and
a comment in flow/route_check.tcl). The stage repaired the fault, and the base
revision is SIGNOFF PASS (28 checks), with its own checks (Vt mix, scan shift
of the routed netlist, clock report) passing; the own checks shared by both
revisions (floorplan, pin comparison, reset benches) did not run in R28b. The
short revision has not been built with the stage (see Status), so the two
columns come from two flows, and release 1.2 is not yet signed off as one
build. Release 1.1 (R16, R17, commit `ffc3451`) was signed off on both
revisions on one build, which does not repeat (R21, doc/release.rst). The
records are [runs/r25_release_1_2_build.rst](runs/r25_release_1_2_build.rst)
and [runs/r28_route_check.rst](runs/r28_route_check.rst); the mutant figures
are those of the same sign-off runs.

| Target | Specification | Base (R28b) | Short (R26) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks pass (`lock` among them); `--release`: PASS, 29 checks with `lock` and `record`; R25, the same database before `route_check`: FAIL on one M3 corner-spacing marker at (219.45, 71.22) um in `routing` and `drc` | PASS, 28 checks pass (`lock` among them); `--release`: PASS, 29 checks with `lock` and `record` |
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup WNS +16.3 ps at SS in `func`, +850.5 ps in `shift` and `capture`, TNS 0 | +10.9 ps in `func`, +863.1 ps in `shift` and `capture`, TNS 0 |
| Hold | closed at every corner | +28.0 / +15.8 / +8.0 ps at SS / TT / FF in every mode; at FF the port paths +13.8 ps (`scan_in[5]`, ECO stage) | +26.4 / +15.0 / +8.0 ps; port paths +14.0 ps at FF |
| Removal | closed at every corner | recovery met in every mode and corner (worst +895.3 ps at SS in `func`, `rst_n` to `u_reset_core.stage2`); no removal check in `shift` and `capture` at the reset synchronizers' clear pins, which the test-mode bypass deselects (reset bypass bench) | as base |
| Slew | 320 ps at SS | worst 248.9 / 166.8 / 124.6 ps at SS / TT / FF, 0 pins over | 255.3 / 171.9 / 129.4 ps, 0 pins over |
| Routing | no DRC, no overflow | 0 markers, no global-route overflow; 0 DRC markers judged (deck on 76 of 378 windows) | 0 markers, no overflow, 0 DRC markers judged (65 of 324 windows) |
| LVS | clean | clean (metal and vias traced to every pin and port; the kit has no device-level deck) | clean |
| Static IR drop | at most 3% per rail | 1.18% VDD (8.3 mV), fed at the M9 supply pins (estimate: typical-only SRAM power) | 0.67% VDD (4.7 mV) (estimate) |
| Power | measured on the workload | 78.3 mW at TT: macros 48.1, clock 9.8, leakage 2.1 (estimate: typical-only SRAM power) | 78.4 mW at TT (estimate) |
| Frame period, mask latency, frames lost | 320 cycles, at most 200, 0 | 320, 168, 0 | same RTL |
| Cells | about 50,000 (limit 100,000) | 74,129 after synthesis, 82,978 standard cells on the final database | 74,129 after synthesis, 83,109 standard cells |
| Cell area | | 11,596.8 um2 standard cells, 5,673.2 um2 macros | 11,618.7 um2 standard cells |
| Hold buffers | as few as the paths need | 4,126 (3,688 at the tree, 42 in `shift`, 64 in `capture`, 277 and 55 on port paths at global route) | 4,089 (3,622, 46, 43, 333, 45) |
| Die area | at most 34,459 um2 | 34,458.1 um2 (261.522 x 131.760 um) | 31,351.3 um2 (261.522 x 119.880 um) |
| Starting utilization | 49% base, 54% short at RTL freeze | 48.20% in the frozen outline (49.00% at freeze) | 53.07% (53.95% at freeze) |
| Vt mix | SLVT at most 35% of cells | SLVT 8.24%, 46 RVT cells from the ECO stage | SLVT 8.36%, 115 RVT cells |
| Kept pins | unchanged between revisions | 335 ports and supply pins unchanged, 18 north pins follow the edge (final databases) | |
| Line and branch coverage | 90% | 99.7% lines, 99.1% branches | same RTL |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | same RTL |
| Scan chains | 7 on `clk`, 1 on `pclk`, every chain shifts, SRAMs idle | all eight flush on the routed netlist, 15 macros idle (399 s) | all eight flush, 15 macros idle (282 s) |
| Control outputs after reset | never unknown | none unknown over 2,000 cycles (four-state Icarus) | same RTL |
| Clock | tree built, port skew in its window | sign-off clock check passes; latency 325.8 ps, skew 56.8 ps, port skew 28.7 ps at SS | passes; 331.9, 60.4, 34.3 ps |
| Hand-off views | every view read back | 11 of 11 read back (R28b's database) | not built from R26 |

## Status

RTL freeze is declared at commit `7bb032a`, with the outline that 49% and 54%
starting utilization gave: base core 259.362 x 129.600 um (die 261.522 x
131.760 um), short core 259.362 x 117.720 um (die 261.522 x 119.880 um). The
derivation is in the specification, section Floorplan. The one RTL change
since is in the SRAM wrappers, which hold every macro idle while `scan_en` is
1 (design review L6).

Closed: the specification, reference model and RTL of every unit; the
self-checking testbench (all runs pass on the RTL and on both netlists); the
`OPEN_TRACKS` builds at 24 and 32 slots; constraints for the `func`, `shift`
and `capture` modes; release 1.1, both revisions from a clean checkout to
signed-off GDS in one `make signoff` (R14, R15 from an empty build folder;
R16, R17 with the ECO stage's hold margin), with every own check passing; the
closure fixes of the routed review in the stages where the faults arise
(design review L1 to L9); the hand-off views of release 1.1 and their
read-back; the pin comparison of both final databases and both LEF views;
coverage and mutants at their bars. The fixes for a rebuild's failure are in
their stages (design review B1 to B5): the scan-enable tree's leaves have at
most 16 pins, global routing and the ECO stage repair and check slew and
capacitance at SS, TT and FF and the ECO stage fails on any pin over 300 ps,
port paths get 20 ps of hold at global route and the registers' 8 ps in the
ECO stage with sign-off's reference register, a `capture` stage repairs hold
in scan capture, wires are cut at 60 um, and the OpenROAD stages run with
address randomization off in a fixed environment (two checkouts wrote the
same databases through detailed placement). They hold on a build from an
empty folder (R25, R26): worst slew 255.3 ps at any corner (R21: 320 ps at
FF), port paths +12.9 and +14.0 ps of hold at FF (R21: +1.5 and +5.2 ps),
every register and SRAM endpoint +8.0 ps, `capture` timed and met, and the
base revision repeated R24 through global routing. The routed database is
checked with the router's checker and its faults between two nets are
repaired in a stage of their own (design review B6): on the base revision
it repaired R25's fault, and sign-off passed (R28b).

Open, or weak:

- Release 1.2 is not signed off as one build. Its build from an empty
  folder (R25, R26, commit `7d88b26`) signed off the short revision and
  failed the base revision on one M3 corner-spacing fault that the router's
  own count missed (design review B6). The `route_check` stage (commit
  `262eeb5`) fixes that in its stage, and with it the base revision is
  SIGNOFF PASS (R28b), but R28b kept R25's stages up to detailed routing
  instead of starting from an empty folder. The short revision has not run
  the stage with its obstruction: its route_check finds one corner-spacing
  marker (18 by 14 nm, which the layout deck's 20 nm corner rule accepts and
  sign-off does not report), and a reroute without the obstruction left it
  in place (R28a), so R26 comes from the flow before the stage. A build of
  both revisions from an empty folder with the stage would take 6.5 to 7 h
  on this machine (the two routers and their repairs take turns, for
  memory); in R28b the stage alone took 1 h 47 min on the base
  revision, since the router's repair restarts whenever it stops on a pin
  without an access point (DRT-1231, twice there) and each attempt covers
  the whole die (runs/r28_route_check.rst). `signoff run --release`: PASS on
  R26's and on R28b's databases (29 checks each, `lock` and `record` among
  them).
- The route_check stage lists and does not repair markers with one source:
  same-net jogs on M3 at x = 163.98 um (11 on the base revision, 9 on the
  short one) that sign-off does not report. A same-net fault that only the
  router's checker sees would pass the stage.
- Release 1.1 does not rebuild: R21, a `make signoff` of it from an empty
  build folder, failed the short revision on two scan-enable pins at 320 ps
  of slew at FF (doc/release.rst).
- runs/signoff.csv holds R28b's figures for the base revision and R26's for
  the short one (`--record` of those runs).
- The hand-off views were built from R28b's base database (11 of 11 read
  back, `make REV=base views`, 15 min), not from R26's.
- Builds still differ slightly between checkouts: the clock tree stage's
  mirroring and a few incremental global routes (30 guide lines) varied
  between two checkouts of `b1ea085`, with the same global-route figures;
  another machine or tool version may differ more.
- Detailed routing did not repeat R10 on the same global route (-5.7 against
  +1.9 ps routed setup); the ECO stage absorbs the difference.
- The DRC deck samples windows of the die (76 of 378 for the base revision,
  65 of 324 for the short one). A second draw (`--only drc --seed 2`) on R16
  and R17 passed too, with 47,541 and 44,691 stock-rule markers not judged;
  the whole die was not run.
- Power, the static drop and paths through the SRAMs rest on the macros'
  typical-only views and are estimates. With the grid fed from an assumed
  50 um bump array of 16 um pads instead of the block pins, the block's own
  drop is 2.77% (base, R18), close to the 3% that the top level shares; see
  doc/integration.rst.
- Mutant survivors: the draw catches 26 of 30 and 18 of 20 control mutants
  (R20). Three new checks catch the dropped counter's saturation held open,
  a bank's frame end held at 1 and an inverted vote age test. The six left
  change nothing at the ports in functional use: two clock-gate or reset-only
  changes in the track merger, a drain counter that still reaches zero after
  142 steps, a timebase change that only a one-edge reset could show, and two
  SRAM writes or write clocks during reset, for which the specification
  states no rule (doc/verification.rst and runs/r20_mutant_tests.rst).

`signoff/pending` is empty.

## Integration

doc/integration.rst gives what chip integration needs: pins by edge (the
full table is doc/pin_table.rst, generated from the database), clocks and
resets, the scan protocol, port budgets, the supply feed and drop, power and
the hand-off views.

## Using it

Required tools, all on the project's machine image: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with NumPy,
KLayout's Python module for the layout picture and the GDS read-back, and
`flock` and `setarch` (util-linux). The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

The test command, which `.ci/run` runs:

    make ci

It runs the flow of the base revision through detailed placement with its
floorplan and scan checks, `signoff run signoff/dfs_detector.toml --only
lock,design,bench,coverage,mutants`, the `OPEN_TRACKS` builds
(`tests/run_tracks.sh`), `signoff run --early` on the placed database, the
four-state reset simulation, the reset bypass bench and the Vt mix check,
each own check with its negative run. It takes about 16 minutes on 15 cores.

The whole sign-off, outside CI:

    make signoff

It builds both revisions to GDS side by side (synthesis, floorplan, grid,
scan, placement, stitching, clock tree, shift-mode and capture-mode hold
repair, global and detailed routing, the ECO stage of threshold-voltage
swaps, the final database and GDS). Each OpenROAD stage runs under `setarch
-R` (address randomization off) in an environment of only the variables the
flow reads, so that a rebuild repeats it. As soon as a revision's GDS is there it runs that
revision's own checks and `signoff run signoff/dfs_detector.toml -D rev=REV`,
and at the end the checks that compare the two revisions or need no layout
(`make own-checks` runs all of them on their own). Detailed routing peaks at
about 33 GB whatever its thread count, so the two routers take turns on a
lock in build/, and the sign-off command takes a shared hold on the same lock
so that it never runs beside a router. The target fails if the command or
any own check fails. After a change that moves the figures, `make signoff
SIGNOFF_ARGS=--record` renews runs/signoff.csv.

Hand-off views: `make REV=base views` and `make REV=short views` (or `make
views-all`) write GDS, an abstract LEF, Liberty models at SS, TT and FF in the
functional mode, the netlist with and without supply pins, SPEF and the SDC
of each mode (`func`, `shift`, `capture`) into build/REV/views/ and read each back with the tool that
consumes it. `make check-revisions-lef` compares the two LEFs' pins.

Other targets: `make REV=short dpl` places the short revision,
`make check-revisions-final` compares the two final databases' pins (supply
pins included), `make check-reset-bypass` simulates the reset synchronizers'
test-mode bypass that the `shift` constraints rely on, `make check-clock` reports clock insertion delay and skew
with the SRAM clock pins, `make check-scan-shift-final` shifts every chain of
the routed netlist and watches the SRAM ports, `make REV=base bump-ir` estimates the static drop
with the grid fed from an assumed bump array of 16 um pads instead of the
block pins (`BUMP_ROWS` sets the rows; outside sign-off), `make outline` re-sizes the
outline from the netlist (before RTL freeze only), and `python3
model/gen_cases.py` regenerates the testbench cases. Each own check has a
`-negative` target that shows it failing on a broken input.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, verification plan, integration notes, pin table |
| `rtl/` | the design, one module per file |
| `tb/` | the testbench and the SRAM macros' behavioural models |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/` | generated cases, the `OPEN_TRACKS` builds, the scan shift and four-state benches |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the views |
| `scripts/` | own checks, the pin table and the table generator |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | the run table and the records of decisive runs |
