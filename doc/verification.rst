Verification
============

The top-level testbench, ``dfs_detector_tb`` (tb/dfs_detector_tb.sv with the
common part in tb/dfs_bench.svh), drives ``dfs_detector`` at its pins only and
checks it against the reference model. The model writes one case per run into
tests/cases/, and the bench plays the case, compares every mask and every
record with it, reads the counters over APB and compares them too. On top of
the case, every run checks the interface rules of the *DFS detector interface*
all the time, so a run can fail on a rule even where the model's expectations
agree. The bench was written from the specification and the case format, not
from the RTL.

The bench prints the first difference it finds, with the cycle, the stream and
the expected and actual values, and ends with ``BENCH FAIL``. A passing run
ends with ``BENCH PASS``. Options ``+keep_going`` (report up to 20 errors) and
``+cases=DIR`` (another case folder) help while debugging.

Case files
----------

A case is a folder of ``$readmemh`` files, each starting with one comment line.
Times are ``clk`` cycles from the start of the stimulus, which the bench starts
after reset, after ``STATUS.ready`` reads 1 and after the last write of
``config.hex`` has completed.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Use
   * - ``counts.hex``
     - 32 bits
     - line counts of the other files, stimulus length, masks, input errors,
       dropped runs and lost frames per stream, final ``irq_vacate``,
       ``LOG_OVERRUNS`` and records written
   * - ``config.hex``
     - ``{addr, data}``
     - APB writes before the stimulus, in order
   * - ``events.hex``
     - ``{cycle, addr, data}``
     - APB writes started at the given cycle
   * - ``stim.hex``
     - ``{cycle, stream, q, i}``
     - one line per sample with ``rxN_valid`` high
   * - ``masks.hex``
     - ``{stream, mask}``
     - every mask, in order per stream
   * - ``records.hex``
     - 64 bits
     - every record with the time field zeroed, sorted
   * - ``checks.hex``
     - ``{cycle, irq}``
     - ``irq_vacate`` values at given cycles

The bench checks that every file has exactly the number of lines that
``counts.hex`` gives, and that stimulus and records are sorted.

How a case is played
--------------------

Both resets are asserted together, the bench polls ``STATUS`` until the core is
ready and then writes ``config.hex``. The stimulus drives ``rxN_valid`` only in
the cycles that ``stim.hex`` lists and zero data otherwise. ``report_ready`` is
high, except in the backpressure run. After the last sample the bench waits at
least 3,000 cycles and until masks and reports have been quiet for 2,000
cycles, then reads the counters.

At the end of a case these must hold:

* every mask of each stream equals the case's mask of the same position;
* the records of each stream, time field zeroed and sorted, equal the case's
  records of that stream (with overruns, every reported record must be one of
  the case's);
* the number of reports is records written minus ``LOG_OVERRUNS``;
* ``FRAMES``, ``INERR``, ``DROPPED``, ``LOST``, ``LOG_OVERRUNS``, ``LOG_COUNT``
  and ``IRQ`` equal ``counts.hex``, and so does ``irq_vacate``;
* the last 64 reports (1,024 in the backpressure run) equal the log entries
  that ``LOG_COUNT`` places them at, read over APB with all 64 bits, so records
  are reported in log order and the time field is what was logged;
* every point of ``checks.hex`` has been reached and matched.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Outputs in reset
     - from the fourth ``clk`` edge with ``rst_n`` low until 200 cycles after
       it rises, ``mask_valid``, ``report_valid``, ``irq_vacate``,
       ``mask_bits`` and ``report_data`` are zero
   * - Masks
     - ``mask_valid`` is never high in two consecutive cycles; ``mask_bits``
       and ``mask_stream`` hold between masks
   * - Mask latency
     - at most 200 cycles from the frame's last sample at the pins to its mask,
       328 for a frame that waited for the other stream
   * - Frame schedule
     - no mask earlier than 288 cycles after its frame's sample ``64m+103``
       at the pins, and exactly 288 for a frame that did not wait and was
       requested more than 400 cycles after every input error of both
       streams (*DFS detector specification*, section Latency budget)
   * - Transform order
     - when both streams request in the same cycle, stream 0's mask comes first
   * - Reports
     - ``report_data`` holds and ``report_valid`` stays high while
       ``report_ready`` is low
   * - Interrupt
     - ``irq_vacate[s]`` falls only after a write of 1 to ``IRQ`` bit ``s`` or
       a core reset
   * - Record time
     - the time fields of consecutive reports advance with the cycles between
       them at the programmed ``TIMEBASE``, within 64 cycles of report delay
   * - Readiness
     - ``STATUS.ready`` no earlier than 256 cycles and no later than 3,000
       cycles after ``rst_n`` rises; ``STATUS`` reads exactly 1 then
   * - APB in reset
     - from the third ``pclk`` edge with ``presetn`` low, ``pready``,
       ``pslverr`` and ``prdata`` are low
   * - Wait states
     - reads other than ``LOG_LO`` complete in the first access cycle; a write
       does too when no configuration write or reset has happened in the last
       30 ``pclk`` cycles; ``LOG_LO`` either ends in its first access cycle with
       ``pslverr`` and zero data or later without ``pslverr``
   * - Read data
     - unused bits and unmapped addresses read zero
   * - SRAM access
     - the macro models report a read and a write of one address in one cycle
       as ``$error``, which fails the run

No check sees a macro access while ``core_reset`` is asserted, so the mutant
that holds the first FFT delay line's write enable at 1 survives. A check in
the macro models, which rebuilt ``core_reset`` from the block's pins by an
upward reference, caught it, but sign-off reads each model on its own and
could not compile them (R10), so it was taken out again. The bench sees only
the block's ports, and the specification states no rule for the macros during
reset, so this mutant stays a survivor.

The latency and order checks rest on the bench's own framing. It applies the
grid rule to the pins, counts complete frames and input errors per stream, and
compares both with ``counts.hex``, so a disagreement about framing between the
model and the specification also fails. A frame counts as having waited when
the other stream's frame requested the transform less than 130 cycles before
it, or in the same cycle for stream 1.

The frame schedule check takes the cycle of each frame's sample ``64m+103``
from the same framing. Near an input error a ready restart marker can delay
the grant (DFS detector specification, section Latency budget), so a frame
requested within 400 cycles of an input error of either stream is held to the
lower bound only.
Each case's summary line gives the number of masks held to the exact figure.
With the overlap buffer's request taken one sample early (its compare at
sample count 38 instead of 39) every one of the twelve runs fails at its first
mask, 281 to 283 cycles after sample ``64m+103``; taken one sample late (40),
the workload and jitter runs fail at their first mask with 293 cycles (bench
builds of the working tree with that one line changed, not kept).

