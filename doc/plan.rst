DFS detector specification
==========================

The detector watches two 200 Msps complex sample streams of a 5 GHz access
point, stream 0 from the serving radio and stream 1 from the scan radio, and
finds radar pulses in them. Each stream is cut into 128-sample frames at 50%
overlap, windowed and transformed by one shared 128-point FFT. Per-bin energies
are compared with per-bin noise floors, which gives a 128-bit bin mask per
frame. Bins above threshold are joined across frequency and time into tracks.
When a track ends we fit its frequency slope, log the pulse, report it to the
MAC, and vote chirped pulses across bursts to raise a vacate interrupt for the
stream.

The block is one flat level, ``dfs_detector``, in ASAP7 at 1.0 GHz. It is built
in two revisions from the same RTL, constraints and limits: ``base`` and
``short``, the shortened outline. Because the block is flat, there is no
separate flat-timing run across a hierarchy.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. doc/interface.rst gives the
ports, the register map and the outcome wherever two requests meet on one
resource.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules (instance)
     - Memories
   * - Overlap and window
     - ``overlap_buffer`` (``u_ob0``, ``u_ob1``), ``frame_scheduler``
       (``u_sched``), ``window`` (``u_window``)
     - 2 x 128x64
   * - Transform
     - ``fft128`` (``u_fft``)
     - 64x64 (``u_stage1``), 32x46 (``u_stage2``)
   * - Bin detection
     - ``bin_detect`` (``u_bins``)
     - 128x64 floors (``u_floor_ram``), 128x64 pulse state (``u_state_ram``)
   * - Track merger
     - ``track_merge`` (``u_merge``)
     - 3 x 64x64 track sums (``u_sums0`` to ``u_sums2``)
   * - Slope fit, log and votes
     - ``slope_fit`` (``u_fit``), ``pulse_log`` (``u_log``), ``burst_vote``
       (``u_vote``), ``timebase`` (``u_time``)
     - 4 x 256x64 log (``u_bank0`` to ``u_bank3``), 2 x 256x32 votes
       (``u_table0``, ``u_table1``)
   * - APB register file
     - ``apb_regs`` (``u_apb``, ``pclk``), ``core_regs`` (``u_core_regs``,
       ``clk``)
     - none

Every SRAM sits behind a wrapper (``sram_1r1w_128x64``, ``sram_1r1w_64x64``,
``sram_1r1w_32x46``, ``sram_1p_256x64``, ``sram_1p_256x32``) whose macro
instance is ``u_macro``. Clock gates sit behind ``clock_gate``, synchronizers
behind ``sync_2ff`` and reset synchronizers behind ``reset_sync``.

Number formats
--------------

All arithmetic is two's complement. A value that leaves its stated width wraps,
both in the RTL and in the model. The widths below are chosen so that no value
of a legal input wraps, and the model asserts that none does. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. "Round" means add
half an LSB of the result and then shift, so ``round14(x) = (x + 2^13) >>> 14``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything except the APB side of the register file
   * - ``pclk``
     - 10 ns
     - 10 ns
     - ``apb_regs`` and its ends of the crossings

The clocks are asynchronous. In ``func`` mode ``test_mode`` and ``scan_en``
are 0. In ``shift`` mode both are 1 and both clocks run at 100 MHz from their
own pins. Scan capture, the pulse between two shifts, is timed as a third mode,
``capture``: ``test_mode`` is 1 and ``scan_en`` 0, both clocks run at 100 MHz
from their own pins, every port has the quarter-period budget of ``shift``,
and the reset pins reach the registers' synchronous reset logic through the
bypass as data timed from ``clk``.

Resets
~~~~~~

Each domain has its own active-low reset pin, ``rst_n`` for the core and
``presetn`` for the APB side. Each pin feeds two reset synchronizers, one in
each domain, which assert asynchronously and release after two rising edges of
their clock:

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Pin
     - Output (active high)
   * - ``u_reset_core``
     - ``clk``
     - ``rst_n``
     - ``core_reset``
   * - ``u_reset_apb_core``
     - ``clk``
     - ``presetn``
     - ``apb_reset_core``
   * - ``u_reset_apb``
     - ``pclk``
     - ``presetn``
     - ``apb_reset``
   * - ``u_reset_core_apb``
     - ``pclk``
     - ``rst_n``
     - ``core_reset_apb``

All other flops reset synchronously or not at all, because no ASAP7 scan flop
has an asynchronous reset. In ``test_mode`` each synchronizer output is
replaced by its reset pin, so scan capture can drive resets directly.

The core logic is reset by ``core_reset``. The APB registers are reset by
``apb_reset``. The ends of each crossing channel are reset by either domain's
reset: the ``clk`` end by ``core_reset | apb_reset_core`` and the ``pclk`` end
by ``apb_reset | core_reset_apb``. A reset of one domain alone therefore never
leaves a half-finished handshake.

A reset of the core alone (``rst_n`` low, ``presetn`` high) clears every unit
of the core: sample framing, the transform's tags, floors and pulse state
(re-initialized), open tracks, the fitter, the log pointers and the report
register, burst votes and interrupts and counters, and returns the core's copy
of the configuration to the defaults. APB registers keep their programmed
values. When ``rst_n`` rises, the core runs its initialization sweep and the
APB side sends the whole configuration again, so the core resumes with the
programmed settings.

A reset of the APB side alone (``presetn`` low, ``rst_n`` high) returns every
register to its default, clears the APB ends of the channels and abandons a
log read in flight. The core keeps detecting with its current configuration
until ``presetn`` rises. Then the APB side sends the default configuration and
the core takes it over. Interrupts, votes, tracks and the log are core state
and are kept.

