R29 and R30: release 1.2 from an empty build folder, with the RTL mends
=====================================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``3ef166b`` with an empty build folder, on the 15-core machine, from
18:27:44 to 23:16:49 UTC (4 h 49 min). R29 is the base revision and R30 the short
one. The RTL is that of release 1.2 with the five mends below, the outline is
the frozen one, and the flow is that of ``262eeb5`` (design review B1 to B6,
with the ``route_check`` stage).

.. list-table::
   :header-rows: 1

   * - Revision
     - ``make signoff``
     - ``signoff run --release``
   * - base (R29)
     - SIGNOFF PASS: 28 checks pass (``lock`` among them)
     - started after the build, not finished when the session ended
   * - short (R30)
     - SIGNOFF PASS: 28 checks pass (``lock`` among them)
     - started after the build, not finished when the session ended

The RTL mends
-------------

Five faults at the block's ports were mended at their causes, each with a
bench test that fails on the RTL of ``557a063`` and passes on ``3ef166b``
(doc/verification.rst gives the tests):

- Restarts in the merger's queue. Each input error pushed a restart entry
  into the shared two-entry queue, and entries of a stream are served only
  after that stream's sum pass, so two input errors of one stream shortly
  after a kept frame filled the queue and the other stream's next mask was
  dropped (``LOST0`` 3 and ``LOST1`` 1 in the queue case). A restart now
  takes no queue entry: it marks the last queued mask of its stream, or is
  due at once, and restarts with no mask in between are served as one
  (track_queue.v, track_merge.v).
- Record time. The fitter stamped the record's time field when it built the
  record, and the voter took its own time when it accepted it, a cycle or a
  whole clear sweep later. The field is now driven from the time base in the
  cycle in which the log and the voter take the record, and the voter
  samples the same value (slope_fit.v).
- ``DETECT`` in two pieces. The bin detector read the threshold one stage
  before ``floor_shift`` and ``pulse_max``, so a bin compared with the old
  value could be updated with the new one. All three are now taken in one
  cycle (bin_detect.v).
- ``BURST`` in two pieces. The voter read ``burst_gap`` when it decided a
  burst and ``vote_count`` three cycles later. ``vote_count`` is now taken
  with ``burst_gap`` (vote_stream.v).
- Clears behind a waiting record. A clear requested during a running clear
  restarted the sweep, so a record that waited for the first clear waited
  for every later one and kept its vote through the second. A clear
  requested while a record waits now runs after that record (vote_stream.v,
  burst_vote.v).

Synthesis gave 74,128 cells and 11,198 flops (74,129 and 11,198 before). The
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks on
``3ef166b`` passed before the build (lines 99.5%, branches 99.0%, mutants 27
of 30 and 18 of 20, bench 19.0 s of simulation).

Stage by stage
--------------

From the stage logs of the build folder (kept on the build machine, not
committed).

.. list-table::
   :header-rows: 1

   * -
     - R29 base
     - R30 short
   * - Detailed placement: setup, hold at FF
     - +6.3 ps, +7.0 ps
     - +10.4 ps, +7.5 ps
   * - Clock tree stage: setup, hold at FF
     - +0.2 ps, +7.8 ps
     - +9.7 ps, +7.6 ps
   * - Hold buffers: clock tree, shift, capture, global route, port
     - 3,490, 28, 50, 236, 58
     - 3,680, 37, 47, 229, 54
   * - Global route: setup before and after repair, hold at FF
     - -17.4 ps, +12.7 ps, +0.3 ps
     - -17.2 ps, +12.3 ps, +0.8 ps
   * - Detailed route (12 threads): router's count, wire, vias, time
     - 0, 498,321 um, 831,057, 73 min
     - 0, 506,930 um, 849,398, 81 min
   * - Route check: markers both grids report, between two objects
     - 8, 0 (routed database kept)
     - 18, 0 (routed database kept)
   * - Routed (extracted): setup, hold at FF
     - +7.7 ps, -3.3 ps
     - +7.4 ps, -3.7 ps
   * - ECO: swaps, setup, hold at FF, port-path hold at FF
     - 126, +7.7 ps, +4.2 ps, +19.7 ps
     - 86, +7.4 ps, +8.0 ps, +8.9 ps
   * - ECO: worst slew SS / TT / FF
     - 282.8 / 187.1 / 136.9 ps
     - 272.8 / 185.3 / 139.5 ps
   * - ECO: ``shift`` and ``capture``, setup at SS, hold at FF
     - +848.2 ps, +4.2 ps
     - +866.7 ps, +8.0 ps
   * - Final: SLVT, RVT
     - 8.41%, 114
     - 8.18%, 75

