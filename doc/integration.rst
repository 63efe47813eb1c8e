DFS detector integration
========================

``dfs_detector`` is delivered as one flat hard block in ASAP7 with its 15 SRAM
macros inside. It runs its core at 1.0 GHz on ``clk`` and its APB register file
at 100 MHz on ``pclk``, takes two sample streams on the west edge and sends
masks, pulse reports and interrupts out of the east edge. The ports and
registers are described in the *DFS detector interface* and the behaviour in
the *DFS detector specification*. This document gives what the top level needs
to place, clock, constrain, power and test the block.

Figures carry the run that produced them (see *Runs*). R16 (base) and R17
(short) are the signed-off revisions of release 1.1, built by one ``make
signoff`` from a clean checkout. Their stages up to detailed routing are those
of R14 and R15, and the ECO stage changed only the threshold voltage of some
cells, so every placement, pin and wire is as it was there. A rebuild of
release 1.1 from an empty build folder failed the short revision's slew at FF
(R21; see the *Releases* document). Release 1.2 (R29 base, R30 short) was
built from an empty build folder with the RTL's five port mends and is
signed off on both revisions. The figures below are still release 1.1's
where they name R16 or R17; the pins, outline, clocks, port budgets and
supply do not change between the two releases, and the timing figures do: in
R29 and R30, setup at SS +7.7 and +7.4 ps, hold at FF +4.2 ps (base, one
scan path) and +7.8 ps (short, ``report_ready`` to ``report_valid``), and
worst slew 282.8 ps at SS.

Outline and revisions
---------------------

The block comes in two revisions built from the same RTL, constraints and
limits. The ``short`` revision keeps the width and the south-west origin of
``base`` and lowers the north edge by 11.880 um. Sizes are derived in the
*DFS detector specification*, section Floorplan.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Starting utilization
     - Run
   * - ``base``
     - 261.522 x 131.760
     - 259.362 x 129.600
     - 48.20%
     - R16
   * - ``short``
     - 261.522 x 119.880
     - 259.362 x 117.720
     - 53.07%
     - R17

The core sits 1.08 um inside the die on every side. Signals are routed on M2
to M7, and the power grid has its straps on M8 and M9 above them.

The north strip is the band of the base die above the short revision's north
edge. Nothing that the top level connects to is placed there except the north
pins. West, east and south pins and all supply pins lie at least 5 um below the
short north edge and have the same shapes in both revisions. The north row of
macros sits against the north core edge, so it moves down with that edge in the
short revision, and the 18 north pins move down by 11.880 um at unchanged x.
``make check-revisions-final`` confirms this on the two final databases and
``make check-revisions-lef`` on the two abstract LEF views (R16 and R17): 335
ports and supply pins unchanged, 18 north pins moved.

Pins
----

Every pin and its centre is listed in the *DFS detector pin table*. The summary
below is taken from it. Positions are pin centres from the lower-left corner of
the die, and ports are listed in their order from south to north or from west
to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Ports in order
     - Run
   * - West
     - 50
     - M4
     - y = 36.684 to 83.148
     - ``rx1_q``, ``rx1_i``, ``rx1_valid``, ``rx0_q``, ``rx0_i``,
       ``rx0_valid``
     - R16
   * - East
     - 198
     - M4 and M6, alternating
     - y = 3.084 to 114.384
     - ``irq_vacate``, ``report_ready``, ``report_valid``, ``report_data``,
       ``mask_stream``, ``mask_valid``, ``mask_bits``
     - R16
   * - South
     - 85
     - M5
     - x = 16.092 to 89.100
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``psel``, ``penable``,
       ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - R16
   * - North
     - 18
     - M5
     - x = 87.180 to 174.348
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - R16
   * - Supply
     - 24 ``VDD``, 24 ``VSS``
     - M9
     - x = 3.080 to 256.880
     - ``VSS`` and ``VDD`` alternating every 5.4 um
     - R16

The samples enter between the two west overlap buffers, and no macro lies
within 20 um of the east edge, so the mask and report buses have a free
channel to their pins. The clock, reset and APB pins sit on the south edge
between the south-west overlap buffer and the row of log and vote macros.

The pin table is written from the final databases by

::

    openroad -python -exit scripts/pin_table.py build/base/6_final.odb \
        build/short/6_final.odb --run RUN --out doc/pin_table.rst

