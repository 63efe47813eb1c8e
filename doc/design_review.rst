Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second review of the plan added C1 to C4. The
table keeps each finding, what was done about it and the test or run that
covers it. Run names are the testbench's runs (doc/verification.rst) and the
project's own checks (signoff/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 32 slots with 32 tracks of each stream extended every frame, an
       end-of-frame read-add-write of the sums takes about 164 cycles per
       frame against 160, so the mask queue overflows while the frame period
       still reads 320.
     - serious
     - The sum pass overlaps the next scan, so the merger is busy about 130
       cycles per mask. A mask that meets a full queue counts in ``LOSTn``,
       which feeds ``frames_lost``.
     - bench ``tracks`` (16 slots, the default); ``tests/run_tracks.sh`` at
       24 and 32 slots
   * - R2
     - The first track after reset adds into unwritten sums, and a slot freed
       at close can be reused and overwritten before the fitter reads it.
     - serious
     - A slot's first sum write stores. A closed slot stays allocated until
       the fitter has taken its sums.
     - bench ``collide`` (many closes in one frame with new emitters),
       ``reset_core``
   * - R3
     - Clock gates hold off the synchronous reset, so idle units keep old or
       unknown state through a reset.
     - serious
     - ``clock_gate`` ORs the domain's reset into its enable, and the minimum
       reset length covers the gate's latency.
     - four-state reset simulation; bench ``reset_core``, ``reset_min``
   * - R4
     - After ``rst_n`` alone the core runs on default thresholds while APB
       reads back programmed ones.
     - serious
     - The APB side resends the whole configuration whenever either domain
       leaves reset, and the core accepts samples only after the sweep and
       that snapshot.
     - bench ``reset_core``, ``reset_apb``
   * - R5
     - A gain step above the threshold, or floors of zero after reset, freeze
       every floor and set every mask bit for good.
     - serious
     - The pulse state counts frames, and the floor averages again once the
       count passes ``pulse_max``. The sweep writes floors at full scale.
     - bench ``floor``
   * - R6
     - A chirp across DC splits into two tracks, because bins 127 and 0 lie at
       opposite ends of a natural-order scan.
     - serious
     - The merger scans ``f = bin XOR 64``.
     - bench ``workload`` and ``floor`` (chirps across DC)
   * - R7
     - Zeroed vote entries after reset fall inside the window, and a short
       stamp brings stale entries back.
     - serious
     - Valid bits cleared by the sweep, an ageing pass, and a 31-bit stamp.
     - bench ``votes``
   * - R8
     - Full-height M9 straps make every supply pin move between revisions.
     - serious
     - Supply pins are fixed M9 rectangles below the ``short`` north edge.
     - pin comparison of the two revisions, supply pins included
   * - R9
     - Port registers behind unit clock gates fall outside the port skew
       window.
     - serious
     - Every ``clk`` port register sits on an ungated leaf and holds with an
       enable mux.
     - sign-off ``clocks`` (port skew) on the routed base revision
   * - R10
     - The start rule was sized per sample, so the word holding the last two
       samples could be read in the cycle of its last write.
     - minor
     - The rule is worked per word with two cycles of gap.
     - the SRAM models' collision error in every run, ``jitter`` in
       particular
   * - R11
     - The slope format was open, and a one-frame track divides by zero.
     - minor
     - Signed slope with 12 fraction bits; no divide below two frames.
     - bench ``workload`` (short pulses and chirps)
   * - R12
     - Log overwrite conflicted with valid and ready: a held record could be
       counted as lost and the next one skipped.
     - minor
     - A record leaves the queue when it is loaded into the output register.
     - bench ``backpressure``
   * - R13
     - South-centre pins sat in front of the log macros.
     - minor
     - Clock, reset and APB pins lie between OB1 and the log row.
     - floorplan check script
   * - R14
     - Macro power budgets and Liberty power add up.
     - minor
     - Every SRAM port clock is gated by its access enable, and the grid is
       planned for both together.
     - sign-off ``power`` and ``ir``
   * - R15
     - Twiddle rotations can overflow the 23-bit bins.
     - minor
     - Periodic Hann window; the headroom is derived in the specification.
     - bench ``twiddle``; the model's wrap assertion
   * - R16
     - Own skew scripts would copy sign-off.
     - minor
     - The own script reports only clock skew and insertion delay including
       the SRAM clock pins.
     - clock tree report script
   * - C1
     - The lowest-slot rule splits a running chirp: a chirp open at f 40 to
       42 whose next frame sets 38 to 42 lands in a new slot, and both halves
       fail the width limits.
     - serious
     - The merger works on runs. A run joins the oldest track that it touches
       and allocates only when it touches none.
     - bench ``floor`` (the widening chirp)
   * - C2
     - Old votes survive the interrupt clear, so the next channel is vacated
       at once, or a real radar after the clear raises nothing.
     - serious
     - An interrupt clear also clears the stream's votes and open burst.
       ``VOTE_CLEAR`` does the same without the interrupt. A pulse that meets
       the clear waits and then starts a new burst.
     - bench ``votes``
   * - C3
     - Tracks open when a stream stops never close and later join unrelated
       pulses.
     - serious
     - A gap (a cycle timeout on the sample grid) or any framing restart
       closes all of the stream's open tracks after the pending sum pass.
     - bench ``jitter`` (a stream stopping with an open pulse); every case
       ends with the streams stopping
   * - C4
     - A record read in two APB accesses can mix two pulses when the log
       wraps between them.
     - serious
     - ``LOG_LO`` fetches all 64 bits and the APB side holds the high half
       for ``LOG_HI``.
     - bench ``backpressure`` (reads racing with log writes)

