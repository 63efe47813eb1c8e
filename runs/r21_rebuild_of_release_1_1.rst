R21 and R22: a rebuild of release 1.1, its causes, and the new flow at global route
===================================================================================

R21: release 1.1 from an empty build folder
-------------------------------------------

One ``make signoff`` from a clean checkout of ``a0a43a1`` (release 1.1's RTL,
constraints and flow) beside the locked limits, with an empty build folder,
on a 15-core machine of this kind: 2 h 06 min, exit status non-zero. Its build
folder is not kept here; the figures below are those of its logs and
sign-off reports.

.. list-table::
   :header-rows: 1

   * -
     - base
     - short
   * - Verdict
     - SIGNOFF PASS, 29 checks (``lock`` and ``record`` among them)
     - SIGNOFF FAIL: ``electrical``; the other 28 checks pass
   * - Failing items
     -
     - ``slew/func/FF`` and ``slew/shift/FF``: 2 pins over,
       ``u_merge.stream_bank[1].u_bank.bins_flat[86]/SE`` and
       ``bins_flat[81]/SE`` at 0.32 ns (at most 0.32). The same pin is the
       worst at TT, 0.3039 ns; at SS the worst is ``burst_gap[8]/D``,
       0.3048 ns
   * - Setup WNS at SS, ``func``
     - +14.7 ps (``u_merge.pass_slot[1]/QN`` to ``u_merge.u_pass.bins1[2]/D``)
     - +5.4 ps (same path, ``bins1[3]``)
   * - Hold WNS at FF
     - +1.5 ps, ``scan_in[6]`` to ``u_merge.u_pass.square_high4[15]/SI``
     - +5.2 ps, ``scan_in[5]`` to
       ``u_merge.stream_bank[1].u_bank.slot[0].current_high[1]/SI``
   * - ECO stage
     - slew violations 29 to 8 (limit 300 ps), hold WNS -0.3 to 8.0 ps
     - slew violations 28 to 1, hold WNS -2.2 to 1.7 ps
   * - Global route
     - 305 hold buffers, setup +14.5 ps (R14: 302, +15.2 ps)
     - 304 hold buffers, setup +10.6 ps
   * - Final database
     - 81,215 cells, SLVT 8.26%, 54 RVT
     - 81,138 cells, SLVT 8.43%, 125 RVT

Every own check passed in that run, and every negative run failed as it
must. Both revisions' sign-off in R14 to R17 therefore rested on one build.

Causes
------

