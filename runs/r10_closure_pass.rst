R10 and R11: closure pass of both revisions
===========================================

R10 (base) and R11 (short) are the first full pass with the closure fixes in
their own stages, from synthesis to GDS, driven by one ``make signoff``. The
RTL is the frozen RTL with one change, the SRAM wrappers that hold every macro
idle in scan shift (design review L6). Each section below is one class of
violation that R9 left: the tool's lines, the cause, the fix and the figures
before and after.

Tie cells and constant registers (L1)
-------------------------------------

R9's slew misses sat on two nets: synthesis left one ``TIELOx1`` on 207 pins
and one ``TIEHIx1`` on 295, so each net crossed the die::

    fail slew/u_bins.cc_i2[1]/D: 11.21 ns (at most 320 ps)

We classified the loads. Ten were flops with a constant input: bit 1 of the
squares in the bin detector (``x*x`` has bit 1 at 0) and two registers of the
following sum that became constant once those were gone. The rest are SRAM
write data and mask bits tied in the wrappers, the set pins and first-stage
inputs of the reset synchronizers, the test enables of the SRAM clock gates
and eight output ports tied low before scan stitching.

Synthesis now runs ABC's functional reduction on the generic netlist, lets
``opt_dff`` remove the registers whose input became constant, and repeats
until none goes, before flop mapping. ``hilomap`` then places one tie cell per
constant pin, so every tie sits beside its load::

    synth: constant register pass 1, 8 registers removed
    synth: constant register pass 2, 2 registers removed
    synth: constant register pass 3, 0 registers removed
    synth: 74129 cells, 9710.1 um2 cell area, 11198 flops, 15 macros (5537.7 um2), SLVT 8.3%

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - Tie cells, largest fanout
     - 2, 295 pins
     - 524, one pin each
   * - Constant registers
     - 10
     - 0
   * - Cells after synthesis
     - 75,591
     - 74,129
   * - Cell area after synthesis (um2)
     - 9,981
     - 9,710

The functional reduction also merged equal logic, which is most of the
area saved. The outline stays as fixed at RTL freeze, so the starting
utilization of the base revision is now 48.20% against 49.00% at freeze.

Register names (L2)
-------------------

Synthesis now renames the 224 output registers that took their port's name
(``report_data[63]`` becomes ``report_data_reg[63]``), and the ECO stage only
checks that no instance shares a port's name::

    synth: 224 registers renamed after their ports

Supply vias and M6 landings (L3)
--------------------------------

The grid stage gives the stacks from M5 to M8 at most four cut rows
(``add_pdn_connect -max_rows 4``) and fails on an M6 supply shape wider than
0.64 um or a stack with more rows. flow/eco_grid.tcl is gone.

Shift-mode hold and removal (L4)
--------------------------------

R9 missed removal at the reset synchronizers' clear pins in shift, where
``rst_n`` and ``presetn`` have an input delay::

    fail removal/shift/u_reset_core.stage1/RESETN: -35.3 ps at SS

A new stage after the clock tree reads the shift constraints at both corners
and repairs hold with the functional margin of 10 ps. A trial with a 20 ps
margin took 3,698 buffers on the base revision, so it was dropped::

    shift: before repair, hold WNS 15.6 ps, TNS 0.0 ps at slow, 7.4 ps, TNS 0.0 ps at fast    (base)
    shift: hold WNS 15.6 ps, TNS 0.0 ps at slow, 10.0 ps, TNS 0.0 ps at fast, setup WNS 854.4 ps at slow
    shift: before repair, hold WNS -24.4 ps, TNS -77.7 ps at slow, -13.4 ps, TNS -38.3 ps at fast (short)
    shift: hold WNS 25.6 ps, TNS 0.0 ps at slow, 10.0 ps, TNS 0.0 ps at fast, setup WNS 867.0 ps at slow

Hold buffers and stitching (L5)
-------------------------------

Stitching kept location order only, so neighbours in a chain often sat on
differently gated branches, and the clock tree stage added 5,815 hold
buffers. Inside each column of a chain, the flops of one clock net now stay
together::

    stitch: chain lengths 1533 1533 1533 1534 1533 1533 1533 458, 44 neighbours on different clock nets

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - R9 (base)
     - R10 (base)
     - R11 (short)
   * - Clock tree stage (margin 10 ps)
     - 5,815
     - 3,694
     - 3,616
   * - Shift stage
     - none
     - 43
     - 52
   * - Global route
     - 346
     - 302
     - 264

A trial with a 20 ps hold margin at the clock tree took 12,484 buffers on the
base revision and 12,312 on the short one, and was dropped: the margins stay
at 10 ps before routing and the ECO stage mops up.

Slew on other nets (L7) and margins (L8)
----------------------------------------

Repair after global routing keeps 15% margin on slew and capacitance, and a
setup margin of 15 ps (5 ps in R9)::

    grt: before repair, setup WNS -21.6 ps, TNS -410.1 ps at slow, hold WNS 5.8 ps, TNS 0.0 ps at fast  (base)
    grt: setup WNS 15.2 ps, TNS 0.0 ps at slow, hold WNS 5.2 ps, TNS 0.0 ps at fast
    grt: before repair, setup WNS -26.0 ps, TNS -331.6 ps at slow, hold WNS 2.1 ps, TNS 0.0 ps at fast  (short)
    grt: setup WNS 20.3 ps, TNS 0.0 ps at slow, hold WNS 7.8 ps, TNS 0.0 ps at fast

