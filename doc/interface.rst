Interface specification
=======================

This document gives what is seen at the card's ports, fully enough to build a
peer or a testbench for each of them. Record formats are those of the
specification (sections "Data formats" and "Sub-event framing"), and the
package pins are in the pin and bank plan.

Sector links
------------

===============  =========  ==================================================
Pin              Direction  Signal
===============  =========  ==================================================
linkN_clk        In         200 MHz forwarded clock, LVDS, 100 ohm on chip
linkN_data[3:0]  In         Four lanes at 400 Mb/s, both clock edges, LVDS
===============  =========  ==================================================

The sender's clock-to-data phase is not known to the card. Each lane passes
through its own DELAYF, which the receiver moves until the lane decodes
cleanly (see the link receiver in the specification), so any fixed phase and
a slow drift are accepted. The sender must keep its clock running while the
link is idle, and fill idle slots with K28.5 and the periodic K28.3
alignment word.

Each link is independent. A link that is stopped, noisy or out of alignment
affects only its own sector, which is then reported as MISSING or
INCOMPLETE. The receiver is aligned again at most 1 ms after its clock and a
clean idle pattern return.

Fast-control link
-----------------

=========  =========  ====================================================
Pin        Direction  Signal
=========  =========  ====================================================
fc_clk     In         100 MHz forwarded clock, LVDS, upper-right PLL input
fc_data    In         100 Mb/s single data rate, 8b/10b, LVDS
=========  =========  ====================================================

The data phase is trained on idle commas, so the sender may use any fixed
clock-to-data phase. Triggers must be at least 0.5 us apart (five symbols).
Accept and reject messages may be sent between triggers, in tag order.
The card acts on a trigger once its check byte has arrived, and the 96 us cut
time of that tag starts there.

Fast-control reset
~~~~~~~~~~~~~~~~~~

A reset of the fast-control domain (PLL_UR unlocked or the fast-control clock
stopped) clears the decision sender's tag queue, so the tags queued at the
reset get no decision. While the clock is stopped BUSY keeps its level. It is
asserted once the clock returns, until the receiver has trained again, and
accept and reject messages sent before BUSY is released are lost. The SRAM
buffer still holds a descriptor for every tag whose trigger reached it, and
these events can no longer be decided.

Because decisions reach the SRAM buffer in tag order, an event is never
decided once a decision for a later tag has arrived. The buffer frees such an
event as soon as it is the oldest and its records are closed, without
readout, and counts it in ``EXPIRED``. Only an event that no later decision
has passed waits for the 12 ms expiry. Readout of the events accepted after
the reset therefore waits only as it does in normal operation, at most for
the 1 ms rule of an older event and for the readout of the events ahead of
it.

==================================  ================================================
Case                                Outcome
==================================  ================================================
Tag in the decision queue at the    No decision. Its event is freed when the first
reset                               later decision arrives, or at 12 ms if none
                                    comes, and counted in ``EXPIRED``.
Accept or reject sent between the   Lost. The event is freed as above.
reset and the release of BUSY
Trigger cut by the reset            Lost with its decision. The SRAM buffer has no
                                    descriptor for it, and the sub-events of the
                                    tag are dropped as records of a tag that it
                                    never saw ("Block 7, SRAM buffer").
Sector results of the tags that     Dropped by the event builder. The SRAM buffer
the event builder knew at the       closes them when a result of a later tag
reset                               arrives, or by the 1 ms rule.
==================================  ================================================

An event that is accepted after the release of BUSY must reach the host within
1.2 ms of its trigger, the 1 ms rule and 200 us for the readout.

Decision link and BUSY
----------------------

=========  =========  ====================================================
Pin        Direction  Signal
=========  =========  ====================================================
dec_clk    Out        100 MHz forwarded clock, LVDS
dec_data   Out        200 Mb/s, both clock edges, 8b/10b, LVDS
busy       Out        BUSY level, LVDS, asserted high
=========  =========  ====================================================