The runs below read the databases of R16 and R17 (release 1.1's build) and
repeated single stages on copies of R14's checkpoints.

**Slew at FF on the scan enable (design review B1).** On R17's final
database with sign-off's extracted parasitics, the worst FF pin
``u_merge.stream_bank[1].u_bank.f_min_flat[97]/SE`` sits on ``net763``:

.. list-table::
   :header-rows: 1

   * -
     - SS
     - FF
   * - Driver ``load_slew763`` (``BUFx24``), output slew rise / fall
     - 39.1 / 29.6 ps
     - 16.9 / 17.0 ps
   * - Worst SE pin of the net, rise
     - 279.5 ps
     - 298.1 ps
   * - SE pin capacitance of ``SDFHx1`` (Liberty)
     - 1.053 fF
     - 1.201 fF

The net has 66 SE loads and 13.4 fF of wire; its total capacitance is 66 to
83 fF and its resistance tree sums 5.6 kOhm. The driver is strong and fast,
and the wire adds 250 ps of slew that grows with the load, so the far pins
are slowest at FF, where the pins are 14% heavier. R17 had 298.4 ps there;
R21's build 320 ps. The flow repaired slew at SS only: global routing loaded
SS and FF, and the ECO stage read violators at SS alone. TT was loaded by no
stage.

**Port-path hold (B2).** In R16's FF hold report the ``scan_in[6]`` path
counts from reference register ``u_window.high_i2[8]/CLK`` (189.3 ps early
arrival) into a first flop clocked at 238.1 ps; the data path is one hold
buffer, the port buffer and a ``BUFx10``. The ECO stage had seen this path at
its 8.0 ps margin, sign-off at +2.7 ps. Every stage read its constraints
before its wires were estimated or extracted, so ``at_mean_arrival`` chose
the reference register on clock arrivals without wires. With the extraction
read first, the ECO's reference register lies within 0.13 ps of the one that
sign-off picks at each corner (R14's routed database: ``clk`` -0.08, +0.04,
-0.02 ps and ``pclk`` +0.13, -0.10, -0.09 ps at SS, TT and FF), and the ECO
then brought the ``scan_in[6]`` path to +8.2 ps at FF as sign-off times it.
The same ECO run stopped on ``u_core_regs.window[8]/D`` at 306.5 ps at SS,
which release 1.1 had signed off under sign-off's 320 ps: the stage now
fails on any pin over its 300 ps limit at any corner.

**Builds differ (B3).** A second build of ``a0a43a1``'s base revision up to
global routing, in a folder of its own, wrote synthesis, floorplan, grid,
scan, global placement and stitching files byte-identical to R14's. Detailed
placement was the first to differ: its log differs from R14's only in
``DPL-0020`` and the HPWL after mirroring. Detailed placement repeated on
R14's stitched database:

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Address randomization
     - Build folder
     - Cells mirrored
   * - R14
     - 8
     - on
     - ``build/base``
     - 29,989
   * - second build
     - 8
     - on
     - absolute path
     - 29,992
   * - three runs on R14's stitched database
     - 8
     - on
     - one absolute path
     - 29,993, 29,993, 29,992
   * - two runs
     - 1
     - on
     - one absolute path
     - 29,992, 29,991
   * - three runs, databases byte-identical
     - 8
     - off
     - one absolute path
     - 29,993 each
   * - one run
     - 8
     - off
     - a longer absolute path
     - 29,991
   * - two runs from checkouts at paths of different lengths, fixed
       environment, databases byte-identical
     - 8
     - off
     - ``build/x`` from each root
     - 29,991 each

So the order of some of the placer's work follows memory addresses, which
address randomization, the environment and the paths in a session move. The
second build's later stages differed from R14's too (its clock tree stage
mirrored 32,381 cells against 32,384), although its global-route figures
came out the same (302 hold buffers, +15.2 ps); R21's did not (305, +14.5 ps).
Global routing run twice on R14's shift database gave R14's figures both
times. Since release 1.2 each OpenROAD stage runs under ``setarch -R`` in an
environment of only the variables that the flow reads, with the build folder
named from the checkout's root. Builds on another machine or another tool
version can still differ, so the margins of B1 and B2 are sized for the
spread that R21 showed against R14 to R17.

With those stages (commit ``b1ea085``), a second checkout at a path of
another length ran ``make REV=base grt`` beside release 1.2's build (R23).
Synthesis to detailed placement wrote the same bytes as R23. The clock tree
stage's databases differed in the orientation of three cells, which the
shift stage's legalization set alike again: its database and the capture
stage's were byte-identical to R23's. Global routing gave the same figures
and placement (setup +13.1 ps, hold +8.8 ps at FF, 87,458 cells, worst slew
239.5 / 222.0 / 218.6 ps), and its guides differ in 30 of their lines, a few
nets routed on other tracks. So the clock tree's mirroring and the
incremental global routes still vary between builds, at a scale that the
global route's figures do not show.

**Capture (B4).** Release 1.1's flow and sign-off timed ``func`` and
``shift`` only. A timing-only sign-off run (``--only timing,crossings,sdc``)
with the new ``capture`` mode on R16's database passed: capture hold at FF
+2.68 ps (the ``scan_in[6]`` path), +10.0 ps at TT, +18.9 ps at SS, setup
+849.8 ps at SS. Paths from ``rst_n`` and ``presetn`` through the reset
bypass into the registers' reset logic had 86 ps of hold or more at FF before
routing (R22's capture stage). The crossing entry ``other/rst_n`` now covers
``shift`` and ``capture``.

R22: the new flow at global route
---------------------------------

Development runs of commit ``e9a3627``'s stages from R14's and R15's
detailed placement databases (clock tree, shift, capture and global route, at
four threads; the base revision's global route twice, without and with the
repeated electrical repair). Figures from the stage logs.

.. list-table::
   :header-rows: 1

   * -
     - R14 base
     - R22 base
     - R22 short
   * - ``scan_en`` leaf buffers, largest leaf before / after
     -
     - 923, 80 / 16 pins
     - 951, 78 / 16 pins
   * - Clock tree stage: setup, hold at FF
     - +10.6, +7.4 ps
     - +10.6, +7.4 ps
     - +12.1, +6.0 ps
   * - Capture stage: hold at FF before / after, hold buffers
     -
     - +8.4 / +10.0 ps, 63
     - +5.8 / +10.0 ps, 42
   * - Global route hold buffers, port hold buffers
     - 302, none
     - 280, 59
     - 315, 54
   * - Global route setup WNS at SS
     - +15.2 ps
     - +14.8 ps
     - +20.4 ps
   * - Worst slew at SS / TT / FF
     -
     - 255.7 / 230.4 / 226.8 ps
     - 283.1 / 236.2 / 226.7 ps
   * - Port-path hold at FF
     -
     - +19.9 ps
     - +17.6 ps

Without the repeated electrical repair the base revision ended global
routing at 344.4 ps of slew at SS on ``_123210_/B``, the far load of a
170 um net from an ``OA21x2`` that the incremental routes after timing repair
had detoured; the repeat repaired it in its first round (three rounds run,
the last with no miss). The short revision's run had no repeat, and its
worst slew, 283.1 ps at SS, was then over the 80% at which the repeat now
acts. Release 1.2's flow repairs with a 25% slew margin in place of the 20%
of these runs.
