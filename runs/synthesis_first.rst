.. ---------------------------------------------------------------------------
.. synthesis_first.rst
.. First synthesis of both levels
.. ---------------------------------------------------------------------------

==================================
Run S1: First Synthesis Cell Count
==================================

Both levels were synthesized at full size from their first complete RTL,
with the slow-corner libraries (RVT first, then LVT and SLVT), registers kept
as written and flops without a scan twin excluded. The engine was
synthesized alone and the top with the engine as a black box. The counts
below are synthesized cells, buffers and inverters included.

The first counts are listed below against the plan.

=========== ========== ================= ============ =========== =======
Level       Plan       First synthesis   Latest       Registers   SLVT
=========== ========== ================= ============ =========== =======
warp_engine 66,000     85,398            85,479       21,752      8.1%
wallowa     36,000     83,963            77,555       23,964      0.5%
=========== ========== ================= ============ =========== =======

The latest column is the synthesis of the tree at 285f213, on which the
placement runs E5 and T1 were made. The first top count came from RTL that
was still incomplete.

Both levels are over the plan. ``ROWS_PER_CYCLE`` stays at 2, since 1 halves
the peak rate to 0.25 pixel per cycle, below the sustained 0.4, so the
parameter cannot bring the counts nearer the plan.

The causes are the following.

- The window buffer that holds returned windows until every pixel that uses
  them has been filtered (8 slots of 576 bits per lane) holds 10,452 of the
  engine's flops. The plan had no such storage; it fixes the case of returned
  windows with nowhere to wait.
- ASAP7 flops have only an inverted output, and synthesis keeps every register
  in its written polarity so that equivalence can be proved, so each register
  brings an inverter.
- The top's store groups come to about 17,900 cells each (pipeline
  registers of the 576-bit window, launch registers for four engines, two fill
  entries per bank) and the fill port to 3,400.

The top's 77,555 cells lie over the 72,000 of its limits file, which the
size check reads as 108,000 at most (1.5 times). The engine's 85,479 lie under
its 132,000. Both stay under the roughly 110,000 cells that one sign-off run
handles on this machine. The figures are listed as open items in
``signoff/pending``.