The decision link sends one decision per trigger, in trigger order, and each
decision ends at most 96.9 us after the trigger that it answers (see "Derived
sizes" in the specification). Both dec_clk and dec_data leave through
ODDRX1F cells on the fast-control clock, so the data bits change on both
edges of dec_clk and the receiver must centre its own sampling point. The
symbol sent first of each pair leaves on the rising edge. Between decisions
the link sends K28.5.

BUSY leaves straight from its register in the fabric, which the system
reset sets asynchronously, so the pin is asserted from configuration on,
before either PLL locks. It stays asserted whenever the system domain is in
reset or its PLL is unlocked. It is a level with no timing relation to
dec_clk, so the central trigger must synchronize it. While BUSY is asserted the central trigger
must not send triggers. Tags that are triggered anyway are still queued and
answered.

PHY and flash pins
------------------

The PHY is connected by RGMII at 1000 Mb/s only. The card sends on both
edges of the 125 MHz system clock and forwards TXC from the 90-degree phase
of the same PLL, so TXC edges sit in the middle of the data bits, and the
PHY's internal transmit delay must be off. On receive the card samples RXD
and RX_CTL on both edges of RXC, each behind a fixed input delay that the
device matches to the RXC clock tree. The PHY must therefore send RXC
edge-aligned with its data, with its internal receive delay off as well (see
the RGMII budgets in the interface timing budgets). The receive side runs in
its own clock domain, and the card holds it in reset while RXC is stopped.

==============  =========  ====================================================
Pin             Direction  Behaviour
==============  =========  ====================================================
mdc             Out        MDIO clock, 2.23 MHz while a command runs, low when
                           idle
mdio            In/out     Driven only while the card sends, so the board must
                           pull it up
phy_reset_n     Out        Low for 10 ms after configuration and after every
                           system reset, and while bit 0 of the MAC block's
                           PHY control register is set
phy_int_n       In         Read in the MAC block, not acted on
flash_cs_n      Out        High except while a flash command runs
flash_dq[0]     Out        Serial data to the flash, SPI mode 0
flash_dq[1]     In         Serial data from the flash
flash_dq[3:2]   Out        High (write protect and hold released)
reload_n        Out        High, pulled low to reload the device after a
                           ``RELOAD`` write to the flash block (see
                           "Registers")
==============  =========  ====================================================

The flash clock is CCLK, driven through USRMCLK at 15.625 MHz while a
command runs. The SRAM pins are described with the SRAM buffer in the
specification, section "SRAM raw-event buffer".

Ethernet
--------

The card answers on one Gigabit Ethernet port. It replies to ARP requests
for its IPv4 address and to ICMP echo requests, runs register requests sent
to UDP port 0x4C52, and sends accepted events as UDP datagrams from port
0x4C53 to the destination that you write into its registers. Every
multi-byte field is sent with its most significant byte first.

Addresses
~~~~~~~~~

After configuration and after a system reset the card takes its addresses
from the slot address ``s`` (0 to 15) on its slot pins. You can change both
in the registers of block 9, and a system reset restores the defaults.

=============  ========================  =============================
Address        Default                   Example for slot 5
=============  ========================  =============================
MAC            02:54:54:43:00:0s         02:54:54:43:00:05
IPv4           192.168.1.(16 + s)        192.168.1.21
=============  ========================  =============================

The card answers ARP requests for its IPv4 address whether they are
broadcast or sent to its MAC address, and takes IPv4 frames only when they
are sent to its MAC address. It drops IPv4 fragments, so you must not send a
request that the network would fragment. The UDP checksum of every datagram
that the card sends is zero. The card checks the UDP checksum of a request
when it is not zero.

Register requests
~~~~~~~~~~~~~~~~~

A request holds up to 32 operations, which run in order on the register bus.

=======  ======  ==========================================================
Bytes    Field   Content
=======  ======  ==========================================================
0-3      seq     Sequence number
4-7      word    Your copy of the session word (zero if you have none)
8        ver     1
9        count   Number of operations, 0 to 32
10-11            Zero
12 ...   ops     ``count`` operations of 8 bytes each
=======  ======  ==========================================================

An operation is an address word and a data word. Bits 31:2 of the address
word are bits 31:2 of the register's byte address, bit 1 is zero and bit 0
is 1 for a write. The data word is the value to write, and is ignored for a
read. A request whose length is not ``12 + 8 x count`` bytes, or whose
version is not 1, or whose bytes 10 and 11 are not zero, is dropped.

The reply has the same layout. Its word is the card's session word, byte 10
holds the status, and each operation comes back with bit 1 of its address
word set when it failed and with its data word holding the value read, or
the value written.

======  ================  =================================================
Status  Name              Meaning
======  ================  =================================================
0       ok                Every operation ran
1       bus error         At least one operation got a bus error (bit 1 of
                          its address word). The others ran.
2       session refused   Your word differs from the card's, so every write
                          was refused and flagged. Reads ran.
3       busy              Nothing ran and the reply holds no operations.
                          Send the request again later.
======  ================  =================================================

A busy reply comes when the card's four reply entries are all held by other
hosts, each used within the last two to three seconds, and during the quiet time of
two to three seconds after configuration or a system reset, for a request
that carries word zero and holds a write.

Using register access
~~~~~~~~~~~~~~~~~~~~~

The card keeps the last reply for each of four hosts, a host being a source
address and source port. Write your client to these rules, because the card
relies on them to run each write at most once:

* Keep one request outstanding at a time. Add one to the sequence number
  (modulo 2^32) for each new request.
* When no reply comes, send the same datagram again, with the same sequence
  number, within one second of its first copy. After that, give the request
  up and send a new one with the next sequence number. A write of a request
  given up may or may not have run, so read it back.
* After you start, or when a reply carries word zero, choose a nonzero
  session word and write it to the session register (0x9024) in a request
  that carries word zero. Then carry that word in every request.
* When a reply carries a nonzero word other than your own, the card was
  reset or another host opened a session. Set up again whatever you had
  written, and use the word of the reply from then on.
* If your client restarts, use a new source port, or wait three seconds
  before the first request, so that the card does not answer it from the
  entry of your earlier run.
* Treat a bus error on a write as "ran at most once". A register behind a
  clock-domain bridge can complete a write after the bridge has given up.

Reads need no session, and a read can run twice (a copy that arrives after
a reset, for example). A register must therefore never change when it is
read.

Readout datagrams
~~~~~~~~~~~~~~~~~

Each accepted event is sent as one or more datagrams. A datagram carries a
16-byte header and then a run of the event record's 32-bit words (the event
record of "Readout stream" in the specification). You can reassemble the
event from the fragment numbers and offsets, and see a lost datagram from
the sequence number.

=======  =======================================================================
Bytes    Content
=======  =======================================================================
0-3      Datagram sequence number, one more in every datagram, zero after reset
4        Format, 1
5-7      Event tag
8-9      Fragment number, from 0
10-11    Fragment count
12-13    Offset of the first word of this fragment in the event, in words
14-15    Length of the event in words, from word 1 of the event record
16 ...   Event words
=======  =======================================================================

The largest datagram (IPv4 header, UDP header and data) is set in the
datagram limit register, 9,000 bytes after reset. A fragment then holds up
to ``(limit - 44) / 4`` words, 2,239 at 9,000 bytes and 364 at 1,500 bytes.
An event of 200 hits in each sector fits one jumbo datagram or three
datagrams of 1,500 bytes. If the event record is shorter than its length,
the card pads it with zero words, and if it is longer, the rest is dropped.
Both are counted.

Registers of block 9
~~~~~~~~~~~~~~~~~~~~

Block 9 is in the system domain. Words not listed read as zero and ignore
writes. Every register keeps its value until a system reset, and the counters
are 32 bits wide and wrap.

=========  ========================  ====  ================================================
Address    Name                      Mode  Content
=========  ========================  ====  ================================================
0x9000     Card MAC high             RW    Bits 47:32 of the card's MAC address (15:0)
0x9004     Card MAC low              RW    Bits 31:0 of the card's MAC address
0x9008     Card IPv4                 RW    The card's IPv4 address
0x900C     Readout control           RW    Bit 0 enables readout, 0 after reset
0x9010     Readout MAC high          RW    Bits 47:32 of the destination MAC address
0x9014     Readout MAC low           RW    Bits 31:0 of the destination MAC address
0x9018     Readout IPv4              RW    Destination IPv4 address
0x901C     Readout port              RW    Destination UDP port (15:0)
0x9020     Datagram limit            RW    Largest datagram in bytes, 9,000 after reset.
                                           A value under 1,500 is stored as 1,500 and
                                           one over 9,000 as 9,000.
0x9024     Session word              RW    Zero after configuration and system reset
0x9028     Status                    R     Bit 0: quiet time after reset
0x9040     ARP requests              R     Answered ARP requests
0x9044     Echo requests             R     Answered ICMP echo requests
0x9048     Register requests         R     Register requests received intact
0x904C     Bad frames                R     Frames with ``rx_good`` low
0x9050     Foreign frames            R     Frames for another address, ethertype,
                                           protocol or port
0x9054     IPv4 header errors        R     Frames dropped for their IPv4 header
0x9058     Malformed frames          R     Runts, bad ICMP or UDP checksums, bad requests
0x905C     Requests run              R     Requests that ran their operations
0x9060     Replies repeated          R     Retransmissions answered from the stored reply
0x9064     Stale requests            R     Older copies dropped without an answer
0x9068     Busy replies              R     Requests answered busy
0x906C     Refused writes            R     Write operations refused for the session
0x9070     Bus errors                R     Operations that got a bus error
0x9074     Datagrams sent            R     Readout datagrams
0x9078     Events sent               R     Readout events
0x907C     Length mismatches         R     Event records shorter or longer than their
                                           length word
=========  ========================  ====  ================================================

Requests that meet
~~~~~~~~~~~~~~~~~~

=======================================  ================================================
Requests                                 Outcome
=======================================  ================================================
Two copies of one request (same host     The first runs, every later copy gets the
and sequence number)                     stored reply and runs nothing.
Two hosts with equal sequence numbers    Each has its own entry and gets its own reply.
A copy of a request after the host's     The copy is dropped without an answer.
next request
A fifth host while four hosts used       The fifth host gets busy until an entry has
their entries recently                   been unused for three ticks (2 to 3 s).
Two hosts open sessions at once          The first request that arrives sets its word.
                                         The other is refused and its reply carries
                                         the first word.
