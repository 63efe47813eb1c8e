R25 and R26: release 1.2 from an empty build folder
===================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``7d88b26`` (the flow of design review B1 to B5) with an empty build folder,
on the 15-core machine, from 18:48:14 to 22:25:29 UTC (3 h 37 min). R25 is
the base revision and R26 the short one. The make target exited non-zero.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Failing items
   * - base (R25)
     - SIGNOFF FAIL: 26 checks pass, ``routing`` and ``drc`` fail
     - ``routing``: ``rules/Corner_Spacing/M3``, one marker between
       ``_014495_`` and ``se_leaf_net_7332289`` at (219.447, 71.217) um;
       ``drc``: ``rule/M3.S.6`` (corner-to-corner spacing of two M3 shapes,
       20 nm), one marker at the same place
   * - short (R26)
     - SIGNOFF PASS: 28 checks pass
     -

``signoff run signoff/dfs_detector.toml -D rev=short --release`` on R26's
database, in the same folder after the run had written runs/signoff.csv, took
22 min 45 s and is SIGNOFF PASS: 29 checks pass, ``lock`` and ``record``
(18 of 18 figures against the record) among them. It was not run on R25's
database, which had failed.

Every own check passed in the same run, each with its negative run: the
scan shift of all eight chains on both routed netlists with the 15 macros
idle (275 s and 282 s), the Vt mix (SLVT 8.24% base, 8.36% short), the clock
report, the floorplan and pin checks, the pin comparison of the two final
databases, the four-state reset and the reset bypass. The hand-off views of
the base revision were built from its final database in the same folder
(``make REV=base views``, 9 min 28 s): 11 of 11 read back.

Stage by stage
--------------

From the stage logs of the build folder (kept on the build machine, not
committed). R24 (same flow, base revision from R23's netlist in a folder of
its own) stands beside the base revision.

.. list-table::
   :header-rows: 1

   * -
     - R24 base
     - R25 base
     - R26 short
   * - Detailed placement: setup, hold at FF
     - +7.9 ps, +11.3 ps
     - +7.9 ps, +11.3 ps
     - +11.3 ps, +9.0 ps
   * - Clock tree stage: wire buffers, setup, hold at FF
     - 918 in 526 nets and 16 more, +12.9 ps, +7.4 ps
     - 918 in 526 nets and 16 more, +12.9 ps, +7.4 ps
     - 980 in 599 nets and 24 more, +12.0 ps, +6.0 ps
   * - Hold buffers: clock tree, shift, capture, global route, port
     - 3,688, 42, 64, 277, 55
     - 3,688, 42, 64, 277, 55
     - 3,622, 46, 43, 333, 45
   * - Global route: setup, hold at FF
     - +15.5 ps, +7.8 ps
     - +15.5 ps, +7.8 ps
     - +13.0 ps, +3.1 ps
   * - Global route: worst slew SS / TT / FF
     - 238.8 / 165.4 / 125.7 ps
     - 238.8 / 165.4 / 125.7 ps
     - 235.9 / 157.5 / 117.0 ps
   * - Detailed route (12 threads): router's count, wire, time
     - 0, 494,273 um
     - 0, 494,341 um, 67 min
     - 0, 506,355 um, 64 min
   * - Routed (extracted): setup, hold at FF, pins over 300 ps
     - +16.3 ps, +0.5 ps, 0
     - +16.3 ps, 0.0 ps, 0
     - +10.9 ps, +0.3 ps, 0
   * - ECO: swaps, setup, hold at FF, port-path hold at FF
     - 63, +16.3 ps, +8.1 ps, +13.0 ps
     - 61, +16.3 ps, +8.0 ps, +13.8 ps
     - 127, +10.9 ps, +8.0 ps, +14.8 ps
   * - ECO: worst slew SS / TT / FF
     - 254.7 / 170.6 / 127.3 ps
     - 248.9 / 166.8 / 124.7 ps
     - 255.3 / 171.9 / 129.4 ps
   * - ECO: ``shift`` and ``capture``, setup at SS, hold at FF
     - +849.8 ps, +8.1 ps
     - +850.5 ps, +8.0 ps
     - +863.1 ps, +8.1 ps
   * - Final: standard cells (sign-off's count), SLVT, RVT
     -
     - 82,978, 8.24%, 46
     - 83,109, 8.36%, 115

R24 and R25 had the same inputs. Their detailed placement, shift and capture
databases are the same bytes; the clock tree and global route databases
differ in bytes with the same figures (as between two checkouts of
``b1ea085``, design review B3), and detailed routing then differed by 68 um
of wire and 0.5 ps of routed hold at FF. The ECO's margins covered that.

Sign-off's figures
------------------

Worst paths by mode and corner from each run's timing reports
(``scripts/slack_table.py``)::

    R25 base
    mode     corner  setup_ps  hold_register_ps  hold_port_ps  slew_ps
    func     SS          16.3              28.1          38.2    248.9
    func     TT         183.0              15.8          23.1    166.8
    func     FF         237.4               8.0          12.9    124.6
    shift    SS         850.5              28.1          38.2    248.9
    shift    FF         925.6               8.0          12.9    124.6
    capture  SS         850.5              28.1          38.2    248.9
    capture  FF         925.6               8.0          12.9    124.6

    R26 short
    mode     corner  setup_ps  hold_register_ps  hold_port_ps  slew_ps
    func     SS          10.9              26.4          38.9    255.3
    func     TT         165.0              15.0          23.0    171.9
    func     FF         223.4               8.0          14.0    129.4
    shift    SS         863.1              26.4          38.9    255.3
    shift    FF         930.2               8.0          14.0    129.4
    capture  SS         863.1              26.4          38.9    255.3
    capture  FF         930.2               8.0          14.0    129.4

(``shift`` and ``capture`` at TT are in the script's full output, between
the SS and FF rows.) The worst port path at FF is ``scan_in[5]`` into the
first flop of its chain in both revisions, +12.9 and +14.0 ps, where R21
(release 1.1 rebuilt) had +1.5 and +5.2 ps; the worst slew at any corner is
255.3 ps, where R21 had 320 ps at FF. Other figures of the two runs:

.. list-table::
   :header-rows: 1

   * -
     - R25 base
     - R26 short
   * - Clock latency, skew, port skew at SS
     - 325.5, 56.7, 28.8 ps
     - 331.9, 60.4, 34.3 ps
   * - Power at TT (macros, clock, leakage)
     - 78.3 mW (48.1, 9.8, 2.1)
     - 78.4 mW (48.1, 9.8, 2.1)
   * - Static drop, ``VDD``
     - 1.18% (8.3 mV)
     - 0.67% (4.7 mV)
   * - Standard cell area, utilization
     - 11,596.8 um2, 51.8%
     - 11,618.7 um2, 57.1%
   * - Wire, vias
     - 494,342 um, 831,348
     - 506,355 um, 847,558
   * - DRC: markers judged, stock-rule markers not judged
     - 1 (M3.S.6), 44,259
     - 0, 42,780

The fault
---------

The router's log for the base revision ends its last iteration with
``Number of violations = 0``, and ``drt: 0 router violations``. Its own
checker (``drt::check_drc``), run on drt.odb around the marker's place,
reports the same corner-spacing fault, so the fault is in the routed
database as written and not made by the ECO stage or the GDS: the router's
count at the end of its iterations missed it. The net ``se_leaf_net_7332289``
is one of the scan-enable leaf nets of design review B1. The flow had no
check of the routed database beyond the router's own count. Design review
B6 gives the fix: a ``route_check`` stage between detailed routing and the
ECO, which runs the router's checker over the whole die, routes the nets
that its markers name again, and checks again.

.. image:: img/r25_routed_base.png
   :alt: R25's routed base revision

.. image:: img/r26_routed_short.png
   :alt: R26's routed short revision

The final databases of R25 (base) and R26 (short), written by
flow/layout_image.py in the final stage: macros orange, channel blockages
pink, flops blue, other cells grey.

R27: tries of a routed check and repair
---------------------------------------

flow/route_check.tcl was written after R25 and tried, inside ``make
signoff`` in R25's build folder, on R25's and R26's drt.odb (commits
``3d7344b``, ``fa90701`` and ``c7d54e2``, in which a ``route_check`` stage
stood between detailed routing and the ECO; a later commit took the stage
out of the flow again and kept the script). No sign-off run
read any of its databases.

