DFS detector interface
======================

This is what an integrator and a testbench see of ``dfs_detector``: its ports,
its registers, and the outcome wherever two requests meet on one address or
resource. The behaviour behind it is in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``rx0_i``, ``rx0_q``
     - in
     - 12
     - ``clk``
     - west
     - stream 0 sample, signed
   * - ``rx0_valid``
     - in
     - 1
     - ``clk``
     - west
     - stream 0 sample valid, one cycle per sample
   * - ``rx1_i``, ``rx1_q``, ``rx1_valid``
     - in
     - 12, 12, 1
     - ``clk``
     - west
     - stream 1, as stream 0
   * - ``mask_bits``
     - out
     - 128
     - ``clk``
     - east
     - bin mask, bit ``k`` for bin ``k`` (bin 0 is DC)
   * - ``mask_valid``
     - out
     - 1
     - ``clk``
     - east
     - high for one cycle per mask
   * - ``mask_stream``
     - out
     - 1
     - ``clk``
     - east
     - stream of the mask
   * - ``report_data``
     - out
     - 64
     - ``clk``
     - east
     - pulse record (format in the specification)
   * - ``report_valid``
     - out
     - 1
     - ``clk``
     - east
     - record valid
   * - ``report_ready``
     - in
     - 1
     - ``clk``
     - east
     - MAC takes the record
   * - ``irq_vacate``
     - out
     - 2
     - ``clk``
     - east
     - vacate interrupt per stream, level
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous assert
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     -
     - south
     - APB reset, active low, asynchronous assert
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - south
     - byte address; bits 1:0 are ignored
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - ``pclk``
     - south
     - APB data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - APB completion and error
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 0 in functional use; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift
     - north
     - 0 in functional use; scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - shift
     - north
     - scan chains 0 to 6 on ``clk``, 7 on ``pclk``

Samples
~~~~~~~

A sample is taken in each cycle with ``rxN_valid`` high. Samples must lie on a
5-cycle grid with at most one cycle of jitter. A sample two or three cycles
after a grid point, or a grid window with no sample, is an input error: the
frame in progress is dropped, ``INERRn`` counts one, the stream's open tracks
are closed and logged, and framing restarts with the next valid sample. There
is no ready signal. Samples are ignored while the core is in reset and until
it is ready (``STATUS.ready``).

Masks
~~~~~

One mask per completed frame of each stream, about every 320 cycles per
stream, at most 200 cycles after the frame's last sample when the other
stream's frame is not in the transform. Counting a stream's samples from its
last restart as ``k = 0, 1, ...``, frame ``m`` holds samples ``64m`` to
``64m+127``. When the transform is free, the frame's mask comes exactly 288
cycles after sample ``64m+103`` was on the pins, which is 166 to 170 cycles
after its last sample, since the read of the frame is timed from that sample;
a frame that waits for the other stream, or for a restart marker, comes later
and never earlier. ``mask_valid`` is high for exactly one cycle.
``mask_bits`` and ``mask_stream`` hold their value until the next mask.
There is no backpressure.

Reports
~~~~~~~

``report_valid`` and ``report_ready`` form a valid/ready handshake. A record is
transferred in a cycle where both are high. While ``report_valid`` is high and
``report_ready`` low, ``report_data`` holds. ``report_ready`` may be low for
any time. Records are reported in the order they were logged. While records
wait, each is on ``report_data`` four or five cycles after the previous
transfer.

Interrupts
~~~~~~~~~~

``irq_vacate[s]`` rises when a new burst of chirped pulses of stream ``s``
brings the bursts within ``window`` microseconds to ``vote_count`` or more, and
stays high until software writes
1 to bit ``s`` of ``IRQ``.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outputs while low and until ready
     - Kept
   * - ``rst_n``
     - 4 ``pclk`` periods
     - ``mask_valid``, ``report_valid`` and ``irq_vacate`` low; ``mask_bits``
       and ``report_data`` zero; samples ignored; ``LOG_LO`` reads end with
       ``pslverr``; status registers read zero
     - APB registers
   * - ``presetn``
     - 4 ``pclk`` periods
     - ``pready``, ``pslverr`` and ``prdata`` low; no APB transfer completes
     - all core state; the core keeps its configuration until ``presetn``
       rises, then takes the default one

Either reset may be asserted at any time, alone or together with the other,
also in the middle of a transfer between the clocks. The core becomes ready
about 300 cycles after ``rst_n`` rises (the initialization sweep and one
configuration transfer). An APB access may start in the first ``pclk`` cycle
after ``presetn`` rises. An access that starts in that cycle has one wait state
more than the table gives.