Neither revision overflows at global route.

Detailed routing
----------------

Both revisions routed clean, one after the other on the routing lock, with
12 threads each (8 in R7)::

    base:  20831 -> 2844 -> 1610 -> 30 -> 0 violations, drt: 0 router violations, 4585 s to route
    short: 22402 -> 2883 -> 1930 -> 61 -> 4 -> 4 -> 0 violations, drt: 0 router violations, 5071 s to route

The router's memory grew to about 30 GB in both, as in R7 with 8 threads and
in a trial with 4: it follows the work done, not the thread count, so two
routers cannot run side by side on this machine.

ECO stage, stopped
------------------

On the extracted routed databases the ECO stage found small hold misses::

    routed: setup WNS 1.9 ps, TNS 0.0 ps at slow, hold WNS -0.1 ps, TNS -0.1 ps at fast   (base)
    routed: setup WNS 3.3 ps, TNS 0.0 ps at slow, hold WNS -1.1 ps, TNS -1.1 ps at fast   (short)

The base miss is the 50 ps hold time of ``u_log.u_bank2.u_macro/wd_in[16]``
(a typical-only SRAM view) behind ``record[16]``. The stage added 26 hold
buffers and destroyed the wires of 118 nets. Its detailed routing walked the
whole die like the first route: beside the short revision's router it reached
14.6 GB at a tenth of its first pass and left 2 GB free, so it was stopped
and the stage now takes the routing lock when it has to reroute. Run alone
after the short route, its first pass stood at 8,306 violations from 30% on
(none up to 20%), as in R8a, and it was stopped for time at 40%. The cause is
not yet found. Placing fillers again after ``remove_fillers`` under the
existing routes is the first suspect, since every ECO with new cells so far
(R8a and this one) has met it.

The sign-off runs below are therefore of the routed databases without the
ECO stage (the final stage on ``drt.odb``), run as ``-D rev=base-drt`` and
``-D rev=short-drt`` in folders of their own, so that the flow's stamps are
untouched. They are not the runs that ``make signoff`` would make, and
runs/signoff.csv was not recorded from them.

Sign-off of the routed databases
--------------------------------

``signoff run signoff/dfs_detector.toml -D rev=base-drt`` (R10) and ``-D
rev=short-drt`` (R11), side by side, with an empty pending list::

    R10  FAIL  electrical   fail slew/func/SS: 2 pins over; worst u_core_regs.window[8]/D 0.3505 ns (at most 0.32)
    R10  FAIL  slack        fail hold/func/FF: -5.5e-05 ns, record[16]/QN to u_log.u_bank2.u_macro/wd_in[16]
                            fail removal/shift/SS: -0.012977 ns, rst_n to u_reset_core.stage2/RESETN
    R11  FAIL  electrical   fail slew/func/SS: 3 pins over; worst burst_gap[9]/D 0.3498 ns (at most 0.32)
    R11  FAIL  slack        fail hold/func/FF: -0.00113 ns, u_fft.in_tag[2]/QN to u_fft.u_stage1.u_delay.u_macro/wdata_in[36]
    both ERROR macros       error model/fakeram_256x64: the model cannot be read: %Error: tb/models/fakeram_256x64.v:19:22:
                            Can't find definition of scope/variable: 'dfs_detector'
    both ERROR record       runs/signoff.csv has no row for dfs_detector-base-drt (and -short-drt)

The macro models carried a reset check that reached the block's pins by an
upward reference, and sign-off reads each model on its own, so it could not
compile them. The check was taken out of the models again after these runs,
which were not repeated. The record error follows from the run names of
their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (base)
     - R10 (base)
     - R11 (short)
   * - Setup WNS at SS, ``func`` / ``shift`` (ps)
     - +8.4 / +853.5
     - +1.9 / +849.4
     - +3.3 / +860.3
   * - Hold WNS at FF, ``func`` (ps)
     - +0.1
     - -0.055 (one SRAM data pin)
     - -1.13 (one SRAM data pin)
   * - Removal at SS, ``shift`` (ps)
     - -35.3
     - -13.0
     - met
   * - Slew misses at SS
     - 18 pins, worst 11.2 ns
     - 2 pins, worst 350.5 ps
     - 3 pins, worst 349.8 ps
   * - Standard cells on the final database
     - 84,822
     - 81,213
     - 81,099
   * - Power at TT on the workload (mW)
     - 78.4
     - 78.3
     - 78.3
   * - Static IR drop, VDD / VSS
     - 1.16% / 0.93%
     - 1.18% / 0.94%
     - 0.67% / 0.65%
   * - Standard cell area after routing (um2)
     - 11,808
     - 11,382
     - 11,373
   * - SLVT share
     - 8.33%
     - 8.21%
     - 8.45%
   * - LVS, routing, grid, crossings, equivalence, gate-level bench
     - pass
     - pass
     - pass

The setup figures equal the ECO stage's own extraction (+1.9 and +3.3 ps),
so the 15 ps setup margin at global routing was used up by detailed routing
in both revisions. The own checks on the two final databases pass: scan
shift through all eight chains with the 15 SRAM macros idle (936 s base,
569 s short), the Vt mix, and the pin comparison (335 ports and supply pins
unchanged, 18 north pins follow the edge).

What was not run: the clock report (``check-clock``) on the new databases,
the hand-off views of either revision, and ``make signoff`` to its end.
