R16 and R17: hold margin by RVT swaps in the ECO stage
======================================================

R14 and R15 were signed off with thin hold at FF: +2.9 ps (base) and +1.4 ps
(short), and 68 and 123 register or macro endpoints under 8 ps. A top that
times the block flat puts it in another clock and wiring context, so we
wanted more room on the internal paths before hand-off. The ECO
stage could only move a cell between SLVT and LVT, and most short paths were
already LVT from the launching flop on.

Change
------

The ECO stage (commit ``ffc3451``) now reads the kit's RVT views as well.
For every endpoint under 8 ps at the fast or slow corner it steps the cells
of the path one Vt slower, SLVT to LVT and LVT to RVT, starting with the
launching register, where the cell's own setup slack at SS has 30 ps (for
LVT) or 50 ps (for RVT) of room. It stops on an endpoint as soon as that
endpoint reaches 8 ps. RVT and LVT versions of a cell share their footprint,
which the stage compares before every swap, so no wire moves and no
rerouting is needed. An RVT driver that breaks the slew or capacitance limit
goes back to LVT (none did).

flow/eco_libs.tcl brings the RVT views to every script that reads the ECO's
database or a later one: the final stage, the views, the clock report and the
view read-back. The GDS stream and the layout picture read the RVT LEF and
cell layouts, and the scan shift simulation maps RVT cells onto a renamed
copy of the kit's models. Stages up to detailed routing are unchanged.

Two tool findings came up on the way:

* The kit's RVT fast library names the arcs of XOR2, XNOR2 and HAxp5 unlike
  its slow one (``STA-1111 ... timing group combinational not found``). The
  ECO never swaps to those cells, and the warning is silenced.
* After 59 swaps with slack queries in between, OpenSTA's incremental update
  reported a setup WNS of -856.6 ps in the ECO session, while a fresh session
  on the written database read +17.5 ps, and the round was undone for
  nothing. The checks between rounds now follow a full delay update
  (``sta::delays_invalid``).

The ECO stage
-------------

Base::

    routed: setup WNS -5.7 ps, TNS -6.2 ps at slow, hold WNS 0.3 ps at fast, 28.5 ps at slow, 21 slew violations
    eco: 7 drivers to SLVT for slew
    eco: hold rounds done, hold WNS 8.0 ps, 0 RVT drivers restored for slew
    eco: 110 swaps, listed in build/base/reports/eco_swaps.rpt
    eco: setup WNS -5.7 -> 17.5 ps, hold WNS 0.3 -> 8.0 ps, slew violations 21 -> 1 (limit 300 ps)
    shift: setup WNS 849.8 ps at slow, hold WNS 8.2 ps at fast, 28.1 ps at slow

Short::

    routed: setup WNS 6.0 ps, TNS 0.0 ps at slow, hold WNS -0.9 ps at fast, 2.2 ps at slow, 28 slew violations
    eco: 10 drivers to SLVT for slew
    eco: hold rounds done, hold WNS 2.9 ps, 0 RVT drivers restored for slew
    eco: 145 swaps, listed in build/short/reports/eco_swaps.rpt
    eco: setup WNS 6.0 -> 6.0 ps, hold WNS -0.9 -> 2.9 ps, slew violations 28 -> 1 (limit 300 ps)
    shift: setup WNS 863.8 ps at slow, hold WNS 7.7 ps at fast, 17.1 ps at slow

The base revision took 47 RVT swaps, all of them launching flops
(``SDFHx1``), and the short one 118 (113 flops and 5 buffers). An SDFHx1 in
RVT is about 6 ps slower at FF and 20 ps slower at SS than in LVT. The
short revision's last flow figure under 8 ps is the port path from
``scan_in[5]``, whose input buffer is already RVT and which has no other
cell.

The invocation
--------------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``ffc3451``, from 07:44:03 to 08:51:07 UTC (67 min). The build folder was a
copy of R14 and R15's: the stages from synthesis to detailed routing have
the same inputs as there, so their content stamps matched and they were not
rerun, and the run started at the ECO stage. Both revisions then went
through the final stage, their own checks and the sign-off command side by
side, and the shared own checks followed. The clean checkout lay beside the
locked limits, so the ``lock`` check compared them.

.. list-table::
   :header-rows: 1

   * - Check
     - Base (R16)
     - Short (R17)
   * - Sign-off command
     - SIGNOFF PASS, 28 checks pass (``lock`` among them)
     - SIGNOFF PASS, 28 checks pass
   * - Scan shift, eight chains, SRAMs idle
     - pass, 407 s
     - pass, 411 s
   * - Vt mix
     - SLVT 8.29%, RVT 47 cells
     - SLVT 8.43%, RVT 118 cells
   * - Clock report with SRAM clock pins
     - pass
     - pass
   * - Shared checks (floorplan, pins, four-state reset, reset bypass, negatives)
     - all pass
     -

