=========================
Galah-EC interface
=========================

.. sectnum::

This document specifies what is seen at the ports and registers of
``galah_ec``. It is written to verify from. The processing that produces the
residuals (filter, adaptation, checkpoints and the impulse guard) is specified
in the specification, sections 2 to 5, and is referred to here by name.

Conventions
===========

All times in the core domain are counted in rising edges of ``clk``. "Edge
*t*" is a rising edge of ``clk``, and a signal "sampled at edge *t*" is its
value just before that edge. A transfer on a valid/ready pair is accepted at an
edge at which both are sampled high. Numbers are two's complement unless
marked unsigned. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``sat_n(v)`` clamps *v* to the *n*-bit signed range, and
``bitlen(v)`` is the number of bits of an unsigned *v* without leading zeros
(``bitlen(0) = 0``).

Ports
=====

The block has one core clock, one fabric clock and the scan ports listed
below. Every output is driven by a register, except ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata``, which are registered in the fabric domain,
and ``scan_out``, which the scan chains drive.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk``
     - in
     - south
     - ---
     - Core clock, 100 MHz
   * - ``rst_n``
     - in
     - south
     - async
     - Core reset, active low, asserted asynchronously
   * - ``pt_in[73:0]``
     - in
     - west
     - clk
     - Packet bus in: data ``[63:0]``, check ``[71:64]``, control ``[73:72]``
   * - ``pt_out[73:0]``
     - out
     - east
     - clk
     - Packet bus out, two register stages after ``pt_in``
   * - ``rx_data[15:0]``
     - in
     - west
     - clk
     - Received sample
   * - ``rx_line[3:0]``
     - in
     - west
     - clk
     - Line of the received sample
   * - ``rx_valid``
     - in
     - west
     - clk
     - Received sample offered
   * - ``rx_ready``
     - out
     - west
     - clk
     - Block takes a received sample
   * - ``ref_data[4:0]``
     - in
     - west
     - clk
     - Reference sample: bit 4 sign, bits 3:0 magnitude
   * - ``ref_line[3:0]``
     - in
     - west
     - clk
     - Line of the reference sample
   * - ``ref_valid``
     - in
     - west
     - clk
     - Reference sample present (no handshake)
   * - ``res_data[15:0]``
     - out
     - east
     - clk
     - Residual
   * - ``res_line[3:0]``
     - out
     - east
     - clk
     - Line of the residual
   * - ``res_impulse``
     - out
     - east
     - clk
     - Residual is an impulse or an alignment error
   * - ``res_valid``
     - out
     - east
     - clk
     - Residual present (no handshake)
   * - ``burst_flag[15:0]``
     - in
     - east
     - clk
     - Decoder burst flag, one level per line
   * - ``ahb_hclk``
     - in
     - north
     - ---
     - Fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - north
     - ahb_hclk
     - Fabric reset, active low, asserted asynchronously, released
       synchronously to ``ahb_hclk``
   * - ``ahb_hsel``
     - in
     - north
     - ahb_hclk
     - Slave select
   * - ``ahb_haddr[11:0]``
     - in
     - north
     - ahb_hclk
     - Byte address
   * - ``ahb_htrans[1:0]``
     - in
     - north
     - ahb_hclk
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - north
     - ahb_hclk
     - Write
   * - ``ahb_hsize[2:0]``
     - in
     - north
     - ahb_hclk
     - Transfer size
   * - ``ahb_hwdata[31:0]``
     - in
     - north
     - ahb_hclk
     - Write data
   * - ``ahb_hready``
     - in
     - north
     - ahb_hclk
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - north
     - ahb_hclk
     - This slave's transfer done
   * - ``ahb_hrdata[31:0]``
     - out
     - north
     - ahb_hclk
     - Read data
   * - ``ahb_hresp``
     - out
     - north
     - ahb_hclk
     - Transfer response, 1 for ERROR
   * - ``scan_en``
     - in
     - south
     - clk
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - south
     - static
     - Bypasses the core reset synchronizer
   * - ``scan_in[7:0]``
     - in
     - south
     - clk, ahb_hclk
     - Scan chain inputs, chain 7 on ``ahb_hclk``
   * - ``scan_out[7:0]``
     - out
     - south
     - clk, ahb_hclk
     - Scan chain outputs; driven low in the RTL, stitched by the flow

