Graffias-MIR interface
======================

Graffias-MIR decides, for every mirror trigger from four packet pipelines,
whether a mirror copy is made, and sends a truncated copy descriptor to the
packet buffer. This document gives everything that can be seen at the ports
of the block (``mir_top``) and of its hardened partition (``mir_part``): the
signals, the register map, the arithmetic of sampling and policing, and the
outcome wherever two requests meet on one address or resource. The benches
and the reference model are written from it.

Times are in cycles of the core clock ``clk`` unless a clock is named. An
"edge" is a rising edge of ``clk``. A signal "sampled at edge E" is the value
that the receiving register takes at edge E.

Top-level ports
---------------

Triggers (``<dir>`` is ``ig`` or ``eg``, ``<p>`` is the pipeline 0 to 3):

============================== ====== ===== ===============================================
Port                           Dir    Width Meaning
============================== ====== ===== ===============================================
``trig_<dir><p>_valid``        in     1     a trigger is present in this cycle
``trig_<dir><p>_session``      in     8     mirror session
``trig_<dir><p>_length``       in     14    packet length in bytes
``trig_<dir><p>_handle``       in     20    packet handle in the packet buffer
``trig_<dir><p>_timestamp``    in     16    current time in ticks, valid in every cycle
============================== ====== ===== ===============================================

Mirror outputs (``<k>`` is 0 or 1):

============================== ====== ===== ===============================================
Port                           Dir    Width Meaning
============================== ====== ===== ===============================================
``mirror<k>_valid``            out    1     a mirror word is sent in this cycle
``mirror<k>_data``             out    112   encapsulation pointer and descriptor
``mirror<k>_credit``           in     1     one word of room returned by the packet buffer
============================== ====== ===== ===============================================

Register port, on ``reg_clk``:

============================== ====== ===== ===============================================
Port                           Dir    Width Meaning
============================== ====== ===== ===============================================
``csr_req``                    in     1     access request (four-phase)
``csr_write``                  in     1     1 for a write, 0 for a read
``csr_addr``                   in     16    word address
``csr_wdata``                  in     32    write data
``csr_ack``                    out    1     access done (four-phase)
``csr_rdata``                  out    32    read data, valid while ``csr_ack`` is high
============================== ====== ===== ===============================================

Clocks, resets and test:

============================== ====== ===== ===============================================
Port                           Dir    Width Meaning
============================== ====== ===== ===============================================
``clk``                        in     1     core clock, 1.1 GHz
``reg_clk``                    in     1     register clock, 200 MHz, asynchronous to ``clk``
``rst_n``                      in     1     core reset, active low, asynchronous assert
``reg_rst_n``                  in     1     register reset, active low, asynchronous assert
``scan_en``                    in     1     scan shift enable, 0 in functional mode
``test_mode``                  in     1     test mode, 0 in functional mode
``scan_in``                    in     37    scan chain inputs
``scan_out``                   out    37    scan chain outputs
============================== ====== ===== ===============================================

Scan chains 0 to 31 belong to the partitions (chain ``8p + c`` is chain ``c``
of partition ``p``), chains 32 to 35 to the top's ``clk`` registers and chain
36 to its ``reg_clk`` registers. Before the flow stitches the chains the scan
outputs are tied low.

Partition ports
---------------

The partition ``mir_part`` serves one pipeline. It has the trigger ports of
one pipeline without the pipeline number (``trig_ig_valid`` and so on), and:

============================== ====== ===== ===============================================
Port                           Dir    Width Meaning
============================== ====== ===== ===============================================
``clk``                        in     1     core clock
``rst_n``                      in     1     synchronous reset, active low
``part_id``                    in     2     pipeline number, tied at the top
``desc_<dir>_valid``           out    1     descriptor present
``desc_<dir>_data``            out    96    descriptor
``desc_<dir>_ready``           in     1     the top takes the descriptor
``cfg_req``                    in     1     configuration access, one-cycle pulse
``cfg_write``                  in     1     1 for a write
``cfg_addr``                   in     13    word address inside the partition
``cfg_wdata``                  in     32    write data
``cfg_ack``                    out    1     access done, one-cycle pulse
``cfg_rdata``                  out    32    read data in the cycle of ``cfg_ack``, else 0
``scan_en``, ``test_mode``     in     1     as at the top
``scan_in``, ``scan_out``      in/out 8     the partition's eight chains
============================== ====== ===== ===============================================

