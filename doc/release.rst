Releases
========

Release 1.2
-----------

Release 1.2 is the flow of design review B1 to B6 with the ``route_check``
stage, and the RTL with five mends at the block's ports: input errors of one
stream no longer cost the other stream a frame at the merger's queue, a
record's time field and the voter's burst time are one sample of the time
base, each bin takes its ``DETECT`` fields in one cycle, each record is
voted with one ``BURST`` value, and a clear requested while a record waits
runs after that record. One ``make signoff SIGNOFF_ARGS=--record`` of commit
``3ef166b`` from a clean checkout with an empty build folder (runs R29 and
R30, 4 h 49 min) gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``make signoff``
     - ``signoff run --release``
   * - ``base``
     - R29: SIGNOFF PASS, 28 checks pass (``lock`` among them)
     - started after the build, not finished when the session ended
   * - ``short``
     - R30: SIGNOFF PASS, 28 checks pass (``lock`` among them)
     - started after the build, not finished when the session ended

Setup is +7.7 and +7.4 ps at SS, hold at FF +4.2 and +7.8 ps, worst slew
282.8 ps at SS, and the ``route_check`` stage found no checker marker between
two objects in either routed database, so it kept both as the router wrote
them. Every own check passed; the pin comparison of the two final databases failed inside make only because make first ran the base revision's ``route_check`` again (a date fault of the stage, fixed since) and the OOM killer stopped it beside two ``--release`` runs, and it passed when run by its command on the same databases. The hand-off views of both revisions were built from
their final databases (``make REV=base views`` and ``make REV=short views``)
and read back, 11 of 11 each. The record is runs/r29_release_1_2_build.rst.

Earlier builds of release 1.2's flow, before the RTL mends: R25 and R26
(commit ``7d88b26``, 3 h 37 min) signed off the short revision and failed
the base revision on one M3 corner-spacing fault that the router's own count
had missed (design review B6); R28b repaired that fault in R25's build folder
with the ``route_check`` stage and passed sign-off on the base revision. The
records are runs/r25_release_1_2_build.rst and runs/r28_route_check.rst.

Release 1.1 does not rebuild
----------------------------

Release 1.1 (below) was signed off on one build. Built again by one ``make
signoff`` from a clean checkout of ``a0a43a1`` (release 1.1's RTL,
constraints and flow) with an empty build folder (run R21, 2 h 06 min), the
base revision passed sign-off (29 checks, ``lock`` and ``record`` among them)
and the short revision failed the ``electrical`` check: ``slew/func/FF`` and
``slew/shift/FF``, two pins at 0.32 ns against the 0.32 ns limit
(``u_merge.stream_bank[1].u_bank.bins_flat[86]/SE`` and ``bins_flat[81]/SE``),
with every other check and every own check passing. Its hold at FF was +1.5 ps
(base) and +5.2 ps (short), both on ``scan_in`` port paths, and its setup at
SS +14.7 and +5.4 ps. Release 1.1 therefore should not be taken as a build
that any rebuild signs off; the causes are in the design review (B1 to B4)
and in runs/r21_rebuild_of_release_1_1.rst.

Release 1.2, which is to replace it, is the flow of design review B1 to B5:
slew and capacitance repaired at SS, TT and FF, port paths held to the
registers' hold margin as sign-off times them, a ``capture`` mode, stages
that run repeatably, and wires cut at 60 um. Its first build from an empty
folder (R23, commit ``b1ea085``) stopped at the base revision's ECO stage on
a 95 um net at 310.5 ps of slew at SS, which led to the 60 um cut (B5,
commit ``b62525b``).

Release 1.1
-----------

Release 1.1 of ``dfs_detector`` is the RTL, constraints and flow of commit
``ffc3451``, built in two revisions: ``base`` (die 261.522 x 131.760 um) and
``short`` (261.522 x 119.880 um, the north strip given up to the north
neighbour). It differs from release 1.0 (commit ``9233d1f``) only in the ECO
stage, which now slows short paths by RVT swaps until every register and
SRAM endpoint has 8 ps of hold at FF, and in the scripts that read the RVT
cells after it. The RTL, the constraints and every stage up to detailed
routing are those of release 1.0. Later commits change documents, run
records and the testbench (three checks for mutant survivors, run R20), and
leave the RTL, constraints and flow as they were.

How it was built
~~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``ffc3451`` built both revisions, ran the sign-off command on each and every
own check (runs R16 and R17, see *Runs*). It took 67 min (07:44 to 08:51
UTC). The build folder was a copy of release 1.0's (R14 and R15, 3 h 57 min
from an empty folder). Synthesis to detailed routing had the same inputs, so
their content stamps matched and the run started at the ECO stage. The
figures in the README's table are those of this run, and runs/signoff.csv
holds its record. ``signoff run --release`` then judged the same two
databases against that record.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - ``make signoff``
     - ``signoff run --release``
   * - ``base``
     - R16: SIGNOFF PASS, 28 checks pass (``lock`` among them)
     - SIGNOFF PASS, 29 checks pass (``lock`` and ``record`` among them)
   * - ``short``
     - R17: SIGNOFF PASS, 28 checks pass
     - SIGNOFF PASS, 29 checks pass (``lock`` and ``record`` among them)

Every own check passed in the same invocation: the scan shift through all
eight chains of both routed netlists with the SRAMs idle, the Vt mix, the
clock report with the SRAM clock pins, the four-state reset, the reset
bypass, the floorplan and pin checks, and the pin comparison of the two
final databases, each with its negative run. The hand-off views of both
revisions were built from the same databases and all ten read back.

Targets
~~~~~~~

Every target of the specification is met in both revisions. The margins
that are thin, and the figures that are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Short
     - Note
   * - Hold WNS at FF
     - +2.7 ps
     - +6.6 ps
     - met; both on a ``scan_in`` port path, held to its budget. Every
       register and SRAM endpoint has +8.0 ps or more.
   * - Setup WNS at SS
     - +17.5 ps
     - +6.0 ps
     - met
   * - Static IR drop
     - 1.18%
     - 0.67%
     - estimate: typical-only SRAM power
   * - Power at TT
     - 78.3 mW
     - 78.3 mW
     - estimate: typical-only SRAM power

The DRC deck ran on the windows that sign-off draws (76 of 378 and 65 of
324), not on the whole die.
