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

| Base revision (R29) | Short revision (R30) |
|---|---|
| ![Routed base revision](runs/img/r29_routed_base.png) | ![Routed short revision](runs/img/r30_routed_short.png) |

The pictures are the routed revisions: macros orange, channel blockages pink,
flops blue, other cells and fillers grey. The short revision gives up the
north strip of the base die to the north neighbour.

## Targets and results

The table gives R29 (base) and R30 (short): one `make signoff
SIGNOFF_ARGS=--record` of commit `3ef166b` from a clean checkout with an
empty build folder, both revisions side by side from synthesis in the frozen
outline (4 h 49 min). Both are SIGNOFF PASS with 28 checks, and `signoff run
--release` was started on each database after the build, with its own --out, and had not finished when the session ended (every check it had judged by then passed), so it is not recorded. Every own check of the run passed
except the pin comparison of the two final databases inside make: make first ran the base revision's `route_check` stage again (a date fault of the stage, fixed in commit `98f3288`), beside two `--release` runs, the OOM killer stopped one of its checker sessions, and the make target failed; the comparison, run by its command on the same two final databases, passed (335 ports and supply pins unchanged). Later commits change documents, run records, the model's unit-test list,
the date that `route_check` gives a database it keeps (`98f3288`) and the
bench, which checks every mask against the frame schedule (`5a179d5`); the
RTL, constraints and flow settings of R29 and R30 are unchanged. The record is
[runs/r29_release_1_2_build.rst](runs/r29_release_1_2_build.rst).

| Target | Specification | Base (R29) | Short (R30) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks pass (`lock` among them); `--release`: started, not finished | PASS, 28 checks pass (`lock` among them); `--release`: started, not finished |
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup WNS +7.7 ps at SS in `func`, +848.2 ps in `shift` and `capture`, TNS 0 | +7.4 ps in `func`, +866.7 ps in `shift` and `capture`, TNS 0 |
| Hold | closed at every corner | +23.9 / +15.1 / +4.2 ps at SS / TT / FF in every mode (the FF figure is one scan path, see Open); port paths +20.2 ps at FF | +28.4 / +15.9 / +8.0 ps; port paths +7.8 ps at FF (`report_ready` to `report_valid`) |
| Removal | closed at every corner | recovery met in every mode and corner; no removal check in `shift` and `capture` at the reset synchronizers' clear pins, which the test-mode bypass deselects (reset bypass bench) | as base |
| Slew | 320 ps at SS | worst 282.8 / 187.1 / 136.9 ps at SS / TT / FF, 0 pins over | 272.8 / 185.3 / 139.5 ps, 0 pins over |
| Routing | no DRC, no overflow | 0 markers, no global-route overflow; `route_check`: 0 checker markers between two objects; 0 DRC markers judged (deck on 76 of 378 windows) | 0 markers, no overflow, 0 between two objects, 0 DRC markers judged (65 of 324 windows) |
| LVS | clean | clean (metal and vias traced to every pin and port; the kit has no device-level deck) | clean |
| Static IR drop | at most 3% per rail | 1.18% VDD (8.3 mV), fed at the M9 supply pins (estimate: typical-only SRAM power) | 0.67% VDD (4.7 mV) (estimate) |
| Power | measured on the workload | 78.3 mW at TT: macros 48.1, clock 9.8, leakage 2.1 (estimate: typical-only SRAM power) | 78.4 mW at TT (estimate) |
| Frame period, mask latency, frames lost | 320 cycles, at most 200, 0 | 320, 168, 0 | same RTL |
| Cells | about 50,000 (limit 100,000) | 74,128 after synthesis, 82,777 standard cells on the final database | 74,128 after synthesis, 83,132 standard cells |
| Cell area | | 11,591.1 um2 standard cells, 5,673.2 um2 macros | 11,627.3 um2 standard cells |
| Hold buffers | as few as the paths need | 3,862 (3,490 at the tree, 28 in `shift`, 50 in `capture`, 236 and 58 on port paths at global route) | 4,047 (3,680, 37, 47, 229, 54) |
| Die area | at most 34,459 um2 | 34,458.1 um2 (261.522 x 131.760 um) | 31,351.3 um2 (261.522 x 119.880 um) |
| Starting utilization | 49% base, 54% short at RTL freeze | 48.22% in the frozen outline (49.00% at freeze) | 53.08% (53.95% at freeze) |
| Vt mix | SLVT at most 35% of cells | SLVT 8.41%, 114 RVT cells from the ECO stage | SLVT 8.18%, 75 RVT cells |
| Kept pins | unchanged between revisions | 335 ports and supply pins unchanged, 18 north pins follow the edge (final databases) | |
| Line and branch coverage | 90% | 99.5% lines, 99.0% branches | same RTL |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | same RTL |
| Scan chains | 7 on `clk`, 1 on `pclk`, every chain shifts, SRAMs idle | all eight flush on the routed netlist, 15 macros idle (466 s) | all eight flush, 15 macros idle (436 s) |
| Control outputs after reset | never unknown | none unknown over 2,000 cycles (four-state Icarus) | same RTL |
| Clock | tree built, port skew in its window | sign-off clock check passes; latency 326.8 ps, skew 64.6 ps, port skew 36.8 ps at SS | passes; 331.4, 72.6, 38.9 ps |
| Hand-off views | every view read back | 11 of 11 read back (R29's database, 22 min) | 11 of 11 read back (R30's database, 54 min beside the sign-off runs) |

