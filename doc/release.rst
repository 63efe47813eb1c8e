Releases
========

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

Release 1.2 is not signed off
-----------------------------

One ``make signoff SIGNOFF_ARGS=--record`` of commit ``7d88b26`` from a
clean checkout with an empty build folder (runs R25 and R26, 3 h 37 min)
gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``make signoff``
     - ``signoff run --release``
   * - ``base``
     - R25: SIGNOFF FAIL, 26 checks pass; ``routing`` and ``drc`` fail on
       one M3 corner-spacing fault between two nets
     - not run
   * - ``short``
     - R26: SIGNOFF PASS, 28 checks pass (``lock`` among them)
     - SIGNOFF PASS, 29 checks pass (``lock`` and ``record`` among them),
       on R26's database against R25's and R26's record

Every own check passed in the same run. The fixes of B1 to B5 held: worst
slew 255.3 ps at any corner, port paths +12.9 and +14.0 ps of hold at FF,
every register and SRAM endpoint +8.0 ps, setup +16.3 and +10.9 ps at SS,
and ``shift`` and ``capture`` met. The one fault is in the routed database
as the router wrote it, although the router's count at the end of detailed
routing was 0 (design review B6).

The ``route_check`` stage (commit ``262eeb5``) now stands between detailed
routing and the ECO stage: it checks the routed database with the router's
checker and repairs each fault between two nets by rerouting them around an
obstruction on the fault's box. In R25's build folder, with every stage up to
detailed routing kept (run R28b), it repaired the base revision's fault, and
the base revision is SIGNOFF PASS (28 checks, ``lock`` among them), with the
revision's own checks passing (the checks shared by both revisions were not
run). ``signoff run --release`` on that database is SIGNOFF PASS, 29 checks,
``lock`` and ``record`` among them.

Release 1.2 still needs a build of both revisions from an empty folder with
the stage, SIGNOFF PASS for both and ``signoff run --release`` on both
databases. On this machine such a build takes 6.5 to 7 h: 3 h 37 min as
R25 and R26, plus the stage on each revision, which takes turns with the
routers for memory, whose repair takes about 47
minutes of routing for an attempt that ends, and loses what an attempt had
done when the router stops on a pin without an access point (DRT-1231):
the base revision needed three attempts, and the stage took 1 h 47 min
(R28b). The short revision's route_check has not run with the
obstruction; without it, its repair left the marker in place (R28a). The
records are runs/r25_release_1_2_build.rst and runs/r28_route_check.rst.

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