The base revision's ECO left one endpoint under its own 8 ps hold margin:
``u_bins.count_next7[10]/SI`` from ``u_bins.count_write[1]/QN``, a scan
path, at +4.2 ps at FF after the swaps (-3.3 ps routed). The stage fails only
on negative hold, so the build went on. The margin is the flow's own
allowance for the few picoseconds by which flat timing in a top has read hold
worse than the block alone; sign-off's bar is zero.

The routers took 73 and 81 minutes and took turns on the lock, so the base
revision's ``route_check`` waited for the short revision's router. Neither
revision's routed database had a checker marker between two objects, so no
repair ran. The one-source markers are the same-net jogs at x = 163.98 um
that the stage lists (8 and 18).

Sign-off's figures
------------------

Worst paths by mode and corner from each run's timing reports
(``scripts/slack_table.py``)::

    R29 base
    mode     corner  setup_ps  hold_register_ps  hold_port_ps  slew_ps
    func     SS           7.7              23.9          46.2    282.8
    func     TT         216.5              15.1          29.9    187.1
    func     FF         267.1               4.2          20.2    136.9
    shift    SS         848.2              23.9          46.2    282.8
    shift    FF         923.5               4.2          20.2    136.9
    capture  SS         848.2              23.9          46.2    282.8
    capture  FF         923.5               4.2          20.2    136.9

    R30 short
    mode     corner  setup_ps  hold_register_ps  hold_port_ps  slew_ps
    func     SS           7.4              28.4          44.8    272.8
    func     TT         224.9              15.9          23.5    185.3
    func     FF         272.0               8.0           7.8    139.5
    shift    SS         866.7              28.4          44.8    272.8
    shift    FF         931.4               8.0           7.8    139.5
    capture  SS         866.7              28.4          44.8    272.8
    capture  FF         931.4               8.0           7.8    139.5

The worst register path at FF in the base revision is the scan path above
(+4.2 ps in every mode). The short revision's worst port path at FF is
``report_ready`` to ``report_valid`` (+7.8 ps; global routing had left it at
+5.9 ps for want of setup room, and the ECO stage's swaps brought it to
+8.9 ps on its own timing). Other figures of the two runs:

.. list-table::
   :header-rows: 1

   * -
     - R29 base
     - R30 short
   * - Clock latency, skew, port skew at SS
     - 326.8, 64.6, 36.8 ps
     - 331.4, 72.6, 38.9 ps
   * - Power at TT (macros, clock, leakage)
     - 78.3 mW (48.1, 9.8, 2.1)
     - 78.4 mW (48.1, 9.8, 2.1)
   * - Static drop, ``VDD``
     - 1.18% (8.3 mV)
     - 0.67% (4.7 mV)
   * - Standard cells, area, utilization
     - 82,777, 11,591.1 um2, 51.8%
     - 83,132, 11,627.3 um2, 57.1%
   * - Wire, vias
     - 498,321 um, 831,057
     - 506,931 um, 849,398
   * - DRC: markers judged, stock-rule markers not judged
     - 0 (76 of 378 windows), 44,521
     - 0 (65 of 324 windows), 43,303
   * - Bench, coverage, mutants
     - all 12 runs pass on the RTL and both netlists; 99.5% lines, 99.0%
       branches; 27 of 30, 18 of 20 control
     - the same

Own checks and views
--------------------

In the same run: the scan shift of all eight chains on both routed netlists
with the 15 macros idle (466 s base, 436 s short), the Vt mix (SLVT 8.41%
base, 8.18% short), the clock report, the floorplan check and its negative
run, the four-state reset and the reset bypass, each with its negative run,
passed. The pin comparison of the two final databases (``check-revisions-final``) did not run inside make: its prerequisites ran the base revision's ``route_check`` stage again, because the stage had copied drt.odb with drt.odb's date, older than its own stamp (fixed in ``98f3288``). That check ran beside two ``signoff run --release`` sessions, the OOM killer stopped one of its checker sessions (``ERROR: no marker count in route_check_drt_s0_g2.4.log``), and ``make signoff`` exited with "a check failed". The base revision's final database was not touched, since the ECO stage's stamp hashes the content. The comparison's own command (``openroad -python scripts/check_floorplan.py --revision short --compare build/base/6_final.odb build/short/6_final.odb``) then ran on the two final databases and passed: 13 of 13, 335 ports and supply pins unchanged, 18 north pins following the north edge. Its negative run passed in make.

The hand-off views were built from each final database in the same folder
(``make REV=base views`` in 21 min 53 s, ``make REV=short views``
in 54 min 17 s, beside the sign-off runs) and read back, 11 of 11 each.

.. image:: img/r29_routed_base.png
   :alt: R29's routed base revision

.. image:: img/r30_routed_short.png
   :alt: R30's routed short revision

The final databases of R29 (base) and R30 (short), written by
flow/layout_image.py in the final stage: macros orange, channel blockages
pink, flops blue, other cells grey.
