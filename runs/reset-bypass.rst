Reset bypass kept a path from presetn
=====================================

The top's first synthesis missed by 1.40 ns on ``presetn`` to
``s_apb_pready`` (``irq`` by 1.27 ns), and a trial of the crossing check
found ``presetn`` reaching 794 APB registers.

::

   irq (output)          -1057.00  100.20 -1157.20 (VIOLATED)
   s_apb_pready (output) -1057.00   98.26 -1155.26 (VIOLATED)

The reset synchronizer's test bypass, ``test_mode ? async_rst_n : stage2``,
was mapped with a consensus term ``async_rst_n & stage2``. Case analysis
holds ``test_mode`` at 0 in ``func``, but that term does not pass through
``test_mode``, so the asynchronous reset kept a combinational path to the
synchronized reset and on to every register and output it feeds. The
0.943 ns bound on ``presetn`` less the 2.0 ns APB output delay then left a
negative budget.

The bypass is now one instantiated AO22 cell (ce71704). With ``test_mode``
at 0 only the second stage reaches the output. The second synthesis has no
such path, the early sign-off run of the top passes its crossings, sdc and
constrained checks, and the four-state ``resets`` run still passes.