- The router's checker on the whole die at once (``3d7344b``): on the short
  revision at twelve threads it took the machine's 47 GB within three
  minutes and was stopped; at three threads on the base revision it passed
  39 GB in four and a half minutes and was stopped.
- Three strips that overlap by 2 um, each under a 3.0 um and a 2.4 um gcell
  grid, a marker counting when both grids report it (``fa90701``): on the
  strip of the base revision that holds the fault, the two grids gave 42
  and 12 markers, and the fault was the one marker in both. Over the whole
  base revision, 12 markers were confirmed in 208 s: the fault, and eleven
  single-net markers on M3 at x = 163.98 to 164.00 um (nets
  ``_003841_``, ``se_leaf_net_2831839``, ``_006520_``). The repair of the
  five nets that they name stopped three minutes into the router's first
  iteration on DRT-1231 (``u_merge.stream_bank[0].u_bank.f_max_flat[72]/SE``
  without an access point, a net that no marker named).
- With the repair restarted for each DRT-1231 pin's net (``c7d54e2``): on
  the short revision, whose database sign-off passed (R26), the strips gave
  77 and 85, 39 and 20, 17 and 20 markers, and 10 were confirmed in 242 s,
  all on M3 at x = 163.98 to 164.02 um (nets ``_063912_``, ``_056403_``,
  ``_000589_``, ``_056511_``). Sign-off's routing check reports none of
  them. The router's first iteration over the routed database took about
  14 minutes to reach 70%, rose to 106 violations of its own, and stopped
  again on DRT-1231
  (``u_merge.stream_bank[1].u_bank.slot[9].bin_sum[12]/SE``). The second
  attempt, with that pin's net rerouted too, spent 7 min on pin access and
  20 min on the router's first iteration over the whole die, which ended
  with 197 violations; it was stopped in the second iteration, so the
  repair never finished.

So the script does not yet serve: its confirmed markers include nine to
eleven at one x position in both revisions that sign-off does not report,
and a repair by the router on a routed database is slow (its first
iteration goes over the whole die, as in a full detailed route), adds
violations of its own, and stops on scan-enable pins without an access
point. Both DRT-1231 pins are ``SE``
pins on the leaf nets of design review B1.