A write that carries the old word after  Refused with the session status. It never
a system reset                           runs twice.
A register reply and a readout           The reply goes first at the next frame
datagram                                 boundary, so it waits for at most one
                                         readout frame.
ARP or echo requests while a register    They wait in the MAC's receive FIFO until the
request runs                             reply has been handed to the MAC.
=======================================  ================================================

Where requests meet
-------------------

Several requests can meet on the decision sender's tag queue. Their
outcomes are:

====================================  ==========================================
Requests                              Outcome
====================================  ==========================================
A trigger and the release of the      Both happen. The trigger is written into
oldest tag in the same cycles         the queue first, and the release follows.
A sector result and the cut time of   Free. A result taken before the release
its tag                               counts, and the sector is reported. A
                                      result taken after it is dropped and
                                      counted as late, and the decision shows
                                      the sector as not reported.
Results of several sectors for one    Free order. The decision is the same for
tag                                   every order.
Two results of one sector for one     The first counts, the second is dropped
tag                                   and counted as a duplicate.
A trigger while the queue holds 255   The oldest tag is released at once,
tags                                  flagged as timed out, so the new tag is
                                      queued. This cannot happen at the
                                      minimum trigger spacing.
Triggers during a pattern-domain      Queued and answered. Every tag that the
reset                                 pattern side had not answered leaves at
                                      its cut time or when its sectors answer
                                      after the reset.
====================================  ==========================================

The accept and reject messages are counted by the fast-control receiver and
passed in arrival order to the SRAM buffer, which reads accepted events out
and frees rejected ones (see "SRAM raw-event buffer" in the specification).

Status lights
-------------

======  ===============================================
Pin     Lit when
======  ===============================================
led[0]  The pattern domain is out of reset
led[1]  The fast-control receiver is aligned
led[2]  All four link receivers are aligned
led[3]  BUSY is asserted
======  ===============================================

Registers
---------

You reach the registers with 32-bit reads and writes at byte addresses,
through register access over UDP. Bits 15:12 of the address select a block
and bits 11:2 the word in it. Bits 1:0 are ignored. An address with any of
bits 31:16 set, or one in blocks 12 to 15, is answered with an error and
reaches no block. A block in a far domain answers with an error while that
domain is in reset or its clock is stopped, and after 256 system cycles
(2.05 us) without an answer. A word that a block does not use reads as zero
and ignores writes. The bus runs one access at a time, in the order of the
requests, so two accesses never meet on it.

=====  ==================  ============  ===========================================
Block  Address             Domain        Content
=====  ==================  ============  ===========================================
0      0x0000 to 0x0FFF    system        Card: image identifier, scratch, domain
                                         resets, status summary
1-4    0x1000 to 0x4FFF    link n        Link receiver n
5      0x5000 to 0x5FFF    fast control  Fast-control receiver, decision sender, BUSY
6      0x6000 to 0x6FFF    pattern       Event builder, hit-map builders, link
                                         clock monitors
7      0x7000 to 0x7FFF    system        SRAM buffer
8      0x8000 to 0x8FFF    system        MAC transmit, MDIO, PHY reset
9      0x9000 to 0x9FFF    system        UDP readout, register access, session word
10     0xA000 to 0xAFFF    PHY receive   MAC receive
11     0xB000 to 0xBFFF    system        Flash updater and reload
=====  ==================  ============  ===========================================

The access column uses R for read-only, RW for read and write, W for a
write that starts an action and reads as given, and W1 for bits that act
when written with one. Offsets are from the block's base address. Every
counter of blocks 0 to 8 and 10 follows one of these rules where a read or a clear
meets a count in the same cycle:

====  ======================================================================
Rule  Outcome
====  ======================================================================
A     A read in the cycle of a count returns the value before the count, and
      the count shows in the next read. The counter has no clear register.
      Only its domain's reset clears it, and that reset holds the counting
      unit in reset, so no count can meet the clear.
B     A read meets a count as in rule A. A clear through ``COUNT_CLEAR`` in
      the cycle of a count leaves the counter at 1, so the count is kept.
====  ======================================================================

Block 0, card
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``IMAGE_ID``
     - R
     - image
     - Image identifier, set when the image is built: 0x4854 in bits 31:16,
       the release number in bits 15:8 (major) and 7:0 (minor), so release
       1.4 reads 0x48540104
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - Free for the host
   * - 0x008
     - ``DOMAIN_RESET``
     - W1, R
     - 0
     - Write one to bit n (0 to 3) to reset link n, or to bit 4 to reset the
       pattern domain, for 16 system cycles. A bit reads 1 while its reset is
       held. A write of one during a held reset restarts its 16 cycles.
   * - 0x00C
     - ``STATUS``
     - R
     -
     - Status summary, below

=====  ===========================================================
Bit    ``STATUS`` of block 0
=====  ===========================================================
3:0    Link n aligned
7:4    Link n down (its clock stopped)
8      PLL_UL locked
9      PLL_UR locked
10     PLL_LR locked
11     Fast-control receiver aligned
12     BUSY asserted
19:16  Link n domain ready, as its register bridge sees it
20     Fast-control domain ready
21     Pattern domain ready
22     PHY receive domain ready
=====  ===========================================================

Bits 12:0 pass a two-flop synchronizer, so they lag their source by up to
three system cycles. A domain is ready when it is out of reset and its
clock has toggled within the last 16 system cycles.

Blocks 1 to 4, link n
~~~~~~~~~~~~~~~~~~~~~

Link n is at base 0x1000 times (n + 1). Its counters are 16 bits, wrap, and
clear with the link domain's reset (``DOMAIN_RESET`` bit n, or the link
clock declared down).

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 40 8

   * - Offset
     - Name
     - Access
     - Reset
     - Content
     - Meets
   * - 0x000
     - ``STATUS``
     - R
     - 0
     - Bit 0: lanes locked, deskewed and verified
     -
   * - 0x004
     - ``REALIGN_COUNT``
     - R
     - 0
     - Losses of alignment
     - A
   * - 0x008
     - ``CODE_ERROR_COUNT``
     - R
     - 0
     - Lane symbols with a code or disparity error while aligned, up to four
       per cycle
     - A
   * - 0x00C
     - ``STRUCTURE_ERROR_COUNT``
     - R
     - 0
     - Sub-events closed with a flag set, or cut before their header was
       complete
     - A
   * - 0x010
     - ``MISPLACED_COMMA_COUNT``
     - R
     - 0
     - Symbol times with a comma in the wrong slot while aligned
     - A
   * - 0x014
     - ``DELAY_TAPS``
     - R
     - 0
     - DELAYF tap of lane n in bits 8n+6:8n
     -

Block 5, fast control
~~~~~~~~~~~~~~~~~~~~~

