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

![Routed base revision](runs/img/routed_base.png)

The picture is the routed base revision of run R9: macros orange, channel
blockages pink, flops blue, other cells and fillers grey.

## Targets and results

Figures come from the runs named in the last column (see
[runs/README.rst](runs/README.rst)). R9 is the whole sign-off run of commit
`032bcaf`, with the RTL frozen at `7bb032a`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup WNS +8.4 ps at SS in `func` (+853.5 ps in `shift`), TNS 0 | R9 |
| Hold | closed at FF | +0.1 ps at FF in `func`; -35.3 ps removal at the reset synchronizers in `shift` (pending) | R9 |
| Routing | no DRC, no overflow | 0 router violations, 0 DRC markers judged (deck on 76 of 378 windows), no global-route overflow | R9 |
| LVS | clean | clean (pins and ports traced through the GDS; the kit has no device-level deck) | R9 |
| Static IR drop | at most 3% per rail | 1.16% VDD, 0.93% VSS, fed at the M9 supply pins (4.0% and 4.3% with an assumed 50 um bump array, R8) | R9 |
| Power | measured on the workload | 78.4 mW at TT, macros 48.1 mW, leakage 2.1 mW | R9 |
| Frame period | at most 320 cycles | 320 cycles | bench workload, R9 |
| Mask latency | at most 200 cycles | 168 cycles | bench workload, R9 |
| Frames lost | 0 | 0 | bench workload, R9 |
| Cells | about 50,000 (limit 100,000) | 75,591 after synthesis, 84,822 placed standard cells after the tree and repair | R9 |
| Starting utilization | 49% base, 54% short | 49.00% base, 53.95% short | R9, `make check-revisions` |
| SLVT share | at most 35% of cells | 8.33% of 84,822 standard cells on the final database | `make check-vt-final` on the R8 database |
| Kept pins | unchanged between revisions | 335 ports and supply pins unchanged | `make check-revisions` |
| Line and branch coverage | 90% | 99.7% lines, 99.1% branches | R9 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | R9 |
| Scan chains | 7 on `clk`, 1 on `pclk`, every chain shifts | 1534 or 1535 flops on `clk`, 458 on `pclk`; all eight flush on the routed netlist | `make check-scan-shift-final` on the R8 database |
| Control outputs after reset | never unknown | none unknown over 2,000 cycles (four-state Icarus) | `make check-reset-x` |
| Clock skew and insertion | reported, SRAM clock pins included | `clk` registers 315 to 384 ps at SS (skew 69 ps), SRAM clock pins 376 to 403 ps; sign-off port skew 28 ps | `make check-clock` on the R8 database, R9 |

## Status

RTL freeze is declared at commit `7bb032a` (write masks of the overlap
buffers), with the outline that 49% and 54% starting utilization give:
base core 259.362 x 129.600 um (die 261.522 x 131.760 um), short core
259.362 x 117.720 um (die 261.522 x 119.880 um). The derivation is in the
specification, section Floorplan. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, reference model and RTL of every unit; the
self-checking testbench (all runs pass on the RTL and on both netlists); the
`OPEN_TRACKS` builds at 24 and 32 slots; constraints for the `func` and
`shift` modes; the whole flow of the base revision to GDS (scan, clock tree,
routing, ECO stage, GDS) and of the short revision through placement; the own
checks (scan shift on the routed netlist, four-state reset, Vt mix,
floorplan and pins, pin comparison between revisions, clock skew and
insertion report); coverage and mutants at their bars.

Open, and not signed off. The whole sign-off run R9 ends SIGNOFF OPEN
(26 checks pass), and `signoff/pending` holds its two misses:

- Slew: 18 pins over the 320 ps limit at SS, worst 11.2 ns on the nets of
  one `TIELOx1` (207 pins) and one `TIEHIx1` (295 pins) that synthesis
  leaves; the rest reach 358 ps. The tie split and slew repair on
  extracted parasitics were tried as an ECO with new cells, whose detailed
  routing ran as long as the first route and was stopped (R8a). They belong
  in the floorplan stage of the next full pass.
- Removal in `shift`: -35.3 ps at SS where `rst_n` and `presetn` release the
  reset synchronizers' clear pins, which the flow's functional hold repair
  does not see.

Also open or not run: the register renaming and the supply via and fill
cuts are ECO steps on the routed database (flow/eco.tcl,
flow/eco_grid.tcl) that belong in synthesis and in the grid stage
(`add_pdn_connect -max_rows 4`) of the next pass; the clock tree takes 5,815
hold buffers, mostly on scan paths between differently gated branches; the
DRC deck ran on 76 of the die's 378 windows; the short revision is placed
only and has no sign-off run; and the generated comment of
`flow/outline.tcl` still names the flop count of the netlist before the last
RTL change (the outline itself is the same).

## Using it

Required tools, all on the project's machine image: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with NumPy, and
KLayout's Python module for the layout picture. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`).

The test command, which `.ci/run` runs:

    make ci

It runs the flow of the base revision through detailed placement with its
floorplan and scan checks, `signoff run signoff/dfs_detector.toml --only
lock,design,bench,coverage,mutants`, the `OPEN_TRACKS` builds
(`tests/run_tracks.sh`), `signoff run --early` on the placed database, the
four-state reset simulation and the Vt mix check. It takes about 12 minutes
on 15 cores.

The whole sign-off, outside CI:

    make signoff

It builds the base revision to GDS (`make REV=base final`: synthesis,
floorplan, grid, scan, placement, stitching, clock tree, global and detailed
routing, the ECO stage, the final database and GDS) and the short revision
through placement, then runs `signoff run signoff/dfs_detector.toml` (every
check, both modes, slow, typical and fast corners) and every own check
(`make own-checks`). It takes about three hours on 15 cores and 32 GB, most of
it in detailed routing (111 minutes). The target fails
if the command or any own check fails.

Other targets: `make REV=short dpl` places the short revision,
`make check-revisions` compares the two revisions' pins (supply pins
included), `make check-clock` reports clock insertion delay and skew with the
SRAM clock pins, `make check-scan-shift-final` shifts every chain of the
routed netlist, `make outline` re-sizes the outline from the netlist (before
RTL freeze only), and `python3 model/gen_cases.py` regenerates the testbench
cases. Each own check has a `-negative` target that shows it failing on a
broken input.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, verification plan |
| `rtl/` | the design, one module per file |
| `tb/` | the testbench and the SRAM macros' behavioural models |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/` | generated cases, the `OPEN_TRACKS` builds, the clock gate model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks and the table generator |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | the run table and the records of decisive runs |