Resets and initialization
=========================

Core reset
----------

``rst_n`` low clears every core register at once, except the AHB-Lite
read-data hold register, which loads only when a read completes. Its release is synchronized
to ``clk`` by two flip-flops, except with ``test_mode`` high. After the release
the block runs an initialization sweep of 1,024 cycles that writes zero to every
coefficient, reference and statistics word. During reset ``pt_out``,
``res_valid`` and ``res_impulse`` are low. During reset and the sweep:

* ``rx_ready`` is low;
* reference samples are dropped;
* AHB-Lite transfers are answered with ERROR and nothing is performed;
* a transfer that was waiting for the core when ``rst_n`` fell is ended with
  ERROR, or OKAY if the core finished the access before ``rst_n`` fell (a read
  then returns the word read).

Edge *S* is the first edge at which ``rx_ready`` is sampled high after a core
reset. With ``test_mode`` low, *S* is between 1,026 and 1,030 edges after the first edge at which
``rst_n`` is sampled high. Every register of the register map then holds its
reset value. The AHB-Lite slave learns of the end of the sweep through a
synchronizer. A transfer whose address phase ends before edge *S* is answered
with ERROR, and one whose address phase ends at or after edge ``S + 10`` is
performed. Between the two either outcome is correct.

Fabric reset
------------

``ahb_hresetn`` low returns the AHB-Lite slave to idle. It is asserted
asynchronously and must be released synchronously to ``ahb_hclk`` (it is timed
as an input with the AHB-Lite budget), so the slave can take an address phase
in the first cycle after the release. A fabric reset alone changes no core
register and no statistics word. A core access that was in flight when
``ahb_hresetn`` fell is completed by the core exactly as it was requested (its
address, direction and write data are held in registers that the fabric reset
does not clear). After the release the slave starts no new core access until
the core has finished the old one. A transfer that arrives meanwhile is held in
wait states and then performed normally.

Frame and decision points
=========================

The block works in frames of 256 cycles. The frame phase of edge *E* is
``phi(E) = (E - S) mod 256``. The frame has sixteen slots of sixteen cycles,
one per line. The decision point of line *l* is the edge with
``phi = (16*l - 8) mod 256``, so line 0 decides at phase 248, line 1 at phase
8 and line 15 at phase 232. The frame runs from *S* on without pause and is
restarted only by a core reset.

Reference samples
=================

A reference sample is taken at every edge at which ``ref_valid`` is sampled
high, from edge *S* on. Its value is
``x = (ref_data[4] ? -1 : 1) * ref_data[3:0]`` (range -15 to 15), and its sign
is ``sgn(x)``, which is 0 for a magnitude of 0.

A sample of line *l* taken at edge *E* belongs to the first decision point *D*
of line *l* with ``D >= E + 2``. If a sample of the same line is already
waiting for that decision point, the new one replaces it and an overrun is
counted. At its decision point the waiting sample starts a pass of the line
(specification, section 2) and gets the line's next sample number *m*. Sample
numbers count passes of the line from 0 after each core reset, modulo 256.
A decision point with no waiting sample leaves the slot idle.

Rate contract: two reference samples of one line are at least 256 cycles
apart. The nominal line rate (390 ksample/s) gives 256.41 cycles.

Received samples and residuals
==============================

Acceptance and latency
----------------------

A received sample accepted at edge *t* gives exactly one residual, unless
``rst_n`` falls before edge ``t + 4``, which clears the residual in flight.
``res_valid`` is high for one cycle and is sampled high at edge ``t + 4`` with
``res_line``, ``res_data`` and ``res_impulse``. No other residual is present at
that edge. While ``res_valid`` is low, ``res_impulse`` is low and ``res_data``
and ``res_line`` hold the last residual (0 after a core reset). The latency is
4 cycles for every sample, at every frame phase.

