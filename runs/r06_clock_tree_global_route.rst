R6: first clock tree and global route
=====================================

The placed base revision of R4 went through flow/cts.tcl and flow/grt.tcl
(6 threads). These stages are not part of CI yet.

Clock tree. A BUFx12 tree with clock wires estimated on M5. A first try left
the SRAM clock gates on a tree of their own, padded with 19 delay buffers:
the SRAMs were clocked 260 to 470 ps after their registers and hold read
-418 ps. The script now detaches the SRAM clock pins and their gates' clock
inputs before the tree is built, and hangs each gate on the net feeding the
nearest ungated leaf buffer afterwards. The 24 gates that drive an SRAM clock
pin (25 fF) are sized to ICGx4, because ICGx1 gave 142 ps of slew there.
``scan_en`` reached 11,246 pins from one buffer and held global routing in
its overflow iterations. repair_design skips a net held by case analysis, so
the script releases ``scan_en`` for the repair and holds it again afterwards.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - Placed (R4)
     - -2.4 / -13.9
     - 7.5 (SS)
     - 81,471
   * - Tree built, before repair
     - -22.7 / -623.8
     - -51.5
     -
   * - After repair
     - 9.4 / 0
     - -25.2 / -36.6
     - 89,621
   * - Global route, clocks on M2 to M7
     - -26.2 / -869.9
     - -30.9 / -1,153.6
     - 89,621
   * - Global route, clocks on M4 to M7
     - -19.4 / -515.8
     - -32.1 / -75.1
     - 89,621

Tool lines of the final runs::

    cts: setup WNS 9.4 ps, TNS 0.0 ps at slow, hold WNS -25.2 ps, TNS -36.6 ps at fast
    grt: setup WNS -19.4 ps, TNS -515.8 ps at slow, hold WNS -32.1 ps, TNS -75.1 ps at fast
    Total 4269655 795811 18.64% 0 / 0 / 0

Global routing has no overflow. The fullest tiles use 84 to 89% of the
capacity that the macros leave, over the pulse-log row and the track-sum
macros. Layer use: M2 36.7%, M3 33.4%, M4 17.5%, M5 6.1%, M6 6.6%, M7 0.5%.

Insertion delay (``report_clock_latency``): clk registers 191 to 369 ps, a
spread of about 178 ps; pclk registers 122 to 245 ps; SRAM clock pins 340 to
380 ps at SS and 208 to 249 ps at FF. Hold repair added 994 buffers and left
two write-mask pins of overlap buffer 0 (RSZ-0064), both fed by the one
register ``u_ob0.write_odd``.

Open after this run, for the next pass:

* The clk register skew. The 15 clk gates and 8 pclk gates sit on a sparse
  tree of their own (267 um of sink wire on average). They need to hang on
  the register tree like the SRAM gates, or the port-register window of
  sign-off (30 ps) will fail.
* The worst setup path after global route, a 16-stage carry chain in
  ``u_merge.u_pass`` that also loses 55 ps to skew, and a scan hold path into
  ``u_ob1.read_data[47]``. No repair ran after global route.
* The write mask of the overlap buffers, to be registered per half.
* The SRAM clock gates are sized up by the script; the RTL may instantiate
  the larger gate instead.