The receiver counters are 16 bits and wrap, the decision-sender counters are
16 bits and saturate at 65,535, and the message counters are 32 bits and
wrap. All of them clear with the fast-control reset, which follows PLL_UR.
The message counters also clear through ``COUNT_CLEAR``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 40 8

   * - Offset
     - Name
     - Access
     - Reset
     - Content
     - Meets
   * - 0x000
     - ``STATUS``
     - R
     -
     - Receiver state and BUSY, below
     -
   * - 0x004
     - ``DELAY_TAPS``
     - R
     - 0
     - Bits 6:0: delay set by the training
     -
   * - 0x008
     - ``REALIGN_COUNT``
     - R
     - 0
     - Losses of alignment
     - A
   * - 0x00C
     - ``CODE_ERROR_COUNT``
     - R
     - 0
     - Symbols with a code or disparity error
     - A
   * - 0x010
     - ``MESSAGE_ERROR_COUNT``
     - R
     - 0
     - Messages dropped
     - A
   * - 0x014
     - ``TAG_ORDER_COUNT``
     - R
     - 0
     - Triggers whose tag is not one above the previous trigger's
     - A
   * - 0x018
     - ``TRIGGER_COUNT``
     - R
     - 0
     - Trigger messages
     - B
   * - 0x01C
     - ``ACCEPT_COUNT``
     - R
     - 0
     - Accept messages
     - B
   * - 0x020
     - ``REJECT_COUNT``
     - R
     - 0
     - Reject messages
     - B
   * - 0x024
     - ``COUNT_CLEAR``
     - W1
     - 0
     - Clears the trigger (bit 0), accept (bit 1) and reject (bit 2) counters.
       Reads 0.
     -
   * - 0x028
     - ``QUEUE_LEVEL``
     - R
     - 0
     - Bits 8:0: tags in the decision queue
     -
   * - 0x02C
     - ``DECISION_COUNT``
     - R
     - 0
     - Decisions released
     - A
   * - 0x030
     - ``TIMEOUT_COUNT``
     - R
     - 0
     - Decisions released timed out
     - A
   * - 0x034
     - ``FORCED_COUNT``
     - R
     - 0
     - Decisions released early by a nearly full queue
     - A
   * - 0x038
     - ``OVERFLOW_COUNT``
     - R
     - 0
     - Triggers dropped
     - A
   * - 0x03C
     - ``LATE_RESULT_COUNT``
     - R
     - 0
     - Sector results for tags no longer queued
     - A
   * - 0x040
     - ``UNKNOWN_RESULT_COUNT``
     - R
     - 0
     - Sector results whose tag differs from the queued one
     - A
   * - 0x044
     - ``DUPLICATE_RESULT_COUNT``
     - R
     - 0
     - Sector results for a sector already reported
     - A
   * - 0x048
     - ``DECISION_MIN_SEGMENTS``
     - RW
     - 1
     - Bits 7:0: segments an event needs for the trigger bit of its decision
     -

=====  ===========================================================
Bit    ``STATUS`` of block 5
=====  ===========================================================
0      Receiver aligned
1      Sample in use: 0 rising edge, 1 falling edge
2      BUSY asserted
8      BUSY source: receiver not aligned
9      BUSY source: system domain in reset or PLL_UL unlocked
10     BUSY source: SRAM above its high-water mark
11     BUSY source: descriptor ring above its high-water mark
12     BUSY source: decision queue above 224 tags
=====  ===========================================================

Bits 11:9 pass a two-flop synchronizer. BUSY can stay asserted after every
source has gone, until the fill levels are below their low-water marks.

Block 6, pattern
~~~~~~~~~~~~~~~~

The counters are 16 bits, saturate at 65,535 and clear with the pattern
domain's reset (``DOMAIN_RESET`` bit 4, or PLL_LR or PLL_UR unlocked).

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 40 8

   * - Offset
     - Name
     - Access
     - Reset
     - Content
     - Meets
   * - 0x000
     - ``LINK_DOWN``
     - R
     -
     - Bits 3:0: link n declared down by its clock monitor
     -
   * - 0x004
     - ``CORRUPT_COUNT``
     - R
     - 0
     - Sub-events dropped by the tag rule
     - A
   * - 0x008
     - ``CORRUPT_ITEM_COUNT``
     - R
     - 0
     - Items dropped with them
     - A
   * - 0x00C
     - ``SEGMENT_DROP_COUNT``
     - R
     - 0
     - Segments dropped on the segment stream
     - A
   * - 0x010
     - ``RESTART_COUNT``
     - R
     - 0
     - Issued-list restarts (aborts and gaps). The start-up flush may count one.
     - A
   * - 0x014
     - ``FORCED_MISSING_COUNT``
     - R
     - 0
     - MISSING results posted for a sector 256 tags behind
     - A
   * - 0x020 + 4n
     - ``INVALID_HITS``
     - R
     - 0
     - Hits of sector n with layer 12 to 15, dropped by the hit-map builder
     - A

Block 7, SRAM buffer
~~~~~~~~~~~~~~~~~~~~

The ring, the areas and the BUSY levels are described in the specification,
section "SRAM raw-event buffer". The counters are 16 bits and stop at
65,535. A system reset clears the counters and the ``RAW_USED``,
``SEGMENT_USED`` and ``PENDING`` words, and returns the settings to their
reset values. The bits of a setting above its width are ignored and read
as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 40 8

   * - Offset
     - Name
     - Access
     - Reset
     - Content
     - Meets
   * - 0x000
     - ``STATUS``
     - R
     -
     - Ring and BUSY levels, below
     -
   * - 0x004 + 4n
     - ``RAW_USED``
     - R
     - 0
     - Words held in the raw area of sector n
     -
   * - 0x014 + 4n
     - ``SEGMENT_USED``
     - R
     - 0
     - Words held in the segment area of sector n
     -
   * - 0x024 + 4n
     - ``PENDING``
     - R
     - 0
     - Triggered tags of sector n without a closed raw record
     -
   * - 0x040
     - ``STORED``
     - R
     - 0
     - Triggers that took a descriptor
     - A
   * - 0x044
     - ``READ_OUT``
     - R
     - 0
     - Events read out
     - A
   * - 0x048
     - ``REJECTED``
     - R
     - 0
     - Events freed after a reject
     - A
   * - 0x04C
     - ``EXPIRED``
     - R
     - 0
     - Events freed without a decision, at 12 ms or once a decision for a
       later tag has arrived
     - A
   * - 0x050
     - ``FORCED``
     - R
     - 0
     - Events closed by the 1 ms rule
     - A
   * - 0x054
     - ``TRUNCATED``
     - R
     - 0
     - Raw records closed truncated
     - A
   * - 0x058
     - ``LATE``
     - R
     - 0
     - Raw, segment and result records, and decisions, that came after
       their event closed
     - A
   * - 0x05C
     - ``UNKNOWN``
     - R
     - 0
     - Decisions without a descriptor, and triggers into a full ring
     - A
   * - 0x060
     - ``SEGMENT_DROPS``
     - R
     - 0
     - Segment records dropped because the area had fewer than 8 words
       free or the sector already held 255 in the event
     - A
   * - 0x064
     - ``STRAY``
     - R
     - 0
     - Raw words outside a record, and records cut by a new header 0 before
       their header 1
     - A
   * - 0x068
     - ``TIMEOUTS``
     - R
     - 0
     - Raw headers dropped without their trigger after the time-out wait of
       the specification (section "SRAM raw-event buffer", "Where requests meet"),
       about 22 us. Segment and result records dropped the same way are not
       counted.
     - A
   * - 0x080
     - ``RAW_SPACE_BUSY``
     - RW
     - 16,384
     - Bits 17:0: ``above_high`` is set while a raw area has fewer free
       words
     -
   * - 0x084
     - ``RAW_SPACE_RELEASE``
     - RW
     - 32,768
     - Bits 17:0: ``below_low`` needs at least this many free words in
       every raw area
     -
   * - 0x088
     - ``SEGMENT_SPACE_BUSY``
     - RW
     - 2,048
     - Bits 14:0: the same as ``RAW_SPACE_BUSY`` for the segment areas
     -
   * - 0x08C
     - ``SEGMENT_SPACE_RELEASE``
     - RW
     - 4,096
     - Bits 14:0: the same as ``RAW_SPACE_RELEASE`` for the segment areas
     -
   * - 0x090
     - ``RING_HIGH``
     - RW
     - 896
     - Bits 10:0: ``ring_above_high`` is set at this many descriptors in use
       or more
     -
   * - 0x094
     - ``RING_LOW``
     - RW
     - 768
     - Bits 10:0: ``ring_below_low`` is set under this many
     -
   * - 0x098
     - ``PENDING_LIMIT``
     - RW
     - 12
     - Bits 7:0: ``PENDING`` of a sector that is up sets ``above_high`` at
       this count or more
     -