``rx_ready`` is low during reset and the sweep. Afterwards it is high, and
falls only while the statistics update queue is nearly full. A sample that has
been accepted is never lost, other than by a core reset. Rate contract: two received samples of one line
are at least 250 cycles apart, and a sample of line *l* is offered only after
the first reference sample of line *l* (below). Outside it the impulse flag
and the line's guard state are not specified.

Numbering and pairing
---------------------

Received samples are paired with estimates by number. Let *E0* be the edge at
which the first reference sample of line *l* after the core reset was taken.
Received samples of line *l* accepted before edge ``E0 + 300`` are not
numbered and are alignment errors. The first sample accepted at or after
``E0 + 300`` is number ``q = 0``, and each later accepted sample of the line
takes the next number, modulo 256.

Received sample *q* pairs with the estimate of number
``n = (q + align[l]) mod 256``, where ``align[l]`` is the line's alignment
register. The block holds the two newest estimates of each line with their
numbers. The estimate of pass *m* is held from edge ``D + 40`` at the latest,
where *D* is the pass's decision point, until the estimate of pass ``m + 2`` is
stored. If estimate *n* is held, the sample is paired with it. Otherwise the
sample is an alignment error and is answered against the newest estimate held
(0 if none has been stored since the reset).

Window contract: received sample *q* is accepted between 300 and 490 cycles
after the edge at which reference sample ``q + align[l]`` was taken. Within
the window the estimate is always held. Outside it the outcome is an alignment
error or a pairing with another estimate of the line, but never a lost or
late residual.

Residual
--------

With *y* the received sample and *est* the estimate it is answered against:

* ``r = y - est`` (21 bits)
* ``e = sat_16((r * scale[l]) >>> 4)``, which is ``res_data``
* ``res_impulse = 1`` for an alignment error or an impulse (specification,
  section 5), else 0.

A residual that is not an alignment error is *usable* for adaptation if it is
not an impulse. Each line keeps two residuals for adaptation, one for even and
one for odd estimate numbers. A residual that is not an alignment error
replaces the kept residual of its parity, with its number *n*, the edge of its
acceptance and whether it is usable. The pass of number ``m`` looks only at
the kept residual of parity ``m mod 2``, as it stands after every residual
accepted before its decision point *D*. That residual counts for the pass's
decision point *D* if its number is ``m - 2`` and its sample was accepted at
an edge ``t <= D - 8``.

Burst flags
===========

``burst_flag[l]`` is a level. A rising edge (sampled high after being sampled
low) is a burst event of line *l* (specification, section 5). While the flag
is high the line's coefficient writes are blocked: a write of line *l* at edge
*w* is not performed if ``burst_flag[l]`` was sampled high at edge ``w - 2``.
A flag therefore blocks the line's writes from the second edge after it is
first sampled, within the bound of 3 cycles.

Burst events are taken from edge *S* on, and a flag sampled high at edge *S*
is a burst event at *S*. The sweep's own writes are never blocked. The impulse
guard takes the residual of a sample accepted at edge *t* at edge ``t + 3``
(specification, section 5.2). A burst event of the same line at that edge is
taken before the residual, and one at ``t + 4`` after it.

Rate contract: a burst flag rises at most once per 256 cycles on each line.

Pass-through bus
================

``pt_out`` at edge ``t + 2`` equals ``pt_in`` sampled at edge *t*: two
register stages, with no condition. A core reset clears both stages. With
*R0* the first edge at which ``rst_n`` is sampled high, ``pt_out`` is 0 from the
fall of ``rst_n`` until it is sampled at edge ``R0 + 3``, and follows the rule
above from edge ``R0 + 4`` on (``test_mode`` low).

AHB-Lite slave
==============

Transfers
---------

The slave follows AMBA AHB-Lite. A transfer is taken in an address phase with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY
transfers get a zero-wait OKAY. Only 32-bit transfers (``ahb_hsize = 2``) at
word addresses are supported.

