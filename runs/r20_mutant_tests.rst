R20: bench checks for the mutant survivors
==========================================

R14 to R17 caught 26 of 30 mutants of the whole draw and 15 of 20 of the
control draw, above both bars, but nine survivors had no better test. We
looked at each survivor's effect at the ports and added a check where the
specification states the behaviour that the mutant breaks. R20 is ``signoff
run signoff/dfs_detector.toml --only lock,design,bench,coverage,mutants -j 8``
on commit ``1bdedc7``. The RTL, constraints and layout are those of R16 and
R17.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - New check
     - Caught by
   * - 97 (control)
     - ``dropped0 != 16'hFFFF`` stuck at 1: ``DROPPED0`` wraps instead of
       saturating
     - case saturation, where stream 0 drops 66,417 runs. ``DROPPED0`` and
       ``DROPPED1`` are read every 100 ``pclk`` cycles and may never fall, and
       ``DROPPED0`` must end at 65,535 (*DFS detector interface*, register
       map: the counts saturate)
     - ``tracks`` run, after tracks16: "DROPPED0 fell from 65409 to 17"
   * - 103 (control)
     - a bank's frame end stuck at 1 in slot 9: the previous range is
       overwritten as soon as the slot is extended
     - case split: nine tones fill slots 0 to 8, a band takes slot 9 and
       later splits into its two edge runs, of which the upper joins only
       through the previous range (*DFS detector specification*, section
       Track merger). The records must match the model's.
     - ``twiddle`` run, after twiddle: an unexpected record ``f_min`` 79,
       ``f_max`` 87
   * - 92 (control)
     - the vote age test of stream 1 inverted: every ageing visit removes a
       valid vote
     - during the votes case the bench reads ``STATUS`` and compares each
       stream's vote count with the bursts of the chirped records reported,
       counting only votes well inside or well outside ``window``
       (specification, section Burst voting)
     - ``votes`` run: "STATUS shows 0 votes of stream 1"

Sign-off allows twelve bench runs and the bench already had twelve, so the
saturation and split cases are played after the case of an existing run.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port or register shows it
   * - 1 (all)
     - both track banks' clock gates held open
     - every state change in a bank is qualified by its own stream's events,
       so only power changes
   * - 9 (all)
     - the queue resets with a restart entry of stream 0 held
     - the restart closes slots that the reset has just freed, and no mask
       can arrive in the first cycle after reset (the core needs at least 256
       cycles before it is ready)
   * - 22 (all)
     - bit 1 of the FFT drain count's decrement inverted
     - the count runs 142, 143, 140, 137 and so on but still reaches zero
       after exactly 142 steps, and zero is its only use
   * - 25 (all)
     - a timebase compare in its reset branch only
     - the register that it reads is cleared by the same reset, which lasts
       at least two edges; only a one-edge reset through the test-mode
       bypass could show it
   * - 96 (control)
     - a track-sum SRAM's write clock gate released in reset
     - the write enable is held low in reset, so nothing is written
   * - 104 (control)
     - the first FFT delay line's write enable held at 1
     - the SRAM is written during reset, but the stage treats its words as
       empty until all 64 have been written again after reset. The
       specification states no rule for the macros during reset, and the
       bench sees only the ports.

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 364 s

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R20
   * - Mutants caught, whole draw
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Mutants caught, control draw
     - 15 of 20 (75%)
     - 18 of 20 (90%)
   * - Line and branch coverage
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - Bench simulation (``rtl_simulation_s``)
     - 14.8 s
     - 13.4 s
   * - Simulated time of all runs
     - about 1,060 us
     - about 1,550 us

The saturation case is long (464,201 cycles, 1,442 masks), because at most
48 runs are dropped per frame and 65,536 drops need at least 1,366 frames.
Its stimulus file is 1.6 MB. The gate-level simulation, which repeats every
run on both netlists, grows with the simulated time. ``signoff run --only
gatesim`` on R16's base netlists with the new bench passed all 24 runs in
485 s on its own; R16's gate-level check took 1,552 s inside the whole run,
beside the other checks, so there is no like-for-like figure from before.
The same check on R17's short netlists passed all 24 runs in 454 s.

The ``rtl_simulation_s`` figures were taken under different machine loads
and are not a measure of the new checks' cost; on an idle machine the
bench-only run went from 9.6 to 12.1 s.