=====  ===========================================================
Bit    ``STATUS`` of block 7
=====  ===========================================================
10:0   Descriptors in use, 0 to 1,024
16     ``above_high``
17     ``below_low``
18     ``ring_above_high``
19     ``ring_below_low``
23:20  Sector n up: its link aligned and not declared down
=====  ===========================================================

Bits 23:20 pass a two-flop synchronizer.

====================================  ==============================================
Requests that meet                    Outcome
====================================  ==============================================
Stray words of several sectors in     ``STRAY`` counts one
the same cycle
``RAW_USED`` or ``SEGMENT_USED``      The read returns the level of its own cycle
read while words are written or       (the cycle of ``reg_valid``), so a change in
freed                                 that cycle shows in the next read
``PENDING`` read in the cycle that    The read returns the value after the change
it changes
A setting and the BUSY levels         The levels follow a new setting three cycles
                                      after its write
====================================  ==============================================

A record or a decision that finds no open event is dropped and counted, and
never reopens an event. Each record counts once, so a late sector adds one
count for its raw record, one for its result record and one for each of its
segment records.

====================================  ==============================================
Record or decision                    Outcome
====================================  ==============================================
Raw, result or segment record of an   Dropped and counted in ``LATE``. An accepted
event that was read out, freed or     event closed by the 1 ms rule is read out with
closed by the 1 ms rule               its 1 ms flag set and the sector missing.
Raw record of a tag older than every  Dropped at once and counted in ``LATE``.
tag that its sector still owes        Tags after a Reset message are newer than
                                      every event triggered before it.
Raw record of a tag newer than the    The records that the sector still owes are
newest trigger                        closed as missing, as for a skipped tag. The
                                      writer then waits about 22 us for the
                                      trigger and drops the record, counted in
                                      ``TIMEOUTS``.
Accept or reject while every event    Counted in ``UNKNOWN``, whatever its tag
in the ring has its decision
Accept or reject of a tag older than  Counted in ``LATE``
the oldest undecided event
Accept or reject of a tag newer than  The undecided events before its tag are
an undecided event                    passed over and freed without readout (see
                                      "Fast-control reset"). The decision is then
                                      taken by its own event, or counted in
                                      ``UNKNOWN`` when the ring holds none.
====================================  ==============================================

The event builder drops a sub-event of a tag that was never triggered and
counts it in ``CORRUPT_COUNT`` of block 6. The structure check of the link
then flags the next sub-event of that link for its tag order, unless its tag
follows the foreign one, and its hits are kept.

Block 8, MAC transmit and PHY
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block 8 is in the system domain, and a system reset returns every register
to its reset value. The counters are 32 bits and wrap. The MDIO frame and
the PHY reset are described in the specification, section "Ethernet MAC".

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 40 8

   * - Offset
     - Name
     - Access
     - Reset
     - Content
     - Meets
   * - 0x000
     - ``TX_FRAMES``
     - R
     - 0
     - Frames sent, counted after their last FCS byte
     - A
   * - 0x004
     - ``TX_BYTES``
     - R
     - 0
     - Bytes sent from the destination address to the FCS, padding
       included, counted with ``TX_FRAMES``
     - A
   * - 0x008
     - ``TX_DROPPED``
     - R
     - 0
     - Frames over 9,014 bytes dropped
     - A
   * - 0x00C
     - ``MDIO_COMMAND``
     - W, R
     - 0
     - Write to start an MDIO frame: read (bit 26), PHY address (25:21),
       register (20:16) and write data (15:0). Reads the last command
       taken in bits 26:0.
     -
   * - 0x010
     - ``MDIO_STATUS``
     - R
     - 0
     - Busy (bit 31), and the data of the last read frame (15:0), which
       is complete only while busy is clear
     -
   * - 0x014
     - ``PHY_CONTROL``
     - RW
     - 2
     - Bit 0 holds the PHY in reset while it is set. Bit 1 is read-only
       and is set while ``phy_reset_n`` is low, which includes the 10 ms
       after a system reset.
     -
   * - 0x018
     - ``PHY_INTERRUPT``
     - R
     -
     - Bit 0 is set while ``phy_int_n`` is low. It passes a two-flop
       synchronizer.
     -

====================================  ==============================================
Requests that meet                    Outcome
====================================  ==============================================
``MDIO_COMMAND`` written while a      Ignored, up to and including the last cycle
frame runs                            of the frame. The frame goes on, and
                                      ``MDIO_COMMAND`` keeps the command that
                                      started it.
``MDIO_STATUS`` read in the cycle     Shows busy. The next read shows busy clear
that a frame ends                     and, after a read frame, all 16 data bits.
Bit 0 of ``PHY_CONTROL`` cleared      ``phy_reset_n`` stays low until the 10 ms
within 10 ms of a system reset        have passed
====================================  ==============================================

Block 10, MAC receive
~~~~~~~~~~~~~~~~~~~~~

Block 10 is in the PHY receive domain. Its counters are 32 bits, wrap and
ignore writes. Only the PHY receive reset clears them. The card asserts that
reset while RXC is stopped, and a system reset leaves the counters alone.
Every carrier ends in exactly one count, chosen as the specification
describes in section "Ethernet MAC".

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 40 8

   * - Offset
     - Name
     - Access
     - Reset
     - Content
     - Meets
   * - 0x000
     - ``RX_GOOD_FRAMES``
     - R
     - 0
     - Good frames
     - A
   * - 0x004
     - ``RX_CRC_ERRORS``
     - R
     - 0
     - Frames of 64 to 1,522 bytes with a wrong CRC
     - A
   * - 0x008
     - ``RX_LENGTH_ERRORS``
     - R
     - 0
     - Frames under 64 or over 1,522 bytes with the FCS, and carriers
       without a delimiter
     - A
   * - 0x00C
     - ``RX_ER_FRAMES``
     - R
     - 0
     - Carriers with RX_ER
     - A
   * - 0x010
     - ``RX_FIFO_DROPS``
     - R
     - 0
     - Frames dropped because the receive FIFO had no room at the delimiter
       or was flushed by a system reset
     - A

