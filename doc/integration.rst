Graffias-MIR integration notes
==============================

The switch carries two Graffias-MIR blocks, one per die half. Each takes the
mirror triggers of four packet pipelines on its south edge and sends mirror
words to the packet buffer from its north edge. This note lists what chip
integration must provide around the block, and what the block hands over.

Clocks and port timing
----------------------

``clk`` enters at the northwest corner, at the end of the chip's clock
spine. The block's own tree is budgeted at 250 ps to the partition clock
pins and 280 ps inside a partition, so its registers see ``clk`` about
530 ps after the corner pin.

Port budgets are counted from the mean clock arrival at the block's port
registers, not from the clock pin. The neighbours must therefore be clocked
with the same latency as this block's port registers, within the chip's skew
budget. The budgets are:

================== =========== =============================================
Interface          Clock       Budget, from the mean arrival at the registers
================== =========== =============================================
triggers           ``clk``     input valid 410 ps after the launching edge
mirror outputs     ``clk``     output delay 455 ps (packet buffer across the die)
mirror credits     ``clk``     input valid 455 ps after the launching edge
register port      ``reg_clk`` 2.0 ns each way
================== =========== =============================================

The measured latency of the port registers, per corner, is given with the
timing views once the block is routed.

Resets
------

Both resets assert asynchronously and are released through synchronizers
inside the block. The packet buffer must drop its mirror entries, and reset
its view of the outstanding words, when the block's core reset asserts. After
a core reset, software rewrites the session, bucket and encapsulation
tables before it enables a stream, because the memories are not cleared and
pending or staged writes are lost. A register reset alone leaves the core's
configuration in place.

Software set-up
---------------

1. Write the limit registers to the packet buffer's room per output (they
   reset to 32).
2. Write every session word (four writes each, word 3 last), every bucket
   word (burst tokens and the current unit time) and the encapsulation table.
3. Choose ``TIME_SCALE`` per stream so that ``burst <= 4096 * rate`` for
   each session, then set the stream enables.

Hand-off views
--------------

The block hands over, for each level, the GDS, the LEF abstract, Liberty
timing views per corner, the netlist, SPEF and SDC by mode. The partition's
views are used to build the top. Until the block is routed, only the
synthesized netlists and the placed databases exist, and the timing figures
are estimates.