Registers
---------

All registers are 32 bits at word addresses. Reads of unused bits return zero.
Accesses to addresses that are not listed read zero and ignore writes, with no
error. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 identification
     - 0x0DF50100
   * - 0x004
     - ``DETECT``
     - RW
     - 7:0 ``threshold`` (unsigned, 4 fraction bits); 11:8 ``floor_shift``;
       31:16 ``pulse_max`` (frames)
     - threshold 0x40, floor_shift 4, pulse_max 400
   * - 0x008
     - ``TRACK``
     - RW
     - 3:0 ``gap_frames``; 24:16 ``width_limit`` (frames)
     - gap_frames 2, width_limit 400
   * - 0x00C
     - ``SLOPE``
     - RW
     - 15:0 ``slope_min``; 31:16 ``slope_max`` (bins per frame, 12 fraction
       bits, compared with the slope's magnitude)
     - slope_min 41, slope_max 328
   * - 0x010
     - ``WIDTH``
     - RW
     - 8:0 ``width_min``; 24:16 ``width_max`` (frames)
     - width_min 150, width_max 320
   * - 0x014
     - ``BINS``
     - RW
     - 15:0 ``bins_min``; 31:16 ``bins_max``
     - bins_min 1, bins_max 65535
   * - 0x018
     - ``TIMEBASE``
     - RW
     - 15:0 ``cycles_per_us``, the prescaler's last count (cycles per
       microsecond minus one)
     - 999
   * - 0x01C
     - ``BURST``
     - RW
     - 15:0 ``burst_gap`` (us); 23:16 ``vote_count``
     - burst_gap 5000, vote_count 8
   * - 0x020
     - ``WINDOW``
     - RW
     - 23:0 ``window`` (us)
     - 12,000,000
   * - 0x030
     - ``IRQ``
     - R, W1C
     - 1:0 interrupt state per stream; writing 1 to bit ``s`` clears
       ``irq_vacate[s]`` and the stream's votes
     - 0
   * - 0x034
     - ``VOTE_CLEAR``
     - W
     - writing 1 to bit ``s`` clears the votes of stream ``s`` and leaves the
       interrupt alone; reads zero
     - 0
   * - 0x040
     - ``STATUS``
     - RO
     - 0 ``ready``; 15:8 vote count of stream 0; 23:16 vote count of stream 1
       (each saturating at 255)
     - 0
   * - 0x044
     - ``LOG_COUNT``
     - RO
     - 15:0 records written since reset (wraps); the next record goes to index
       ``LOG_COUNT mod 1024``
     - 0
   * - 0x048
     - ``LOG_OVERRUNS``
     - RO
     - 15:0 unloaded records overwritten (saturating)
     - 0
   * - 0x050, 0x054
     - ``FRAMES0``, ``FRAMES1``
     - RO
     - 15:0 masks sent (wraps)
     - 0
   * - 0x058, 0x05C
     - ``LOST0``, ``LOST1``
     - RO
     - 15:0 frames lost at the merger's queue (saturating)
     - 0
   * - 0x060, 0x064
     - ``INERR0``, ``INERR1``
     - RO
     - 15:0 input errors (saturating)
     - 0
   * - 0x068, 0x06C
     - ``DROPPED0``, ``DROPPED1``
     - RO
     - 15:0 runs dropped because no track slot was free (saturating)
     - 0
   * - 0x080
     - ``LOG_ADDR``
     - RW
     - 9:0 record index for ``LOG_LO``
     - 0
   * - 0x084
     - ``LOG_LO``
     - RO
     - 31:0 low half of record ``LOG_ADDR``; the read fetches the whole record
     - 0
   * - 0x088
     - ``LOG_HI``
     - RO
     - 31:0 high half of the record fetched by the last ``LOG_LO`` read
     - 0

Every write to ``DETECT`` to ``WINDOW``, ``IRQ`` or ``VOTE_CLEAR`` sends the
configuration to the core, where it takes effect a few ``clk`` cycles after the
write completes. A new value of ``DETECT`` applies from the next bin to be
compared, of ``TRACK`` from the next frame's end. The status registers
(``IRQ`` reads, ``STATUS`` and ``LOG_COUNT`` to ``DROPPED1``) are copies that
the core refreshes continuously and are never more than about 8 ``pclk`` cycles
old. After ``presetn`` rises they read zero until the first status transfer
arrives, within about 8 ``pclk`` cycles.