Block 11, flash updater
~~~~~~~~~~~~~~~~~~~~~~~

The commands, the flash layout and the reload are described in the
specification, section "Flash updater".

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 54

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``COMMAND``
     - W, R
     - 0
     - Write 1 to read the identification, 2 to read the status, 3 to read a
       page, 4 to program a page, 5 to erase a sector. Reads the last
       command accepted.
   * - 0x004
     - ``ADDRESS``
     - RW
     - 0
     - Bits 23:0: flash address of the next command
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - Updater and flash status, below
   * - 0x00C
     - ``IDENTIFICATION``
     - R
     - 0
     - Bits 23:0: the three bytes of the last identification read,
       manufacturer in bits 23:16
   * - 0x010
     - ``RELOAD``
     - W
     - 0
     - Write 0x52454C4F to pull PROGRAMN low 1 ms later. Reads 0.
   * - 0x400 to 0x4FC
     - ``PAGE``
     - RW
     -
     - Page buffer of 64 words. Byte 4k+j of the page is in bits 8j+7:8j of
       word k.

=====  ===========================================================
Bit    ``STATUS`` of block 11
=====  ===========================================================
0      ``BUSY``: a command runs or a reload is pending
1      ``PROTECTED``: the last command was a program or erase of the
       golden region or the jump sector and was refused without any
       SPI transfer
2      ``REJECTED``: a write to ``COMMAND`` or ``RELOAD`` was ignored
       (busy, unknown code or wrong key)
3      ``ENABLE_FAILED``: the flash did not set its write enable latch,
       and the program or erase was not sent
4      ``TIMEOUT``: the flash stayed busy for 2^22 status reads
5      ``RELOAD_PENDING``
6      ``SIZE_UNKNOWN``: a program or erase was refused because no read
       identification since the last reset showed a 128-Mbit part
15:8   Flash status register from the last status read (bit 0 busy,
       bit 1 write enable latch)
=====  ===========================================================

Bits 1 to 4 and 6 clear when a command is accepted.

====================================  ==============================================
Requests that meet                    Outcome
====================================  ==============================================
``COMMAND`` written while ``BUSY``    Ignored, ``REJECTED`` set, the running command
                                      goes on
``RELOAD`` written while ``BUSY``     Ignored, ``REJECTED`` set
``ADDRESS`` written while ``BUSY``    Kept for the next command. The running command
                                      uses the address it started with.
``PAGE`` written while ``BUSY``       Ignored
``PAGE`` read while ``BUSY``          Reads 0
``STATUS`` read in the cycle that a   Shows the command still running
command ends
====================================  ==============================================

Where requests meet on one resource
-----------------------------------

The table covers every place of the card where two requests can meet on one
address or resource, with the outcome, or with "free" where either order can
occur and both are correct. Where a table of a block or of the
specification already gives the detail, the row names it. The clock and
reset plan gives what each reset does.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Resource
     - Requests
     - Outcome
   * - Register bus
     - Register requests of two hosts at the same time
     - Free order between the hosts. Requests run one at a time in the order
       in which they reach the card, each with all its operations, so the
       operations of two requests never interleave. The later request waits
       in the MAC's receive FIFO until the reply of the earlier one has been
       handed to the MAC.
   * - Register bus
     - Two accesses on the bus
     - They never meet, because the bus takes one access at a time
       ("Registers").
   * - A far block
     - An access while its domain is in reset or its clock is stopped, or a
       reset while the access crosses
     - Error, at once or when the reset takes the access ("Registers").
       Treat a bus error on a write as in "Using register access".
   * - A far block
     - An access in the first cycle after its domain's reset ends
     - Refused with an error until the bridge sees the domain ready, which
       takes one far cycle and three system cycles. Retry until it succeeds.
       An access that was already crossing when the reset ended runs in the
       first far cycle.
   * - A counter
     - A read and a count in the same cycle, or a clear through
       ``COUNT_CLEAR`` and a count
     - Rules A and B of "Registers". No register clears or changes when it
       is read, so a read that runs twice does no harm.
   * - A status or level register
     - A read in the cycle in which the hardware changes it
     - As in the table or the notes of its block
   * - ``DOMAIN_RESET``
     - A write of one while the same reset is held
     - The 16 cycles start again
   * - ``DECISION_MIN_SEGMENTS``
     - A write while decisions are released
     - Free. A decision takes the value held in the cycle in which the
       sender checks its queue entry, so decisions released after the write's
       answer use the new value.
   * - SRAM buffer settings
     - A write and the BUSY levels
     - The levels follow the new setting three cycles after the write
       ("Block 7, SRAM buffer")
   * - Flash updater
     - A ``COMMAND`` write (program, erase, read or status read) while a
       command runs
     - The first command goes on. The write is ignored and sets
       ``REJECTED``. Read ``STATUS`` until ``BUSY`` is clear before the next
       command. Reads of ``STATUS`` always answer and show ``BUSY`` while the
       updater polls the flash's own status, so they never meet that poll.
   * - Flash updater
     - A ``RELOAD`` write while a command runs, or a command or a second
       ``RELOAD`` while a reload is pending
     - Ignored, with ``REJECTED`` set. A reload never cuts a program or
       erase, and a pending reload takes place 1 ms after its write.
   * - Flash updater
     - ``ADDRESS`` or ``PAGE`` access while a command runs
     - As in the table of "Block 11, flash updater". The running command
       keeps the address that it started with.
   * - MDIO
     - Two ``MDIO_COMMAND`` writes back to back
     - The second is ignored while the first frame runs, without an error
       or a flag. ``MDIO_COMMAND`` reads back the command that runs, so read
       ``MDIO_STATUS`` until busy is clear before each command
       ("Block 8, MAC transmit and PHY").
   * - Ethernet transmit
     - A register reply and a readout datagram
     - The reply goes first at the next frame boundary
       ("Requests that meet" under "Ethernet")
   * - Decision queue
     - Triggers, results, cut times and a pattern reset
     - As in "Where requests meet" above
   * - Decision queue
     - Triggers of a burst and a Reset message between them
     - Every tag, before and after the Reset, is queued in arrival order and
       gets exactly one decision. The Reset only restarts the tag-order check,
       so the first trigger after it is not counted in ``TAG_ORDER_COUNT``.
   * - SRAM buffer
     - Records and decisions of a new tag sequence, after a Reset message,
       while events of the old one are still in the ring
     - Every record and decision that follows the Reset is taken as newer
       than every old event with another tag, whatever its tag value. A raw,
       result or segment record of the new sequence closes the old slots of
       its sector that are still open as missing, and a raw header that comes
       before its trigger waits for it. A record or decision with an old
       event's own tag still goes to that event, such as the MISSING result
       of a tag that a crate skipped, or the sub-events and the reject of a
       tag triggered just before the Reset. A decision of the new sequence
       passes over old events without a decision, which are then freed
       without readout and counted in ``EXPIRED``. Send the accept or reject
       of every old event before the first one of the new sequence, because
       an old event that still waits for one is lost this way, and do not
       start the new sequence at a tag that an old event still holds.
   * - SRAM buffer
     - An accept and a reject for the same tag
     - The first one to arrive decides the event. The second is dropped and
       counted in ``LATE``, or in ``UNKNOWN`` when no later trigger has
       reached the buffer yet.
   * - SRAM buffer
     - An accept for a tag whose event was freed without a decision, at
       12 ms or after a later decision passed over it
     - Dropped. It is counted in ``LATE`` when a later event is in the ring
       and in ``UNKNOWN`` when the ring holds none. An accept that the buffer
       takes before the expiry is kept.
   * - SRAM bus
     - Raw writes and readout reads
     - Raw writes win every cycle, round robin over the four sectors. Segment
       writes come next and readout reads last, so readout waits while a
       trigger burst drains.
   * - SRAM buffer
     - Raw words and segment or result records of one event in the same
       cycles
     - Free. They go to separate areas and separate descriptor fields, and
       the event is read out only after all four raw records and all four
       results are closed, so the event record is the same for every order.
   * - SRAM buffer
     - The 1 ms and 12 ms rules, records before their trigger, records after
       their event closed
     - As in the specification, section "SRAM raw-event buffer", subsection
       "Where requests meet"
   * - Fast-control domain
     - A loss of PLL_UR lock during a trigger burst
     - As in "Fast-control reset" under "Fast-control link"