and marks every pin whose centre, layer or edge differs in the short revision.
``--run`` names the run in the table's introduction. The script fails when a
pin has no shape or lies on no edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Domain
   * - ``clk``
     - south
     - 1.0 ns (1.0 GHz)
     - 10 ns
     - everything except the APB side of the register file
   * - ``pclk``
     - south
     - 10 ns (100 MHz)
     - 10 ns
     - ``apb_regs`` and its ends of the crossings

The two clocks are asynchronous and may come from unrelated sources. Every
crossing between them is a toggle handshake through two-flop synchronizers
inside the block. The constraints assume 30 ps setup and 10 ps hold
uncertainty on both clocks at the pins. Each clock tree is rooted at its pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Synchronized into
     - Minimum length
   * - ``rst_n``
     - low
     - ``clk`` (``u_reset_core``) and ``pclk`` (``u_reset_core_apb``)
     - 4 ``pclk`` periods (40 ns)
   * - ``presetn``
     - low
     - ``pclk`` (``u_reset_apb``) and ``clk`` (``u_reset_apb_core``)
     - 4 ``pclk`` periods (40 ns)

Both resets assert asynchronously and are released inside the block after two
rising edges of each clock, so the top level can drive them from any source.
Both clocks must run while a reset is low, because the minimum length is
counted in ``pclk`` edges and a clock gate passes the reset only on a clock
edge. The core is ready about 300 ``clk`` cycles after ``rst_n`` rises, and an
APB access may start in the first ``pclk`` cycle after ``presetn`` rises. The
outputs during reset are listed in the *DFS detector interface*, section
Resets.

Port timing
-----------

The budgets below are the external share of the period, in picoseconds, as
set in the ``func`` constraints. An input delay is the time the neighbour takes
after the clock edge to deliver the signal at our pin, and an output delay is
the time it needs before the next edge. The rest of the period, less the 30 ps
uncertainty, belongs to the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - Samples
     - ``rx0_*``, ``rx1_*``
     - ``clk``
     - 400 / 0
     -
   * - Bin mask
     - ``mask_bits``, ``mask_valid``, ``mask_stream``
     - ``clk``
     -
     - 450 / 0
   * - Reports and interrupts
     - ``report_ready`` (in), ``report_data``, ``report_valid``,
       ``irq_vacate`` (out)
     - ``clk``
     - 550 / 0
     - 550 / 0
   * - Test pins, chains 0 to 6
     - ``test_mode``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 250 / 0
     - 250 / 0
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` (in),
       ``prdata``, ``pready``, ``pslverr`` (out)
     - ``pclk``
     - 4,000 / 0
     - 4,000 / 0
   * - Chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 2,500 / 0
     - 2,500 / 0
   * - Resets
     - ``rst_n``, ``presetn``
     - none
     - no input delay, 1 ns from pin to the synchronizers' clear pins
     -

In ``shift`` mode every port gets a quarter of the 10 ns period (2,500 ps)
in both directions, and both reset pins are timed from ``clk``. The
``capture`` mode, the capture pulse between two shifts, has the same clocks
and budgets (constraints/capture.sdc); see Scan.

Delays are counted from the clock arrival at a register near the block's mean
insertion delay, not from the clock pin. The neighbours' registers must
therefore be clocked in balance with ours, about 324 ps after the ``clk`` pin
at SS (R16, see Timing results). The sample inputs and the mask, report and
interrupt outputs have their own port registers on ungated clock leaves, which
keeps them within the port skew of the timing results. Every input is assumed
to be driven by a ``BUFx2_ASAP7_75t_L``, and every output to drive 5 fF. A
weaker driver or a larger load needs a buffer at the top level or a new timing
run of the block.

Scan
----

Both test pins are 0 in functional use and must be tied or driven low.
``test_mode`` at 1 makes the reset pins bypass the reset synchronizers and
drive the synchronous resets directly. ``scan_en`` at 1 makes every scan flop
take its scan input and opens the clock gates of the logic. During shift both
are 1 and both clocks run at 100 MHz from their own pins. No chain crosses
between the clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` after a full shift
     - Run
   * - 0, 1, 2, 4, 5, 6
     - ``clk``
     - 1,533
     - ``scan_in`` inverted
     - R16
   * - 3
     - ``clk``
     - 1,534
     - ``scan_in``
     - R16
   * - 7
     - ``pclk``
     - 458
     - ``scan_in``
     - R16

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. A bit driven on
``scan_in`` appears on ``scan_out`` exactly the chain's length of shift cycles
later, inverted when the length is odd, because every stage feeds its ``QN``
output to the next scan input. The longest chain takes 15.35 us to load at
100 MHz. The eight reset synchronizer flops are not in any chain.
``make check-scan-shift-final`` flushes all eight chains of the routed
netlist (pass on the final databases of R16 and R17).

