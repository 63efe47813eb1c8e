R7: first routed base revision and first whole sign-off run
===========================================================

The base revision of commit 4804121 (RTL frozen at 7bb032a) went from
synthesis to GDS with the committed flow (8 threads), and
``signoff run signoff/dfs_detector.toml -j 12 --record`` judged it. The ECO
stage found no setup or hold miss on its own extraction and kept the routed
database as it was.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - Placed
     - +5.6 / 0
     - +6.6 (SS)
     - 81,460 cells
   * - Clock tree, repaired
     - +10.4 / 0
     - +6.8
     - 5,815 hold buffers
   * - Global route, before repair
     - -19.5 / -472.4
     - +2.0
     - no overflow
   * - Global route, repaired
     - -0.3 / -0.3
     - +6.3
     - 346 hold buffers, no overflow
   * - Detailed route, extracted
     - +8.4 / 0
     - +0.1
     - 0 router violations

Detailed routing took 111 minutes and 30 GB: 18,922 violations after the
first pass, then 2,275, 1,149, 67, 5 and 0. Wire length is 462,660 um (M2
137,436, M3 190,010, M4 90,007, M5 23,944, M6 20,188, M7 1,076), with 810,694
vias. The clock tree took 5,815 hold buffers, six times as many as in R6.
Most are on scan paths (the first hold endpoint was a scan input of the
transform's stage 2), where a flop and its chain neighbour sit on different
gated branches. Stitching the chains by clock branch as well as by place is
left for the next pass.

Sign-off
--------

Tool lines::

    PASS  equiv        6 of 6 items passed, 153 s
    PASS  crossings    9 of 9 items passed, 269 s
    FAIL  electrical   7 of 13 items passed, 321 s
            fail slew/func/SS: 18 pins over; worst u_bins.cc_i2[1]/D 11.21 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed, 324 s
            fail SS: 224 of 84739 loaded nets have no or partial parasitics (unrouted or open?): mask_bits[0], ...
    FAIL  slack        42 of 45 items passed, 336 s
            fail removal/shift/SS: -0.035346 ns (at least 0), rst_n to u_reset_core.stage1/RESETN; 4 of 4 endpoints miss
    PASS  lvs          7 of 7 items passed, 548 s
    PASS  clocks       16 of 16 items passed, 773 s
    ERROR power        0 of 1 items passed, 700 s
            error run: the parasitics do not fit the layout (pin report_data[23]:8 not found)
    PASS  gatesim      24 of 24 items passed, 1145 s
    PASS  routing      6 of 6 items passed, 1398 s
    FAIL  drc          3 of 4 items passed, 1545 s
            fail rule/M6.W.2: 1074 of 'Max. vertical width of M6 : 640nm' at (50.17, 74.98) ... stock blocks have none
    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  rtl          6 of 6 items passed, 1693 s
    SIGNOFF FAIL dfs_detector-base (not signed off): 22 passed; failed: power, ir, drc, parasitics, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack at SS / TT / FF (ps)
     - +8.4 / +168.1 / +217.8
     - +853.5 / +901.5 / +926.9
   * - Hold slack at SS / TT / FF (ps)
     - +1.9 / +1.5 / +0.1
     - -35.3 / -30.5 / -23.4 (removal)
   * - Clock latency / skew / port skew (ps)
     - 324.4 / 64.6 / 28.2
     -
   * - Clock slew at TT (ps)
     - 35.7
     -

Sign-off's setup slack equals the flow's own extracted figure (+8.4 ps). The
worst setup paths run from the merger's hand-off and choice registers into
its closing registers.

Causes
------

* The 11 ns slews are on the 207 pins that one ``TIELOx1`` drives across the
  die (one ``TIEHIx1`` drives 295 more). Synthesis leaves one tie cell of
  each kind, and the flow never split them.
* Yosys names an output register after its port (``mask_bits[72]`` is both a
  port and the register behind its output buffer). The SPEF reader takes the
  port net's inner node ``mask_bits[72]:8`` for a pin of that register and
  drops the port's resistors, so the 224 output nets of ``mask_bits``,
  ``report_data`` and ``prdata`` had partial parasitics and the power run
  stopped.
* In shift mode both reset pins are timed from ``clk``, and their release
  reaches the reset synchronizers' clear pins 35 ps inside the removal
  window. The flow times only the functional mode, where that path has its
  1 ns bound and no hold check.
* pdngen fills the whole overlap of each M5 strap with a 1.6 um M8 strap
  with 14 rows of cuts, so the M6 landing of every stack is 1.54 um tall
  against the deck's 0.64 um maximum. The deck ran on 76 of 378 windows and
  found 1,074 such markers; the database has 11,222 such shapes.

What followed is in R8: the register names and the via stacks were mended on
the routed database, while the tie cells and the reset release need new
cells, whose ECO routing took as long as the first route and was stopped.

Not judged in this run: power and IR drop (the power run stopped on the
parasitics), antenna (the kit has no antenna rules).