Wait states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - ``pready``
     - ``pslverr``
   * - read of any register but ``LOG_LO``
     - high in the first access cycle
     - 0
   * - write to ``DETECT`` to ``WINDOW``, ``IRQ`` or ``VOTE_CLEAR`` while no
       configuration transfer is in flight
     - high in the first access cycle
     - 0
   * - write to ``DETECT`` to ``WINDOW``, ``IRQ`` or ``VOTE_CLEAR`` while a
       configuration transfer is in flight
     - low until the transfer's acknowledge returns (about 6 ``pclk``)
     - 0
   * - any other write
     - high in the first access cycle
     - 0
   * - ``LOG_LO`` read, core ready
     - low until the record is back (about 6 ``pclk``)
     - 0
   * - ``LOG_LO`` read, core in reset or not ready
     - high in the first access cycle
     - 1, ``prdata`` zero, ``LOG_HI`` unchanged

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both streams request the transform in the same cycle
     - Stream 0 goes first. Stream 1's frame enters in the cycle after stream
       0's last slot. Both masks are sent and none is lost. Stream 1's mask is
       up to 128 cycles later than it would have been.
   * - A request while the transform holds the other stream's frame
     - It waits and enters right after that frame. Requests are served in
       arrival order. A restart marker pending then takes the next free slot
       first, and the frame enters about 5 cycles later.
   * - A mask while the merger's queue holds two entries
     - The mask is still sent on ``mask_bits``, but the merger drops it and
       ``LOSTn`` counts one.
   * - Runs of one frame that need more slots than are free
     - Runs are served in frequency order. Each run that finds no free slot is
       dropped and ``DROPPEDn`` counts one.
   * - A record is logged while 1,024 records are unloaded
     - The oldest unloaded record is overwritten and ``LOG_OVERRUNS`` counts
       one. The record on ``report_data`` is not affected, and the next report
       is the oldest record that is still unloaded.
   * - A report load and a log write in one cycle
     - The write goes first, the load one cycle later (one SRAM access per
       bank per cycle), so a load never returns a half-written record.
   * - An APB log read and a log write or report load in one cycle
     - Priority is write, then report load, then APB read, so the APB read
       returns the record as it is after the write. An APB read never changes
       what is reported.
   * - An APB read of a record that is being overwritten in the log
     - Free: the read returns the old or the new record, never a mix, because
       both halves come from one SRAM read.
   * - ``LOG_LO``, then a log write of that record, then ``LOG_HI``
     - ``LOG_HI`` returns the high half of the record that ``LOG_LO``
       returned.
   * - ``rst_n`` falls while a ``LOG_LO`` read waits for its record
     - The read ends with ``pslverr`` if ``rst_n`` falls before the ``pclk``
       edge at which ``pready`` rises, and otherwise with the record. A
       ``presetn`` reset abandons the read
       (no APB transfer completes during that reset).
   * - A configuration write while the core is in reset
     - The write completes. The value is sent again when the core leaves reset.
   * - A configuration write while a transfer is in flight
     - ``pready`` stays low until the transfer is acknowledged, then the write
       completes and a new transfer starts.
   * - An interrupt or vote clear and a chirped pulse of the same stream
     - A pulse that reaches the voter before the clear counts in the old votes
       and is cleared with them. A pulse that reaches it during or after the
       clear starts a new burst in the cleared table. A clear written while a
       pulse waits for an earlier clear takes effect once the pulse is counted.
   * - Two chirped pulses in one burst
     - One vote, written by the first.
   * - Overlap buffer: a frame read and a sample write of one word
     - Never in one cycle. The start rule puts every read at least two cycles
       after the last write of its word, and the buffer is deep enough that
       no unread word is overwritten.
   * - Transform delay lines: read and write of one entry
     - Never in one cycle. Reads run two entries ahead of writes.
   * - Floor and pulse-state SRAMs: read and write of one bin
     - Never in one cycle. A bin is read two cycles ahead and written one cycle
       after its compare, and the two streams' frames are at least 128 cycles
       apart at any bin.
   * - Track-sum SRAMs: sum pass and the fitter's read
     - The sum pass owns the read port while it runs, and the fitter's read
       waits. A closed slot is read only after its last sum write. Sum-pass
       reads and writes of one entry are a few cycles apart.
   * - Log banks and vote tables (single port)
     - One access per cycle. Log: write, report load, APB read. Vote table:
       clear, burst write, ageing.
