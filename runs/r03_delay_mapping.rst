R3: mapping for delay
=====================

We replaced ABC's default script by a delay-oriented one (``strash; &get -n;
&nf -D 700; &put; buffer; upsize -D 700; dnsize -D 700``, now
flow/abc_delay.script). On the same RTL and outline as R2:

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Cells after synthesis
     - 66,302
     - 75,584
   * - Cell area (um2)
     - 9,026
     - 9,985
   * - Global placement WNS (ps)
     - -328.7
     - -545.6
   * - Placed WNS, TNS (ps)
     - -69.3, -987
     - 6.3, 0
   * - Hold WNS (ps)
     - 10.0
     - 16.8
   * - SLVT after placement
     - 11.8%
     - 8.8%

The mapping costs 14% more cells and 11% more area and closes the placed
timing, so the flow keeps it. Because the cell area grew, the outline no longer
gave 49% and was re-sized for R4. Synthesis also became faster (46 s).