.. list-table:: Transfer outcomes
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - Word read or write of a mapped address, core ready
     - OKAY after wait states, while the access crosses to ``clk``
   * - Any transfer while the core is in reset or in its sweep
     - ERROR, nothing performed
   * - Size other than word, ``ahb_haddr[1:0]`` not zero, or an unmapped address
     - ERROR, nothing performed
   * - Write to a read-only register
     - OKAY, ignored
   * - Transfer waiting for the core when ``rst_n`` falls
     - ERROR, or OKAY if the core finished the access before ``rst_n`` fell
       (a read then returns the word read). With ERROR a write may or may
       not have been performed.

Every access to a mapped address is performed once, in the core domain, in the
order of the transfers. An ERROR response takes two cycles, as AHB-Lite
requires, and may be preceded by wait states. After a fabric reset the slave
inserts at least four wait states before it starts a core access, so that an
access taken by the core before the reset has finished.

Address map
-----------

Addresses 0x000 to 0x7FF map the statistics memory, 32 words per line. The
word of line *l* and index *i* is at ``0x000 + 128*l + 4*i``. Addresses from
0x800 map the registers below. Every other address in 0x800 to 0xFFF is
unmapped.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 18 8 8 14 40

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x800
     - ``ID``
     - 32
     - RO
     - 0x4543_0108
     - Block identifier. Bits 31:16 read 0x4543, bits 15:8 hold the
       block's revision (1 in releases 1.2.1 and 1.3, 0 in releases 1.0 to
       1.2) and bits 7:0 give the lane count. A metal-only release sets the
       revision through the spare cells beside the read data register.
   * - 0x804
     - ``CKPT_INTERVAL``
     - 15:0
     - RW
     - 0
     - Adapting passes per checkpoint; 0 disables checkpoints
   * - 0x808
     - ``THR_RATIO``
     - 7:0
     - RW
     - 16
     - Impulse threshold as a multiple of the line's residual power
   * - 0x80C
     - ``THR_FLOOR``
     - 31:0
     - RW
     - 0x0001_0000
     - Absolute floor of the squared residual for an impulse
   * - 0x810
     - ``HOLDOFF``
     - 7:0
     - RW
     - 8
     - Impulse-free residuals needed to end a freeze
   * - 0x814
     - ``WARMUP``
     - 7:0
     - RW
     - 16
     - Residuals before impulse detection starts
   * - 0x818
     - ``MAX_FREEZE``
     - 15:0
     - RW
     - 1024
     - Residuals after which a freeze is ended; 0 disables
   * - 0x81C
     - ``FROZEN``
     - 16:0
     - RO, bit 16 RW
     - 0
     - Bits 15:0: bit *l* set while line *l* is frozen. Bit 16 is
       ``HOLD``, the adaptation hold of every line (section 9.4)
   * - 0x840 + 4*l
     - ``STEP[l]``
     - 15:0
     - RW
     - 0
     - Adaptation step of line *l*, unsigned
   * - 0x880 + 4*l
     - ``SCALE[l]``
     - 7:0
     - RW
     - 16
     - Residual scale of line *l*, unsigned, 16 is unity
   * - 0x8C0 + 4*l
     - ``ALIGN[l]``
     - 2:0
     - RW
     - 0
     - Alignment number of line *l*, signed, -4 to 3
   * - 0x900 + 4*l
     - ``LINE_STATE[l]``
     - 5:0
     - RO
     - 0
     - Bit 0 frozen, bit 1 rollback pending, bits 3:2 live slot *L*,
       bits 5:4 valid checkpoints *V*

Unused bits read 0 and are ignored on writes. A read of a statistics word
returns it. A write stores ``ahb_hwdata`` in it, so writing 0 clears it.

Statistics words
----------------

Words 0 to 15 of a line are its residual histogram, words 16 to 22 its event
counts. Every count wraps modulo 2^32.

.. list-table:: Statistics words of one line
   :header-rows: 1
   :widths: 15 85

   * - Index
     - Incremented by
   * - 0 to 15
     - each residual of the line, in bin ``min(15, bitlen(|e|))``
   * - 16
     - each impulse of the line
   * - 17
     - each burst event of the line
   * - 18
     - each rollback marked on the line
   * - 19
     - each checkpoint pass of the line that completed cleanly
   * - 20
     - each alignment error of the line
   * - 21
     - each overrun of the line's reference samples
   * - 22
     - each freeze of the line ended by ``MAX_FREEZE``
   * - 23 to 31
     - nothing; they hold what software writes