Host utility
------------

``tools/cardctl.py`` is the program that you run on an operator or
data-acquisition host to reach the card over Gigabit Ethernet. It needs
Python 3.11 and nothing outside its standard library. It reads and writes
registers, receives the readout, and updates the flash, using the request,
reply and readout datagrams of "Ethernet". The packet code
(``tools/cardctl/packets.py`` and ``events.py``) is kept apart from the socket
code, so it can be tested without a card.

You name the card once per command, or set ``CARDCTL_CARD``::

   tools/cardctl.py --card 192.168.1.17 read card.IMAGE_ID fc.TRIGGER_COUNT
   tools/cardctl.py --card 192.168.1.17 write card.SCRATCH=0x1234
   tools/cardctl.py --card 192.168.1.17 capture --count 1000 --output run.jsonl
   tools/cardctl.py --card 192.168.1.17 flash program build/top/card_top.bit --reload

=======================  ==========================================================
Option                   Meaning
=======================  ==========================================================
``--card``               Address or host name of the card
``--card-port``          Request port of the card (0x4C52)
``--state``              Session file (``~/.local/state/cardctl/ADDRESS.json``, or
                         under ``XDG_STATE_HOME``)
``--local-port``         Source port of the requests (any free port)
``--timeout``            Time before the first retransmission (0.02 s)
``--verbose``            Show retransmissions and busy refusals
=======================  ==========================================================

==================================  ================================================
Command                             Action
==================================  ================================================
``read REGISTER...``                Reads each register and prints its address,
                                    name and value
``write REGISTER=VALUE...``         Writes each value in order
``session``                         Prints the session word, and opens a session
                                    if the utility holds none
``registers``                       Lists every register name with its address
``capture``                         Turns the readout on toward this host, receives
                                    and decodes events, and turns it off again
``flash identify``                  Reads the flash identification
``flash program FILE``              Erases, programs and reads back a bitstream or
                                    the primary region of a flash image
``flash reload``                    Reloads the card from the primary image
==================================  ================================================

A register is given as ``block.NAME``, as ``block.NAME[n]`` for an indexed
register, as a name that only one block uses (``TRIGGER_COUNT``), or as a
byte address (``0x5018``). The block names are ``card``, ``link0`` to
``link3``, ``fc``, ``pattern``, ``sram`` (block 7), ``mac`` (block 8),
``stack`` (block 9), ``macrx`` (block 10) and ``flash``. The names of block 9
are those of "Registers of block 9" in capitals, with underscores for spaces
(``stack.SESSION_WORD``). The utility keeps its own copy of the register
tables of this document, and ``tools-test`` fails when the two differ.

Requests and retransmission
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request gets the next sequence number, and the utility waits for the
reply before it sends the next request. Operations beyond 32 go in further
requests. When no reply comes, the utility sends the same datagram again,
with the same sequence number, 0.02, 0.06, 0.14, 0.3 and 0.62 s after the
first copy. It sends no copy later than 0.8 s after the first, to stay
inside the one second that "Using register access" allows. With no reply
after 0.95 s the operations are reported as unanswered, and writes as
possibly run, and the next request takes the next sequence number. A reply
with another sequence number, or from another source, is ignored.

A busy reply means that nothing ran, so the utility sends the operations
again as a new request, with a new sequence number, every 0.25 s for up to
6 s. After that every operation of the request is reported as busy.

The outcome of each operation is printed on its own line, and the exit
status is 1 when any operation did not succeed:

=================================  ================================================
Printed                            Meaning
=================================  ================================================
value                              Read done
``written`` value                  Write done
``bus error``                      The register bus answered a read with an error
``bus error, ran at most once``    A write got a bus error. A bridge that gave up
                                   can still complete it.
``refused, session``               The write was refused because the request
                                   carried a session word other than the card's
``busy, not run``                  The card stayed busy for 6 s
``no reply``                       No reply within 0.95 s
``no reply, may have run``         A write without a reply within 0.95 s
=================================  ================================================

Session word
~~~~~~~~~~~~

The session file keeps the utility's session word and its last sequence
number, so that a later command goes on from them. Without a session file
the utility writes a random nonzero word to ``stack.SESSION_WORD`` in a
request that carries zero. When another host holds a session, the card
refuses that write, and the utility takes over the word of the reply.
With a session file it carries the word that it kept.

Each command uses a new source port unless you give ``--local-port``. With
a fixed port and no sequence number kept, the utility waits 3 s before its
first request, so that the card does not take it for a copy of an earlier
run's request.

When a later reply carries another word, the card was reset or reloaded,
and every setting that you made is back at its default. The utility prints
a notice and then acts as follows:

* If the word is zero, it opens a new session as above. The card refuses
  an opening request with a busy status during its quiet time after a reset,
  and the utility waits through it.
* If the word is nonzero, another host has opened a session since the reset,
  and the utility takes over that word. An opening request that meets
  another host's word is refused, and its word is taken over too.
* A request whose writes were refused because of the reset is sent once
  more, as a new request, with the new word. Its reads ran the first time
  too.

The flash procedure never sends a request again after a reset. It stops
with the step and address that were cut, because a program or erase can be
left half done (see the specification, section "Flash updater").

Event capture
~~~~~~~~~~~~~

