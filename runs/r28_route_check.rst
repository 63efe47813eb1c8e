R28: the route_check stage on the release 1.2 build
===================================================

The ``route_check`` stage (flow/route_check.tcl, between detailed routing
and the ECO stage) run inside ``make signoff SIGNOFF_ARGS=--record`` in a
copy of R25's and R26's build folder, so that every stage up to detailed
routing was kept and ``route_check``, the ECO stage, the final database and
sign-off were rebuilt. Clean checkouts of the commits named below, on the
15-core machine, on 27 December 2026.

The stage runs the router's checker (``drt::check_drc``) on drt.odb in three
strips that overlap by 2 um, each under a 3.0 um and a 2.4 um gcell grid.
A marker counts when both grids report it; a counted marker between two
objects is repaired (the nets it names lose their wires and the router runs
again on the routed database), and the stage fails if one is left. Markers
with one source are listed in reports/route_check.rpt and not repaired.

R28a: reroute alone (commits ``bf8dabd`` and ``178782d``)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * -
     - base (R25's drt.odb)
     - short (R26's drt.odb)
   * - Check: markers that both grids report
     - 12 (the same as in R28b, whose logs replaced these): the fault (M3
       ``Corner Spacing``, ``_014495_`` and
       ``se_leaf_net_7332289``, box (219.438, 71.213) to (219.456, 71.221)
       um) and 11 with one source, all on M3 at x = 163.98 to 164.00 um
     - 10 in 217 s: one M3 ``Corner Spacing`` between ``_000589_`` and
       ``_056511_``, box (163.998, 67.325) to (164.016, 67.339) um, and 9
       with one source at x = 163.98 to 164.00 um
   * - Repair, first attempt
     - stopped on DRT-1231 (``u_merge.stream_bank[0].u_bank.f_max_flat[72]/SE``
       without an access point) 11 min in
     - stopped on DRT-1231
       (``u_merge.stream_bank[1].u_bank.slot[9].bin_sum[12]/SE``) 13 min
       into the router's first iteration
   * - Repair, second attempt (the pin's net rerouted too)
     - stopped by hand in the first iteration, once the short revision had
       shown that a reroute alone leaves the marker
     - 48 min 21 s in the router (pin access 7 min, iterations of 19:40,
       19:37, 4:25 and 4:38 min, violations 189, 162, 161, 0), peak 31.0 GB
   * - Check after the repair
     -
     - the same ``Corner Spacing`` marker in the same box, and the same 9
       with one source: the stage failed

The router accepts both corner-spacing shapes while it routes: it ended
detailed routing with "Number of violations = 0", and rerouting the short
revision's two nets from their guides gave the marker again in the same box.

The two markers against the layout deck's rule: M3.S.6 asks 20 nm
corner-to-corner, measured as a Euclidean distance (the kit's layout deck,
read, not run). The base revision's marker box is 18 by 8 nm,
19.7 nm corner to corner, under the rule, and the deck and sign-off report
it (R25). The short revision's is 18 by 14 nm, 22.8 nm, over the rule;
sign-off's routing check does not report it (R26), while the router's
checker does, on drt.odb and equally on a DEF written from it and read back
(probe on the strip x = 150 to 230 um: the same 17 markers). The route_check
stage repairs both, which is stricter than sign-off.

R28b: reroute around an obstruction (commit ``262eeb5``)
--------------------------------------------------------

The repair now puts an obstruction on each counted marker's box, on its
layer, while the router runs, and removes it before writing the database;
the router reads the access points that detailed routing stored
(``-no_pin_access``) instead of running pin access again.

``make signoff SIGNOFF_ARGS=--record`` of ``262eeb5`` in the same folder,
from 02:26 UTC; the short revision's part was stopped before its
``route_check`` ran, and the shared own checks after sign-off were not run
(see below).

.. list-table::
   :header-rows: 1

   * - Base revision
     - R28b
   * - Check on drt.odb
     - 12 markers that both grids report, 236 s; 1 between two objects
       (the fault), 11 with one source
   * - Obstruction while rerouting
     - M3, (219.438, 71.213) to (219.456, 71.221) um
   * - Attempt 1 (``_014495_``, ``se_leaf_net_7332289``)
     - stopped on DRT-1231 at ``u_merge.stream_bank[0].u_bank.f_max_flat[72]/SE``
       in the first iteration, 5 min after the router started
   * - Attempt 2 (and that pin's net)
     - stopped on DRT-1231 at ``config_snapshot[156]/D`` in the third
       iteration, 46 min in (violations 166 and 155 after the first two)
   * - Attempt 3 (and that pin's net)
     - 4 nets rerouted in 2,800 s; violations 177, 155, 155, 0 after the
       four iterations; peak 31.5 GB
   * - Check after the repair
     - 11 markers that both grids report, 228 s, all with one source (the
       eleven of drt.odb); 0 between two objects
   * - Stage time
     - 1 h 47 min (02:26 to 04:13)
   * - ECO stage on route_check.odb
     - setup +16.3 ps at SS, hold +8.0 ps at FF (+28.0 at SS), port paths
       +13.8 ps at FF, slew 248.9 / 166.8 / 124.7 ps at SS / TT / FF, 61
       swaps, SLVT 8.1% of all instances with fillers, 46 RVT; ``shift`` and
       ``capture`` +850.5 ps setup, +8.0 ps hold at FF
   * - Own checks of the revision
     - Vt mix (SLVT 8.24% of 82,978 standard cells), scan shift of the
       routed netlist (eight chains flush, 15 macros idle, 399 s), clock
       report: all pass
   * - Sign-off
     - SIGNOFF PASS, 28 checks (``lock`` among them; ``frozen``,
       ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
       applicable); ``routing`` 0 violations, 0 shorts, 0 of 83,068 nets
       open; ``drc`` 0 markers judged on 76 of 378 windows (44,259 markers in
       15 stock rules not judged)
   * - Sign-off figures
     - setup +16.3 ps at SS in ``func``, +850.5 ps in ``shift`` and
       ``capture``; hold +28.0 / +15.8 / +8.0 ps at SS / TT / FF in every
       mode; slew 248.9 / 166.8 / 124.6 ps, 0 pins over 320 ps; capacitance
       14.99 fF at most (23.04 allowed); 78.3 mW at TT (estimate); static
       drop 1.18% (8.3 mV, estimate); clock latency 325.8 ps, skew 56.8 ps,
       port skew 28.7 ps; wire 494,349 um (R25: 494,342)
   * - Hand-off views
     - ``make REV=base views``, 15 min 15 s: 11 of 11 read back

The ``--record`` of this run renewed the base revision's rows of
runs/signoff.csv (setup 0.016263 ns, hold 0.008006 ns, 78.3292 mW, wire
494,349 um); the short revision's rows are R26's.

Not run in R28b: the short revision's ``route_check`` with the obstruction
and everything after it, and the own checks shared by both revisions
(floorplan and its negative run, the pin comparison of the two final
databases, the four-state reset, the reset bypass and the negative runs of
the Vt, scan and clock checks), since the pin comparison needs the short
revision's final database of the same flow.

``signoff run signoff/dfs_detector.toml -D rev=base --release --out
build/signoff/base-release`` on R28b's database, in the same folder after the
run above had renewed runs/signoff.csv, from 05:06 to 05:35 UTC (29 min 45
s): SIGNOFF PASS, 29 checks, ``lock`` and ``record`` (18 of 18 figures
against the record) among them.

Tries that did not serve
------------------------

Two ways to make the repair cheaper were tried by hand on R25's base
drt.odb and stopped; neither is in the flow.

- Every other signal net made special for the reroute, its wire kept aside
  and put back afterwards, so that the router routes only the marker nets:
  the router stopped in its first iteration on DRT-0053 ("updateGCWorker
  cannot find frNet in DRWorker"), with the nets' shapes given as the
  special nets' regular wire and, in a second try, as special wires.
- Every other net's wire led by a one-point path of type FIXED, so that the
  router keeps it: the first iteration ran at about the speed of an
  ordinary one (10% in 5 min at three threads) and held 15.8 GB at three
  threads, beside a repair of 30 GB; stopped for the machine's memory.
