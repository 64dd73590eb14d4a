The memory release change
=========================

The new memory release withdraws the 256x128 single-port macro
(``fakeram_256x128``) on which the session table was first planned. The
session table of each stream holds 256 sessions of 128 bits.

What changed
------------

Each 128-bit session word now spans a pair of 256x64 macros
(``fakeram_256x64``), placed side by side and read at the same address in the
same cycle. The low macro holds the sample threshold and the truncation
length, and the high macro holds the bucket rate and the burst, so sampling
reads one macro and policing reads the other. A partition has four 256x64
macros for its session tables in place of two 256x128. Register writes to a
session go through a 128-bit staging register, so that all four 32-bit words
commit to both macros together, because a 64-bit macro word has no write
mask.

The flow builds its macro list at run time from the installed platform and
leaves out the withdrawn shape, so the kit's views and decks still apply
unchanged.

What the hand-off shows
-----------------------

================================================ =============================================
Item                                             Where it is shown
================================================ =============================================
no instance of ``fakeram_256x128`` in any         ``make check-withdrawn``, over every netlist
netlist or DEF                                    and DEF that the build writes
trigger-to-descriptor latency at most 8 cycles    ``FIGURE latency_cycles`` of the partition
                                                  bench, held to 8 by the sign-off goal
================================================ =============================================

Both macro reads happen at S1 and both read data are registered at S2, so
the split adds no cycle. The pipeline gives 7 cycles against the bound of 8.