Every input and output of the partition is registered at its edge, except
``desc_<dir>_ready``. The ready comes from a register in the top's skid
buffer and enables the partition's output register directly, because a
second register on it would need a third skid entry to keep one descriptor
per cycle. A descriptor moves when ``desc_<dir>_valid`` and
``desc_<dir>_ready`` are both high at an edge. ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` are valid in
the cycle of ``cfg_req``, and a new ``cfg_req`` is sent only after the
``cfg_ack`` of the previous one.

Triggers and descriptors
------------------------

A trigger is taken in every cycle in which its valid is high. There is no
ready, so a trigger is never refused, and every valid trigger is counted.
The partition handles the two directions with two identical and independent
pipelines, called streams. A trigger of an enabled stream goes through these
steps:

1. The session's 128-bit word is read from the session table.
2. The sampling draw is taken (see `Sampling`_). The trigger is sampled when
   the draw is at or below the session's threshold.
3. A sampled trigger is policed by the session's token bucket (see
   `Policing`_). It either conforms and is charged, or is policed.
4. A conforming trigger makes a descriptor, which is written into the
   stream's descriptor queue. When the queue is full the descriptor is
   dropped and counted.

The truncated length is the packet length, or the session's truncation
length when that is nonzero and smaller.

The 96-bit descriptor:

========= ===== ===============================================================
Bits      Width Field
========= ===== ===============================================================
95:94     2     pipeline (``part_id``)
93        1     direction, 0 for ingress, 1 for egress
92:85     8     session
84:65     20    packet handle
64:51     14    original length
50:37     14    truncated length
36:21     16    timestamp of the trigger
20:5      16    stream sequence number
4:0       5     descriptors dropped since the stream's previous descriptor, saturating at 31
========= ===== ===============================================================

The stream sequence number counts the descriptors written into the queue,
from 0 after reset, and wraps at 2\ :sup:`16`. A dropped descriptor takes no
number. The drop field counts the descriptors dropped for a full queue since
the previous descriptor that was written (or since reset).

The queue holds ``DESC_QUEUE_DEPTH`` descriptors (4), and the partition's
output register holds one more. A trigger sampled at edge 0 whose descriptor finds
the queue and output register empty gives ``desc_<dir>_valid`` high after
edge 7, so its latency is 7 cycles. The latency bound is 8 cycles. Time spent
waiting behind earlier descriptors, or for ``desc_<dir>_ready``, is not part
of it. A descriptor is dropped when, at edge 7 after its trigger, the queue
holds ``DESC_QUEUE_DEPTH`` descriptors, one that moves on at that edge
included.

Each stream keeps its descriptors in order. At the top, a stream's
descriptors may leave on either mirror output, so the packet buffer sees them
in order on one output but not across the two.

Sampling
--------

Each stream has a 32-bit Fibonacci LFSR with the polynomial
x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1. One step computes
``b = s[31] ^ s[21] ^ s[1] ^ s[0]`` and then ``s = {s[30:0], b}``. The LFSR
takes 32 steps for each valid trigger of an enabled stream, and the state
after those steps is the trigger's draw, so every draw is a fresh nonzero
word. The trigger is sampled when ``draw <= threshold`` as unsigned numbers:
a threshold of 0 never samples and 0xFFFFFFFF always samples.

The LFSR resets to 0x1ACE5EED. Writing the stream's seed register loads the
LFSR with the written value, or with 0x1ACE5EED when the value is 0. The
first trigger of the stream that is accepted after the write's
acknowledgement draws the state 32 steps after the seed.

Policing
--------

Each session has a token bucket: 20-bit tokens and a 12-bit last-update
time, kept two sessions to a bucket-memory word. The session's bucket rate
(tokens per time unit) and burst (the most tokens it can hold) come from its
session word. A sampled trigger is policed as follows, with ``cost`` the
truncated length:

1. ``refill = min(rate * elapsed, 2^20 - 1)``, with ``elapsed`` as below.
2. ``level = min(tokens + refill, burst)``.
3. The trigger conforms when ``level >= cost``. The new tokens are then
   ``level - cost``, else ``level``.
4. The bucket is written with the new tokens and the trigger's unit time as
   its last-update time, whether the trigger conforms or not.

A conforming trigger is charged even when its descriptor is then dropped for
a full queue. Triggers that are not sampled leave the bucket alone.

Time. Each stream extends its 16-bit timestamp input with a 15-bit count of
its wraps, which rises by one whenever bit 15 of the timestamp falls from one
cycle to the next, and is cleared by the core reset. The stream's unit time
``U`` is this 31-bit time shifted right by ``4 + TIME_SCALE``, so a unit is
16 ticks at a scale of 0. The bucket stores the low 12 bits of ``U``.

Each session also has a 2-bit age: the number of times that bit 11 of ``U``
has changed between the last-update time and the trigger, saturating at 3.
The elapsed time in units is then::

    elapsed = age * 2048 + U[10:0] - last[10:0]     (taken as 0 if negative)

This is exact for an age of 0 to 2, that is while fewer than about 6,000
units have passed. At an age of 3 it is a lower bound of at least 4,097
units, so a long-idle session is refilled by ``rate * 4097`` or more and
never by more than it has earned. When ``burst <= 4096 * rate`` for every
session, which software can arrange with ``TIME_SCALE``, a long-idle session
is refilled to its burst, whatever tokens its bucket held. The core reset sets every age to 3. A register
write of a bucket word sets that session's age to 0, so software writes the
current unit time with it. From ``TIME_SCALE`` 2 on, ``U[10:0]`` holds bits
of the wrap count, which software cannot read, so the first refill after
such a bucket write is undefined.

``TIME_SCALE`` is changed only while the stream is disabled. Buckets written
under another scale give undefined refills until their next write.

Stream enable
-------------

Each stream has an enable bit, cleared by reset. A trigger of a disabled
stream is accepted and counted in ``TRIGGERS``, but reads no table, takes no
draw, touches no bucket and makes no descriptor. Every cycle of a disabled
stream is an idle slot for configuration work (see
`Session table and bucket access`_), whether its trigger valid is high or
not. A trigger accepted after the acknowledgement of a write to ``CTRL`` is
handled under the new enable. Triggers in the 8 cycles before it may be
handled under either value. A trigger in the cycle of ``cfg_ack`` counts as
accepted before the acknowledgement.

At the top, where only ``csr_ack`` is seen, a ``CTRL``, commit or ``SEED``
write takes effect at one point between the rise of ``csr_req`` and the
rise of ``csr_ack``. Triggers before that point use the old value and later
ones the new, and after a ``SEED`` write the first trigger after it draws
the state 32 steps after the seed.

Merge and mirror outputs
------------------------

Above each partition stream the top holds a two-entry skid buffer. Each
cycle the merge allocator grants up to two of the eight skid buffers, one for
each mirror output that has room, round-robin from a pointer that moves past
the last grant. Each output takes at most one descriptor per cycle, and each
stream gives at most one. Two streams are never granted to one output in
the same cycle. While both outputs have room, a stream that requests in every
cycle waits at most three cycles between grants. Beyond the three-cycle
bound, the order of grants and the time from the skid buffer to the mirror
output are free. An output has room while fewer than 64 granted words wait
in its queue, so a stopped output holds 66 words with its output register
and buffer.

A granted descriptor reads the output's copy of the encapsulation table at
its session. The pointer is bits 15:0 of the entry for an ingress descriptor
and bits 31:16 for an egress one. The 112-bit mirror word is
``{pointer[15:0], descriptor[95:0]}`` and is written into the output's queue
of 64 words. The queue sends its oldest word on ``mirror<k>_valid`` and
``mirror<k>_data`` in every cycle in which the output's outstanding count is
below its limit register ``LIMIT<k>``.

The queue is held in two register-file macros (``fakeregfile_64x64``), bits
63:0 of the word in one and bits 111:64 in the other. Words are read ahead
into the output register and a one-word buffer. A macro is read only when
the output register or the buffer will take the read data at the edge after
the read, so each word is read once, and the macros are not read while the
queue is empty. A read whose data nothing takes changes no port and only
costs power. It shows at the macro as an entry read a second time with no
write to it in between, which the macro's simulation model reports as an
error.

The outstanding count resets to 0, rises by one for each word sent and falls
by one for each cycle with ``mirror<k>_credit`` high. When a credit and a send
fall in one cycle, the count is unchanged. A credit that finds the count at 0
(before that cycle's send) is ignored and sets ``CREDIT_ERROR<k>``. A new
limit takes effect in the cycle after the register write, so lowering it
below the count stops sending until credits bring the count below it. A limit
of 0 stops the output.

Register map
------------

``csr_addr[15:13]`` selects the target: partition 0 to 3, or the top (4).
Values 5 to 7 select nothing: a read returns 0 and a write is ignored, and
both are acknowledged. ``csr_addr[12:0]`` is the word address inside the
target. In each map, an address not listed reads 0 and ignores writes. Bits
not listed read 0 and ignore writes, except in the session words. Writes
to read-only registers are ignored. Counters are 32 bits, clear at reset and
wrap. Status bits are sticky and cleared by writing 1 to them.

Partition registers (``<dir>`` offsets are 0 for ingress and 1 for egress
where a pair is listed):

============= ====================== ====== ============ =====================================================
Address       Name                   Access Reset        Bits
============= ====================== ====== ============ =====================================================
0x000         ``CTRL``               RW     0            bit 0 ingress enable, bit 1 egress enable
0x001         ``STATUS``             RW1C   0            bit 0 ingress time-out, bit 1 egress time-out,
                                                         bit 2 ingress staging error, bit 3 egress staging error
0x002, 0x003  ``SEED_<dir>``         RW     0x1ACE5EED   write loads the LFSR; read returns its current state
0x004, 0x005  ``TIME_SCALE_<dir>``   RW     0            bits 3:0
0x008         ``TRIGGERS_IG``        RO     0            valid triggers accepted
0x009         ``SAMPLED_IG``         RO     0            triggers sampled
0x00A         ``POLICED_IG``         RO     0            sampled triggers that did not conform
0x00B         ``DROPPED_IG``         RO     0            conforming triggers dropped for a full queue
0x00C         ``DESCRIPTORS_IG``     RO     0            descriptors written into the queue
0x010 - 0x014 ``..._EG``             RO     0            the same for egress
0x400 - 0x7FF ``SESSION_IG``         RW     memory       ingress session table, ``0x400 + 4 * session + word``
0x800 - 0xBFF ``SESSION_EG``         RW     memory       egress session table
0xC00 - 0xCFF ``BUCKET_IG``          RW     memory       ingress bucket of ``session``, ``0xC00 + session``
0xD00 - 0xDFF ``BUCKET_EG``          RW     memory       egress bucket
============= ====================== ====== ============ =====================================================

After draining, ``SAMPLED = POLICED + DROPPED + DESCRIPTORS`` for each
stream. A counter read counts every event of a trigger sampled at least 10
edges before the edge that samples ``cfg_req``.

The 128-bit session word, four register words:

===== ======== ==============================================================
Word  Bits     Field
===== ======== ==============================================================
0     31:0     sample threshold
1     13:0     truncation length (0: no truncation), bits 31:14 stored only
2     19:0     bucket rate, tokens per unit, bits 31:20 stored only
3     19:0     burst, tokens, bits 31:20 stored only
===== ======== ==============================================================

The bucket word: bits 19:0 tokens, bits 31:20 last-update time.

Top registers (``csr_addr[15:13]`` = 4):

============= ====================== ====== ============ =====================================================
Address       Name                   Access Reset        Bits
============= ====================== ====== ============ =====================================================
0x000         ``ID``                 RO     0x4D495202   block code and revision
0x001         ``STATUS``             RW1C   0            bit 0 ``CREDIT_ERROR0``, bit 1 ``CREDIT_ERROR1``
0x002, 0x003  ``LIMIT<k>``           RW     32           bits 7:0, outstanding words allowed on output k
0x004, 0x005  ``OUTSTANDING<k>``     RO     0            bits 7:0, output k's outstanding count
0x006, 0x007  ``SENT<k>``            RO     0            words sent on output k
0x100 - 0x1FF ``ENCAP``              RW     memory       encapsulation entry of ``session``, ``0x100 + session``
============= ====================== ====== ============ =====================================================

The identification word ``ID``:

===== ===== ==============================================================
Bits  Width Field
===== ===== ==============================================================
31:8  24    block code, 0x4D4952
7:0   8     revision, 0x01 in releases 1.0 to 1.2, 0x02 in releases 1.3 and 1.4
===== ===== ==============================================================

Release 1.3 is the first whose revision tells software that the register
port has the flush handshake (see `Resets`_). Releases 1.1 and 1.2 have an
earlier form of it, which two register resets close together can defeat.
Release 1.3 can give ``csr_ack`` for an access that a master reset with the
port has withdrawn, after a register reset shorter than three ``reg_clk``
periods. Release 1.4 mends that and keeps revision 0x02, so software cannot
tell the two apart (the integration notes give the precaution). A later
release raises the revision when it changes the register map or what
software must do.

Session table and bucket access
-------------------------------

A session word is written in four register writes, words 0 to 3 in any
order, into the stream's staging register. Each staging word has a written
flag, which reset clears. The write of word 3 commits: when all four flags
are set, the 128-bit word goes to the session that word 3 addresses, the
flags clear, and the write is acknowledged once the word is in the stream's
one-entry pending buffer. When a flag is missing, nothing is committed, the
flags clear, the stream's staging error bit is set and the write is
acknowledged. The staging words carry no session number, so the session is
the one that word 3 names.

The pending word is written to both session macros in the next idle slot of
the stream: a cycle with no valid trigger, or any cycle while the stream is
disabled. Until then every trigger and register read of that session uses
the pending word in place of the macro data. A trigger accepted after the
commit's acknowledgement uses the new word. A trigger accepted in the 8
cycles before may use either word, and one in the cycle of ``cfg_ack``
counts as accepted before it.

Session table reads, bucket reads and writes, and a commit that finds the
pending buffer full each wait for an idle slot and then run as one operation
in the stream's pipeline, in order with the triggers around them. A bucket
read returns the state that a trigger in the same slot would have seen,
before refill. A bucket write replaces tokens and last-update time, and the
next trigger of that session sees it. When no idle slot comes within 4,096
cycles of the access reaching the partition, the access ends without effect:
a read returns 0, the stream's time-out bit is set, and the access is
acknowledged. The 4,096 cycles count from the edge that samples
``cfg_req``, so an idle slot sampled up to 4,096 edges later still serves
the access. The register port is therefore never held for long.

An encapsulation table write takes one allocation cycle from both outputs
and writes both copies. A descriptor granted in a later cycle reads the new
entry, so every descriptor whose trigger was accepted after the write's
``csr_ack`` carries the new pointer. A descriptor granted earlier carries the
old one, and one whose trigger came before the ``csr_ack`` may carry either.
A read returns output 0's copy. An entry that was never written gives an
undefined pointer.

Register port protocol
----------------------

The master raises ``csr_req`` with ``csr_addr``, ``csr_write`` and
``csr_wdata`` stable. It changes ``csr_req`` only just after a ``reg_clk``
edge, except that a master reset with the port drops it at once. The block raises ``csr_ack`` with ``csr_rdata`` valid.
The master then lowers ``csr_req``, and the block lowers ``csr_ack``. The
master raises the next ``csr_req`` only after it has seen ``csr_ack`` low.
The block holds ``csr_ack`` high until ``csr_req`` falls, whatever happens in
the core meanwhile.

Resets
------

``rst_n`` and ``reg_rst_n`` assert asynchronously at the pins. Each is
synchronized in its own domain and then passed through two more flip-flops,
so that its assertion and its release both reach the logic on a clock edge.
With ``rst_n`` rising at the pin between edges 0 and 1, the top's logic runs
from edge 5 and the partitions accept triggers sampled at edge 7 and later.
At the partition's own port, a trigger sampled at the edge after the first
edge at which ``rst_n`` is seen high is accepted.

A core reset of any length takes effect, from the fifth edge after the
fall. While the core reset is asserted, that is from that edge until the
release above:

- triggers are ignored and not counted,
- ``mirror<k>_valid`` is low, credits are ignored and the outstanding counts
  are 0. From the fall of ``rst_n``, the packet buffer drops every word that
  arrives until the reset ends and returns no credit for any word that it
  dropped,
- every core register returns to its reset value, and descriptors, skid
  buffers, output queues, staging registers and pending words are lost. The
  memories keep their contents but a pending word is lost, so software
  rewrites the session, bucket and encapsulation tables after a core reset.
  A bucket update of a trigger still in the pipeline when the core reset
  takes effect may or may not be written,
- ``csr_ack`` stays low for an access that has not been acknowledged, and
  that access is issued to the core again once the core reset ends. A
  reissued commit finds its staging flags cleared and sets the staging error
  instead of committing. An access already acknowledged keeps ``csr_ack``
  high until ``csr_req`` falls. An access that the core answered just before
  its reset took effect can still be acknowledged on ``csr_ack``, with its
  effect undone by the reset. Otherwise it is issued again.

While the register reset is asserted, ``csr_ack`` is low and ``csr_req`` is
ignored. The reset reaches the port on the third ``reg_clk`` edge after
``reg_rst_n`` falls at the pin, and until then the port runs on. An access
is on its way once the port has passed it to the core, which it does at the
``reg_clk`` edge after it samples ``csr_req`` high unless a drain or the
previous access still holds it back. One that the register reset reaches
before that is dropped with the reset. An access on its way completes with
its own address, direction and data while the ``clk`` period is at most the
``reg_clk`` period, and its acknowledgement is discarded. At a slower
``clk`` a write that the reset cut off can be lost.

The port gives ``csr_ack`` only for a request that is still high, at the
``reg_clk`` edge that takes the core's answer and at the edge before.
A master that is reset with the port drops ``csr_req`` at once, so the
answer of the access that it withdrew is discarded, even when the master
raises its next access at the first ``reg_clk`` edge after a reset shorter
than one period. A ``csr_req`` that is still high when the register reset
ends is served as a new access.

After ``reg_rst_n`` is released, the block sends no new access to the core
until the core has finished the old one, so the first access after the
register reset is answered with its own data. This holds for any ratio of
the ``clk`` and ``reg_clk`` periods and any phase between them, for a reset
of any length and for register resets close together, because the register
side waits for an answer from the core rather than for a number of cycles.

From release 1.3 on, the port and the core keep a two-phase flush
handshake that a register reset does not restart. A register reset starts
a drain. The port toggles its flush level once the core's echo equals it,
and the drain ends when the echo of that toggle comes back. The core copies
the flush level to its echo only while it sees no request and has no access
open. Until the drain ends, the port raises no request and holds the
address, direction and data of the last access. An echo that was already
on its way at the reset does not end the drain. Releases 1.1 and 1.2 raised
a flush level at each register reset and took any high echo as its answer,
so after two register resets close together the first access could be
answered with the data of the access that the second one cut off (the
Graffias-MIR design review, row C7). The first access after a register
reset takes a few cycles of each clock longer than a later one.

At power-on, ``rst_n`` and ``reg_rst_n`` must be asserted together, with
both clocks running, for at least 16 periods of the slower clock, so that
the handshake starts from a known state. A core reset clears the echo, and
the port clears its flush level while it sees the core in reset. The
promise that every answer is the access's own is proved, to a bounded
depth, for register resets with no core reset after power-on. With core
resets it holds, as far as the bounded check shows, while every
``reg_clk`` cycle holds at least three rising edges of ``clk`` (the rated
clocks give 5.5). With two, or with free clocks, a trace is known in which
it fails (the Graffias-MIR design review, row C7). Core registers and
memories are not affected by the register reset.

Test mode
---------

In scan shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at
100 MHz, every clock gate is open, and the reset synchronizers take their
reset from the pins directly so that the chains control them. In functional
mode both inputs are 0.