Runs
----

All runs use ``+period_ns`` for the ``clk`` period, and ``pclk`` is 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Run
     - Sequence and checks beyond the case
     - Covers
     - Case must have
   * - ``workload``
     - both streams sustained; prints ``frame_period_cycles`` (the worse
       stream's mean cycles per mask), ``mask_latency_cycles`` (worst over
       frames that did not wait) and ``frames_lost`` (``LOST0`` plus
       ``LOST1``)
     - R6, R11, throughput and latency bounds
     - two or more masks per stream
   * - ``tracks``
     - case tracks16: 32 emitters per stream at the default 16 slots;
       ``FRAMES0`` and ``FRAMES1`` polled during the stimulus, and no count
       may be read before its mask has left the pins or within three ``pclk``
       periods after it. Then case saturation, where stream 0 drops 66,417
       runs in 1,442 frames: ``DROPPED0`` and ``DROPPED1`` are polled and may
       never fall, and ``DROPPED0`` ends at 65,535
     - R1, ``DROPPED`` rule and saturation, status channel
     - dropped runs, no lost frame; saturation 65,535 or more dropped runs of
       stream 0
   * - ``jitter``
     - jitter, off-grid samples, gaps, a stream stopping with an open pulse
       and restarting
     - C3, R10, grid rule, ``INERR``
     - input errors beyond the final stop
   * - ``collide``
     - requests of both streams in one cycle, track overflow, many closes in
       one frame
     - R2, transform order
     - same-cycle requests, dropped runs
   * - ``queue``, played after ``collide`` in the same run
     - input errors of one stream shortly after a kept frame of it (two
       off-grid samples 5 and 20 cycles apart, a valid in every third
       cycle), timed so that their restarts reach the merger just before the
       other stream's next mask, first on stream 1 and then on stream 0;
       ``LOST0`` and ``LOST1`` read 0, and the generator checks that each
       stream's masks and records equal a model run of that stream alone
     - merger queue and restart rules, "An input error never stalls the
       transform or disturbs the other stream"
     - input errors of both streams, no lost frame
   * - ``backpressure``
     - ``report_ready`` low until the stimulus has drained; meanwhile
       ``LOG_ADDR``, ``LOG_LO`` and ``LOG_HI`` of the newest, the next to be
       overwritten and random indices, each pair one record of the case; then
       exactly 1,025 reports, in log order
     - R12, C4, log overwrite and read rules
     - over 1,100 records
   * - ``apb``
     - read in the first ``pclk`` cycle after ``presetn`` rises; defaults,
       status zero and ``LOG_LO`` with ``pslverr`` during a core reset; four
       patterns through every RW register; byte addresses; ``IRQ`` and
       ``VOTE_CLEAR`` read zero; unmapped and read-only writes ignored;
       ``config.hex`` written during the core reset; ``LOG_LO`` in the first
       cycle after ``rst_n`` rises and during the sweep; wait states on
       back-to-back writes; the case; ``LOG_HI`` kept through a failed
       ``LOG_LO``
     - register map, wait states, R4
     - every setting non-default
   * - ``reset_core``
     - half of the case (up to the first configuration event), ``rst_n`` low
       with samples still coming, registers read back and status zero during
       it, an access in the first cycle after ``rst_n`` rises, then the whole
       case with no configuration written again
     - R2, R3, R4
     - room for a reset before any configuration event
   * - ``reset_apb``
     - ``presetn`` low for 8 ``pclk`` cycles in mid-stimulus, an access
       attempted during it, an access in the first cycle after it, defaults
       read back, the programmed registers written again; the case holds
       across
     - R4, APB reset rules
     - tolerance of the default configuration while it is rewritten
   * - ``reset_min``
     - random APB and sample traffic, then 4-``pclk`` resets of the core, the
       APB side and both; the start of each reset swept over every ``clk``
       cycle of a configuration transfer and of a log read (every fourth cycle
       for both together); recovery checked each time; then the case
     - R3, reset rules
     - nothing beyond the case
   * - ``floor``
     - gain step, widening chirp, chirp across DC
     - R5, R6, C1
     - an all-ones mask, a record spanning ``f`` = 64
   * - DETECT change, played after ``floor`` in the same run
     - a stimulus of its own in which every bin of a frame has one energy:
       quiet frames settle the floors, ``DETECT`` (threshold 0x10,
       ``floor_shift`` 15, ``pulse_max`` 65,535) meets a loud frame, and a
       write of threshold 0xFF, ``floor_shift`` 0 and ``pulse_max`` 0 is
       captured among its bins; the loud mask must change from ones to zeros
       once inside the frame and the next, louder frame's mask must equal it,
       so every bin compared with the old value kept the old floor rule;
       three trials place the change at compare positions 29, 69 and 109
     - one ``DETECT`` value per bin
     - nothing (the run's own stimulus)
   * - ``votes``
     - burst voting against ``checks.hex``; the vote counts in ``STATUS``
       polled during the stimulus and bounded by the bursts of the chirped
       records reported (a vote well inside ``window`` must count, one older
       than ``window`` plus an ageing pass must not)
     - R7, C2, ageing rule
     - checks, an ``IRQ`` clear and a ``VOTE_CLEAR``, polls that must see a
       vote of each stream
   * - ``vote_timing``, played after ``votes`` in the same run
     - the case against the model, then three timed replays: a
       ``VOTE_CLEAR`` holds the first of two records fitted back to back, and
       every report must come the same number of cycles after its time field
       and ``STATUS`` must show the bursts that the fields give; a ``BURST``
       write of gap 65,535 and count 2 swept in single cycles across each
       record's hand-over must never raise ``irq_vacate[0]``; a second
       ``VOTE_CLEAR`` while a record waits, and clears back to back for 3,000
       cycles, must let the record go within one sweep and end with 0 votes
     - one time base sample and one ``BURST`` value per record, clear order
     - ``TIMEBASE`` 0, a pair of chirps closing in one frame
   * - ``twiddle``
     - full-scale tones at the twiddle angles
     - R15
     - nothing beyond the case
   * - ``split``, played after ``twiddle`` in the same run
     - a band in slot 9 of stream 0 that splits into its two edge runs, the
       upper run joining the track through the previous range alone
     - merger compare rule
     - a stream 0 record seven bins wide, no dropped run

Where a case lacks what its run needs, the run fails with the reason, since
the run would otherwise pass without testing its point.

The APB reset of ``reset_apb`` starts at the first stimulus cycle, from the
middle of the case outwards in steps of 1,000 cycles, that is at least 3,000
cycles away from every event, and the bench prints it. The core runs with the
default configuration from ``presetn`` rising until the rewrite has completed,
so the case must not depend on its settings there. The bench rewrites only the
registers that differ from their defaults, which takes 330 ``clk`` cycles when
only ``TIMEBASE`` differs and about 60 cycles more for each further register.

The three-period bound of the ``tracks`` run follows from the status channel
(*DFS detector specification*, section Register file and crossings). The core
holds its status word from the request toggle until the acknowledge, the APB
side sees the toggle two ``pclk`` periods later at the earliest, and a read
returns the captured copy from the next ``pclk`` edge on. The bench measures
from the mask at the pins to the ``pclk`` edge that completes the read. On the
RTL the youngest count read is 54.5 ns old, while a status word that is
reloaded in every cycle shows a count 24.5 ns after its mask and fails the run.

OPEN_TRACKS builds
------------------

``tests/run_tracks.sh`` builds ``tracks_tb`` (tests/tracks_tb.sv, which shares
the bench's common part) with Verilator at ``OPEN_TRACKS`` = 24 and 32, runs
cases tracks24 and tracks32 and exits non-zero unless both pass and read no
lost frame. It takes the design files from design.json, the macro models from
tb/models/ and the clock gate model from tests/models/, builds in
build/bench/, and needs about a minute.

Running the bench
-----------------

The sign-off tool builds the bench with Verilator and runs it once per run,
from the project root, with these plusargs:

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
   * - workload
     - ``+test=workload``
   * - tracks
     - ``+test=tracks +case=tracks16``
   * - jitter, collide, backpressure, apb
     - ``+test=NAME``
   * - reset_core, reset_apb, reset_min
     - ``+test=NAME``
   * - floor, votes, twiddle
     - ``+test=NAME``

Sign-off allows twelve runs, so some runs play a second test after their own
case, as the table above gives.
The bench includes tb/dfs_bench.svh, tb/core_tests.svh, tb/track_tests.svh,
tb/queue_tests.svh, tb/detect_tests.svh and tb/vote_tests.svh by their paths from the project root, reads tests/cases/ and writes nothing.
Its watchdog ends a run after three times the stimulus length plus 1.5 ms of
simulated time.

Own checks
----------

Sign-off judges the bench, coverage, mutants, both netlists, timing and the
layout. The project's own scripts cover what it does not measure, and each
has a negative run that must fail on a broken input.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Negative run
     - Last result
   * - ``check-scan-shift-final``
     - a shift of 1,599 ``scan_en`` cycles through all eight chains of the
       routed netlist of each revision, each chain flushing after exactly
       its length, and no SRAM macro clocked, enabled or unknown at its
       clock and enable pins while ``scan_en`` is 1
     - chain 3 cut; the routed database of R9, built before the SRAM
       wrappers held the macros idle (76,728 macro clock toggles and 21,756
       enable samples high, all chains flushing)
     - pass on both final databases (R14 in 330 s, R15 in 449 s): all chains flush, 0 macro clock toggles, 0 enable samples high, 0 unknown
   * - ``check-reset-x``
     - four-state Icarus run of the RTL: no control output is unknown from
       the reset on, over 2,000 ``clk`` cycles
     - ``pready`` reset removed
     - pass in CI
   * - ``check-reset-bypass``
     - Icarus run of the RTL with ``test_mode`` at 1: both reset pins move
       at random times (many within 5 ps of a clock edge) while the
       synchronizer stages are upset to 0, 1 or X, and each synchronizer's
       output must stay the inverse of its pin; a short run with
       ``test_mode`` at 0 must show the two-edge release. It backs the shift
       mode's exception at the synchronizers' clear pins.
     - bypass removed from ``reset_sync`` (51,983 of 103,804 checks fail)
     - pass: 103,804 checks, 1,295 forced upsets (8 s)
   * - ``check-vt-final``
     - SLVT at most 35% of the standard cells
     - a 1% limit
     - 8.30% (base, R14) and 8.42% (short, R15) on the final databases
   * - ``check-floorplan``
     - starting utilization, macro keep-outs and halos, pin sides and
       windows, supply pins, macro orientation, chains, routing layers
     - ``rx0_valid`` moved to the east edge
     - pass on the placed base revision (CI) and in R14 and R15
   * - ``check-revisions-final``
     - ports and M9 supply pins equal between the two final databases, but
       the north pins, which follow the edge
     - the same moved pin (``check-revisions-negative``)
     - pass on the final databases of R14 and R15: 335 ports and supply pins unchanged, 18 north pins follow the edge
   * - ``check-revisions-lef``
     - the same comparison on the two abstract LEF views
     - ``rx0_valid`` moved in a copy of the LEF
     - pass on the LEFs of R14 and R15: 353 pins in both, 335 unchanged, 18 north pins moved by 11.880 um
   * - ``views``
     - every hand-off view read back by the tool that consumes it
       (OpenSTA for Liberty, netlist, SPEF and SDC, OpenROAD for the LEF,
       KLayout for the GDS)
     - ``views-negative``: a truncated SS model, a LEF without its VDD pin
     - all ten views read back for both revisions, from the final databases of R14 and R15 (about 10 minutes each)
   * - ``check-clock``
     - report of clock insertion delay and skew at every register, clock
       gate and SRAM clock pin, per clock and corner; fails on a sink with
       no clock arrival
     - one SRAM clock pin disconnected
     - ``clk`` registers 318.9 to 378.2 ps at SS, SRAM pins 370.1 to 397.3 ps (R14); 333.7 to 392.0 and 371.0 to 400.7 ps (R15)
