Sign-off of the routed partition
================================

The routed partition of run part-6 went through a full ``signoff run`` of
``signoff/mir_part.toml`` with 7 jobs, three times. Each run took about 10
minutes. The first gave SIGNOFF FAIL with 22 checks passed and 7 failed.
After the fixes below (a new GDS stream, two ``[[allow]]`` entries and a
clock ECO, so part-6 as it stands) the second gave SIGNOFF FAIL with 26
passed and 3 failed: gatesim, ir and record. The third, on the same
layout with ``--record`` and with the partition bench as changed since,
gave SIGNOFF FAIL with 27 passed and only ir failed. It wrote the
partition's row of ``runs/signoff.csv``.

Passed
------

Every mode and corner met setup and hold on the extracted layout (second
run, scan shift alike):

=============== ========== ========== ==========
Slack (ps)      SS         TT         FF
=============== ========== ========== ==========
setup, func     +20.5      +247.1     +308.1
hold, func      +18.6      +12.0      +6.9
=============== ========== ========== ==========

The clock reached the registers 205 ps after the pin on average, with 25.9 ps
of skew, 6.5 ps between the port registers and the mean, and at most 49.7 ps
of slew at the clock pins. The placed partition has 33,270 cells (4,730 um2,
70.1% of the core with the macros), and draws 55.9 mW on the bench's
workload, 41.5 mW of it in the macros. Routing found no violation, no open
and no short, and drc and lvs passed on the GDS (drc on 36 of the die's 135
windows, as the command samples them). Equivalence, the RTL comparison,
crossings, electrical limits, the grid, the macros, coverage, mutants and
the bench passed too.

Failed, and what followed
-------------------------

**lvs and drc** read a GDS in which the cells sat at the wrong places:

::

    fail gds/cells: 137466 cells differ between the GDS and the database

The stream script replaced the run-time technology's single LEF entry by
the whole list and then removed every entry but the last, so KLayout read
the DEF with one macro LEF only. With that fixed, KLayout also read the
partition's own abstracts from the DEF's folder and stopped on a duplicate
``mir_part``. The stream now reads the listed LEFs alone.

**structure** listed the descriptors' direction bits, which each stream
ties by its ``DIRECTION`` parameter, and ``test_mode``, which the partition
does not read because its reset arrives synchronized from the top. Both are
now listed under ``[[allow]]`` with their reasons.

**clocks** found 22 register clock pins at 61.9 ps of slew at TT against
60 ps, all on two leaf buffers (BUFx8, 13 sinks each). The ECO stage now
gives every leaf buffer whose sinks see more than 55 ps at SS a BUFx16f of
its flavour. It picked those two and one more, and the worst clock pin
then read 49.7 ps.

**ir** read a static drop of 0.67% on VDD and VSS against 0.5%, 4.7 mV at
the bucket macros. Standard cells far from the macros read 0.54%, so the
drop is mostly in the rails between the M5 straps (5.4 um apart) rather
than at the macros. A denser M5 strap set in the power grid is the next
change. It needs the partition to be placed and routed again, and was not
done in these runs.

**gatesim** failed ``+test=enable`` in the first two runs, on the
synthesized and on the final netlist, from random and all-ones starting
states:

::

    ERROR edge 1037: egress descriptors while only ingress was enabled

The RTL bench passed the same test and the two netlists were proved
equal, so the layout was not the cause. The partition bench changed
between the second and the third run, and the third passed all 24 gate
simulations on the same netlists.

**record** had no row in ``runs/signoff.csv``. The third run wrote it.

Not run: flat timing across both levels, and the project's own scan-shift
and four-state checks on the routed netlist.
