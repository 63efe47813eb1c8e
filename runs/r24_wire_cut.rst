R24: wires cut at 60 um, base revision to the ECO stage
=======================================================

A development build of commit ``b62525b``'s flow (``make REV=base
BUILD=build/devbase eco``, then the final stage), from R23's synthesized
netlist in a build folder of its own; the stages from the floorplan on ran
again, since the content stamps name the build folder. The short revision
ran the same way to global route only. Figures from the stage logs.

.. list-table::
   :header-rows: 1

   * -
     - R23 base (no cut)
     - R24 base (60 um cut)
     - R24 short (60 um cut)
   * - Clock tree stage: wire buffers, setup, hold at FF
     - none, +10.6 ps, +7.4 ps
     - 918 in 526 nets and 16 more, +12.9 ps, +7.4 ps
     - +12.0 ps, +6.0 ps
   * - Hold buffers: clock tree, global route, port
     - 3,689, 279, 57
     - 3,688, 277, 55
     - 3,622, 333, 45
   * - Global route: setup, hold at FF
     - +13.1 ps, +8.8 ps
     - +15.5 ps, +7.8 ps
     - +13.0 ps, +3.1 ps
   * - Global route: worst slew SS / TT / FF
     - 239.5 / 222.0 / 218.6 ps
     - 238.8 / 165.4 / 125.7 ps
     - 235.9 / 157.5 / 117.0 ps
   * - Detailed route
     - 0 violations, 503,135 um
     - 0 violations, 494,273 um
     - not run
   * - Routed (extracted): setup, hold at FF, pins over 300 ps
     - +12.3 ps, -1.8 ps, 6
     - +16.3 ps, +0.5 ps, 0
     -
   * - ECO: swaps, setup, hold at FF, port-path hold at FF
     - 76, +12.4 ps, +8.0 ps, +17.2 ps; stage failed
     - 63, +16.3 ps, +8.1 ps, +13.0 ps; stage passed
     -
   * - ECO: worst slew SS / TT / FF
     - 310.5 / 223.5 / 190.8 ps
     - 254.7 / 170.6 / 127.3 ps
     -
   * - ECO: ``shift`` and ``capture``, setup at SS, hold at FF
     -
     - +849.8 ps, +8.1 ps in each
     -

The ECO stage's own lines::

    eco: clk reference register u_merge.u_pass.s_t_low6[15]/CLK, +0.05 ps from sign-off's at fast
    routed: setup WNS 16.3 ps, TNS 0.0 ps at slow, hold WNS 0.5 ps at fast, 27.9 ps at slow, 0 slew violations
    eco: setup WNS 16.3 -> 16.3 ps, hold WNS 0.5 -> 8.1 ps, slew violations 0 -> 0 (limit 300 ps)
    eco: slow corner, worst slew 254.7 ps at _126895_/B, port-path hold WNS 38.3 ps from scan_in[5] to u_merge.stream_bank[1].u_bank.slot[12].current_high[0]/SI
    eco: fast corner, worst slew 127.3 ps at _126895_/B, port-path hold WNS 13.0 ps from scan_in[5] to u_merge.stream_bank[1].u_bank.slot[12].current_high[0]/SI
    shift: setup WNS 849.8 ps at slow, hold WNS 8.1 ps at fast, 29.4 ps at slow, 15.8 ps at typical
    capture: setup WNS 849.8 ps at slow, hold WNS 8.1 ps at fast, 29.4 ps at slow, 15.8 ps at typical

A timing-only sign-off run on the final database (``signoff run --only
parasitics,electrical,slack,corners``, SIGNOFF PARTIAL: those four checks
passed, the rest not run) read the same slews, and its worst paths by mode
and corner (``scripts/slack_table.py``)::

    mode     corner  setup_ps  hold_register_ps  hold_port_ps  slew_ps
    capture  SS         849.8              29.4          37.1    254.7
    capture  TT         899.3              15.8          21.3    170.6
    capture  FF         925.3               8.1          12.4    127.3
    func     SS          16.3              29.4          37.1    254.7
    func     TT         183.3              15.8          21.3    170.6
    func     FF         236.9               8.1          12.4    127.3
    shift    SS         849.8              29.4          37.1    254.7
    shift    TT         899.3              15.8          21.3    170.6
    shift    FF         925.3               8.1          12.4    127.3

The worst port path at FF is ``scan_in[5]`` into
``u_merge.stream_bank[1].u_bank.slot[12].current_high[0]/SI`` at +12.4 ps,
0.6 ps under the ECO stage's figure for it; the worst slew pin is
``_126895_/B`` at every corner. Clocks, constraints, crossings, layout,
power, DRC and the function checks were not run on this database.

The cut removed every extracted pin over 300 ps before any swap, and left
45 ps between the worst extracted slew and the ECO's limit at SS, where R23
had none. The wire buffers cost about 730 cells and did not cost setup: the
clock tree stage, global route and routed setup all came out 2 to 4 ps
better than R23's. This is one build of one revision, with a partial sign-off run only.

.. image:: img/r24_routed_base.png
   :alt: R24's routed base revision

R24's final base database (written by flow/layout_image.py in the final
stage): macros orange, channel blockages pink, flops blue, other cells grey.