## Status

RTL freeze is declared at commit `7bb032a`, with the outline that 49% and 54%
starting utilization gave: base core 259.362 x 129.600 um (die 261.522 x
131.760 um), short core 259.362 x 117.720 um (die 261.522 x 119.880 um). The
derivation is in the specification, section Floorplan. Since the freeze the
RTL has changed in the SRAM wrappers, which hold every macro idle while
`scan_en` is 1 (design review L6), and in five mends at the ports, each with
a bench test (commits `d7b2f0a`, `0458dc6`, `7814053`, `909e300` and
`52b228b`): input errors of one stream no longer cost the other stream a
frame at the merger's queue, a record's time field and the voter's burst
time are one sample of the time base, each bin takes its threshold,
`floor_shift` and `pulse_max` in one cycle, each record is voted with one
`burst_gap` and `vote_count`, and a clear requested while a record waits
runs after that record. R29 and R30 are a new layout of that RTL from
synthesis.

Since R29 and R30 the bench also holds every mask to the frame schedule of
the specification (section Latency budget): no mask earlier than 288 cycles
after its frame's sample `64m+103` at the pins, and exactly 288 for a frame
that found the transform free (commit `5a179d5`). With the overlap buffer's
request taken one sample early, all twelve runs fail at their first mask
(doc/verification.rst). On `5a179d5` the local CI run passed in
7 min 31 s, and in it `signoff run --only lock,design,bench,coverage,mutants`
passed with the figures of the table (320 cycles, 168, 0 lost; 99.5% lines,
99.0% branches; mutants 27 of 30 and 18 of 20, the same five survivors). Its
gate-level runs on the synthesized netlist of that CI run pass all twelve
runs from four starts each; the final netlists were not run with the new
check, since R29's and R30's databases are no longer on the machine.