``signoff run --release`` on the same two databases, from the same checkout,
gave SIGNOFF PASS for both revisions with 29 checks each, ``lock`` and
``record`` among them (base 08:51 to 09:38 UTC, short 08:51 to 09:39, side
by side). ``make REV=base views`` and ``make REV=short views`` built all ten
views of each revision from the final databases and read each back (about
9 minutes, side by side), and ``make check-revisions-lef`` found 335 pins
unchanged and the 18 north pins moved between the two LEFs.

Figures before and after
------------------------

Sign-off figures, ``func`` mode; the worst register endpoint includes the
SRAM pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 base
     - R16 base
     - R15 short
     - R17 short
   * - Hold WNS at SS / TT / FF (ps)
     - +19.2 / +9.8 / +2.9
     - +18.9 / +10.0 / +2.7
     - +4.6 / +5.0 / +1.4
     - +19.3 / +12.3 / +6.6
   * - Worst register or macro endpoint at FF (ps)
     - +3.0
     - +8.0
     - +1.4
     - +8.1
   * - Register or macro endpoints under 8 ps at FF
     - 68
     - 0
     - 123
     - 0
   * - Port endpoints under 8 ps at FF
     - 1
     - 1 (``scan_in[6]``, +2.7 ps)
     - 3
     - 1 (``scan_in[5]``, +6.6 ps)
   * - Setup WNS at SS (ps)
     - +17.5
     - +17.5
     - +6.0
     - +6.0
   * - ECO swaps (RVT)
     - 68 (0)
     - 110 (47)
     - 19 (0)
     - 145 (118)
   * - Leakage / total power at TT (mW)
     - 2.11 / 78.26
     - 2.11 / 78.26
     - 2.11 / 78.32
     - 2.11 / 78.32

A second draw of DRC windows, ``signoff run --only drc --seed 2``, passed
on both databases (76 of 378 and 65 of 324 windows, 0 judged markers).

Slew (306.5 and 305.9 ps worst), IR drop (1.18% and 0.67% VDD), DRC, LVS,
the cell count and area, clock latency and skew are the same as in R14 and
R15, since no cell moved. The layout pictures are unchanged.

The base revision's worst hold endpoint is now the port path from
``scan_in[6]``, which sign-off times against an input delay whose reference
register it picks itself. The flow picks another reference register and
gave this path more than 8 ps, so the ECO left it alone: +2.9 ps in R14,
+2.7 ps now, met but under the margin. The flow's and sign-off's figures for
port paths into scan inputs differ by a few ps in either direction, so the
ECO's margin holds for register and macro endpoints only.

Not done: the port paths were not slowed further, and no other ECO margin
was tried.

R18 and R19: drop with an assumed bump array
--------------------------------------------

R8 fed the base grid from a 50 um bump array (rows at y = 35 and 85 um)
with one point for each bump and read 4.0% and 4.3%, over the 3% limit.
One point on a 1.6 um M9 strap makes the current crowd into a spot that a
real pad spreads over its width. ``make REV=base bump-ir`` (and
``REV=short``) now writes a configuration that feeds each rail at every
point of its M9 straps that lies under a 16 um pad, every 2 um along the
strap (162 points for ``VDD``, 144 for ``VSS``), and runs ``signoff run
--only ir`` with it on the final database, which works out the power on the
workload that the drop needs. R18 is the
base revision of R16, R19 the short revision of R17::

    R18  pass drop/VDD: 2.7661 % (at most 3), 19.4 mV at u_fft.u_stage2.u_delay.u_macro (77.668, 122.4)
    R18  pass drop/VSS: 2.6399 % (at most 3), 18.5 mV at u_fft.u_stage2.u_delay.u_macro (77.668, 121.632)
    R19  pass drop/VDD: 1.7833 % (at most 3), 12.5 mV at u_fft.u_stage2.u_delay.u_macro (77.668, 110.544)
    R19  pass drop/VSS: 2.1773 % (at most 3), 15.2 mV at u_fft.u_stage2.u_delay.u_macro (77.668, 109.776)

.. list-table::
   :header-rows: 1

   * - Feed
     - ``VDD`` base
     - ``VSS`` base
     - ``VDD`` short
     - ``VSS`` short
   * - M9 block pins (R16, R17)
     - 1.18%
     - 0.94%
     - 0.67%
     - 0.65%
   * - Bump array, one point a bump (R8, earlier grid)
     - 4.03%
     - 4.27%
     - not run
     - not run
   * - Bump array, 16 um pads (R18, R19)
     - 2.77%
     - 2.64%
     - 1.78%
     - 2.18%

The worst drop stays under the north row of macros, above the north end of
the M9 pins. These figures cover the block's grid only; a top-level grid
between the bumps and the block adds its own drop. Other pad sizes and row
positions were not run.