``capture`` binds a UDP port and writes ``READOUT_MAC_HIGH``,
``READOUT_MAC_LOW``, ``READOUT_IPV4``, ``READOUT_PORT``, ``DATAGRAM_LIMIT`` and
then ``READOUT_CONTROL`` = 1 in one request. The host address is the one
that routes to the card, and its MAC address and MTU are read from that
interface. The datagram limit is the MTU, kept within 1,500 to 9,000 bytes,
because the card sends datagrams of up to 9,000 bytes after a reset and an
interface without jumbo frames drops them. At the end it writes
``READOUT_CONTROL`` = 0.

=======================  ==========================================================
Option                   Meaning
=======================  ==========================================================
``--port``               Local UDP port (any free port)
``--host-ip``            Address that the card sends to
``--host-mac``           MAC address that the card sends to
``--limit``              Largest IPv4 datagram, 1,500 to 9,000 bytes (the MTU of
                         the interface)
``--count``              Stop after this many events
``--duration``           Stop after this many seconds
``--idle``               Stop after this many seconds without a datagram
``--output``             Decoded events, one JSON object per line
``--raw``                Complete event records as received, big-endian words
``--no-decode``          Reassemble and count only, for higher rates
``--show``               Events to print (10)
``--keep-enabled``       Leave the readout on at the end
``--no-enable``          Receive only, and write no register
``--card-readout-port``  Source port of the readout datagrams (0x4C53)
=======================  ==========================================================

Fragments are collected per tag and first datagram sequence number, which is
the sequence number of a fragment less its fragment number. A gap in the
datagram sequence numbers counts as lost datagrams, and a datagram that
arrives up to 8 numbers late is taken back out of that count. An event is
closed as incomplete, with the numbers of its missing fragments, once a
datagram 8 numbers past its last fragment has arrived, or at the end of the
capture. A sequence number that falls back by more than 8, or to 0, is
taken as a reset of the card, and the events still open are closed.

Each complete event is decoded as the record of "Readout stream" in the
specification. The decoder checks the marker, the length word against the
datagrams, the sum of the raw lengths and segment records against the
length, the tag of every segment, and in every raw record that is not
truncated the trailer tag and count and the header size. A record that fails
is counted and written with its reason. The JSON object of an event holds
``tag``, ``flags``, ``length``, ``sectors`` (missing, truncated, status and
result received), ``raw`` (header fields, hits as layer, wire and drift,
and a list of problems) and ``segments`` (x0 and y0 in mm, tx and ty, and the
other fields of "Segment record").

The capture ends with a count of events, incomplete events, bad records,
datagrams, lost, duplicate and malformed datagrams, sequence restarts and
datagrams from other sources. Its exit status is 1 when anything was lost
or malformed.

The utility is meant for setting up, monitoring and tests, not for taking
data at the full rate. On the machine that runs the tests it reassembled
about 8,000 events per second of 800 hits each with ``--no-decode``, and
decoded about 1,200 per second, against 25,000 per second at a 50% accept
fraction. Datagrams that it cannot take in time are lost in the socket
buffer of the host and counted as lost.

Flash update
~~~~~~~~~~~~

``flash program FILE`` runs these steps and prints its progress every tenth
of each step:

#. Refuse the range locally, before any request, when it is not 64-KB
   aligned, leaves the 16-MB flash, or touches the golden image (0x800000
   to 0xBFFFFF) or the jump sector (0xFF0000 to 0xFFFFFF).
#. Read the identification, and stop unless the capacity code is 0x18.
   Stop if a reload is pending.
#. Erase every sector of the range.
#. Program every page that is not all 0xFF, 256 bytes at a time through
   ``PAGE``.
#. Read every page back and compare it with the file, unless you give
   ``--no-verify``.
#. With ``--reload``, write the reload key and read ``STATUS`` in the same
   request, which must show ``RELOAD_PENDING``.

Every command waits until ``BUSY`` clears (at most 8 s) and stops on
``PROTECTED``, ``REJECTED``, ``ENABLE_FAILED``, ``TIMEOUT`` or
``SIZE_UNKNOWN``, so a refusal by the card is reported even where the local
check would have let the range through.

=======================  ==========================================================
Option                   Meaning
=======================  ==========================================================
``--address``            Start address of a file that is not a flash image (0)
``--no-verify``          Skip the read-back
``--reload``             Reload the card after a good update
``--any-file``           Accept a file without the ECP5 preamble
=======================  ==========================================================

A file of exactly 16 MB is taken as a flash image from
``scripts/flash_image.py``, and only its primary region, without trailing
0xFF bytes, is written at address 0. The golden image and the jump page in
it are never written. Any other file is written as it is at ``--address``
and must hold the ECP5 preamble FF FF BD B3 in its first 4 KB. The flash
image is the safer input for the primary image, because its check has shown
that the next address of that image is 0 (see the specification, section
"Flash updater"), and a bare bitstream is not checked for it.

After a reload the card answers with a session word of zero, and the next
command opens a new session.

Tests
~~~~~

``make tools-test`` (in CI, about 10 s) runs ``tools/test_cardctl.py``. Its
fake card is a UDP socket on the local host that follows the rules of
"Ethernet" with four host entries, stored replies, older copies dropped,
replies that it can lose, resets that clear the session word and the
entries, the quiet time, bus errors, the readout with its fragments, and the
block 11 updater in front of a flash model that refuses the protected
sectors. Its entry lifetime and quiet time are 0.3 s instead of three ticks,
and the utility's times in the test are scaled to fit.

=================================  ================================================
Test group                         What it shows
=================================  ================================================
``RequestTest``, ``ReplyTest``     Request bytes, every status code, malformed
                                   replies refused
``CardTest``                       Lost replies retransmitted with one sequence
                                   number and the write run once, no reply
                                   reported in time, per-operation bus errors,
                                   session refusals, reset detected and a new
                                   session opened, a reset between two copies, two
                                   hosts with equal sequence numbers, a fifth host
                                   that waits for an entry, the session file
``ReassemblyTest``                 Fragments in order, late and duplicated, a lost
                                   fragment reported, a sequence restart
``EventTest``                      Records built from "Readout stream" decoded,
                                   a datagram written by hand word by word
                                   (``tests/cases/host/readout_datagram.txt``),
                                   missing and truncated sectors, bad records
``CaptureTest``                    Readout turned on and off through registers,
                                   events received with one datagram lost
``FlashTest``                      Update and reload, protected ranges refused with
                                   no request sent, the card's refusal reported, a
                                   read-back mismatch, a small part refused, a reset
                                   that stops the update, flash image files
``CommandLineTest``                ``read``, ``write``, ``capture`` (decoded and
                                   raw) and ``flash program`` through the command
                                   line
``RegisterMapTest``                Names, and the register tables of this document
                                   against the utility's own
=================================  ================================================

The target then plants every fault of ``tests/cases/host/planted.tsv``, at
least one for every test, each in its own copy of the utility, and requires
each one to fail the test named with it. Among them are a retransmission
under a new sequence number, a copy sent after the retransmission limit, a
session word of zero kept, a gap not counted, the protected-range check
turned inside out and the read-back comparison dropped.
``tools/test_cardctl.py --plant NAME`` repeats one of them.

The utility has not been run against the card's RTL. The card is reachable
only in the top-level testbench, which has its own host model.