Minimum reset length. Each reset pin must stay low for at least four rising
edges of ``pclk`` (40 ns in ``func`` mode). The reason is the slower clock:
each pin also clears the ``pclk`` end of every channel through a synchronous
reset, every two-flop synchronizer must flush its old value (two edges of its
clock while the sending end is held at 0), and a clock gate passes the reset
only on the edge after its enable rises. Four ``pclk`` edges cover all of that,
and they are at least 40 ``clk`` edges.

Initialization and readiness. After ``core_reset`` falls the core writes every
noise floor word to all ones and every pulse state word and every burst-vote
word to zero. The sweep takes 256 cycles. The core is *ready* once the sweep
has finished and the first configuration snapshot after the reset has arrived.
Until then the overlap buffers ignore samples and an APB log read ends at once
with ``pslverr``.

Modes, scan and test pins
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` selects the reset bypass. ``scan_en`` is the test enable of every
register clock gate and the shift enable of the scan flops. The SRAMs are held
idle while ``scan_en`` is 1: each SRAM wrapper closes its macro clock gates and
holds every macro enable low, so that no macro is read or written by shift data. The scan ports
``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL, with ``scan_out``
driven low, and the flow stitches eight chains into them after placement:
seven on ``clk`` and one on ``pclk``, balanced in length. The reset
synchronizer flops stay out of the chains, and no chain ends on the first stage
of a synchronizer.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells inside ``clock_gate``, whose test enable is
``scan_en``, except in front of the SRAM macros, whose gates have the test
enable tied low and close while ``scan_en`` is 1. The wrapper ORs its domain's synchronous reset into the enable, so
that every gated register sees clock edges during a reset (a gated-off flop
would otherwise keep its state through the reset). Gated groups:

* each overlap buffer's write port and read port (the SRAM port clocks),
* the transform while it is drained (every slot inside holds a flush tag),
* the floor and pulse-state SRAM ports,
* the merger's slot registers of each stream while no scan or sum pass of that
  stream runs,
* the fitter while it is idle,
* each log bank and vote table (by its access enable),
* the APB configuration register groups (by their write strobes).

Registers on port paths sit on ungated leaves and hold with enable muxes: the
sample input registers, the mask output register, the report output register
(whose valid bit also takes ``report_ready``) and the interrupt registers. This keeps
them all within the sign-off port skew window (5% of the period or 30 ps).

Samples and framing
-------------------

Each stream delivers one sample per ``rxN_valid`` cycle, 12-bit signed I and
Q. The input registers capture the pins on every rising edge. In the text below
a sample's *time* is the cycle in which it is in the input register.

Grid rule. Samples lie on a 5-cycle grid with up to one cycle of jitter either
way. A stream is either *waiting* or *running*. A waiting stream takes the
first valid sample as sample 0 and sets its grid point ``g`` to that sample's
time. A running stream expects the next sample in the window ``g+4`` to
``g+6``. A sample in that window is accepted, and ``g`` grows by 5 (not to the
sample's time, so jitter does not accumulate). A valid at any other time is
off-grid, for example at ``g+2`` or ``g+3``, or a second valid in one window. A window that ends at ``g+6`` with no sample is a gap. Either is an
input error: the partial frame is dropped, ``input_errors`` of the stream
counts one, the stream returns to waiting, and framing restarts with the next
valid sample (an off-grid sample itself is discarded). A frame that had been
granted to the transform but had not yet completed is marked as aborted and
produces no mask and no floor or pulse-state update. A frame that completed
before the error is kept. The restart also closes all of the stream's open
tracks (see the track merger). An input error never stalls the transform or
disturbs the other stream.

Samples are ignored while the core is in reset or not ready. The first valid
sample after the core becomes ready starts the grid.

Frames. Counting samples from the last restart as ``k = 0, 1, ...``, frame
``m`` holds samples ``64m`` to ``64m+127``. Frame 0 therefore completes with
sample 127 and every later frame 64 samples later, once every 320 cycles.

Buffer. Sample ``k`` is written to word ``(b + (k >> 1)) mod 128`` of the
stream's 128x64 buffer, into the low half (bits 23:0 with Q in 23:12 and I in
11:0) when ``k`` is even and the high half (bits 55:32, same order) when it is
odd, under the write mask. ``b`` is 0 after reset, and at a restart it is the
word that the write position had reached, so samples after a restart land on
the oldest words and never on a complete frame that still waits to be read.
The buffer thus keeps the last 256 samples. A sample is written one cycle
after its time.

Frame schedule and start rule
-----------------------------

The transform takes one sample per cycle, five times faster than samples
arrive, so a frame must start before its last sample has arrived. A stream
requests the transform when sample ``64m+103`` of frame ``m`` has been written
(the 40th of the frame's 64 new samples). The frame is read word by word: word
``j`` of the frame (samples ``2j`` and ``2j+1`` of the frame) is read in cycle
``T0 + 2j``, where ``T0`` is the cycle of the first read.

The rule is worked per word. Let ``W(k)`` be the write cycle of sample ``k``
and ``R`` the cycle of the first read. Two samples ``n`` apart are written at
least ``5n - 2`` and at most ``5n + 2`` cycles apart, because each is within
one cycle of its grid point. The last word of frame ``m`` holds samples
``64m+126`` and ``64m+127``, and its last write is at most
``W(64m+103) + 5*24 + 2 = W(64m+103) + 122``. It is read at ``T0 + 126``. The
read must come at least two cycles after the last write, so
``T0 >= W(64m+103) - 2``. The scheduler grants at the earliest in the cycle of
the request and ``T0`` is two cycles after the grant, so
``T0 >= W(64m+103) + 2``: the last word is read at least 6 cycles after its last
write, 4 beyond the two-cycle gap, and no read ever meets a write of the same
word. Earlier words
have more margin, since reads move five times faster than writes.

Depth. A frame waits at most one whole transform slot (128 cycles) for the
other stream, and its read takes 128 cycles. From its request until its last
read about 52 samples arrive, which together with the frame's 128 samples and
the 24 still to come fit in the 256 samples of the buffer.

Arbitration. Requests are served in arrival order, stream 0 first when both
arrive in the same cycle. A frame is contiguous: its 128 slots enter the
transform on consecutive cycles, and the next frame can follow in the cycle
after its last slot. In sustained operation the two streams' frames are
about 160 cycles apart, so neither waits.

Slots and tags. Every cycle the scheduler hands the window one slot with a
tag: ``valid`` (frame data), ``kind`` (0 frame sample, 1 restart marker),
``stream`` and ``index`` (the sample's index in the frame, 0 to 127). A slot
with ``valid`` low is a flush slot with zero data. When a stream restarts after
an input error, the scheduler inserts a restart marker for that stream into the
next slot that no frame occupies, but never ahead of a complete frame of the
same stream that still waits for its grant. A frame can therefore wait up to
about 133 cycles. The marker travels through the transform and
bin detection in order with the frames, so it reaches the merger after every
mask of the stream that came before the error. Every stage of the transform
takes its mode from the tag it holds, never from a global counter, so a frame
can enter on any cycle and flush slots drain the last frame when no other
follows.

Window
------

The window is a 128-point periodic Hann window,
``w[n] = 0.5 - 0.5 cos(2 pi n / 128)``, with 16-bit unsigned coefficients
``c[n] = min(65535, round(65536 w[n]))``. Each sample component ``x`` (12-bit
signed) becomes ``y = (x * c[index] + 2^11) >>> 12``, a 16-bit signed value
(the largest magnitude is 32767). The window's latency is three cycles and
the tag moves with the data.

Transform
---------

The transform is a radix-2^2 single-path delay feedback (SDF) FFT with
decimation in frequency, one sample per cycle. Stages 1 to 7 are radix-2
butterflies with delay lines of 64, 32, 16, 8, 4, 2 and 1 entries. Stages 1 and
2 keep their delay lines in SRAM (64x64 and 32x46), the rest in flops.

Arithmetic. For a block of ``L`` samples (``L`` = 128, 32, 8 for the three
radix-2^2 pairs, and 2 for stage 7), with positions ``j`` in the block:

1. Odd stage (stages 1, 3, 5), span ``L/2``: for ``i < L/2``,
   ``a = x[i]``, ``b = x[i + L/2]``, ``x[i] = a + b``, ``x[i + L/2] = a - b``.
2. Trivial rotation: positions ``j >= 3L/4`` are multiplied by ``-j``, that is
   ``(re, im)`` becomes ``(im, -re)``. This is wiring and a negation.
3. Even stage (stages 2, 4, 6), span ``L/4``: the same butterfly on each half
   of the block.
4. Twiddle: position ``j = m L/4 + i`` (``m`` = 0 to 3, ``i < L/4``) is
   multiplied by ``W_L^(i * r(m))`` with ``r = (0, 2, 1, 3)``. After stage 2
   this is ``W_128``, after stage 4 ``W_32``, both general multipliers with
   16-bit coefficients. After stage 6 it is ``W_8`` with exponent 0, 1, 2 or 3,
   a constant rotation.
5. Stage 7 is a plain butterfly on each pair, with no twiddle.

Each butterfly grows the word by one bit with no scaling, so the stage outputs
are 17, 18, 19, 20, 21, 22 and 23 bits, and the delay lines hold 16/17-bit
(stage 1, stored at 17), 18, 19, 20, 21, 22 and 23-bit values. A general
twiddle ``W = exp(-2 pi j e / L)`` uses ``C = round(2^14 cos(2 pi e / L))`` and
``S = round(2^14 sin(2 pi e / L))`` and computes
``re' = round14(re C + im S)``, ``im' = round14(im C - re S)`` at the input
width (18 bits after stage 2, 20 bits after stage 4). The ``W_8`` rotation
uses ``K = 11585`` (``round(2^14 / sqrt 2)``): exponent 1 gives
``(round14((re + im) K), round14((im - re) K))``, exponent 2 gives
``(im, -re)`` and exponent 3 gives ``(round14((im - re) K), round14(-(re + im) K))``,
all at 22 bits.

The result leaves in bit-reversed order: output position ``p`` of a frame
carries bin ``k = bitrev7(p)``. Bin ``k`` is frequency ``k * 200/128`` MHz for
``k < 64`` and ``(k - 128) * 200/128`` MHz above, so bin 0 is DC.

Headroom. The bins are 23 bits wide only because no intermediate component
outgrows its word, and the rotations are the risk: a 45 degree rotation of
``(x, x)`` gives a component of ``sqrt(2) x``. The periodic Hann window keeps
every value inside its word. After a stage with span ``D`` a value is a signed
combination of ``128/D`` windowed samples spaced ``D`` apart, and the window
coefficients at any residue modulo ``D`` add up to exactly half their count,
because the cosine terms cancel over whole periods. With a full-scale input
(magnitude at most ``sqrt(2) * 2^15`` per windowed sample, times ``w``), a
value's magnitude is then at most ``sqrt(2) * 2^15 * 64/D``, while the word
after that stage holds ``2^15 * 128/D``. Every component therefore stays below
0.71 of its range, rotations included. A rectangular window would reach 1.41
and wrap. The bench's twiddle run drives a full-scale complex tone at each
twiddle angle of both general multipliers, and the model asserts that no value
wraps.

Latency. The last sample of a frame enters the transform at most 10 cycles
after its time. The transform drains 127 slots after its last input, plus its
pipeline registers.

Transform delay lines in SRAM. Each SDF delay line of depth ``D`` is a ring: in
every cycle that the stage shifts, it reads the entry written ``D`` cycles
earlier and writes the new one. With the SRAM's two-cycle read latency the read
address runs two entries ahead of the write address, so a read and a write of
one address never meet in one cycle. The stage also keeps the slot's tag in the
spare bits of the word (64x64: 34 data bits and the tag; 32x46: 36 data bits and
the tag), so the tag leaves the delay line with its data.

Bin detection
-------------

Energy. For a bin with 23-bit components ``I`` and ``Q``,
``E = (I^2 + Q^2) >> 14``, an unsigned 32-bit value (the largest sum is below
``2^45``, so no bit is lost at the top).

Floors and pulse state. Floor word ``k`` of the 128x64 floor SRAM holds bin
``k``'s floor for stream 0 in bits 31:0 and for stream 1 in bits 63:32. Pulse
state word ``k`` holds bin ``k``'s frame count (bits 15:0 of the stream's half;
bits 31:16 are written as zero). Each word is read a few cycles ahead of its
compare (seven cycles before its write) and written back after the compare,
under the stream's half of the write mask. The two streams' frames are at least 128 cycles apart at any bin,
so a read and a write of one address never meet in one cycle.

For each bin, with ``F`` the floor, ``N`` the count, ``thr`` the 8-bit
threshold (unsigned, 4 fraction bits), ``shift`` the floor shift and
``pulse_max`` the programmed maximum (the energy path accepts any 23-bit
input, so ``E`` fits 32 bits whatever the transform gives):

* ``above = (E * 16) > (F * thr)``,
* ``N' = above ? min(N + 1, 65535) : 0``,
* if ``!above`` or ``N' > pulse_max``, ``F' = F + ((E - F) >>> shift)``,
  otherwise ``F' = F``.

The floor is thus an exponential average that is frozen while the bin shows a
pulse, and it resumes averaging once the pulse has lasted longer than
``pulse_max`` frames. Without that, a gain step above the threshold would
freeze every floor and set every mask bit for good. ``F'`` always lies between
``E`` and ``F``. After reset every floor is all ones, so no bin is above
threshold until the floors have settled.

The floor's time constant, ``2^shift`` frames, must be long against the time a
chirp dwells in one bin (``1/slope`` frames), or the floor follows the chirp's
leakage into the bin before the chirp arrives and the bin never rises above
threshold. FCC long-pulse chirps of 0.01 bins per frame therefore need a
``floor_shift`` of 8 or more in use. The default of 4 serves chirps of about
0.1 bins per frame and faster, and the testbench uses short shifts with fast
chirps to keep its runs short. Likewise a steady tone's neighbouring bins drop
out once they dip below threshold, since the floor then adapts to them.

Mask. ``mask[k] = above`` for bin ``k`` in natural order. After the frame's
last bin the mask register drives ``mask_bits`` with ``mask_valid`` high for one
cycle and ``mask_stream`` set to the stream; ``mask_bits`` and ``mask_stream``
hold until the next mask. The same mask is pushed into the merger's queue. An
aborted frame updates nothing and sends no mask. A restart marker is passed on
to the merger in order with the masks.

Track merger
------------

The merger works on frequency index ``f = k XOR 64``, so ``f = 0`` is bin 64
(-100 MHz) and ``f = 127`` is bin 63 (+98.4 MHz). Both ends lie outside the
160 MHz channel, and a chirp that crosses the channel centre stays one track.

Queue. A two-entry queue holds masks (with stream) from bin detection. A mask
that meets a full queue is a lost frame: it is dropped and ``frames_lost`` of
its stream counts one. A restart takes no queue entry. It is kept as a flag of
its stream, served after every mask of the stream that reached the queue before
it and before any later one. Restarts of a stream with no mask of the stream
in between are served as one.

Slots. Each stream has ``OPEN_TRACKS`` slots (16 to 32 accepted; 16, the default,
brings the cell count nearest the planned 50,000). A slot is *free*, *open* or *closed*. An open slot holds:

* its previous range ``[plo, phi]``, the ``f`` range of the last frame in which
  it was extended,
* its current range ``[clo, chi]`` and an *extended* flag for the frame being
  scanned,
* its start frame and its last extension ``t_last`` (frames since start),
* its misses (frames since the last extension),
* ``f_min`` and ``f_max`` over the whole track,
* the frame partials ``n_f`` (bins this frame) and ``s_f`` (sum of ``f`` this
  frame),
* a *fresh* flag, set until its first sum write,
* its age, as an age matrix: a slot is older than another if it was allocated
  earlier.

Scan. Frames of stream ``s`` are numbered ``F = 0, 1, ...`` in the order the
merger scans them. The merger scans the mask one ``f`` per cycle, ``f = 0`` to
127. A *run* is a maximal range ``[a, b]`` of consecutive set ``f``. While a run
lasts its partials grow by one bin per cycle. At the end of the run the merger
does the following in two pipeline stages, compare and select in the first and
update or allocate in the second:

1. Compare: the candidates are the open slots of stream ``s`` that have a
   previous range and touch the run: ``plo <= b + 1`` and ``phi >= a - 1``.
2. Select: the oldest candidate.
3. Update: the selected slot gets ``clo = min(clo, a)`` (or ``a`` if not yet
   extended this frame), ``chi = b``, ``n_f += b - a + 1``,
   ``s_f += a + (a+1) + ... + b``, and *extended*.
4. If there is no candidate, the lowest free slot is allocated with start frame
   ``F``, no previous range, current range ``[a, b]``, the run's partials,
   *fresh* set, and the youngest age. If no slot is free the run is dropped and
   ``runs_dropped`` of the stream counts one.

Adjacent bins join in one cycle, because a bin only extends the run being
accumulated. Runs end at most every other cycle, so each run's compare sees the
previous run's update and allocation. A slot allocated in this frame has no
previous range, so it cannot be selected by a later run of the same frame. The
compare, select and update are the design's critical loop. A run is joined as a whole to the oldest track
that it touches, so a chirp whose spectrum widens at the edge of a frame stays
one track: with slot 3 open at previous range 40 to 42 and bins 38 to 42 set
in the next frame, the run ``[38, 42]`` touches slot 3 and extends it.

End of frame. In the cycle after the scan, for every open slot of the stream:

* if extended: previous range becomes the current range, misses become 0,
  ``t_last = F - start``, ``f_min`` and ``f_max`` take in the current range, and
  the partials go to the sum pass with ``t = F - start``;
* otherwise misses grow by one;
* a slot that was not extended closes if its misses reach ``gap_frames`` (0
  acts as 1), and any slot closes if
  ``F - start + 1 >= width_limit``.

Restart. A restart of stream ``s`` closes every open slot of ``s``, after the
sum pass of the stream's last frame.

Sums. The least-squares sums of a slot are ``n``, ``S_t``, ``S_tt``, ``S_f`` and
``S_tf`` over all its bins, with ``t`` the frame number since the track's start
and ``f`` the bin's frequency index. The sum pass adds, for each extended slot,
``n += n_f``, ``S_t += t n_f``, ``S_tt += t^2 n_f``, ``S_f += s_f`` and
``S_tf += t s_f``. A slot's first write stores these values instead of adding
them, so slots need no clearing. The pass is a pipelined read-add-write of the
three 64x64 track-sum SRAMs at address ``{s, slot}`` (stream in bit 5), one slot
per cycle, and runs while the next mask (normally the other stream's) is
scanned. Its reads and writes of one entry are a few cycles apart and entries
within a pass differ, so no read meets a write of its address. A scan of
stream ``s`` waits until the sum pass of ``s`` has finished.

.. list-table:: Track-sum words
   :header-rows: 1

   * - SRAM
     - Bits
   * - ``u_sums0``
     - ``S_tt`` 33:0, ``S_t`` 58:34
   * - ``u_sums1``
     - ``S_tf`` 31:0
   * - ``u_sums2``
     - ``n`` 15:0, ``S_f`` 38:16

The widths follow from the limits: ``t <= 510`` because ``width_limit <= 511``,
``n <= 128 * 511 < 2^16``, so ``S_t < 2^25``, ``S_tt < 2^34``, ``S_f < 2^23`` and
``S_tf < 2^32``.

Closed slots. A closed slot stays allocated until the fitter has taken its
sums. The merger hands closed slots to the fitter one at a time, stream 0 before
stream 1 and the lowest slot first. For each it reads the slot's three sum
words in a cycle when the sum pass does not use the read port, and offers them
with ``width = t_last + 1``, ``f_min``, ``f_max`` and the stream. When the fitter
accepts them the slot becomes free.

Busy time. A scan takes 128 cycles plus a few for the end-of-frame update. The
sum pass of up to 32 slots overlaps the next scan. With both streams sustained
the merger is busy about 260 of every 320 cycles at any slot count from 16 to
32, and the queue never fills.

Slope fit
---------

The fitter takes one closed track at a time and computes, with one shared
multiplier and a sequential divider:

* ``D = n S_tt - S_t^2`` and ``N = n S_tf - S_t S_f``,
* if ``width < 2``: ``slope = 0`` and the pulse is not chirped,
* otherwise ``q = min(32767, floor(|N| * 4096 / D))`` and
  ``slope = N < 0 ? -q : q``.

The slope is a signed 16-bit number of bins per frame with 12 fraction bits.
FCC long-pulse chirps are 0.01 to 0.08 bins per frame (41 to 328 in this
format). A track that spans fewer than two frames has ``D = 0`` and skips the
divide.

Chirp flag. The pulse is linear FM (``chirp = 1``) when ``width >= 2`` and
``slope_min <= |slope| <= slope_max``, ``width_min <= width <= width_max`` and
``bins_min <= n <= bins_max``.

.. list-table:: Pulse record
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - stream
   * - 62
     - chirp
   * - 61:46
     - slope (signed, 12 fraction bits, bins per frame)
   * - 45:37
     - width in frames
   * - 36:30
     - ``f_min``
   * - 29:23
     - ``f_max``
   * - 22:0
     - time in microseconds when the record was written (low 23 bits of the
       time base)

The fitter hands each record to the log and, when it is chirped, to the burst
voter. It takes the next track when both have accepted. A fit takes 20 to 40
cycles, and about 15 when the divide is skipped.

Pulse log and reports
---------------------

The log is a circular buffer of 1,024 records in the four 256x64 single-port
SRAMs: record ``r`` is word ``r mod 256`` of bank ``r >> 8``. The write pointer
``wp`` counts every record written, and ``log_count`` (16 bits) is its value.

The log is also the report queue. The records from the report pointer ``rp`` up
to ``wp`` are *unloaded*. When the report output register is empty, or its
record is taken (``report_valid`` and ``report_ready`` high in one cycle), the
record at ``rp`` is read and loaded into the register, and ``rp`` grows by one. A
record leaves the queue when it is loaded. ``report_valid`` stays high and
``report_data`` stays constant until the MAC takes the record. If a record is
written while 1,024 records are unloaded, it overwrites the oldest unloaded
record, ``rp`` grows by one and ``log_overruns`` counts one. A record already in
the output register is never overwritten or counted as lost.

Software reads any record by its index over APB (see doc/interface.rst). The 64
bits of a record are fetched in one access, so the two halves always belong to
one record.

Burst voting
------------

The time base counts microseconds: a prescaler counts ``clk`` cycles from 0 to
``cycles_per_us`` and the 31-bit count ``now`` grows by one on each wrap. It
starts at zero after a core reset. A new ``cycles_per_us`` takes effect from
the next microsecond.

Each stream has a 256x32 vote table. Entry bits: 31 valid, 30:0 time stamp in
microseconds. The voter keeps per stream a count of valid entries, a write
pointer, an open-burst flag and the time of the last chirped pulse.

For each chirped record of stream ``s`` written at time ``T``:

* if no burst is open, or ``T - last > burst_gap``, a new burst starts: the
  entry at the write pointer is read, written with ``{1, T}``, and the pointer
  grows by one. The count grows by one unless the overwritten entry was valid.
  If the count is then at least ``vote_count``, ``irq_vacate[s]`` is set;
* ``last = T`` and the burst is open.

Ageing. The voter visits every entry of each table in turn, one entry every 16
cycles, and invalidates an entry whose age ``(now - stamp) mod 2^31`` exceeds
``window``, counting down. One pass takes 4,096 cycles (about 4 us at the
default time base). The stamp
has 31 bits and ``window`` at most 24, so an entry is aged out long before its
stamp could wrap, and a stale entry never comes back into the count.

Clear. An interrupt clear of stream ``s`` (write 1 to ``IRQ`` bit ``s``) clears
``irq_vacate[s]`` and also clears the stream's votes. A vote clear (write 1 to
``VOTE_CLEAR`` bit ``s``) clears the votes alone, for a channel change without an
interrupt. Clearing the votes sets the count and the pointer to zero, closes
the open burst and invalidates all 256 entries, one per cycle. A chirped record
of ``s`` that reaches the voter while its clear is running waits until the clear
has finished, and then starts a new burst. A record that reached the voter
before the clear counts in the old table and is cleared with it. After a clear,
therefore, ``vote_count`` new bursts are both necessary and sufficient to raise
the interrupt again.

The interrupt stays high until it is cleared. After reset the tables are
invalid, so one burst raises no interrupt when ``vote_count`` is 2 or more
(with 0 or 1 the first burst raises it, as the rule says).

Register file and crossings
---------------------------

The APB side (``apb_regs``, ``pclk``) holds the configuration registers, the
status copies, the interrupt and clear commands and the log read. The core side
(``core_regs``, ``clk``) holds the core's copy of the configuration and the
status sources. Three channels cross between them, each a toggle handshake
through ``sync_2ff`` synchronizers with a held data word:

* Configuration, ``pclk`` to ``clk``. After every write to ``DETECT`` to
  ``WINDOW``, ``IRQ`` or ``VOTE_CLEAR``, and after either domain leaves reset,
  the APB side toggles its request. The core side sees the toggle two or three
  cycles later, captures the whole snapshot (the configuration registers and
  two command toggle bits per stream for interrupt clear and vote clear) and
  toggles its acknowledge. A register write
  that arrives while a transfer is in flight waits with ``pready`` low until the
  acknowledge returns, so the snapshot never changes while the core may be
  capturing it. A command is a change of its toggle bit between two captured
  snapshots.
* Status, ``clk`` to ``pclk``. The core side loads the counters, ``log_count``,
  the vote counts, the interrupt state and the ready flag into a held word,
  toggles its request and waits for the acknowledge, again and again. The APB
  copy is therefore never more than about 8 ``pclk`` cycles old.
* Log read, both ways. A read of ``LOG_LO`` sends the record index with a
  request toggle. The core reads the record from the log and returns all 64
  bits with an acknowledge toggle. The APB side returns the low half and keeps
  the high half for ``LOG_HI``.

Every crossing path is bounded by ``set_max_delay`` in the constraints. A held
word never changes between its request toggle and the acknowledge, and its
bound is shorter than the time its toggle needs through the synchronizer and
the edge detector (at least two destination periods). So the word has settled
before the receiving side captures it. The configuration word in particular
changes at least one ``pclk`` period before its toggle.

Latency budget
--------------

The bound is 200 cycles from a frame's last sample at the west pins to its
mask at the east pins, when the other stream's frame is not in the transform.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register and buffer write
     - 2
   * - Wait until the last word is read (start rule)
     - 8 on the nominal grid, 6 to 10 with jitter
   * - SRAM read, odd-sample hold, slot register and window multiply
     - 7
   * - Transform drain after the last input
     - 127
   * - Transform pipeline registers (butterflies, twiddles, rounding)
     - 15
   * - Energy, floor compare, mask assembly and output register
     - 9
   * - Total
     - 168 on the nominal grid, 166 to 170 with jitter
   * - Margin
     - 32 on the nominal grid, 30 at the earliest last sample

The read and every step after it are timed from the request, not from the
last sample. A frame that finds the transform free is granted in the cycle of
its request, the cycle in which sample ``64m+103`` is written, so its mask
leaves exactly 288 cycles after that sample was at the pins: 2 cycles to the
write, 2 to the first read, 126 to the last read and the 158 cycles of the last
four steps of the table. The latency from the last sample is 288 less the 118
to 122 cycles between samples ``64m+103`` and ``64m+127`` at the pins. A
restart marker that is ready in the request cycle is sent first, in the first
slot after the previous frame's last slot, and the grant follows in the next
cycle, so the frame is 1 to 5 cycles late. The workload run of the testbench
measures a worst latency of 168 cycles (the bench check of R29's sign-off run).

A frame that waited for the other stream is late by up to 128 cycles more, and
by up to 133 when a restart marker is sent before its grant.
The testbench measures the bound on frames that did not wait.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper
     - Macro
     - Count
     - Word
   * - Overlap buffers
     - ``sram_1r1w_128x64``
     - ``fakeregfile_128x64``
     - 2
     - two 24-bit samples, write mask per half
   * - Stage-1 delay line
     - ``sram_1r1w_64x64``
     - ``fakeregfile_64x64``
     - 1
     - 17-bit I and Q and the tag
   * - Stage-2 delay line
     - ``sram_1r1w_32x46``
     - ``fakeregfile_32x46``
     - 1
     - 18-bit I and Q and the tag
   * - Noise floors, pulse state
     - ``sram_1r1w_128x64``
     - ``fakeregfile_128x64``
     - 2
     - 32 bits per stream, write mask per half
   * - Track sums
     - ``sram_1r1w_64x64``
     - ``fakeregfile_64x64``
     - 3
     - address ``{stream, slot}``
   * - Pulse log
     - ``sram_1p_256x64``
     - ``fakeram_256x64``
     - 4
     - 1,024 records
   * - Burst votes
     - ``sram_1p_256x32``
     - ``fakeram7_256x32``
     - 2
     - one table per stream

Wrapper behaviour. A read issued in cycle ``c`` (read enable and address)
returns its data in cycle ``c + 2``: the macro registers it at the end of ``c``
and the wrapper registers the macro's output at the end of ``c + 1``, right
beside the macro (218 ps clock-to-output in the macro's typical-only view,
derated 10%). The data holds until the next read returns. A write in cycle
``c`` takes effect at the end of ``c``. Each port's clock is gated by its access
enable. A 1R1W macro is never read and written at one address in one cycle,
and the behavioural models of the macros (tb/models/) flag it as an error. A
single-port macro does one access per cycle; its read data after a write cycle
is not used.

Floorplan
---------

The outline is a rectangle of about 2:1, wide east-west, sized for 49%
starting utilization (standard cells after scan replacement plus macros, over
the core area). The 15 macros take 5,673 um2. The ``short`` revision keeps the
width and the south-west origin and lowers the north edge until starting
utilization is 54%.

Sizes. ``make outline`` derives the outline from the synthesized netlist and
writes flow/outline.tcl. The current netlist has 9,982 um2 of standard cells,
10,798 um2 once its 11,198 flops are scan flops, so cells and macros take
16,471 um2. At 49% the core needs 33,615 um2, which at 2:1 and on the row
(0.27 um) and site (0.054 um) grid is 259.362 x 129.600 um. The core sits
1.08 um inside the die, so the die is 261.522 x 131.760 um. The short
revision's core is 117.720 um high (53.95%), 11.9 um lower. This is about
40 x 20 um larger than the plan's first estimate of 220 x 110 um, because the
design has about 75,000 cells rather than 50,000. The outline is frozen with
the RTL.

RTL freeze. The RTL is frozen at commit 7bb032a, the last change being the
overlap buffers' write mask, which the placed timing called for. Its netlist
has 9,982.3 um2 of standard cells, 10,798.8 um2 once its 11,200 flops are scan
flops, and 5,673.2 um2 of macros. It gives the same outline as the netlist
before it, since the extra 1 um2 stays within one site and row step:

.. list-table::
   :header-rows: 1

   * - Revision
     - Core (um)
     - Core area (um2)
     - Die (um)
     - Die area (um2)
     - Starting utilization
   * - ``base``
     - 259.362 x 129.600
     - 33,613.3
     - 261.522 x 131.760
     - 34,458.1
     - 49.00%
   * - ``short``
     - 259.362 x 117.720
     - 30,532.1
     - 261.522 x 119.880
     - 31,351.3
     - 53.95%

The core area is the cell and macro area over 49%. The height is the square
root of half that area, rounded to the 0.27 um rows, and the width is the area
over the height, rounded to the 0.054 um sites. The short core keeps the width
and takes the height that gives 54%, rounded to the rows. The die adds the 1.08 um core margin on
every side. Later RTL changes need a reason from a report, a review or a
failing test.

::

        north: test_mode scan_en scan_in scan_out (strip lost in short)
  +--------------------------------------------------------------------+
  |[OB0]   [D64][D32]          [NF][PS]          [TS][TS][TS]          |
  |  window   transform         bin detection     track merger   mask  |-> mask_*
  |rx0 ->     multipliers       energy, compare                 regs   |
  |rx1 ->                                         slope fit, votes     |-> report_*, irq_vacate
  |[OB1]     APB regs            [PL][PL][PL][PL][BV][BV]       report |
  +--------------------------------------------------------------------+
        south: clk rst_n pclk presetn APB (between OB1 and the log row)

Macros sit against the north and south core edges in data-flow order, west to
east, so each unit's logic lies between its macros. Every macro has its pins
on its west edge, so macros are paired and mirrored to face their pins across
a shared channel toward their logic, with halos and soft blockages in the
channels. No macro lies within 20 um of the east edge, which stays free for the
128-bit mask and the report bus, and none lies in front of the west pins. The
log and vote macros take about x = 90 to 200 um of the south edge, so the
clock, reset and APB pins sit between OB1 and that row.

West, east and south pins lie at least 5 um below the ``short`` north edge
from the first run, so they keep their coordinates in both revisions. North
pins follow the north edge. Signals route on M1 to M7. M1 holds only the cell
pins and rails, so the router starts at M2. Clock nets route on M4 to M7, and
the tree is built and timed with the M5 wire model.

Power grid. The grid uses the M1 and M2 rails and straps on M8 and M9, with
straps over the macros to reach their M4 supply pins. It is fed at the block's
supply pins, fixed M9 rectangles that end at least 5 um below the ``short``
north edge and have the same coordinates in both revisions. The static IR drop
limit is 3% per rail with 2.0 mW per 1R1W macro and 1.5 mW per single-port
macro. Sign-off adds these budgets to the macros' own Liberty power (2.7 mW per
freely clocked port at 1 GHz), which is the conservative reading, so the grid
is planned for both together, and every SRAM port clock is gated by its
access enable.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 2.7
     - a VDD and VSS pair that ties the rails up to M8
   * - M5 over macros
     - 0.312
     - 1.08
     - reaches the macros' M4 supply pins
   * - M8
     - 1.6
     - 5.4
     - horizontal straps, VDD and VSS alternating
   * - M9
     - 1.6
     - 10.8
     - vertical straps and supply pins

M8 runs parallel to the rails, so the rails reach it through the M5 ties
rather than through via stacks at every row, which would block M3 to M7. The
M5 ties take 9% of M5 and leave the signal layers M2 to M7 otherwise free.
Each net has 24 M9 supply pins, the straps clipped 5 um below the short north
edge, at the same coordinates in both revisions. The static IR drop has not
been measured yet; it comes with the routed design.

Verification
------------

The reference model (``model/``) implements this document at frame level: the
grid rule cycle by cycle, then window, transform, energy, floors and pulse
state, mask, merger, sums, fit, records and votes. It writes each testbench
case into tests/cases/ (generated files, committed with their generator). The
testbench drives the cases, compares every mask and every record (time field
aside) with the model, and checks the ordering rules of doc/interface.rst.
Records are compared per stream as sorted sets, since their order between
streams, and between tracks that close in one frame, depends on timing.

Unit interfaces
---------------

Every module has ``clk`` and, in the core, ``reset`` (``core_reset``,
active-high, synchronous) and ``scan_en``. Pulses are high for one cycle.
Tags in the transform path are 10 bits: 9 valid, 8 kind (0 sample, 1 restart
marker), 7 stream, 6:0 index.

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``clock_gate``
     - ``clk``, ``enable``, ``reset``, ``test_enable``
     - ``gated_clk``
   * - ``reset_sync``
     - ``clk``, ``reset_n_in``, ``test_mode``
     - ``reset_out`` (active high)
   * - ``sync_2ff``
     - ``clk``, ``data_in``
     - ``data_out`` (flops ``stage1``, ``stage2``, no reset)
   * - ``sram_1r1w_*``
     - ``read_enable``, ``read_address``, ``write_enable``, ``write_address``,
       ``write_data``, ``write_mask``
     - ``read_data`` (two cycles after the read)
   * - ``sram_1p_*``
     - ``enable``, ``write_enable``, ``address``, ``write_data``
     - ``read_data`` (two cycles after a read)
   * - ``overlap_buffer`` (parameter ``STREAM``)
     - ``ready``, ``rx_i``, ``rx_q``, ``rx_valid`` (pins), ``grant``
     - ``request`` (held until ``grant``), ``sample_valid``,
       ``sample_index[6:0]``, ``sample_i[11:0]``, ``sample_q[11:0]`` (the
       granted frame, 128 consecutive cycles), ``abort`` (a granted frame was
       dropped), ``restart`` (framing restarted after an error),
       ``input_error``
   * - ``frame_scheduler``
     - ``request[1:0]``, ``restart[1:0]``, both buffers' samples
     - ``grant[1:0]``, ``slot_tag[9:0]``, ``slot_i[11:0]``, ``slot_q[11:0]``
   * - ``window``
     - ``in_tag``, ``in_i[11:0]``, ``in_q[11:0]``
     - ``out_tag``, ``out_i[15:0]``, ``out_q[15:0]`` (3 cycles later)
   * - ``fft128``
     - ``in_tag``, ``in_i[15:0]``, ``in_q[15:0]``
     - ``out_tag`` (index = output position), ``out_i[22:0]``, ``out_q[22:0]``
   * - ``bin_detect``
     - ``in_tag``, ``in_i``, ``in_q``, ``abort[1:0]``, ``threshold[7:0]``,
       ``floor_shift[3:0]``, ``pulse_max[15:0]``
     - ``init_done``, ``mask_bits``, ``mask_valid``, ``mask_stream`` (pins),
       ``push_valid``, ``push_kind``, ``push_stream``, ``push_mask[127:0]``,
       ``mask_sent[1:0]``
   * - ``track_merge`` (parameter ``OPEN_TRACKS``)
     - ``push_*``, ``gap_frames[3:0]``, ``width_limit[8:0]``, ``close_ready``
     - ``frame_lost[1:0]``, ``run_dropped[1:0]``, ``close_valid``,
       ``close_stream``, ``close_width[8:0]``, ``close_f_min[6:0]``,
       ``close_f_max[6:0]``, ``close_n[15:0]``, ``close_s_t[24:0]``,
       ``close_s_tt[33:0]``, ``close_s_f[22:0]``, ``close_s_tf[31:0]``
   * - ``slope_fit``
     - ``close_*``, ``slope_min``, ``slope_max``, ``width_min``,
       ``width_max``, ``bins_min``, ``bins_max``, ``now_us[30:0]``,
       ``record_ready``
     - ``close_ready``, ``record_valid``, ``record[63:0]``
   * - ``pulse_log``
     - ``record_valid``, ``record``, ``report_ready`` (pin),
       ``read_request``, ``read_index[9:0]``
     - ``report_valid``, ``report_data`` (pins), ``read_answer``,
       ``read_data[63:0]``, ``log_count[15:0]``, ``overrun``
   * - ``burst_vote``
     - ``record_valid``, ``record``, ``now_us``, ``burst_gap[15:0]``,
       ``vote_count[7:0]``, ``window[23:0]``, ``clear_irq[1:0]``,
       ``clear_votes[1:0]``
     - ``vote_ready``, ``irq_vacate[1:0]`` (pins), ``votes0[8:0]``,
       ``votes1[8:0]``, ``init_done``
   * - ``timebase``
     - ``cycles_per_us[15:0]``
     - ``now_us[30:0]``
   * - ``core_regs``
     - the ``pclk`` ends of the three channels, the units' pulses and values
     - configuration fields, ``clear_irq``, ``clear_votes``, ``ready``, the
       log read request, the channel words

A record is transferred from the fitter when ``record_valid`` and
``record_ready`` are high, and ``record_ready`` is the voter's ``vote_ready``:
the log accepts every cycle, because its write has priority over its reads.
