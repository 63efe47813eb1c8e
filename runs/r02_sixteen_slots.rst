R2: 16 slots, both revisions placed
===================================

With ``OPEN_TRACKS`` at 16 the netlist has 66,302 cells, 9,026 um2 of standard
cells and 11,206 flops. The outline for 49% was 251.5 x 125.8 um (core), and
the short revision 11.6 um lower at 54%. Both revisions placed, and the pin
comparison found 335 ports and supply pins unchanged::

    placed: setup WNS -69.3 ps, TNS -986.8 ps, hold WNS 10.0 ps      (base)
    placed: setup WNS -51.1 ps, TNS -383.1 ps, hold WNS 6.3 ps       (short)

The worst paths were the fitter's divider (``u_fit.phase`` to
``u_fit.quotient`` and ``u_fit.remainder``) and the transform's W8 rotation
and twiddle sums. Mapping each of these units alone showed the cause: ABC's
default script, whatever its ``-D`` target, rebuilds Yosys's fast adders as
ripple chains of about 36 ps a bit at SS, so a 34-bit sum alone takes 1.2 ns.
An explicit carry-select adder in the RTL was undone the same way.