The SRAM macros are not part of the chains. Every macro clock gate is closed
and every macro enable is held low while ``scan_en`` is 1, so the macros are
neither read nor written during shift. The scan shift simulation of the R16
and R17 netlists saw no macro clock edge and no macro enable high while
``scan_en`` was 1.

In test mode each reset synchronizer passes its pin straight to its output,
so the ``shift`` and ``capture`` constraints have no removal check from
``rst_n`` and ``presetn`` at the synchronizers' clear pins. The reset pins
must still be held high during shift, because a low pin clears the
synchronizer flops and resets the logic through the bypass.

Scan capture is timed as a mode of its own, ``capture``: ``test_mode`` is 1
and ``scan_en`` 0, both clocks run at 100 MHz from their own pins, and every
port has the quarter-period budget of ``shift``. The functional paths then
run at the tester clock, the SRAMs work as in functional use, and the reset
pins reach the registers' synchronous reset logic through the bypass as data,
with an input delay against ``clk``. The flow repairs hold in this mode after
the shift stage and checks it again after the ECO stage, and sign-off times
all three modes. A tester that drives the reset pins during capture keeps them
within the same 2,500 ps budget as the other inputs.

Supply and power
----------------

The block has 24 ``VDD`` and 24 ``VSS`` pins, each a 1.6 um wide M9 rectangle
from y = 1.071 um at the core's south edge to y = 114.880 um, 5 um below the
short revision's north edge. They lie on the grid's M9 straps at a 10.8 um
pitch per rail and have the same shapes in both revisions. The top level must
connect every pin along its length. The drop below was measured with the grid
fed at all 24 pins of each rail, as the specification asks.

.. list-table::
   :header-rows: 1

   * - Feed
     - ``VDD`` drop
     - ``VSS`` drop
     - Run
   * - All M9 supply pins
     - 1.18% (8.3 mV) base, 0.67% (4.7 mV) short, estimate
     - 0.94% (6.6 mV) base, 0.65% (4.6 mV) short, estimate
     - R16, R17
   * - Assumed bump array, 50 um pitch per rail, rows at y = 35 and 85 um,
       16 um pads
     - 2.77% (19.4 mV) base, 1.78% (12.5 mV) short, estimate
     - 2.64% (18.5 mV) base, 2.18% (15.2 mV) short, estimate
     - R18, R19
   * - The same array, one feed point at each bump's centre
     - 4.0% (28.2 mV) base, estimate
     - 4.3% (29.9 mV) base, estimate
     - R8

The limit is 3% per rail. The drop rests on the macro power below, so it is an
estimate as well. With the bump array the worst drop lies under the north row
of macros, at ``u_fft.u_stage2.u_delay.u_macro``, about 40 um from the nearest
bump row and above the north end of the M9 pins. ``make REV=base bump-ir``
repeats the estimate: it feeds each rail at every point of its M9 straps that
lies under a 16 um pad, every 2 um along the strap, and runs the sign-off
command's drop analysis with those feed points. R8 fed the same array at one
point for each bump, on the grid of that time, and read 4.0% and 4.3%, since
the current then crowds into one spot of a 1.6 um strap. The figures cover
the block's own grid only. A top-level grid between the bumps and the block's
pins adds its own drop, and the two together must stay within 3%. With the
north row 47 um below the base revision's north edge, as assumed here, that
leaves the top level about 0.2 points, so a bump layout should put a row
closer to the north edge.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload
     - mW
     - Run
   * - Total
     - 78.3, estimate
     - R16, R17
   * - SRAM macros
     - 48.1, estimate
     - R16, R17
   * - Clock network
     - 9.8, estimate
     - R16, R17
   * - Leakage
     - 2.1, estimate
     - R16, R17