Review of the routed base revision
----------------------------------

The routed base revision of run R9 was read against the sign-off results
and the flow scripts, with the same rules: each finding has its failing
case, and the fix sits in the stage where the fault arises. The SRAM
finding (L6) is the one RTL change after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - One ``TIELOx1`` drives 207 pins and one ``TIEHIx1`` 295, at 11.2 ns
       slew. Ten of the loads are flops with a constant input (bit 1 of a
       square, and two registers behind them), which serve no function.
     - serious
     - Synthesis removes constant registers (functional reduction in ABC,
       then ``opt_dff``, repeated until none goes) and places one tie cell
       for each constant pin.
     - run R10 (synthesis log, slew in sign-off)
   * - L2
     - 224 output registers share their port's name, which broke the SPEF
       reader's node names and stopped the power run in R7.
     - moderate
     - Synthesis renames them ``NAME_reg[i]``. The ECO stage fails if any
       instance still shares a port's name.
     - run R10 (synthesis log, ECO stage)
   * - L3
     - The grid's via stacks to M8 have 14 cut rows, and their M6 landings
       and fill shapes are 1.5 um tall, over the deck's 0.64 um (M6.W.2).
       A separate ECO script cut them on the routed database.
     - moderate
     - The grid stage limits the stacks to four rows and fails on any M6
       supply shape wider than 0.64 um. The ECO grid script is gone.
     - run R10 (grid stage, DRC in sign-off)
   * - L4
     - Removal at the reset synchronizers' clear pins misses by 35.3 ps at
       SS in shift, because the flow repairs hold in the functional mode
       only and the reset pins have an input delay only in shift.
     - serious
     - A shift stage after the clock tree times the shift constraints at
       both corners and repairs hold with a 10 ps margin. That left the
       base revision's core synchronizer at -13.0 ps after routing (R10),
       so the shift constraints now drop the removal check from ``rst_n``
       and ``presetn`` to their synchronizers' clear pins, with its reason:
       in test mode each synchronizer's output follows its pin and ignores
       both stages.
     - run R10 (shift stage); reset bypass bench and its negative run;
       timing-only sign-off run on R10 with the new constraints (R12);
       sign-off of R14 and R15
   * - L5
     - The clock tree stage adds 5,815 hold buffers, mostly on scan paths
       between flops on differently gated branches.
     - moderate
     - Stitching keeps the flops of one clock net together inside each
       column and reports the neighbours on different clock nets.
     - run R10 (stitch and clock tree logs)
   * - L6
     - The SRAM wrappers pass ``scan_en`` to the macro clock gates' test
       enable, so every macro is clocked in shift while its enables follow
       scan data, and the macros are written at random.
     - serious
     - Each wrapper closes its macro clock gates and holds every macro
       enable low while ``scan_en`` is 1.
     - scan shift simulation (macro ports idle), bench runs
   * - L7
     - Ten more pins reach up to 358 ps of slew at SS (scan inputs and the
       vote table's read registers).
     - moderate
     - The repair after global routing keeps 15% margin on slew and
       capacitance. Two or three long nets still passed 320 ps after
       detailed routing (R10, R11), so the ECO stage gives each remaining
       driver over 300 ps its SLVT version, which keeps its footprint and
       its wires.
     - runs R10 to R15 (electrical in sign-off)
   * - L8
     - Setup +8.4 ps at SS, hold +0.1 ps at FF and the port-register skew
       of 28.2 ps against its 30 ps window leave no margin.
     - moderate
     - Setup margin 15 ps and hold margin 10 ps at global route. Routing
       still used up most of it (R10: +1.9 ps setup, -0.055 ps hold), so
       the ECO stage swaps threshold voltage on the extracted database:
       SLVT clock gates for SRAMs with short write paths, SLVT on paths
       under 5 ps of setup where hold has room. It prints its figures
       before and after. R14 and R15 still ended at +2.9 and +1.4 ps of hold
       at FF, so the ECO stage also steps the cells of short paths to RVT,
       launching flop first, until every register and SRAM endpoint has
       8 ps.
     - runs R10 to R17 (slack and clocks in sign-off, ECO stage log)
   * - L9
     - The outline script's generated comment names the flop count of the
       netlist before the last RTL change.
     - minor
     - The comment says which netlist sized the outline and that later
       netlists are placed in it unchanged.
     - none needed

Review of a rebuild from an empty build folder
----------------------------------------------

Release 1.1 was built again from a clean checkout of its commit with an empty
build folder (run R21). The base revision passed sign-off and the short
revision failed its slew check at FF, so the margins of R14 to R17 held for one
build only. Each finding below has its failing case from R21 and its fix in
the stage where it arises.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Slew is repaired at SS only: the ECO stage read its violators at the
       slow corner, and no stage loaded the typical one. In R21 two scan
       enable pins of ``u_merge.stream_bank[1].u_bank`` reached 320 ps at FF
       (0.3039 ns at TT). One ``BUFx24`` drove 66 SE pins over a resistive
       13 fF net: its own output slew is 39 ps at SS and 17 ps at FF, but
       the wire adds 250 ps, and an SE pin loads 1.20 fF at FF against
       1.05 fF at SS, so the far pins are slowest at FF (R17's database:
       279 ps at SS, 298 ps at FF).
     - serious
     - The clock tree stage cuts every leaf net of the ``scan_en`` tree into
       compact groups of at most 16 pins, each behind a ``BUFx4f`` at its
       centre, and repairs the nets above. Global routing loads SS, TT and
       FF, repairs with 25% slew and 20% capacitance margin, and repeats the
       repair on the final routes until no pin is over 80% of the slew limit
       or over its capacitance limit at any corner. The ECO
       stage reads all three corners and fails on any pin over 300 ps or
       over its capacitance limit at any of them.
     - runs R22 (global route), R23 and R24 (ECO stage logs), R24
       (electrical in a timing-only sign-off run), R25 and R26 (whole
       sign-off runs from an empty build folder: ``electrical`` passes in
       both, worst slew 255.3 ps)
   * - B2
     - The worst hold path at FF in both revisions is a ``scan_in`` port into
       the first flop of its chain, +1.5 ps (base) and +5.2 ps (short), while
       every register and SRAM endpoint has 8 ps. The flow chose the input
       delay's reference register before the wires were estimated, and over
       both corners at once, where sign-off chooses it on extracted wires,
       one corner a run; in R16 the two registers' FF arrivals were about
       5 ps apart.
     - moderate
     - Every stage now reads its constraints after the wire estimate or the
       extracted parasitics. Global routing gives input port paths a 20 ps
       hold margin, by one buffer in front of each endpoint pin below it
       where setup has 100 ps of room. The ECO stage finds sign-off's
       reference register at each corner and adds the difference to the
       port paths' 8 ps margin.
     - runs R22, R23 and R24 (ECO stage logs), R24 (slack in a timing-only
       sign-off run, ports +12.4 ps at FF), R25 and R26 (whole sign-off
       runs: port paths +12.9 and +14.0 ps at FF)
   * - B3
     - The rebuild departs from R14 at detailed placement: the same
       stitched database gave 29,989 mirrored cells in R14 and 29,992 in a
       second build, while synthesis, floorplan, grid, scan, global placement
       and stitching wrote byte-identical files. Runs on one database
       mirrored 29,991 to 29,993 cells, with eight threads and with one:
       OpenROAD orders some of its work by memory address.
     - moderate
     - Each OpenROAD stage runs with address randomization off
       (``setarch -R``), in an environment of only the variables the flow
       reads, with the build folder named from the checkout's root. Three
       runs in one folder, and two from checkouts at paths of different
       lengths, then wrote the same database byte for byte. The clock tree
       stage's mirroring and a few incremental global routes still vary
       between checkouts, and builds on another machine or tool version may
       differ more, so the margins of B1 and B2 are sized for the spread
       between R21 and R14 to R17.
     - detailed placement runs (R21 record); a second checkout's build to
       global route beside R23 (same bytes to detailed placement, same
       global-route figures)
   * - B4
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) was not timed: the
       functional paths run at the tester clock and the reset pins reach
       the registers' reset logic through the bypass, and neither ``func``
       nor ``shift`` times those reset paths.
     - moderate
     - A ``capture`` mode (constraints/capture.sdc): both clocks at 100 MHz
       from their own pins, the quarter-period port budgets of ``shift``,
       and its own clock, port and crossing entries in sign-off's
       configuration. A capture stage after the shift stage repairs its
       hold with the 10 ps margin, and the ECO stage checks it after its
       swaps.
     - runs R22 (capture stage), R24 (ECO stage; slack in a timing-only
       sign-off run in all three modes); crossings with the new entry on
       R16's database (R21 record); R25 and R26 (whole sign-off runs,
       ``capture`` timed in ``slack``, ``corners`` and ``crossings``)
   * - B5
     - The first release 1.2 build (R23) stopped at the base revision's ECO
       stage: ``u_core_regs.window[16]/D`` read 355 ps of slew at SS on its
       extracted 95 um net from a ``NAND2x1`` (310.5 ps after an SLVT swap).
       Nine window registers sit 91 to 98 um from their D-input gate, and the
       global route's estimate read all of them under 240 ps.
     - serious
     - The clock tree stage's and the global route's electrical repairs cut
       every wire at 60 um, whatever its estimated slew, so no gate drives a
       long wire alone.
     - runs R24 (ECO stage on the base revision), R25 and R26 (0 extracted
       pins over 300 ps in both revisions' ECO stages)
   * - B6
     - The release 1.2 build from an empty folder (R25) failed the base
       revision's ``routing`` and ``drc`` checks on one fault: M3 corner
       spacing between ``_014495_`` and ``se_leaf_net_7332289`` at (219.45,
       71.22) um. Detailed routing ended with ``Number of violations = 0``;
       the router's checker (``drt::check_drc``) finds the fault in drt.odb
       as written. The flow checks the routed database only by the router's
       own count.
     - serious
     - A ``route_check`` stage between detailed routing and the ECO
       (flow/route_check.tcl). It runs the router's checker on drt.odb in
       three overlapping strips, each under two gcell grids, and counts a
       marker that both grids report. Each counted marker between two
       objects is repaired: the nets it names lose their wires, an
       obstruction holds the marker's box on its layer, and the router runs
       again on the routed database with the access points that detailed
       routing stored; a pin that the router then finds without an access
       point (DRT-1231) has its net rerouted too, and the repair starts
       again. The stage fails when a counted marker between two objects is
       left. Markers with one source (same-net jogs at x = 163.98 um in both
       revisions, which sign-off does not report) are listed, not repaired.
       Without the obstruction, a reroute gave the short revision's marker
       again in the same box (R28a). The stage is stricter than sign-off:
       the short revision's marker (18 by 14 nm, 22.8 nm corner to corner
       against the deck's 20 nm) is repaired too.
     - R28b (base revision: the fault repaired in three attempts, 0 markers
       between two objects left; sign-off PASS, 28 checks; ``--release``
       PASS, 29 checks); R29 and R30, both revisions from an empty folder
       (no marker between two objects, no repair needed; sign-off PASS on
       both). The repair has not run on the short revision
