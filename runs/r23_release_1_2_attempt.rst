R23: the first release 1.2 build, stopped at the base revision's ECO stage
==========================================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``b1ea085`` with an empty build folder, started at 14:20:15 UTC. The base
revision's ECO stage failed at 16:13 on its new slew check, so the base
revision got no final database and no sign-off run. The run was stopped at
16:19, with the short revision in its first detailed-routing iteration, since
its build could no longer make the release.

Base revision, stage by stage
-----------------------------

From the stage logs (build folder kept, not committed):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree
     - 923 ``scan_en`` leaf buffers (largest leaf 80 pins before, 16 after);
       setup +10.6 ps, hold +7.4 ps at FF; 3,689 hold buffers
   * - Shift, capture
     - 43 and 63 hold buffers; hold +10.0 ps at FF after each
   * - Global route
     - 279 hold buffers and 57 port hold buffers; one repeat of the
       electrical repair (``_123121_/B``, 267.6 ps at SS); setup +13.1 ps,
       hold +8.8 ps at FF; worst slew 239.5 / 222.0 / 218.6 ps at SS / TT /
       FF; port-path hold +20.0 ps at FF
   * - Detailed route
     - 0 violations, 503,135 um of wire, 73 min at 12 threads
   * - ECO
     - routed: setup +12.3 ps, hold -1.8 ps at FF, 6 pins over 300 ps;
       after 76 swaps: setup +12.4 ps, hold +8.0 ps, port paths +17.2 ps at
       FF; worst slew 310.5 / 223.5 / 190.8 ps at SS / TT / FF; the stage
       failed on ``u_core_regs.window[16]/D`` and its driver ``_131751_/Y``

The ECO stage's own lines::

    eco: clk reference register u_merge.u_pass.s_tf_high6[5]/CLK, -0.10 ps from sign-off's at fast
    routed: setup WNS 12.3 ps, TNS 0.0 ps at slow, hold WNS -1.8 ps at fast, 25.7 ps at slow, 6 slew violations
    eco: 3 drivers to SLVT for slew
    eco: setup WNS 12.3 -> 12.4 ps, hold WNS -1.8 -> 8.0 ps, slew violations 6 -> 2 (limit 300 ps)
    eco: slow corner, worst slew 310.5 ps at u_core_regs.window[16]/D, port-path hold WNS 38.6 ps from pwdata[22] to config_snapshot[113]/D
    eco: fast corner, worst slew 190.8 ps at _123132_/B, port-path hold WNS 17.2 ps from report_ready to report_valid$_SDFF_PP0_/D
    ERROR: 2 slew and 0 capacitance misses, hold WNS 8.0 ps after the ECO

The fixes of release 1.2 did what they were for: the worst slew at FF fell
from 298 to 320 ps (R17, R21) to 190.8 ps, the port paths kept 17.2 ps of
hold at FF against sign-off's own reference register, and the reference
registers of the ECO lay within 0.16 ps of sign-off's. The miss is at SS.

Diagnosis
---------

The routed database with its extracted parasitics (SS, LVT and SLVT views),
with a 250 ps limit to list the nets near the limit, before the ECO's swaps:

.. list-table::
   :header-rows: 1

   * - Load pin
     - Slew (ps)
     - Net span (um)
     - Driver
   * - ``u_core_regs.window[16]/D``
     - 355.1
     - 94.9
     - ``NAND2x1``
   * - ``u_core_regs.window[8]/D``
     - 343.2
     - 98.4
     - ``NAND2x1``
   * - ``u_core_regs.window[12]/D``
     - 306.3
     - 91.2
     - ``NAND2x1``
   * - ``u_core_regs.window[23]/D``
     - 299.2
     - 92.6
     - ``NAND2x1``
   * - ``_123132_/B``
     - 291.9
     - 151.0
     - ``OA21x2``
   * - ``_123210_/B``
     - 288.8
     - 168.4
     - ``OA21x2``
   * - ``u_core_regs.window[18]/D``, ``[4]``, ``[2]``, ``[7]``, ``[9]``
     - 252 to 274
     - 91 to 95
     - ``NAND2x1``, ``NOR2x1``

Each window register's D input is one gate 91 to 98 um away, and the global
route's estimate had them all under 240 ps (the stage's worst was 239.5 ps
elsewhere). So the estimate reads long wires from small gates 30 to 50% low,
and a 25% margin does not cover them; an SLVT driver took the worst from
355 to 310.5 ps. The kit's extraction is the one sign-off uses (R16's flow and
sign-off both read 306.5 ps on ``u_core_regs.window[8]/D``), so the ECO's
figure is sign-off's, and release 1.1 had passed with those nets under 320
ps. The base database has 584 signal nets over 60 um of span, 254 over 80 um
and 69 over 120 um.

Fix
---

The clock tree stage's and the global route's ``repair_design`` now cut
every wire at 60 um (``-max_wire_length``), whatever its estimated slew, so
that no gate drives a long wire alone (design review B5). The ECO stage's
check is unchanged.