Closed: the specification, reference model and RTL of every unit; the
self-checking testbench (all runs pass on the RTL and the synthesized
netlist; on R29's and R30's final netlists before the frame schedule check); the
`OPEN_TRACKS` builds at 24 and 32 slots; constraints for the `func`, `shift`
and `capture` modes; release 1.2, both revisions from a clean checkout with
an empty build folder to signed-off GDS in one `make signoff` (R29, R30),
with every own check passing (the pin comparison by its command, see the
first item below); the closure fixes of the routed review in the
stages where the faults arise (design review L1 to L9); the fixes for a
rebuild's failure in their stages (design review B1 to B6): the scan-enable
tree's leaves have at most 16 pins, global routing and the ECO stage repair
and check slew and capacitance at SS, TT and FF and the ECO stage fails on
any pin over 300 ps, port paths get 20 ps of hold at global route and the
registers' 8 ps in the ECO stage with sign-off's reference register, a
`capture` stage repairs hold in scan capture, wires are cut at 60 um, the
OpenROAD stages run with address randomization off in a fixed environment,
and the `route_check` stage checks the routed database with the router's
checker and reroutes the nets of any marker between two objects around an
obstruction (in R29 and R30 it found none, so no repair ran; it repaired
R25's fault in R28b); the hand-off views and their read-back; the pin
comparison of both final databases; coverage and mutants at their bars.

Open, or weak:

- `signoff run --release` on R29's and R30's databases has not finished: both
  runs were started after the build and were still running when the session
  ended, with every check judged by then passing.
- The bench's frame schedule check (`5a179d5`) has not run on a final
  netlist: R29's and R30's final netlists passed every run before the check
  was added; those runs wait for the next build. The exact 288-cycle figure
  is not asked of a frame requested within 400 cycles of an input error of
  either stream, since a ready restart marker can delay its grant; such a
  frame is held to the lower bound only (reset_min holds 14 masks to the
  exact figure, the other runs 22 to 1,689, in the bench runs of `5a179d5`).
- R29's `make signoff` exited with "a check failed": the pin comparison of
  the two final databases could not run inside make, because make first ran
  the base revision's `route_check` stage again and the OOM killer stopped
  one of its checker sessions beside two `--release` runs. The stage had
  given the database it keeps drt.odb's date, older than its own stamp;
  commit `98f3288` gives it the current time, and has not yet run in a
  build. The comparison's command on the two final databases passed.
- One scan path of the base revision is under the ECO stage's own hold
  margin: `u_bins.count_write[1]/QN` to `u_bins.count_next7[10]/SI` at
  +4.2 ps at FF (8 ps wanted; -3.3 ps routed, mended by threshold-voltage
  swaps only). Sign-off's bar is zero and passes. The margin is the flow's
  allowance for flat timing in a top, which has read hold a few picoseconds
  worse than the block alone, so a top's flat timing should look at this
  path. The short revision's worst port path is +7.8 ps at FF in sign-off
  (`report_ready` to `report_valid`; the ECO stage read +8.9 ps).
- The `route_check` stage's repair was not needed in R29 and R30. When it is
  needed it is slow: each attempt reroutes incrementally over the whole die
  (47 minutes for the attempt that passed in R28b) and starts again when the
  router stops on a pin without an access point (DRT-1231), so a build that
  meets such a fault takes one to two hours more (runs/r28_route_check.rst).
- The route_check stage lists and does not repair markers with one source:
  same-net jogs on M3 at x = 163.98 um (8 on the base revision, 18 on the
  short one) that sign-off does not report. A same-net fault that only the
  router's checker sees would pass the stage.
- The queue test runs at `OPEN_TRACKS` 16 only; the 24 and 32 builds run
  their own cases. The mended queue does not take the report's case of a
  valid in every cycle, since the reference model refuses a valid one cycle
  after a grid point as unspecified; the test plays isolated off-grid
  samples and a valid in every third cycle. The model still places each
  restart in arrival order, while the RTL can scan the other stream's mask
  ahead of a due restart, so the model's timing estimate of those closes can
  be one scan early; it decides only where the model raises a timing hazard.
- Release 1.1 does not rebuild: R21, a `make signoff` of it from an empty
  build folder, failed the short revision on two scan-enable pins at 320 ps
  of slew at FF (doc/release.rst).
- Builds still differ slightly between checkouts: the clock tree stage's
  mirroring and a few incremental global routes (30 guide lines) varied
  between two checkouts of `b1ea085`, with the same global-route figures;
  another machine or tool version may differ more.
- The DRC deck samples windows of the die (76 of 378 for the base revision,
  65 of 324 for the short one); the whole die was not run.
- Power, the static drop and paths through the SRAMs rest on the macros'
  typical-only views and are estimates. With the grid fed from an assumed
  50 um bump array of 16 um pads instead of the block pins, the block's own
  drop is 2.77% (base, R18), close to the 3% that the top level shares; see
  doc/integration.rst.
- Mutant survivors: the draw catches 27 of 30 and 18 of 20 control mutants
  (R29, R30). The five left change nothing at the ports in functional use: a
  clock-gate enable in the track merger held at 1, a drain counter that
  still reaches zero after 142 steps, a timebase change that only a one-edge
  reset could show, and two SRAM writes or write clocks during reset, for
  which the specification states no rule (doc/verification.rst and
  runs/r20_mutant_tests.rst).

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
