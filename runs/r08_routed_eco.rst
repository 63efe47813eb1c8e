R8 and R9: ECO on the routed base revision and the whole sign-off run
=====================================================================

Both runs start from R7's routed database (RTL frozen at 7bb032a) and change
only what needs no new cells or wires, because an ECO with new cells did not
finish in time (R8a below).

R8a: ECO with new cells, stopped
--------------------------------

The first ECO stage renamed the output registers, gave each tie load its own
cell (``repair_tie_fanout``: 206 ``TIELOx1`` and 294 ``TIEHIx1``), put two
hold buffers in front of the reset synchronizers' clear pins, and repaired
slew (6 nets, 13 buffers) and hold (67 endpoints, 73 buffers) on the
extracted parasitics. Legalizing 500 new tie cells moved neighbours up to
500 sites, and 857 nets lost their wires. Detailed routing then met the
moved cells under untouched wires everywhere: its first pass stood at 17,492
violations after 30 minutes at 80%, as slow as the first route. It was
stopped. The tie cells belong in the floorplan stage, and the reset delay in a hold
repair with the shift mode's constraints, in the next full pass.

R8: register names and supply vias
----------------------------------

The ECO stage now only renames the 224 registers that share a port's name
(``mask_bits[72]`` becomes ``mask_bits_reg[72]``) and repairs timing only on
a miss; it found none (setup +8.4 ps, hold +0.1 ps). flow/eco_grid.tcl cuts
the nine supply via definitions with more than four cut rows to four rows.

::

    eco: 224 registers renamed
    eco: no setup or hold miss, no cell changes
    eco: 9 supply via definitions cut to four rows

Sign-off, with the IR feed at a 50 um bump array (two rows per rail, at
y = 35 and 85 um)::

    PASS  parasitics   3 of 3 items passed, 383 s
    PASS  power        4 of 4 items passed, 1156 s
    FAIL  drc          3 of 4 items passed, 1465 s
            fail rule/M6.W.2: 1074 of 'Max. vertical width of M6 : 640nm' at (50.17, 74.98) ...
    FAIL  ir           0 of 2 items passed, 1469 s
            fail drop/VDD: 4.031 % (at most 3), 28.2 mV at u_fft.u_stage2.u_delay.u_macro (77.668, 122.4)
            fail drop/VSS: 4.2671 % (at most 3), 29.9 mV at u_fft.u_stage2.u_delay.u_macro (77.668, 121.632)
    SIGNOFF FAIL dfs_detector-base (not signed off): 24 passed; failed: ir, drc, slack, electrical

The parasitics now fit, so power ran: 78.4 mW at TT on the workload, of which
48.1 mW are the macros (their Liberty power and the specification's budgets),
40.2 mW internal, 9.1 mW switching, 2.1 mW leakage and 9.8 mW in the clock
network.

The M6 markers stayed, at the same places. Beside its via stacks, pdngen
draws an M6 fill shape of the stack's full height (1.536 um) between the M5
and M7 landings, and that shape, not the via, breaks the rule.

The drop peaks under the north row of macros, about 40 um from the nearest
assumed bump. The specification feeds the block at its M9 supply pins, which
run from the south edge to 5 um below the short revision's north edge; the
bump array was a stricter assumption of our own. It is recorded here and left
out of the configuration, so that sign-off feeds the grid at the block pins
as specified. An integrator who feeds the block from bumps on a 50 um pitch
must put a row within about 20 um of the north edge.

R9: fill shapes cut
-------------------

flow/eco_grid.tcl also cuts the 5,611 M6 fill shapes taller than 0.64 um to
the four-row landing (0.396 um), and the IR drop is judged at the block's M9
pins.

::

    eco: 9 supply via definitions cut to four rows
    eco: 5611 M6 fill shapes cut to the four-row landing

Sign-off::

    PASS  parasitics   3 of 3 items passed, 314 s
    OPEN  electrical   7 of 13 items passed, 315 s
            fail slew/func/SS: 18 pins over; worst u_bins.cc_i2[1]/D 11.21 ns (at most 0.32) [open: ...]
    OPEN  slack        42 of 45 items passed, 323 s
            fail removal/shift/SS: -0.035346 ns (at least 0), rst_n to u_reset_core.stage1/RESETN [open: ...]
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed, 770 s
    PASS  gatesim      24 of 24 items passed, 839 s
    PASS  power        4 of 4 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  mutants      2 of 2 items passed, 1337 s
    PASS  routing      6 of 6 items passed, 1390 s
    PASS  rtl          6 of 6 items passed, 1487 s
    SIGNOFF OPEN dfs_detector-base (not signed off): 26 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
   * - Setup slack, func, SS / TT / FF (ps)
     - +8.4 / +168.1 / +217.8
   * - Setup slack, shift, SS / TT / FF (ps)
     - +853.5 / +901.5 / +926.9
   * - Hold slack, func, SS / TT / FF (ps)
     - +1.9 / +1.5 / +0.1
   * - Hold and removal slack, shift, SS / TT / FF (ps)
     - -35.3 / -30.5 / -23.4 (removal at the reset synchronizers, pending)
   * - Clock latency / skew / port skew at SS (ps)
     - 324.4 / 64.6 / 28.2
   * - Clock slew at TT (ps)
     - 35.7
   * - Slew misses
     - 18 pins at SS (8 on the tie nets, up to 11.2 ns), pending
   * - DRC markers judged
     - 0 (deck on 76 of 378 windows; 44,018 markers in rules that stock blocks break too)
   * - LVS, routing, antenna
     - clean, 0 router violations, no antenna rules in the kit
   * - IR drop VDD / VSS
     - 1.16% (8.1 mV) / 0.93% (6.5 mV), fed at the 24 M9 pins of each rail
   * - Power at TT on the workload
     - 78.4 mW (macros 48.1, clock network 9.8, leakage 2.1)
   * - Placed standard cells, cell area, utilization
     - 84,822, 11,808 um2, 52.5%

Not run in these runs: the DRC deck on the other 302 windows of the die (the
command samples 76), and sign-off of the short revision, which is placed
only. The tie-cell slew and the shift-mode removal stay open in
signoff/pending.
