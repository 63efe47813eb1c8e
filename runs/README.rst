Runs
====

One row per run that decided something, failed ones included. Setup timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, after placement with ideal clocks (R1 to R5), after global
routing with a built tree (R6, hold at FF), or from the whole sign-off run on
the routed database (R7 on, hold at FF, DRC from the kit's deck). Area is the
standard cell area after synthesis, macros aside (5,673 um2); from R7 on the
placed standard cell area after routing is given in brackets.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells after synthesis
     - Cell area (um2)
   * - R1 (r01_trial_netlist.rst)
     - ``OPEN_TRACKS`` 24, default ABC script
     - detailed placement
     - -207.9
     - -35,510
     - 8.8
     - not routed
     - not routed
     - 73,744
     - 10,053
   * - R2 (r02_sixteen_slots.rst)
     - ``OPEN_TRACKS`` 16, default ABC script
     - detailed placement, both revisions
     - -69.3 (short -51.1)
     - -987 (short -383)
     - 10.0 (short 6.3)
     - not routed
     - not routed
     - 66,302
     - 9,026
   * - R3 (r03_delay_mapping.rst)
     - as R2, ABC mapping with ``&nf`` at 700 ps
     - detailed placement
     - 6.3
     - 0
     - 16.8
     - not routed
     - not routed
     - 75,584
     - 9,985
   * - R4 (r04_base_placed.rst)
     - as R3 with the outline re-sized for 49%
     - detailed placement, base
     - -2.4
     - -13.9
     - 7.5
     - not routed
     - not routed
     - 75,584
     - 9,985
   * - R5 (r04_base_placed.rst)
     - as R4, short revision
     - detailed placement, short
     - 10.1
     - 0
     - 6.1
     - not routed
     - not routed
     - 75,584
     - 9,985
   * - R6 (r06_clock_tree_global_route.rst)
     - as R4, clock tree and global route
     - global route, base
     - -19.4
     - -515.8
     - -32.1 (FF)
     - 0
     - not routed
     - 75,584
     - 9,985
   * - R7 (r07_first_routed_signoff.rst)
     - RTL frozen at 7bb032a, flow of 4804121
     - GDS, whole sign-off run (FAIL)
     - +8.4
     - 0
     - +0.1 (func), -35.3 (shift removal)
     - 0
     - 1,074 M6.W.2 markers in 76 of 378 windows
     - 75,591
     - 9,981 (11,808)
   * - R8 (r08_routed_eco.rst)
     - R7 with registers renamed and supply vias cut (ECO)
     - GDS, whole sign-off run (FAIL)
     - +8.4
     - 0
     - +0.1 (func), -35.3 (shift removal)
     - 0
     - 1,074 M6.W.2 markers (fill shapes)
     - 75,591
     - 9,981 (11,808)
   * - R9 (r08_routed_eco.rst)
     - R8 with the M6 fill shapes cut, IR fed at the block pins
     - GDS, whole sign-off run (OPEN)
     - +8.4
     - 0
     - +0.1 (func), -35.3 (shift removal)
     - 0
     - 0 in 76 of 378 windows
     - 75,591
     - 9,981 (11,808)
   * - R10 (r10_closure_pass.rst)
     - closure pass: constant registers removed, ties per pin, stitching by
       clock net, shift-mode hold stage, SRAMs idle in shift; base revision
     - routed (ECO stopped), whole sign-off run of the routed database (FAIL)
     - +1.9
     - 0
     - -0.055 (func), -13.0 (shift removal, SS)
     - 0
     - 0 in 76 of 378 windows
     - 74,129
     - 9,710 (11,382)
   * - R11 (r10_closure_pass.rst)
     - as R10, short revision
     - routed (ECO not run), whole sign-off run of the routed database (FAIL)
     - +3.3
     - 0
     - -1.13 (func), shift met
     - 0
     - 0 in 65 of 324 windows
     - 74,129
     - 9,710 (11,373)
   * - R12 (r12_vt_swap_eco.rst)
     - R10's routed database through the ECO stage of threshold-voltage
       swaps; shift constraints without removal at the reset synchronizers
     - final database, timing-only sign-off run (8 of 8 timing checks pass)
     - +18.3
     - 0
     - +2.5 (func, FF)
     - 0
     - not run
     - 74,129
     - 9,710
   * - R13 (r12_vt_swap_eco.rst)
     - as R12, from R11's routed database
     - final database, timing-only sign-off run (8 of 8 timing checks pass)
     - +13.7
     - 0
     - +1.0 (func, FF)
     - 0
     - not run
     - 74,129
     - 9,710
   * - R14 (r14_full_pass.rst)
     - one ``make signoff`` from a clean checkout of ``9233d1f``: threshold-
       voltage ECO, shift-mode reset exception; base revision
     - GDS, whole sign-off run (PASS)
     - +17.5
     - 0
     - +2.9 (FF)
     - 0
     - 0 in 76 of 378 windows
     - 74,129
     - 9,710 (11,382)
   * - R15 (r14_full_pass.rst)
     - as R14, short revision
     - GDS, whole sign-off run (PASS)
     - +6.0
     - 0
     - +1.4 (FF)
     - 0
     - 0 in 65 of 324 windows
     - 74,129
     - 9,710 (11,376)
   * - R16 (r16_rvt_hold_eco.rst)
     - one ``make signoff`` from a clean checkout of ``ffc3451``: ECO stage
       with RVT swaps to 8 ps of hold, on R14's routed database; base
     - GDS, whole sign-off run (PASS)
     - +17.5
     - 0
     - +2.7 (FF, a scan input port; registers +8.0)
     - 0
     - 0 in 76 of 378 windows
     - 74,129
     - 9,710 (11,382)
   * - R17 (r16_rvt_hold_eco.rst)
     - as R16, on R15's routed database; short revision
     - GDS, whole sign-off run (PASS)
     - +6.0
     - 0
     - +6.6 (FF, a scan input port; registers +8.1)
     - 0
     - 0 in 65 of 324 windows
     - 74,129
     - 9,710 (11,376)
   * - R21 (r21_rebuild_of_release_1_1.rst)
     - ``make signoff`` of ``a0a43a1`` (release 1.1) from an empty build
       folder; both revisions (figures: base / short)
     - GDS, whole sign-off run (base PASS, short FAIL: slew at FF)
     - +14.7 / +5.4
     - 0
     - +1.5 / +5.2 (FF, scan input ports)
     - not read
     - 0
     - 74,129
     - 9,710
   * - R22 (r21_rebuild_of_release_1_1.rst)
     - ``e9a3627``'s clock tree to global route on R14's and R15's placed
       databases (figures: base / short)
     - global route
     - +14.8 / +20.4
     - 0
     - +8.4 / +5.8 (FF)
     - 0
     - not run
     - 74,129
     - 9,710
   * - R23 (r23_release_1_2_attempt.rst)
     - ``make signoff SIGNOFF_ARGS=--record`` of ``b1ea085`` from an empty
       build folder; base
     - ECO stage failed (310.5 ps slew at SS on a 95 um net); short
       stopped in detailed routing
     - +12.4 (ECO stage)
     - 0
     - +8.0 (FF, ECO stage; ports +17.2)
     - 0 (detailed route: 0 violations)
     - not run
     - 74,129
     - 9,710
   * - R24 (r24_wire_cut.rst)
     - ``b62525b``, wires cut at 60 um; base to the ECO stage (short to
       global route: +13.0, hold +3.1)
     - final database; sign-off's parasitics, electrical, slack and corners
       checks only (PASS, the rest not run)
     - +16.3 (ECO stage)
     - 0
     - +8.1 (FF, ECO stage; ports +13.0)
     - 0 (detailed route: 0 violations)
     - not run
     - 74,129
     - 9,710
   * - R25 (r25_release_1_2_build.rst)
     - ``7d88b26``, release 1.2 flow (B1 to B5); base, empty build folder
     - whole sign-off: FAIL, ``routing`` and ``drc`` on one M3
       corner-spacing fault that the router's count missed
     - +16.3
     - 0
     - +8.0 (ports +12.9)
     - 0
     - 1 (M3.S.6; 1 router-rule marker)
     - 74,129
     - 9,710 (11,597)
   * - R26 (r25_release_1_2_build.rst)
     - as R25; short
     - whole sign-off: PASS, 28 checks
     - +10.9
     - 0
     - +8.0 (ports +14.0)
     - 0
     - 0
     - 74,129
     - 9,710 (11,619)
   * - R27 (r25_release_1_2_build.rst)
     - flow/route_check.tcl (not in the flow) on R25's and R26's drt.odb
     - routed check and repair; no sign-off run
     - not timed
     - not timed
     - not timed
     - not run
     - checker: 12 (base) and 10 (short) markers confirmed; repair
       stopped on DRT-1231
     - 74,129
     - 9,710
   * - R28a (r28_route_check.rst)
     - ``bf8dabd``/``178782d``, route_check stage, reroute alone; R25's and
       R26's folder, stages to detailed routing kept
     - routed check and repair; no sign-off run
     - not timed
     - not timed
     - not timed
     - not run
     - short: the marker left after the reroute, stage failed; base
       stopped by hand
     - 74,129
     - 9,710
   * - R28b (r28_route_check.rst)
     - ``262eeb5``, route_check with an obstruction on each marker; base,
       R25's folder, stages to detailed routing kept
     - whole sign-off: PASS, 28 checks
     - +16.3
     - 0
     - +8.0 (ports +13.8, ECO stage)
     - 0
     - 0 (76 of 378 windows)
     - 74,129
     - 9,710 (11,597)
   * - R29 (r29_release_1_2_build.rst)
     - ``3ef166b``, five RTL mends, base, empty folder
     - whole sign-off: PASS, 28 checks
     - +7.7
     - 0
     - +4.2 (ports +20.2, sign-off)
     - 0
     - 0 (76 of 378 windows)
     - 74,128
     - 9,712 (11,591)
   * - R30 (r29_release_1_2_build.rst)
     - ``3ef166b``, five RTL mends, short, same build
     - whole sign-off: PASS, 28 checks
     - +7.4
     - 0
     - +7.8 (ports +7.8, sign-off)
     - 0
     - 0 (65 of 324 windows)
     - 74,128
     - 9,712 (11,627)

R6 (r06_clock_tree_global_route.rst) took R4's base revision through the
clock tree and global routing: setup WNS -19.4 ps and TNS -515.8 ps at SS,
hold WNS -32.1 ps at FF, and no overflow (0 of 795,811 tracks over).

R18 and R19 (r16_rvt_hold_eco.rst) ran only sign-off's drop analysis on the
final databases of R16 and R17, with the grid fed from an assumed 50 um bump
array of 16 um pads (``make bump-ir``) instead of the block pins: ``VDD``
2.77% and ``VSS`` 2.64% in the base revision, 1.78% and 2.18% in the short one.

R20 (r20_mutant_tests.rst) is ``signoff run --only
lock,design,bench,coverage,mutants`` on commit ``1bdedc7``, after checks for
three mutant survivors were added to the bench: all pass, 26 of 30 and 18 of
20 control mutants caught (R16: 15 of 20).

The bench figures (frame period 320 cycles, mask latency 168 cycles, no frame
lost) come from the workload run of every bench build since the front end
landed, and the coverage and mutant figures from the sign-off runs on the
same RTL (R29 and R30: 99.5% of lines, 99.0% of branches, 27 of 30 and 18 of
20 control mutants caught).

runs/signoff.csv is written by ``signoff run signoff/dfs_detector.toml -D
rev=REV --record`` and holds the main figures of R29 and R30, against which
later whole runs, the ``--release`` runs among them, are compared.
