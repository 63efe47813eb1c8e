R1: first netlist at 24 slots
=============================

The first synthesis of the whole design, with ``OPEN_TRACKS`` at the planned
24, gave 73,744 cells (Yosys ``stat``, macros included) and 12,539 flops,
against the plan's estimate of 50,000 cells. The track merger alone was
27,660 cells at 24 slots, 20,077 at 16 and 35,836 at 32, and the transform
about 21,700. No slot count in the accepted range reaches 50,000, so we set
``OPEN_TRACKS`` to 16, the value nearest it, and kept the function as it is.

Placement at SS ended far from the period::

    placed_gpl: setup WNS -199.2 ps, TNS -49229.8 ps, hold WNS 14.3 ps
    placed: setup WNS -207.9 ps, TNS -35509.8 ps, hold WNS 8.8 ps

The worst paths ran through the transform's general twiddle multipliers
(``u_fft.u_twiddle32``, ``u_fft.u_twiddle128``), the constant W8 rotation
(``u_fft.rotate_q``), the fitter's divider (``u_fit.remainder``) and the core
reset's fanout (``u_reset_core.stage2`` to ``u_sched.frame_due``). The fix
that followed is R2's slot count and R3's mapping.
