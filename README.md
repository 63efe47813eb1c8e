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

![Placed base revision](runs/img/placed_base.png)

The picture is the placed base revision of run R4: macros orange, channel
blockages pink, flops blue, other cells grey.

## Targets and results

Figures come from the runs named in the last column, on commit `ce2e244`
(see [runs/README.rst](runs/README.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | placed setup WNS -2.4 ps, TNS -13.9 ps (short +10.1 ps, 0) | R4, R5 (placement) |
| Hold | closed at FF | placed hold WNS 7.5 ps at SS; FF not timed yet | R4 |
| Frame period | at most 320 cycles | 320 cycles | bench workload |
| Mask latency | at most 200 cycles | 168 cycles | bench workload |
| Frames lost | 0 | 0 | bench workload |
| Cells | about 50,000 (limit 100,000) | 75,584 after synthesis at `OPEN_TRACKS` = 16 (73,744 at 24 in R1) | R1, R4 |
| Starting utilization | 49% base, 54% short | 49.0% base, 53.95% short | R4, R5 |
| SLVT share | at most 35% of cells | 7.6% after placement | R4 |
| Kept pins | unchanged between revisions | 335 ports and supply pins unchanged | R5 |
| Line and branch coverage | 90% | 99.7% lines, 99.1% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 83% (25 of 30, pending), 85% | sign-off mutants |
| Scan chains | 7 on `clk`, 1 on `pclk`, every chain shifts | 1534 or 1535 flops on `clk`, 458 on `pclk`; all eight flush | R4, `make check-scan-shift` |
| Control outputs after reset | never unknown | none unknown over 2,000 cycles (four-state Icarus) | `make check-reset-x` |
| Static IR drop, DRC, LVS, routed timing at SS and FF | sign-off | not run yet | |

## Status

Closed: the specification, reference model and RTL of every unit; the
self-checking testbench (all twelve runs pass on the RTL, about 5 s in
Verilator); the `OPEN_TRACKS` builds at 24 and 32 slots; constraints for the
`func` and `shift` modes; the flow through scan insertion, placement and
scan stitching for both revisions, with the floorplan, scan and pin checks.

Open, and not signed off:

- A first clock tree and global route (run R6, not in CI) reached setup WNS
  -19.4 ps at SS, hold WNS -32.1 ps at FF and no overflow, with about 178 ps
  of register skew on `clk` still to remove. Detailed routing, GDS and the
  whole `signoff run` have not been run, nor the own report of clock skew
  and insertion delay. The scan shift
  simulation, the four-state reset simulation and the Vt mix check exist and
  pass on the placed base revision. RTL freeze has not been declared, so the
  outline in `flow/outline.tcl` is still re-sized from the netlist.
- Mutants: 25 of 30 caught against a bar of 85%. The five survivors are listed
  with their reasons in `signoff/pending`.
- Hold is only checked at the slow corner during placement.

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
four-state reset simulation and the Vt mix check. It takes about 11 minutes
on 15 cores.

Other targets: `make REV=short dpl` places the short revision,
`make check-revisions` compares the two revisions' pins, `make outline`
re-sizes the outline from the netlist (before RTL freeze only), and
`python3 model/gen_cases.py` regenerates the testbench cases.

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