Under the rate contracts every increment reaches its word within 600 cycles
of the residual, event or pass that causes it. Outside them increments may be
lost.

Adaptation hold
---------------

While ``HOLD`` is 1, the update term of every pass is zero, as if every line's
``STEP`` were 0. The live coefficients then change only by restore passes, and
every other function runs as with ``HOLD`` at 0: the impulse guard, freezes,
checkpoint passes, rollbacks, the statistics and the residuals. Writing
``HOLD`` back to 0 resumes adaptation with each line's ``STEP`` as it then
stands. A write to ``FROZEN`` changes only bit 16, and bits 15:0 stay
read-only. Section 10 gives the pass at which a write of ``HOLD`` takes effect.

Checkpoint passes go on during a hold, and each copies the live set as held.
A rollback during a hold therefore restores the held coefficients if the
newest checkpoint was taken during the hold, and an older set if it was taken
before. Software that needs the coefficients unchanged through an impulse
sets ``HOLD`` and then writes ``CKPT_INTERVAL``, which sets *V* = 0 on every
line. Every checkpoint counted after that write holds the held set. A
rollback that was already pending when ``CKPT_INTERVAL`` was written still
restores the older checkpoint.

Requests that meet
==================

The outcome where two requests can meet on one address or resource is given
below. Where the order is free, both outcomes are correct and no third one
is.

.. list-table:: Conflicts
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AHB read of a statistics word and an increment of the same word
     - Order free. The read returns the value before or after the increment,
       and the increment is applied exactly once.
   * - AHB write of a statistics word and an increment of the same word
     - Order free for each increment. An increment applied before the write
       is overwritten, and one applied after it is added to the written
       value. Every increment is applied exactly once.
   * - Register write and a pass of the line (``STEP``, ``CKPT_INTERVAL``)
     - A pass uses the values held at its decision point. A write performed at
       the decision point's edge or later takes effect from the next pass. A
       write of ``CKPT_INTERVAL`` at an edge from *D* to ``D + 4`` restarts the
       count before the pass advances it, and a later one after.
   * - Write of ``HOLD`` and a pass
     - The update term uses ``HOLD`` as sampled at edge ``D + 8`` of the pass. A
       write performed at ``D + 8`` or later takes effect from the next pass,
       and one performed at ``D + 7`` or earlier from this pass.
   * - Register write and a residual in flight (``SCALE``, ``ALIGN``,
       ``THR_*``, ``HOLDOFF``, ``WARMUP``, ``MAX_FREEZE``)
     - Order free within the 4 cycles of the residual path. Each residual uses
       one value of each register, old or new.
   * - Write of ``CKPT_INTERVAL`` and a checkpoint pass in flight
     - The write sets *V* = 0 and restarts every line's interval count. A
       checkpoint pass in flight at the write, one for which the write is
       performed at an edge from its decision point *D* to ``D + 27``,
       advances *L* but adds no checkpoint, so *V* stays 0 after it.
   * - Write of ``CKPT_INTERVAL`` and an event at the edge of its clear of *V*
     - The event sees *V* before the clear.
   * - Reference sample and its line's decision point
     - A sample taken at edge ``D - 2`` or earlier belongs to *D*; one taken at
       ``D - 1`` or later belongs to the next decision point.
   * - Received sample and its line's decision point
     - A residual counts for *D* if its sample was accepted at ``D - 8`` or
       earlier; a later one does not.
   * - Received sample and the store of its estimate
     - Within the window the estimate is stored at least 3 cycles before it
       is needed (a reference taken at ``D - 1`` has its estimate stored by
       ``D + 296``). Outside it the outcome is an alignment error or a pairing,
       as the store's state gives.
   * - Burst flag and a coefficient write of its line
     - As in section 7: a write at edge *w* is blocked if the flag was sampled
       high at ``w - 2``.