The macros have only a typical Liberty view, and sign-off adds the
specification's budget (2.0 mW per 1R1W macro, 1.5 mW per single-port macro)
to their Liberty power. That makes the power figures estimates, and since the
budget comes on top of the Liberty power we expect them to be high rather than
low.

Timing results
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup WNS, ``func``, SS / TT / FF
     - base +17.5 / +173.1 / +236.9 ps, short +6.0 / +170.6 / +225.2 ps,
       estimate for paths through the macros
     - R16, R17
   * - Setup WNS, ``shift``, SS
     - base +849.8 ps, short +863.8 ps
     - R16, R17
   * - Hold WNS, ``func`` and ``shift``, SS / TT / FF
     - base +18.9 / +10.0 / +2.7 ps, short +19.3 / +12.3 / +6.6 ps; at FF
       every register and SRAM endpoint has at least +8.0 ps, and the worst
       path is a ``scan_in`` port path
     - R16, R17
   * - Removal
     - met; in ``shift`` not checked at the reset synchronizers' clear pins
       (see Scan)
     - R16, R17
   * - Clock latency / skew / port skew at SS
     - base 324.2 / 55.2 / 27.0 ps, short 332.9 / 55.9 / 33.3 ps
     - R16, R17
   * - ``clk`` insertion at SS, registers
     - base 318.9 to 378.2 ps, short 333.7 to 392.0 ps
     - R16, R17
   * - ``clk`` insertion at SS, SRAM clock pins
     - base 369.9 to 393.7 ps, short 371.0 to 394.6 ps, estimate
     - R16, R17

Paths through the macros are timed with their typical view at every corner
and a 10% derate instead of 5%, so their slack is an estimate.

Hand-off views
--------------

``make REV=base views`` and ``make REV=short views`` build the views of each
revision from its final database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout with the kit's standard cells merged. The SRAM macro cells
       are empty, because the kit's SRAM models have no layout.
   * - Abstract LEF
     - outline and pins for top-level placement and routing
   * - Liberty
     - timing model in ``func`` mode at SS, TT and FF, each corner written in
       its own session
   * - Netlist
     - with supply pins and without
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one file per mode, ``func``, ``shift`` and ``capture``

The Liberty models inherit the macros' typical-only view, so their timing
through the SRAMs is an estimate at SS and FF. Each model is written from
the ``func`` constraints without ``set_driving_cell``, because the model
would otherwise count the clock port's driver into every arc.

Every view is read back by a tool that consumes it, and the target fails on
a view that cannot be read: OpenSTA links the netlist and reads each
Liberty model, the SPEF and the three SDC files with it, OpenROAD reads the LEF,
and KLayout opens the GDS. Both revisions' views were built and read back
from the final databases of R16 and R17 (about 10 minutes each at four
threads). The LEF has 351 signal pins, 24 ``VDD`` and 24 ``VSS`` pins on M9
and the routing obstructions, and the two LEFs differ only in the north
edge and its 18 pins.

Open items
----------

Release 1.1 is signed off on one build (R16, R17), which a rebuild did not
repeat (R21). What an integrator should still know:

* Hold at FF: the ECO stage slows every register and SRAM endpoint of the
  block to at least 8 ps, so that a top that times the block flat keeps some
  room. In release 1.1 the ports are held to the port budgets only: the worst
  port path is ``scan_in[6]`` into a scan input in the base revision, +2.7 ps
  against an input delay of 0 ps at the reference register, so a top must not
  drive the scan inputs earlier than that budget. The current flow gives port
  paths the registers' margin as well (design review B2; +17.2 ps at FF in the
  base revision's ECO stage of R23).
* With an assumed 50 um bump array and 16 um pads the block's own drop is
  2.77% (base, R18), close to the 3% limit, which the top level shares; see
  Supply and power.
* Paths through the SRAMs, the power and the drop rest on the macros'
  typical-only views and are estimates.
* The DRC deck ran on the windows that sign-off draws (two draws for each
  revision, R16, R17), not on the whole die.
* Release 1.1's databases were timed in ``func`` and ``shift`` by its flow;
  sign-off's timing of R16 in the new ``capture`` mode passed (hold +2.7 ps
  at FF, the same ``scan_in[6]`` path; R21 record).
