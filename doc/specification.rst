Track trigger card specification
================================

The card reads wire hits from the four sectors of the inner drift chambers,
finds straight track segments in each sector, fits them, and sends one
decision per event to the central trigger. Each sector has its own chain of
link receiver, hit-map builder, pattern engine and segment fitter in the
pattern clock domain. The four chains meet in the event builder, which posts
one result per sector and tag to the decision sender in the fast-control
domain. The decision sender owns the order of events and the cut time, so a
reset or a stopped clock anywhere else never loses a tag.

The device is the LFE5U-85F, speed grade 8, in the CABGA381 package. The
package pins, banks and I/O standards are given in the pin and bank plan.
What is seen at the ports and registers is given in the interface
specification.

The shared formats are defined once in ``rtl/pkg/card_pkg.sv`` and in the
model header ``model/include/trigger/formats.hpp``. The tables below are the
normative description.

Data formats
------------

Hit word
~~~~~~~~

A hit is one 32-bit word. The front end sends the hits of a sub-event in any
order.

========  =====  ====================================================
Bits      Field  Meaning
========  =====  ====================================================
31:28     layer  Layer 0 to 11. A hit with layer 12 to 15 is dropped
                 and counted by the hit-map builder.
27:20     wire   Wire 0 to 255.
19:10     --     Reserved, sent as zero, ignored by the card.
9:0       drift  Drift time, 0.5 ns per count (0 to 511.5 ns).
========  =====  ====================================================

Two hits on the same layer and wire in one sub-event keep the earliest drift
time.

Link coding and lane striping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sector link is a 200 MHz forwarded clock and four data lanes at 400 Mb/s,
both edges. Each lane carries 8b/10b symbols, bit ``a`` first, with the
usual running-disparity rules. A link word is 32 bits, and lane n carries
byte n (lane 0 carries bits 7:0). Every word slot carries four symbols sent
at the same time, one per lane, and the control symbols below are sent in
all four lanes of a slot.

=============  ==========  ============================================
Symbol         Value       Use on the sector link
=============  ==========  ============================================
K28.5          0xBC        Comma, fills idle slots
K28.3          0x7C        Lane alignment word
K27.7          0xFB        Start of sub-event
K29.7          0xFD        End of sub-event
=============  ==========  ============================================

The sender sends an alignment word (K28.3 in all four lanes) as the first
idle word after every sub-event and as every 16th word of a run of idle
words. The receiver aligns each lane to the comma, then deskews the four
lanes on the alignment word. Lane skew of up to three symbols is removed.

Sub-event framing
~~~~~~~~~~~~~~~~~

A sub-event is the framing of the reference paper "ATCA-based computation
platform for data acquisition and triggering in particle physics
experiments" (section 4.3, event selector), carried in link words:

====  ============  ====================================================
Word  Content       Fields
====  ============  ====================================================
0     K27.7 x4      Start of sub-event
1     Header 0      size (31:16, number of hit words), decoding (15:8),
                    source (7:0, sector number 0 to 3)
2     Header 1      trigger type (31:24), trigger tag (23:0)
3..   Hits          ``size`` hit words
n-2   Trailer       tag bits 15:0 (31:16), number of hit words sent
                    (15:0)
n-1   K29.7 x4      End of sub-event
====  ============  ====================================================

The decoding byte is 0x01 for this hit format. Sub-events of one sector
carry consecutive trigger tags, modulo 2^24.

Structure check
~~~~~~~~~~~~~~~

The link receiver checks each sub-event and reports what it found in the END
word that closes the sub-event in the hit FIFO. A flagged sub-event is still
passed on, so that its sector reports the tag, and its result is marked
incomplete.

==================  ================================================
Flag                Raised when
==================  ================================================
size_mismatch       The trailer count or the number of hit words
                    received differs from the header size.
tag_order           The tag is not one above the previous sub-event's
                    tag. The first sub-event after alignment is not
                    checked, nor, after a Reset message, the first one
                    whose tag is not an old tag (after the previous one
                    and up to the last tag triggered before the Reset).
code_error          A symbol is not a valid code group, has the wrong
                    running disparity, or a control symbol other than
                    K29.7 appears inside the sub-event.
missing_trailer     K27.7, K28.5 or K28.3 arrives before K29.7.
oversized           More than 1,000 hit words arrive. Hits past 1,000
                    are dropped.
truncated           The link domain was reset or lost alignment inside
                    the sub-event.
realigned           Alignment was lost and regained inside the
                    sub-event.
overflow            The hit FIFO was full and hits were dropped.
==================  ================================================

A sub-event whose header is corrupt beyond use (a code error inside header
words 1 or 2) is closed at once with ``code_error`` and an unknown tag, and
the hit-map builder drops it.

Hit FIFO word
~~~~~~~~~~~~~

The 2,048-word hit FIFO carries 34-bit words from the link domain to the
pattern domain.

==========  ============  ==============================================
Kind (2b)   Name          Data (32 bits)
==========  ============  ==============================================
00          HIT           Hit word
01          HEADER        Trigger type (31:24), tag (23:0)
10          END           Status flags (31:24, bit order of the table
                          above, size_mismatch in bit 24), zero (23:16),
                          hit words received (15:0)
==========  ============  ==============================================

Every HEADER is followed by exactly one END. The link receiver keeps room for
the END word when it stops writing hits into a full FIFO.

Fast-control messages
~~~~~~~~~~~~~~~~~~~~~

The fast-control link is a 100 MHz forwarded clock and one data pair at
100 Mb/s, single data rate, 8b/10b coded. Idle time is filled with K28.5.
A message is five symbols: a command symbol, three tag bytes with bits 23:16
first, and a check byte, which is the XOR of the four bytes before it (the
command symbol counted by its 8-bit value).

========  =======  ==================================================
Command   Symbol   Meaning
========  =======  ==================================================
Trigger   K28.0    An event with this tag was triggered.
Accept    K28.2    Keep the event with this tag for readout.
Reject    K28.4    Discard the event with this tag.
Reset     K28.6    Restart the tag sequence. The tag field is ignored.
========  =======  ==================================================

Trigger tags increase by one per trigger, modulo 2^24. A trigger whose tag
is not one above the previous trigger is still queued, and counted. Reset
means that the next trigger starts a new sequence and is not counted as out
of order. Tags already queued still get their decisions. The SRAM buffer takes
every tag after a Reset as newer than the events triggered before it (section
"SRAM raw-event buffer", "Event order"). A message with a
wrong check byte, a code error or a control symbol in a data position is
dropped and counted. Triggers are at least 0.5 µs apart.

Decision message
~~~~~~~~~~~~~~~~

The decision link is a forwarded 100 MHz clock and one data pair at
200 Mb/s, both edges, 8b/10b coded, bit ``a`` first. Idle time is filled with
K28.5. The link carries valid symbols whenever the fast-control clock runs,
during a fast-control reset too, so the central trigger never sees a code
error or loses its alignment. A decision is eight symbols:

======  ============  ==============================================
Symbol  Content       Meaning
======  ============  ==============================================
0       K27.7         Start of decision
1..3    Tag           Bits 23:16, 15:8, 7:0
4       Flags         Bit 0 trigger, bit 1 timed out, others zero
5       Sectors       Bits 3:0 sector incomplete, missing or
                      overflowed; bits 7:4 sector not reported at the
                      cut time
6       Segments      Segments of all four sectors, saturated at 255
7       Check         XOR of symbols 1 to 6
======  ============  ==============================================

Decisions leave in trigger order, exactly one per trigger. The trigger bit is
set when the event has at least ``decision_min_segments`` segments (default
1) over the sectors that reported in time.

Candidate record
~~~~~~~~~~~~~~~~

The pattern engine sends one candidate record to the fitter for each
accepted road. For each of the 12 layers it holds a present bit and the
chosen hit (wire and drift time). It also holds the seed pivot (0 for layer
2, 1 for layer 9), the seed wire, the road number and the coincidence count.
The record type is ``candidate_t``.

Segment record
~~~~~~~~~~~~~~

The fitter sends one segment record for each candidate. The line is
``x = x0 + tx z`` and ``y = y0 + ty z`` in the sector frame, with z in mm from
the target plane.

===========  ==========  =============================================
Field        Format      Meaning
===========  ==========  =============================================
x0, y0       s16         Position at z = 0, 1/16 mm per count
tx, ty       s16         Slope, 2^-15 per count
present      12 bits     Layers used in the fit
pivot, seed  1 + 8 bits  From the candidate
road         4 bits      From the candidate
flags        3 bits      Bit 0 singular matrix, bit 1 saturated output
===========  ==========  =============================================

In the SRAM a segment is stored as four 32-bit words:

====  ==============================================================
Word  Content
====  ==============================================================
0     sector (31:30), pivot (29), road (28:25), seed wire (24:17),
      present (16:5), flags (4:2), zero (1:0)
1     x0 (31:16), y0 (15:0)
2     tx (31:16), ty (15:0)
3     tag (31:8), zero (7:0)
====  ==============================================================

Per-sector result
~~~~~~~~~~~~~~~~~

The event builder posts one result per sector and tag to the decision
sender: the tag, the sector, a status and the number of segments (saturated
at 255). The status is OK, INCOMPLETE (the sub-event was flagged by the
structure check or truncated), MISSING (the sector sent no sub-event for an
issued tag, or its link is down) or OVERFLOW (candidates or segments were
dropped).

Geometry file
~~~~~~~~~~~~~

The geometry is a text file, ``model/geometry.txt``, read by the model and
by the table generator. Each line is a keyword and its values, and ``#``
starts a comment. Lengths are in mm and angles in degrees.

============  ======================================================
Keyword       Values
============  ======================================================
layer         index, z, stereo angle, wire pitch, wire 0 position
              offset
pivot         the two pivot layer indices
target        half-widths in x, y and z of the target region
acceptance    maximum absolute tx and ty of generated tracks
drift         maximum drift distance, drift velocity
============  ======================================================

Layer l measures the coordinate ``u = x cos(a) + y sin(a)`` at its z, and
wire w lies at ``u = offset + w * pitch``.

Pattern recognition
-------------------

Road test
~~~~~~~~~

The pattern engine works on one hit map at a time. A hit is available while
it is present and not yet used. The engine takes the available hits of pivot
layer 2 in ascending wire order as seeds, and then those of pivot layer 9.
A seed that is no longer available when its turn comes (it was used by an
earlier segment) is skipped.

For seed wire s in pivot layer p, the road table gives for every layer l a
base offset ``b(p, region, l)``, where ``region = s >> REGION_SHIFT``, and
for every road r and layer l a window ``[lo(p, r, l), hi(p, r, l)]``
relative to ``s + b``. Windows are at most 8 wires wide and lie inside
[-16, +15]. The engine reads presence in 16-wire words, so in addition every
window of a table, with its base, must lie inside one span of at most 17
wires per layer (see "Memories" of the pattern engine); the committed table
spans -5 to 11. Wires below 0 or above 255 are not available. A road counts
layer l when its window in l holds an available hit. The seed layer is not
counted, so the count is 0 to 11.

The best road is the one with the highest count, the lowest road number
first on a tie. It is accepted when its count reaches the coincidence
threshold. On acceptance:

#. In every layer the chosen hit is the available hit in the accepted
   road's window nearest to the window centre ``(lo + hi) >> 1`` (arithmetic
   shift), the lower wire first on a tie. In the seed layer the chosen hit is
   the seed.
#. Every available hit in the accepted road's windows in both pivot layers
   is marked used, together with the chosen hit of every other layer.
#. A candidate record is sent with the chosen hits.

A rejected seed is not marked. Marks take effect before the next seed's
window read.

Road table
~~~~~~~~~~

The road table is generated from the geometry by the model's generator and
is committed with it. It is relative to the seed wire and indexed by pivot
layer and seed region. The base offsets are signed 8-bit wire counts. The
windows do not depend on the region. The region size, the windows and the
coincidence threshold are set by the efficiency study.

Fit
---

The fit and its fixed-point formats are given in the section "Segment
fitter" and are defined bit for bit by the model.

Link receivers and crossing cells
---------------------------------

Each sector link enters the card as four 400 Mb/s lanes that the I/O shell
delivers four bits per link-clock cycle. The link receiver aligns every lane
to the 8b/10b comma, decodes it, removes the skew between the lanes, checks the
sub-event framing and writes the hit FIFO toward the pattern domain. It trains
its own input delays and realigns by itself after a loss of alignment. The
fast-control receiver does the same for the single fast-control pair and
decodes the trigger, accept, reject and reset messages. Both use the 8b/10b
coder and the crossing cells described at the end of this section.

Sector link receiver
~~~~~~~~~~~~~~~~~~~~

The receiver is ``link_rx`` (link domain only). ``link_rx_fifo`` wraps it
together with its 2,048-word hit FIFO, a ``cdc_fifo`` of 34 bits, and is the
module that you instantiate once per sector.

Ports of ``link_rx_fifo``
^^^^^^^^^^^^^^^^^^^^^^^^^

============================  =====  =========  ==========================================
Port                          Dir    Domain     Meaning
============================  =====  =========  ==========================================
``link_clk``                  in     link       Divided 100 MHz link clock of the sector
``link_rst``                  in     link       Synchronous reset from the domain's
                                                reset synchronizer
``lane_q[3:0][3:0]``          in     link       [lane][bit] from the IDDRX2F, bit 0 earliest
``delay_loadn[3:0]``          out    link       DELAYF LOADN per lane, low for one cycle
                                                to return the delay to tap 0
``delay_move[3:0]``           out    link       DELAYF MOVE, one-cycle pulses at most
                                                every fourth cycle
``delay_direction[3:0]``      out    link       DELAYF DIRECTION, held at ``DELAY_UP``
``delay_cflag[3:0]``          in     link       DELAYF CFLAG
``delay_taps[3:0][6:0]``      out    link       Tap of each lane's DELAYF as the receiver
                                                ordered it, one cycle ahead of the delay
                                                line
``raw_valid``                 out    link       Raw sub-event word valid (no back-pressure)
``raw_sop``, ``raw_eop``      out    link       First and last word of a sub-event
``raw_data[31:0]``            out    link       Header 0, header 1, hits, trailer
``aligned``                   out    link       Lanes locked, deskewed and verified.
                                                Cleared by ``rst`` at once, without a
                                                clock edge
``realign_count[15:0]``       out    link       Losses of alignment, wraps
``code_error_count[15:0]``    out    link       Lane symbols with a code or disparity
                                                error or a misplaced-comma mark while
                                                aligned, wraps
``structure_error_count``     out    link       Sub-events closed with a flag set, or
[15:0]                                          cut before their header was complete
``misplaced_comma_count``     out    link       Commas seen off the symbol boundary while
[15:0]                                          aligned, wraps
``sequence_toggle``           in     fast       Toggled on each Reset message, never
                                     control    reset
``sequence_tag[23:0]``        in     fast       Last tag triggered before the latest
                                     control    Reset message, held until the next one
``pattern_clk``               in     pattern    Read clock of the hit FIFO
``pattern_rst``               in     pattern    Synchronous reset of the read side
``hit_valid``                 out    pattern    Hit FIFO word valid (first-word fall-through)
``hit_data[33:0]``            out    pattern    ``hit_fifo_word_t``: kind (33:32), data
``hit_ready``                 in     pattern    Word taken
``hit_abort``                 out    pattern    One-cycle pulse: the link side was reset
                                                and the FIFO flushed
============================  =====  =========  ==========================================

Note that ``link_rx`` alone has the FIFO write port (``hit_valid``,
``hit_data``, ``hit_ready``, ``hit_abort`` and ``hit_level``) in the link
domain, and takes the Reset message as a one-cycle pulse
(``sequence_restart``) with the tag taken on its toggle's edge
(``restart_tag``) in the link domain.

Lanes
^^^^^

Every lane shifts its four new bits into a 16-bit window each cycle and
checks the four positions whose ten bits end in the new bits for the comma
(``0011111`` or ``1100000`` in bits a to f). A lane that is not locked locks on
the first comma. A locked lane takes a symbol every ten bits, which is two
symbols in five cycles and never two in consecutive cycles. A comma at any
other position is a misplaced comma, and the lane reports it. Until the
receiver is aligned, the lane relocks on a misplaced comma. While the receiver
is aligned, the lane keeps its boundary and marks the symbol that it takes in
the same cycle, or else the next one, as an error.

The four lanes share one decoding table in an EBR (1,024 words of 18 bits,
filled at elaboration from the coder package). Port A serves lanes 0 and 1 and
port B lanes 2 and 3, each lane in every other cycle. A code group waits at
most one cycle for its slot and stays on the lane output until the next group,
so no group is lost while the lane keeps its boundary. Two groups in
consecutive cycles, which only a relock on a misplaced comma can make, lose
the first one. The table word holds the data byte, the control flag, the
class of the symbol (K28.3, K28.5, K27.7 or K29.7), whether the group is
invalid, the running disparity that the group requires and the disparity
after it. The table word is registered once more, and each lane then checks
the group against its own running disparity in the second cycle after the
read.

Each lane writes its decoded symbols (data, control flag, class, error flag)
into an eight-symbol deskew queue. While deskewing, every lane drops symbols
until K28.3 is at its head. When all four heads hold K28.3, they are popped
together, and from then on the four queues are popped together, never in two
consecutive cycles. The receiver declares alignment only when the next
alignment word is again K28.3 in all four lanes. A queue that fills up while
deskewing, or a split alignment word while verifying, starts the lock again.
A skew of three symbols plus the phase difference of the lane gearboxes uses at
most five of the eight places.

Eye search and realignment
^^^^^^^^^^^^^^^^^^^^^^^^^^

After reset and after every loss of alignment, the receiver scans the delay
range of all four lanes together and then centres each lane on its own:

#. It loads tap 0 and steps the delay in ``TAP_STEP`` (4) taps through
   ``POSITIONS`` (32) positions, 0 to 124 taps.
#. At each position it waits ``SETTLE_CYCLES`` (32) cycles and then watches
   ``WINDOW_CYCLES`` (1,024) cycles, about 400 symbols. A lane passes the
   position when it stays locked and shows no code error, no disparity error,
   no misplaced comma and no CFLAG. A misplaced comma or a symbol error during
   the moves to the position or its settle time also fails it (except at
   tap 0, where the load itself may move the lane).
#. It records which positions each lane passed. Then it finds the longest run
   of passing positions of one lane at a time, one position a cycle, and
   sets every lane to its run's centre by a load and then single moves.
   ``delay_taps`` counts the moves of each lane from the last load.
#. It relocks all lanes, deskews and verifies as above.

A lane whose longest run is empty restarts the scan. A lock that is not
complete within ``LOCK_TIMEOUT`` (16,384) cycles also restarts it.

Note that a step across a data edge slips the lane by one bit, and the lane
relocks on the next comma, which idle words bring within a few cycles. With
little jitter the window that follows is then clean, and only the misplaced
comma during the settle time shows the edge. Without that rule every position
can pass, and the lane is centred on tap 60 wherever the edge lies.

The time from a loss of alignment to ``aligned`` is, at 100 MHz:

======================================  ===============================  ========
Step                                    Arithmetic                       Cycles
======================================  ===============================  ========
Scan                                    32 x (32 + 1,024) + 31 x 4 x 4   34,288
Search                                  4 lanes x (32 + 1)               132
Centre                                  at most 124 moves x 4            496
Comma lock                              longest legal sub-event,         2,513
                                        1,005 words x 2.5 cycles
Deskew on the next K28.3                one more sub-event               2,553
Verify on the following K28.3           one more sub-event               2,553
Total                                                                    42,535
======================================  ===============================  ========

That is 0.43 ms, against the 1 ms that the specification allows. An
oversized sub-event, which the sender must not send, can stretch the three
lock steps. The testbench measures 34,865 to 34,895 cycles (0.35 ms) with
short sub-events, from reset and after each loss.

Loss of alignment
^^^^^^^^^^^^^^^^^

A single bit error must cost at most the sub-event that it falls in, never a
realignment. One flipped bit changes one symbol of one lane. The group is then
invalid, or it is valid with the wrong disparity, which shows at the next
unbalanced symbol of that lane. The flipped bit can also form a comma off the
symbol boundary, and ``link-comma-test`` shows that it never forms more than
one. So one bit error makes at most three error words (the invalid group, the
disparity error and the word with the marked symbol) and at most one misplaced
comma.

A word counts as an error word when one of its symbols has a code or
disparity error or a misplaced-comma mark, or when K28.3, K28.5, K27.7 or
K29.7 appears in some lanes only. While aligned, alignment is lost on any of
these events:

* a second misplaced comma, in any lane, within ``COMMA_WINDOW`` (256) cycles
  of the one before,
* the eighth error word, counting from the last run of 1,024 clean words
  (``ERROR_LIMIT`` and ``CLEAN_WORDS``),
* a full deskew queue.

A misplaced comma on its own is counted in ``misplaced_comma_count``, and its
marked symbol sets ``code_error`` in the open sub-event. The receiver keeps its
boundary and its alignment.

Note that the sub-event that pays for an error is the one that holds the
symbol where the error shows. A flip in the last symbols of a sub-event that
leaves a valid group shows at the next unbalanced symbol of its lane, and
K29.7 is balanced. Its disparity error then falls on the alignment word after
the sub-event, which flags nothing, or, when the next sub-event follows
without idle words, on that sub-event's K27.7 or header.

The limits are set by what a real loss looks like:

=========================================  =================================  ==============
Loss                                       What the receiver sees             Declared after
=========================================  =================================  ==============
Lane slipped by one to nine bits, idle     A misplaced comma in every K28.5   Second comma,
                                           of that lane, every 2.5 cycles     9 to 12 cycles
Lane slipped by bits in a sub-event, or    An error in nearly every word      Eighth error
a lane with noise                                                             word, 50 to 91
                                                                              cycles
Lane slipped by a whole symbol             Every K28.3, K27.7 and K29.7 word  Fourth K28.3,
                                           split over two words, two error    153 cycles
                                           words each
=========================================  =================================  ==============

The cycles are the ones measured by ``link-rx-test``. In idle words the
fourth K28.3 comes at most 64 words after the slip. The window is long
against the 2.5 cycles between idle commas of a slipped lane and short against
the time between bit errors. At an assumed bit error rate of 10^-12 the four
lanes see one error every 625 s, so two comma-forming errors fall within
2.56 µs of each other with a chance of about 4 x 10^-9 per error. The error
limit lets two single errors pass within 1,024 words (six error words at most)
and stops at a third, which at the same rate comes with a chance of about
10^-15 per error.

The receiver then counts the loss in ``realign_count``, closes any open
sub-event with ``truncated`` and ``realigned`` set, and writes nothing into the
hit FIFO until it is aligned again. The first sub-event after alignment is not
checked for tag order.

Framing and structure check
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A word is K27.7, K28.5, K28.3 or K29.7 when at least three of its lanes carry
that code, so that one corrupt lane can neither make nor hide a frame marker.
It is a control word when at least three lanes carry a K code. The framer
follows the specification sections "Sub-event framing", "Structure check" and
"Hit FIFO word" with these decisions:

* It holds each data word of the body until the next word arrives, because
  only K29.7 shows that the word before it was the trailer.
* K27.7, K28.5 or K28.3 inside the body closes the sub-event with
  ``missing_trailer``. The held word is then taken as a hit. K27.7 also opens
  the next sub-event.
* A body word with an error, or with a K code in some lanes only, is kept as
  a hit and sets ``code_error``. An error in the K27.7 or K29.7 word also sets
  ``code_error`` in its sub-event. An error in the K27.7 word only flags the
  sub-event, which is received in full.
* The next sub-event is checked for tag order only when the one before had no
  error after its K27.7 word, because a tag with a flipped bit can pass as
  valid symbols when its disparity error shows later.
* A Reset message keeps the previous tag and opens a restart of the check.
  It brings the last tag triggered before it (``sequence_tag``). While the
  restart is open, a header whose tag is old, that is after the previous tag
  and no later than that last tag on the circle of 24-bit tags, is checked
  as before, because sub-events of old tags can still arrive after the
  message. The first header with any other tag starts the new sequence. It
  is not flagged and closes the restart, as does a header taken with no
  previous tag known. No tag is old once the previous tag is the last one
  triggered, so a new sequence that goes on from the old tag closes the
  restart at its first header and its next skip is flagged. A late old
  sub-event that follows a skipped tag is flagged for the skip, as it would
  be without a Reset, and the first new sub-event is not. A restart that
  reaches the framer in the cycle of a header counts for that header. The
  message arrives as a toggle (``sequence_toggle``) through a bit
  synchronizer. The tag holds still from one Reset message to the next, and
  each receiver takes it on the toggle's edge and opens the restart one
  cycle later, once its tag comparisons hold the new tag. In the top-level
  testbench the receivers open the restart 130 to 140 ns after the Reset's
  check byte has reached the fast-control pins, and header 1 reaches the
  check 231 to 266 ns after its K27.7 word starts at the link pins, later
  on a link with more lane skew (``fc_reset_late_skip``, seeds 1 to 3). A
  sub-event of the new sequence whose K27.7 starts to arrive after the
  Reset's check byte is therefore taken as its start with at least 90 ns to
  spare, and one sent after the next trigger message (0.5 µs) has about
  0.6 µs.
* ``size_mismatch`` is set when the hits received or the trailer count differ
  from the header size.
* Hits past 1,000 are counted but dropped, and set ``oversized``. The END count
  is the number of hit words received, saturated at 65,535.
* A code error in header 0 or header 1 closes the sub-event at once: the
  HEADER (with the tag as received) is followed directly by an END with
  ``code_error`` and count 0, and the rest up to K29.7 is skipped. The hit FIFO
  word has no other field that can mark the tag as unknown.
* A control word inside the header closes the sub-event without any FIFO
  word and is counted in ``structure_error_count``. The next tag is compared
  with the last header 1 received.

The framer writes a HEADER only when at least eight words of the FIFO are
free, and a HIT only under the same condition, otherwise it sets
``overflow`` and drops the hit. Eight words cover the three writes that a
registered level can miss, plus the HIT and END that must still fit, so the
END of an open sub-event is never refused. A sub-event whose HEADER did not
fit is dropped whole and counted; the hit-map builder sees its tag as
skipped.

When the pattern side is reset, the FIFO flushes and ``link_rx`` sees the
abort. It drops the open sub-event, END included, and writes again from the
next HEADER. When the link domain is reset, the pattern side sees
``hit_abort`` and must close the open sub-event as truncated.

Raw stream
^^^^^^^^^^

Every sub-event also leaves on the raw stream as header 0, header 1, the hits
up to 1,000 and the trailer, with ``raw_sop`` on the first word and ``raw_eop``
on the last. A sub-event cut by a loss of alignment or a missing trailer ends
at the last word received. A sub-event closed at its header by a code error
ends after header 1. The raw stream does not depend on the hit FIFO and
has no ready input. A reset of the link domain cuts it without ``raw_eop``.

Delay line figures
^^^^^^^^^^^^^^^^^^

These figures are assumed, not measured. They must be checked against the
device data before release.

=============================  =============================================
Figure                         Assumed value
=============================  =============================================
DELAYF step                    About 25 ps, 128 taps (about 3.2 ns)
``LOADN`` low                  Returns the delay to ``DEL_VALUE``, which the
                               I/O shell must set to 0
``DIRECTION``                  0 increases the delay (``DELAY_UP`` = 0)
``MOVE``                       One tap per pulse
=============================  =============================================

Resources
^^^^^^^^^

The receiver uses five EBRs, three more than its budget of two:

=========================  ===========================  ====
Memory                     Size                         EBRs
=========================  ===========================  ====
Hit FIFO                   2,048 x 34                   4
Decoding table             1,024 x 18, two read ports   1
=========================  ===========================  ====

The four receivers therefore take 20 EBRs instead of 8 (see "Derived sizes"
for the depth of the hit FIFO). The table replaces the four lane
decoders, which took about 190 LUT positions each. The receiver alone
(``make link-ooc``) packs into 1,307 LUT positions, counting each carry cell
as two LUTs and each LUT RAM cell as six (929 LUT4, 141 CCU2C, 16 DPR16X4),
against 2,132 before the table. That is still above the 1,000 LUTs of the
budget. Every decision of the lanes, the deskew queues, the alignment and the
framer is registered before it steers a state machine, a counter or a wide
enable, which takes 1,218 flip-flops, because the routes inside one receiver
are long in a full device. The breakdown below was taken before that
change. Synthesized with the hierarchy kept, the hit FIFO takes 142 positions,
the four gearboxes 263, the shared decoder 45 and the rest of ``link_rx`` 921.
Of these, the framer takes about 300, the deskew queues about 150 and the four
16-bit counters about 80.

Fast-control receiver
~~~~~~~~~~~~~~~~~~~~~

``fc_rx`` runs in the fast-control domain from the IDDRX1F outputs. ``q[0]`` is
sampled on the rising clock edge and ``q[1]`` on the falling edge of the same
cycle, so every 100 Mb/s bit is seen twice, 5 ns apart.

Ports of ``fc_rx``
^^^^^^^^^^^^^^^^^^

=================================  =====  ============================================
Port                               Dir    Meaning
=================================  =====  ============================================
``clk``, ``rst``                   in     Fast-control clock and synchronous reset
``q[1:0]``                         in     IDDRX1F samples
``delay_loadn``, ``delay_move``,   out    DELAYF controls, as on the sector links
``delay_direction``
``delay_cflag``                    in     DELAYF CFLAG
``trigger_valid``,                 out    One-cycle pulse with the trigger tag
``trigger_tag[23:0]``
``accept_valid``,                  out    One-cycle pulse with the accepted tag
``accept_tag[23:0]``
``reject_valid``,                  out    One-cycle pulse with the rejected tag
``reject_tag[23:0]``
``reset_valid``                    out    One-cycle pulse on a reset message
``aligned``                        out    Delay trained and symbols locked, low
                                          at once while ``rst`` is asserted
``realign_count[15:0]``            out    Losses of alignment
``code_error_count[15:0]``         out    Symbols with a code or disparity error
``message_error_count[15:0]``      out    Messages dropped: wrong check byte, code
                                          error, control symbol in a data position,
                                          or cut by a loss of alignment
``tag_order_count[15:0]``          out    Triggers whose tag is not one above the
                                          previous trigger
``sample_select``                  out    Sample in use: 0 rising, 1 falling
``delay_taps[6:0]``                out    Delay set by the training
=================================  =====  ============================================

At most one of the four message pulses is asserted in a cycle, and messages
leave in the order received.

Delay training
^^^^^^^^^^^^^^

The phase between the forwarded clock and the data is not known to the card,
so the receiver finds it on the idle commas. In every cycle a data edge shows
up either between the rising and the falling sample of the cycle (the first
half) or between the falling sample and the next rising sample (the second
half). A transition between the two samples of one cycle counts for the first
half, and one between the falling sample and the next rising sample for the
second half.

#. The receiver loads tap 0 and then, for each of 16 steps of 8 taps (0 to
   120 taps), waits 16 cycles and counts both kinds of transition for 256
   cycles. A window with fewer than 32 transitions restarts the training.
#. A step is clean when the smaller count is below an eighth of the larger
   one. The edge then lies clearly in the half with more transitions.
#. The step with the largest smaller count is where the edge sits on a
   sample, because jitter then splits its transitions between the halves.
   When that count reaches an eighth of all transitions, the receiver sets the
   delay of that step and uses the other sample, which is then half a bit
   (5 ns) from both edges. An edge that moves from the first half into the
   second (looking at the clean steps before and after) crossed the falling
   sample, so the rising sample is used, and the other way round.
#. When no step reaches that count, the edge stayed within one half over the
   whole delay range, about 3 ns of the 5 ns half. The receiver keeps tap 0
   and uses the sample that follows the edge's half, which is then at least
   3.3 ns from an edge when the edge jitter is below 0.3 ns.

The training takes 16 x (16 + 256 + 32) cycles, about 49 µs. The testbench
sweeps the data phase over the bit in 500 ps steps with ±300 ps of edge jitter
and finds the chosen sample between 3.5 ns and 5 ns from the nearest edge.

The receiver trains again after every reset of the fast-control domain, so it
is not aligned for about 49 µs after power-on and after each reset, and for
the same time after each loss of alignment. A trigger sent in that time is
lost. The ``aligned`` output therefore goes to the decision sender, which holds
BUSY while it is low (see the section "BUSY").

Symbols and messages
^^^^^^^^^^^^^^^^^^^^

The chosen sample stream is searched for the comma as on the sector links and
decoded with its own running disparity. The symbol search starts 16 cycles
after training, so that no bit taken with the old delay or the other sample is
used, and the receiver is aligned at the first error-free K28.5. Without one
within 1,024 cycles it trains again. While aligned, a misplaced comma or the eighth symbol error since the
last 1,024 clean symbols makes it train again and count ``realign_count``.

A message starts at K28.0, K28.2, K28.4 or K28.6 and takes the next four data
symbols as the tag (bits 23:16 first) and the check byte. A control symbol or
a symbol error inside a message drops the message and counts it once. A
command symbol always starts a new message. Data symbols outside a message
are ignored. A trigger whose tag is not one above the previous trigger is
passed on and counted in ``tag_order_count``; the first trigger after reset
or after a reset message is not counted. The check byte's comparison is
registered, and a message's pulse leaves in the next cycle from that
register, so that no wide register's enable depends on the decoder and the
receiver state in one cycle.

8b/10b coder
~~~~~~~~~~~~

``enc_8b10b`` and ``dec_8b10b`` are combinational. ``code[0]`` is bit a, sent
first, and a running disparity of 0 is negative.

====================  ============================================================
Output                Meaning
====================  ============================================================
``k_error``           The encoder was asked for a control code that does not
                      exist (only K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7
                      do). The byte is then coded as data.
``code_error``        The decoder's code group is not in the code table at either
                      disparity. ``rd_out`` is positive when the group has more
                      ones than zeros, negative when fewer, and ``rd_in`` when
                      balanced.
``disparity_error``   The group is in the table only for the other disparity.
                      The data is decoded and ``rd_out`` is the disparity after
                      that group.
====================  ============================================================

The decoder looks up both sub-blocks and then encodes the result again in the
column that the group belongs to, so exactly the groups of the code table pass.
Only the disparity error and the outgoing disparity depend on ``rd_in``.
``dec_8b10b_pipe`` splits the same steps over three registers (look-up,
re-encode, compare) and keeps the running disparity itself. The receivers use
it, and it accepts a new group in every cycle.

Crossing cells
~~~~~~~~~~~~~~

Every signal that leaves its clock domain goes through one of the four cells
below. Each first-stage synchronizer register is named ``cdc_meta`` and its
second stage ``cdc_hold``, both kept through synthesis, so a timing script can
find every crossing as a path that ends in a register whose name contains
``cdc_meta``. The multi-bit values that the bridge passes without a
synchronizer are named ``cdc_payload_*`` and ``cdc_answer_data``.

Bit and reset synchronizers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``cdc_bit_sync #(WIDTH)`` passes each bit through two registers. Use it only
for levels or for bits that change at most once in two periods of the
receiving clock; multi-bit values must be Gray coded or qualified. The
tag of a Reset message is qualified in this way: ``fc_sequence`` holds it
beside the toggle from one message to the next, and each link receiver takes
it on the synchronized toggle's edge.

``cdc_reset_sync`` asserts ``rst_out`` as soon as ``rst_in`` is asserted and
releases it on the second clock edge after ``rst_in`` is released.
``rst_in`` must be asserted at power-up (a PLL lock that starts low does
that).

Crossing FIFO
^^^^^^^^^^^^^

``cdc_fifo #(WIDTH, DEPTH_LOG2)`` has Gray-coded pointers and a
first-word-fall-through read port. Depths up to 32 are stored in LUT RAM and
deeper ones in block RAM, so the 2,048 x 34 hit FIFO takes four EBRs. The
output register adds one word, so the FIFO holds ``2^DEPTH_LOG2 + 1`` words.

The levels are pessimistic: ``wr_level`` counts words that the read side has
already taken, and ``rd_level`` misses words just written, for about four
cycles of the other clock. Both read 0 while a flush is in progress.

A reset on either side flushes the FIFO:

#. The side in reset drops ``wr_ready`` or ``rd_valid`` at once and raises its
   flush request. The request is set by the reset itself, not on a clock
   edge, so the other side sees the flush also when the clock of the side in
   reset has stopped.
#. The other side sees the request two to three of its own cycles later. It
   gives a one-cycle ``wr_abort`` or ``rd_abort``, clears its pointer, stops
   transfers and acknowledges.
#. When the reset is over and the acknowledge has been seen, the request
   falls, then the acknowledge, and both sides start again empty.

Neither side transfers from its own reset until both handshakes are over, so
no word from before the flush appears after it. The write side can still
accept words for up to three write-clock cycles after the read side enters
reset; they are flushed with the rest, and ``wr_abort`` follows, so the
producer must treat the open record as lost. Neither side gives an abort for
its own reset.

Register bridge
^^^^^^^^^^^^^^^

``cdc_bridge #(ADDRESS_BITS, DATA_BITS, TIMEOUT_CYCLES, ALIVE_CYCLES)``
carries one register access at a time from the system domain to a far
domain.

=========================  =====  ==============================================
Port                       Dir    Meaning
=========================  =====  ==============================================
``sys_valid``,             in,    Request, taken when both are high
``sys_ready``              out
``sys_address``,           in     Access, held by the bridge from the request
``sys_write``,
``sys_write_data``
``sys_done``               out    One-cycle pulse that ends every request
``sys_error``              out    With ``sys_done``: the access failed
``sys_read_data``          out    With ``sys_done``: read data
``sys_far_ready``          out    Far side out of reset and its clock running
``far_valid``              out    One-cycle pulse in the far domain
``far_address``,           out    Access, stable from ``far_valid`` to
``far_write``,                    ``far_done``
``far_write_data``
``far_done``               in     Access finished, in the cycle of
                                  ``far_valid`` or later
``far_read_data``          in     Read data with ``far_done``
=========================  =====  ==============================================

The system side toggles a request bit and the far side answers by copying it
into its answer bit, so each access crosses once in each direction. The
system side answers with an error at once when ``sys_far_ready`` is low (the
far reset is asserted, or its clock has not toggled for ``ALIVE_CYCLES``, 16,
system cycles), or while an earlier access is still owed. It gives up with an
error after ``TIMEOUT_CYCLES`` (256) and then sends a cancel, which the far
side consumes and acknowledges. A cancelled access that has not started is
never executed, even if the far clock comes back much later. An access that
the far side had already started completes there, but its result is
discarded.

The handshake bits are never reset. A reset of either half therefore ends
the access in progress with an error (a far reset also withdraws a request
that has not started) but can never make the other half see a new request or
a second answer, so no write is repeated. This meets the rule that both halves
of a bridge reset together without a reset crossing domains.

Verification
~~~~~~~~~~~~

======================  =========================================================
Test                    What it shows
======================  =========================================================
``link-coder-test``     Encoder and decoder against a code table typed in
                        separately (``code8b10b_table.py``) at both disparities,
                        every 10-bit group through the decoder, and every legal
                        symbol through both. It then changes one row of the table
                        and must fail.
``link-cdc-test``       FIFO with LUT RAM and with block RAM, at 100/90 MHz and
                        90/137 MHz, random stalls, resets of either side in
                        mid-traffic, while full, and both together. Every
                        word after a flush must start a new sequence at 0. Bridge
                        reads and writes with latencies 0 to 5, stopped clock,
                        time-out and cancel, far reset and system reset in
                        mid-access, and an access right after each reset.
``link-rx-test``        Bit-level lanes with 0 to 3 symbols of skew, edge jitter
                        of ±350 ps and the DELAYF model, alignment from reset,
                        plain sub-events up to 600 hits, a code error (placed
                        on D0.0, where one flipped bit cannot form a comma), a
                        wrong size, a skipped tag, a missing trailer, an oversized
                        sub-event, a comma word in header 0 and in header 1
                        (no FIFO word, one structure error each, header 0 alone
                        on the raw stream), a full FIFO, a one-bit lane slip in
                        mid-sub-event with realignment inside 1 ms, a one-bit
                        slip between sub-events that must end the alignment
                        within 12 cycles, and resets of either domain in
                        mid-sub-event. A ``link_lane`` on its own must deliver
                        every symbol from the comma it locks on, without error,
                        after a reset and after a relock on a comma of positive
                        disparity, report no misplaced comma on a first lock,
                        and report exactly one after a one-bit slip. A second
                        testbench (``tb_link_scan``) aligns lanes without
                        jitter whose edges lie where an all-pass scan would
                        centre them. Every lane must sample at least 600 ps
                        from an edge and then stay aligned, without a code
                        error, for 20,000 cycles with ±300 ps of jitter.
``fc-rx-test``          Data phase swept over the bit in 500 ps steps, messages
                        of all four kinds, a wrong check byte, a comma in a data
                        position, a code error, and retraining after a half-bit
                        phase jump. Corrupt idle commas sent one at a time must
                        leave the receiver aligned up to the seventh symbol
                        error and make it train again on the eighth. Two groups
                        of five errors split by 1,100 clean symbols must not.
``link-ooc``            Out-of-context place and route of ``link_rx_fifo`` and
                        ``fc_rx`` at 133 MHz (outside CI).
======================  =========================================================

Hit-map builder and pattern engine
----------------------------------

Each sector has one ``sector_pattern`` unit in the pattern clock domain. It
reads the sector's hit FIFO, builds a hit map of every sub-event, runs the
road test of the section "Pattern recognition" on it, and sends the
candidates of each tag to the fitter, followed by one end-of-event item. The
unit holds two hit maps, so the builder fills one while the engine works on
the other. The road test is bit for bit that of the model
(``model/src/pattern.cpp``), with the road table of ``road_table_pkg``.

Ports
~~~~~

All ports belong to the pattern clock. ``rst`` is synchronous and active
high and comes from the domain's reset synchronizer.

=============  ===  ======================  ======================================
Port           Dir  Type                    Meaning
=============  ===  ======================  ======================================
clk            in   logic                   Pattern clock
rst            in   logic                   Synchronous reset
hit_valid      in   logic                   Hit FIFO holds a word (first-word
                                            fall-through)
hit_word       in   ``hit_fifo_word_t``     Word at the FIFO head
hit_ready      out  logic                   The unit takes ``hit_word`` at this
                                            edge when ``hit_valid`` is also high
hit_abort      in   logic                   One-cycle pulse: the link side of the
                                            FIFO was reset
out_item       out  ``pattern_item_t``      Candidate or end-of-event item
out_valid      out  logic                   ``out_item`` is valid
out_ready      in   logic                   The fitter takes ``out_item`` at this
                                            edge when ``out_valid`` is also high
invalid_hits   out  logic [15:0]            Hits with layer 12 to 15, dropped
=============  ===  ======================  ======================================

Both streams are valid-ready handshakes. ``out_item`` comes straight from a
register. ``out_valid`` is a register gated by ``rst``, so that it is low in
every reset cycle. ``hit_ready`` depends on ``rst`` and ``hit_abort`` in the
same cycle and otherwise on registers only.

In the card, a holding register (``stream_hold`` in ``card_core``) sits
between the unit's output and the fitter's input, so that the fitter's
input handshake and slot state do not run through the unit's output queue.
It takes an item only while it is empty, so it passes at most one item every
second cycle and delays each item by one cycle. The unit sends at most one
candidate per seed loop of nine cycles, and the fitter spends far longer on
each, so the register costs no throughput.

Normal operation
~~~~~~~~~~~~~~~~

A sub-event arrives as a HEADER word, its HIT words and an END word. The
builder takes each word into a holding register and works it in the next
cycle in which the memories are free (see "Builder rate"):

* HEADER opens the sub-event and latches the tag (bits 23:0).
* HIT sets the wire's presence bit and keeps the earliest drift time of the
  wire. A hit with layer 12 to 15 is dropped and counted in
  ``invalid_hits``, which saturates at 65,535 and is cleared only by reset.
* END closes the sub-event with the status of bits 31:24 and hands the
  buffer to the engine.

The engine then runs the seed loop on the buffer and sends:

#. one candidate item for every accepted seed, in the order of the seed
   loop (pivot layer 2 in ascending wire order, then pivot layer 9),
#. exactly one end-of-event item.

Items of one tag never mix with those of another, and tags leave in the
order of their HEADER words.

================  =====================  ===================================
Field             Candidate item         End-of-event item
================  =====================  ===================================
end_of_event      0                      1
tag               Tag of the sub-event   Tag of the sub-event
status            0                      END status, or 0x20 (truncated)
dropped           0                      0
candidate         The record             0
================  =====================  ===================================

In a candidate record ``present[l]`` is set for every layer that has a
chosen hit, always including the seed layer. ``wire_index[l]`` and
``drift[l]`` hold the chosen hit and are zero in a layer without one.
``pivot``, ``seed_wire``, ``road`` and ``count`` are those of the accepted
seed.

The unit never loses a candidate. When the fitter holds ``out_ready`` low,
the engine stops issuing seeds, the builder stops when both buffers are
busy, and the hit FIFO fills. ``dropped`` is therefore always zero in this
unit. It is kept in the item for the stages behind it.

Special cases
~~~~~~~~~~~~~

=====================================  ===========================================
Input                                  Outcome
=====================================  ===========================================
``hit_abort`` while a sub-event is     The open sub-event is closed with status
open                                   0x20 (truncated) after the word already
                                       taken is written. Its candidates and
                                       end-of-event item are sent as usual.
                                       ``hit_ready`` is low during the pulse and
                                       until the close is done.
``hit_abort`` with none open           No effect.
HEADER while a sub-event is open       The open one is closed as truncated. The
                                       new HEADER opens the next sub-event as
                                       soon as a buffer is free, and a
                                       ``hit_abort`` before that closes it as
                                       truncated too.
HIT or END with none open              Dropped, not counted. An END that arrives
                                       without a HEADER produces no item.
Two hits on one wire                   The earliest drift time is kept, also for
                                       hits in consecutive cycles.
Window past wire 0 or 255              Wires outside the map are not available.
=====================================  ===========================================

The specification says that a sub-event whose header is corrupt is closed
with ``code_error`` and an unknown tag, and that the hit-map builder drops
it. Nothing in the END word tells such a sub-event from one whose hits had a
code error, so the unit drops it only when the link receiver writes no
HEADER for it. A HEADER with an END that carries ``code_error`` is processed
like any other sub-event.

Reset
~~~~~

While ``rst`` is high, ``hit_ready`` and ``out_valid`` are low, in the
first reset cycle too. Reset empties both buffers, the output queue and the
engine, clears ``invalid_hits`` and loses every item not yet taken. A word
offered in the first cycle after reset is taken in that cycle, because the
holding register is empty. The builder clears the presence words of both
buffers in the 16 cycles after ``rst`` falls. A HIT taken in the first cycle
is worked in the seventeenth, so ``hit_ready`` is then low from the second
cycle to the sixteenth. HEADER and END words do not wait for the clear.
``out_valid`` stays low until the first item of a new sub-event is ready.

Memories
~~~~~~~~

=======================  ==========================  ===============================
Memory                   Organisation                Ports
=======================  ==========================  ===============================
Presence, even words     Per layer, 16 x 16 bits in  Write: builder, engine marks or
                         LUT RAM. Entry {buffer, k}  clear. Read (asynchronous):
                         holds wires 32k to 32k+15   engine in READ and SCAN cycles,
                                                     builder otherwise
Presence, odd words      Per layer, 16 x 16 bits.    As the even words
                         Entry {buffer, k} holds
                         wires 32k+16 to 32k+31
Drift times              Per layer, one EBR, 512 x   Write: builder. Read: engine in
                         10 bits at {buffer, wire}   MARK cycles, builder otherwise
=======================  ==========================  ===============================

A presence bit is the hit flag of its wire. The marks of the engine clear
presence bits, so a set bit means available in the buffer that the engine
works on. The EBR is never cleared, because an entry is only read where the
presence bit is set, and the first hit of a wire in a sub-event overwrites
whatever the entry held. This replaces the 256-cycle clear through the free
EBR port. The presence words of a buffer are cleared in 8 cycles (even and
odd words in parallel, all layers at once) when the engine releases it, and
those of both buffers in 16 cycles after reset. The clear writes the
engine's write data, which the engine holds at zero outside its write cycle,
so the data of a presence write is selected from two sources only: the
engine's registered words or the builder's word with the hit's bit set.

The words are 16 wires wide because the slice of the seed loop (below) is
only as wide as the windows reach. Twice the width would double the LUT RAM,
the builder's write selects and the engine's word registers and shifters.

The buffer bit of every presence read address comes from one flop, which the
builder loads a cycle ahead from the engine's own announcement of its READ
and SCAN cycles. A select of the two buffer flags would be the same in all
24 banks, so synthesis would share one LUT among all 96 read address pins
and put it on the builder's presence path.

The builder works a HIT word only in a cycle in which the engine does not
use the presence ports or the EBR read port (SCAN, READ, MARK and WRITE
cycles below) and no clear runs. A hit takes four cycles in a pipeline:

#. In the work cycle the presence word is read, the wire's bit is set and
   the word is written back. The stored drift time is read from the EBR and
   the old presence bit is registered.
#. The EBR output of every layer is registered in the fabric, because the
   EBR's 4.3 ns clock-to-output leaves no time for more logic in that cycle.
#. The stored time of the hit's layer is selected and registered.
#. The smaller of the new time and the stored one is written when the
   presence bit was already set, and the new time otherwise.

Only one hit is in each stage, so the select and the compare serve all 12
layers. A hit reads its wire's time three cycles before it writes it, so it
misses the writes of the three hits ahead of it. A HIT whose layer is that
of the hit worked in the cycle before waits one cycle, so the hit just ahead
is never on its layer. The two writes before that are kept with their layer
and address, and the later one that matches replaces the EBR output in
stage 3. The stall comes from a single flop that is set when such a word is
taken. The engine never writes presence words in the first 8 cycles after a
release, so the clear never meets an engine write.

The road table is held in logic. The base offsets are read by pivot and
seed region, and the windows are constants, so every road test is a fixed
OR of slice bits. The slice covers only the wires that a window or the seed
can reach, from ``SLICE_LOW`` to ``SLICE_LOW + SLICE_BITS - 1`` relative to
``s + b``. Both are taken from the road table at elaboration, and the
committed table gives -5 and 11 wires. A slice must fit in two 16-wire
presence words, so elaboration stops with an error when the windows of a
table reach over more than 17 wires.

Seed loop
~~~~~~~~~

For a seed ``s`` in pivot layer ``p`` the engine computes, for every layer
``l``, the window start ``a(l) = s + b(p, region, l) + SLICE_LOW`` (``b``
is zero in the seed layer) and reads the ``SLICE_BITS`` wires from ``a(l)``
up (the slice). Slice bit ``j`` is wire ``a(l) + j``, so road window
``[lo, hi]`` covers slice bits ``lo - SLICE_LOW`` to ``hi - SLICE_LOW``,
and the seed is bit ``-SLICE_LOW`` of the seed layer. The slice comes from
the two presence words that hold wire ``a(l)`` and the word after it, one
from each bank, shifted by ``a(l) mod 16``. Words outside the map read as
zero.

=========  =======================================================================
Cycle      Work
=========  =======================================================================
ADDRESS    Select ``b`` by the seed region from the rows prefetched in SCAN,
           register ``a(l)``, the entries of its word pair and whether each
           word lies in the map.
READ       Read the even and odd presence word of every layer, zero the words
           outside the map, register them.
SHIFT      Shift each word pair by ``a(l) mod 16`` into the slice.
TEST       For every road, count the layers other than the seed layer whose
           window holds a set slice bit. Register the 16 counts, a flag per
           road whose count reaches ``THRESHOLD``, and the seed's own bit.
BEST       Pick the road with the highest count, the lowest road number on a
           tie, among the counts from ``THRESHOLD`` up, and register it.
           Register the accept: a flag is set and the seed bit is still set.
DECIDE     After a rejected test, issue the next seed. After an accepted one,
           select the 8 slice bits around the window centre of every layer
           by pivot and road, and register the centre wire and the window
           ends of the pivot layers relative to the word pair.
CHOOSE     Pick the hit nearest the centre in every layer (centre, then one
           below, one above, two below and so on) and register its place in
           the word pair. Register the mark ranges of both pivot layers
           (their windows, plus the seed bit in the seed layer).
MARK       Register the presence words with the pivot ranges and the chosen
           hits cleared. Read the drift times of the chosen hits. Issue the
           next seed.
WRITE      Write the registered presence words. Push the candidate item.
=========  =======================================================================

The next seed is issued in DECIDE after a rejected test and in MARK after an
accepted one, so a rejected seed takes 6 cycles and an accepted one 8. The
WRITE cycle of an accepted seed is the ADDRESS cycle of the next, so its
READ already sees the marks and no bypass is needed. A bypass of the
registered words into READ would save the one cycle per accepted seed but
cost about 420 LUTs, while an average event has about 2 accepted seeds.

No path runs from the road search to the seed register, because the accept
is a flag registered in BEST. The lookups of DECIDE start from the
registered pivot and road, and the presence writes come from registers as
well.

The seeds come from a copy of 32 wires of the pivot layer, the even and odd
presence words of one entry (SCAN reads them, FIND takes the lowest set
bit). SCAN also registers the base offsets of every seed region in that
word, so the table lookup stays out of the loop. A seed that was marked
after its word was read still gets its turn, but its own bit is clear in the
slice, so it is rejected in BEST without marks or output. This is the
specification's skip of a seed that is no longer available.

Cycles per map
~~~~~~~~~~~~~~

With the fitter taking every item at once, the engine is busy for

    cycles = 32 + 6 R + 8 A + F + 1

cycles per map, from the first SCAN to RELEASE. ``R`` and ``A`` are the
rejected and accepted road tests. 32 counts a SCAN and a FIND cycle for each
of the 8 entries of both pivot layers, and the last cycle is RELEASE. ``F``
is the number of cycles in FINISH, which waits until the last marks are
written and the last candidate has reached the output queue:

=========================================================  =====
Last road test of the map                                  ``F``
=========================================================  =====
Rejected, or no road test at all                           1
Accepted, seed in pivot layer 9, wires 224 to 255          2
Accepted, any other seed                                   1
=========================================================  =====

An accepted seed needs 1 cycle after MARK (WRITE), and every empty pivot
entry scanned after it covers 2.

``A`` equals the model's accepted seeds. ``R`` is the model's rejected seeds
plus every seed that the model skips but that was still set in the engine's
copy of its pivot word. That happens when an accept marks a later seed of its
own word, or a seed in the entry that SCAN reads in the WRITE cycle right
after the accept. With the committed road table it cannot happen, because the
seed-layer window is the seed wire alone, and the marks that a seed in wires
224 to 255 of pivot layer 2 puts into pivot layer 9 lie at wire 223 or
above, never in its first word. ``R + A`` is at most the number of hit wires
in the two pivot layers. One more cycle passes in IDLE before the next map
starts.

=============================================  =====  ===================
Case                                           Seeds  Busy cycles at most
=============================================  =====  ===================
Average event, 200 hits over 12 layers         34     307
Burst, 600 hits over 12 layers                 100    835
Largest 600-hit event of the efficiency study  113    939
=============================================  =====  ===================

Every row counts each seed as accepted and takes ``F`` as 2. The average
event must clear in 1,200 cycles, and a 600-hit sub-event must clear in its
own link time of 1,357 cycles (603 words at 40 M words/s) so that a burst
leaves no backlog. The largest event therefore keeps 418 cycles of margin.
The ``cycles`` and ``burst`` tests of the unit testbench check both limits.

Latency
~~~~~~~

With both buffers free, the engine idle and the fitter ready, the
end-of-event item of a sub-event is taken ``cycles + 2`` cycles after the
edge that takes its END word:

    latency = 36 + 6 R + 8 A + (F - 1)

The builder works the END word in one cycle and the engine spends one in
IDLE. The busy cycles follow, and the item waits one cycle in the output
queue, which RELEASE overlaps. HEADER and END words touch no memory, so they
never wait for the engine or for a clear.

A sub-event waits in its buffer while the engine finishes the one before it.
Counted from the edge that takes the earlier sub-event's end-of-event item,
its own item then takes one cycle less than the latency above when its END
word was worked before that edge, and exactly the latency above otherwise.

Builder rate
~~~~~~~~~~~~

The builder works one word per cycle while the engine is idle. A HIT on the
layer of the hit worked in the cycle before waits one cycle, so in the
slowest order, in which every hit follows one of its own layer, a hit takes
2 cycles (45 M hits/s). The link delivers at most 40 M words/s, which is 2.25
pattern cycles per word.

While the engine runs, it holds the builder's ports in SCAN, READ, MARK and
WRITE. Every road test leaves 5 free cycles in a row: SHIFT, TEST, BEST and
DECIDE, and then ADDRESS after a rejected test or CHOOSE after an accepted
one. They carry 5 words, or 3 in the slowest order. The builder therefore
takes at least 3 words in every 8 cycles of the seed loop, and 1 word in
every 2 cycles of the scan.

=======================================================  ==============  ===========
Sub-event                                                Builder cycles  Link cycles
=======================================================  ==============  ===========
600 hits (603 words), engine idle, slowest order         1,206           1,357
600 hits behind another 600, slowest order               1,423           1,357
200 hits (203 words) behind another 200, slowest order   491             1,800
=======================================================  ==============  ===========

Every row is an upper limit. The second row takes the engine's time on the
burst before at its bound of 835 cycles, in which the builder takes at least
313 words. The 290 words left then take 2 cycles each, and the clear of the
released buffer 8 more. Only this case falls behind the link, by 66 cycles,
which leaves about 29 more words in the hit FIFO after each burst. The FIFO
holds 1,024 words, so about 30 such bursts in a row would be needed to fill
it, and a single 600-hit burst among average events leaves no backlog. In
the third row the engine time is 307 cycles, in which the builder takes at
least 115 of the 203 words, so the average event needs no more than 491 of
its 1,800 cycles.

Hits in random layer order, as the model's generator sends them, rarely
wait. The unit testbench takes back-to-back 600-hit sub-events in about 750
cycles each, and the testbench of ``rtl/pattern/tb`` takes layer-ordered
600-hit bursts, which are the slowest order, in about 1,250 cycles each.

Segment fitter
--------------

Each sector has one segment fitter in the pattern clock domain. It takes the
candidates of its pattern engine, fits a straight line in space through the
chosen hits, and sends one segment record for each candidate, in order. The
fit is a weighted least-squares fit of the four line parameters to the
measured coordinates of the present layers.

The road cannot tell on which side of its wire a track passed, so the fitter
chooses the sides by a search. The first solve uses the wire positions. One
sweep over the layers with that line gives each layer a linear term and four
basis terms. From these, each chamber scores all 64 side combinations of its
six layers, twice: round 1 takes the other chamber at its wire positions,
round 2 takes the other chamber's round-1 sides. The score of a combination
is the chi-square of the full fit, up to a constant, when only that
chamber's sides change. The second solve uses the wire positions plus or
minus the drift distances with the chosen sides and gives the segment. The
weights do not depend on the sides, so the normal matrix and its factors are
shared by both solves, and no combination is ever solved on its own.

The hardware has four parts. The layer unit walks the 12 layers of a
candidate, looks up drift distance and weight, and accumulates the normal
equations (pass 1). In the search pass it sweeps the layers again for the
search terms and, once the sides are chosen, accumulates the right-hand side.
Two chamber searches score the combinations, one chamber each. The solve
engine runs a fixed program of multiply-accumulate and reciprocal steps over
a register file, with one reciprocal per pivot of an LDL^T factorization.
The sequencer overlaps the first pass of one candidate with the last solve
of the one before.

The arithmetic is fixed point and is defined bit for bit by the model function
``fit_candidate`` in ``model/src/fit.cpp``. The sections below give the same
definition in words. Where they disagree, the model is right and this text is
wrong.

Ports
~~~~~

Module ``segment_fitter`` has no parameters. Its tables and engine program
come from the generated package ``fit_tables_pkg``.

=============  =====  ==================  ==========================================
Port           Dir    Type                Meaning
=============  =====  ==================  ==========================================
clk            in     logic               Pattern clock, 90 MHz
rst            in     logic               Synchronous reset, active high, from the
                                          pattern domain's reset synchronizer
in_item        in     pattern_item_t      Candidate or end-of-event item
in_valid       in     logic               in_item is valid
in_ready       out    logic               The fitter takes in_item in this cycle
out_item       out    sector_item_t       Segment or end-of-event item
out_valid      out    logic               out_item is valid
out_ready      in     logic               The consumer takes out_item in this cycle
=============  =====  ==================  ==========================================

A transfer happens in a cycle in which valid and ready are both high.
``in_ready`` never depends on ``in_valid``, and ``out_valid`` never depends on
``out_ready``. An offered item must be held until it is taken.

In the card, a second holding register (``stream_hold``) takes the fitter's
output at the sector's edge, so that the event builder's ready, which comes
from a register at the far end, does not reach into the fitter's output
state across the die. The fitter gives at most one item per fit of some 270
cycles, so a word every second cycle costs no throughput.

Normal operation
~~~~~~~~~~~~~~~~

For every candidate the fitter sends exactly one segment, in the order of the
candidates. The segment carries the candidate's tag, ``end_of_event`` low,
``status`` and ``dropped`` zero, and the segment fields below. The fields
``present``, ``pivot``, ``seed_wire`` and ``road`` are copied from the
candidate. The coincidence count is not passed on.

An end-of-event item is sent after the segments of every candidate taken
before it and before the segment of any candidate taken after it, with
``tag``, ``status`` and ``dropped`` copied and the segment field zero. Up to
two end-of-event items wait in the fitter, each with the number of candidates
taken before it, so they do not hold up the candidates that follow.

``in_ready`` is high when the first candidate slot is empty and fewer than
two end-of-event items wait. A candidate therefore enters when the previous
one has finished its first solve and moved on to its search.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The timing does not depend on the data. Back to back, with ``out_ready``
high, one candidate is taken every 267 cycles in the steady state. The
development testbench measures 53,176 cycles between the first and the 200th
accepted candidate (267.2 cycles each), and 264.0 cycles per candidate when
an end-of-event item follows every candidate. The limit is 300 cycles per
candidate, so 33 cycles are left. At 90 MHz that is about 336,800 candidates per
second.

The fitter must keep up with its pattern engine. An average sector event
brings about 2 candidates (2 tracks and 0.04 fake candidates in the model's
efficiency study), which take 534 of the 1,800 cycles between events. A
600-hit sub-event needs at least 1,350 cycles to cross the link, and the
model's bursts bring about 3 candidates each (2 tracks and 0.98 fakes), or
802 cycles. The fitter falls behind only when a sector sends more than
1,350 / 267 = 5.1 candidates per 600-hit sub-event, and then the pattern
engine waits on ``in_ready``.

A lone candidate's segment is offered 305 cycles after the candidate is
taken.

The per-candidate steps are:

=================================  ===============================================
Step                               Cycles, steady state
=================================  ===============================================
First solve                        75, from its first instruction to the last write
Search sweep                       12 layer slots, the last terms 13 cycles later
Round 1                            32 steps, each a combination and its mirror,
                                   and about 6 cycles of pipeline
Round 2                            64 steps and about 6 cycles of pipeline
Right-hand side and loads          12 layer slots, 4 cycles of drain, 4 loads
Second solve                       38, substitution and outputs, overlapping the
                                   next candidate's pass 1
=================================  ===============================================

The search pass takes 155 cycles from its start to the first instruction of
the second solve. Pass 1 of the next candidate (26 layer slots, 5 drain
cycles) starts when the search pass has loaded its right-hand side, because
it rewrites the layer store that the search reads. The engine runs the next
first solve as soon as the second solve ends, so the engine and the search
pass both set the rate.

Reset
~~~~~

``rst`` returns every slot to empty, drops the waiting end-of-event items
and clears the engine's scoreboard. Candidates inside the fitter are lost and
their segments are never sent. ``in_ready`` and ``out_valid`` are low while
``rst`` is high. In the first cycle after ``rst`` falls, ``in_ready`` is high
and a candidate can be taken. The register file keeps its contents through
reset, which is harmless because every register is written before it is read
in each candidate.

Number formats
~~~~~~~~~~~~~~

A value written ``sN.F`` is a two's-complement integer of N bits scaled by
2^-F, and ``uN.F`` is unsigned. Every right shift is arithmetic, so it rounds
toward minus infinity (floor). Where a step rounds, it adds half of the result
LSB before the shift.

==============================  ===========  ==========================================
Quantity                        Format       Unit
==============================  ===========  ==========================================
Weight w                        u8.7         1 is the best resolution (128)
Drift distance d                u10.6        mm
Wire pitch                      s18.13       mm, positive
Wire offset, wire position      s18.6        mm
Reference X, coordinate m       s18.6        mm
Design vector a, products K     s18.16       dimensionless
Normal matrix A (in engine)     s25.20
Right-hand side b (in engine)   s25.8        mm
Line parameters q (in engine)   s25.12       mm
Factors L and zc/Z              s18.15
Reciprocal mantissa r           u17          see the RCP step
Search line (q reduced)         s18.8        mm
Slope s                         s18.16
Stretched distance d'           u11.6        mm
Fine distance d''               u15.10       mm
Residual c                      s16.10       mm, clamped to +-32 mm
Weighted distance u             u16.11       mm
Basis vector b (table)          s18.16       dimensionless
Linear term alpha               s18.8        mm^2, twice u c
Basis term f, basis sum E       s14.10,      mm
                                s16.10
Score                           s22.8        mm^2
Outputs x0, y0                  s16.4        mm
Outputs tx, ty                  s16.15
==============================  ===========  ==========================================

Tables
~~~~~~

The generator ``gen_fit_tables`` derives every constant from the geometry
file and writes ``rtl/fitter/fit_tables_pkg.sv``. ``make fit-tables``
regenerates it. The model builds the same numbers in ``make_fit_tables``.

The line is fitted in scaled parameters that keep the normal matrix well
conditioned. zc is the middle of the layers' z range, rounded to 1 mm. Z is
the smallest power of two (in mm) that covers half the z range and keeps zc/Z
below 3.8. S is the largest absolute sine of the layers' stereo angles. For
the committed geometry zc = 1350 mm, Z = 512 mm and S = sin 10°. With
zeta = (z - zc)/Z, layer l has the design vector

  a = (s', s' zeta, c, c zeta),   c = cos a,  s' = sin a / S

and the parameters are q = (S yc, S Z ty, xc - X, Z tx), where xc and yc are
the line at z = zc and X is the reference defined in pass 1. The y parameters
come first, so the large x terms reach the y parameters only in the back
substitution, where no division by a small pivot follows.

=================  ==================================================================
Table              Content
=================  ==================================================================
LAYER_PITCH        round(pitch x 2^13)
LAYER_OFFSET       round(offset x 2^6)
LAYER_A0 to A3     round(a_j x 2^16)
LAYER_K0 to K8     round(a_j a_k x 2^16) for (j, k) = 00, 01, 11, 02, 03, 13, 22,
                   23, 33, from the unrounded a
DRIFT_TABLE        For drift count t (0.5 ns each): bits 9:0 d = round(64 min(v t,
                   dmax)), bits 17:10 w = clamp(round(128 (0.15 / sigma)^2), 1, 128)
                   with sigma = 0.15 mm while v t <= dmax + 0.45 mm, else 1.0 mm
RECIP_TABLE        T[i] = round(2^32 / (2^16 + 64 i)) for i = 0 to 1023
LAYER_B0 to B3     round(b_j x 2^16), with b = R a and R^T R the inverse of the sum
                   of a a^T over all 12 layers, so that b_l . b_k = a_l A^-1 a_k for
                   unit weights
SOLVER_CONSTS      zc/Z (s18.15), 2^21/Z, 2^14/S, 2^21/(S Z), and 1.0 (2^15)
PROGRAM            The 59 engine instructions below
=================  ==================================================================

The generator stops with an error when a value does not fit its format, when
a wire position leaves +-2047 mm, when the maximum drift does not fit 10 bits,
when no layer has a stereo angle, or when the longest drift distance would
let a search term overflow its width in the table above. For the committed
geometry the largest basis term is 2,259 (of 8,191) and the largest basis
sum 27,108 (of 32,767).

Pass 1
~~~~~~

The reference X is the wire position of the seed:
``X = OFFSET[p] + (seed_wire x PITCH[p] >> 7)`` with p = 2 or 9 by the pivot
bit. Subtracting X cos a from every coordinate shifts the frame in x to the
seed, so that the engine works on differences of a few hundred mm.

For each layer l = 0 to 11, in that order:

#. ``d, w = DRIFT_TABLE[drift_l]``, and w = 0 when the layer is absent.
#. ``u = OFFSET[l] + (wire_l x PITCH[l] >> 7)``.
#. ``h = (X x A2[l] + 2^15) >> 16``.
#. ``m = sat18(u - h)``, and m = 0 when the layer is absent. Saturation of a
   present layer sets the saturated flag.
#. ``A[e] += (w x K_e[l]) >> 3`` for the nine entries e. The sums are s25.20.
#. ``b[j] += ((w x m) >> 7) x A_j[l] >> 12`` for j = 0 to 3, with the
   product of w and m shifted first. The sums start at 2 and are s27.10.

The engine receives the nine A entries as they are, ``b[j] >> 2`` (s25.8,
rounded by the starting value of 2) and ``X << 6`` (s25.12).

Solve engine
~~~~~~~~~~~~

The engine has 32 registers of 25 bits, four 3-bit exponents E0 to E3 and a
46-bit accumulator. Registers 0 to 13 are loaded by the layer unit, 14 to 18
hold the solver constants, and the rest hold factors and temporaries. The
register numbers are in the package (``REG_A00`` and so on).

A multiply step multiplies register a (25 bits) by the low 18 bits of
register b, taken as signed. Its shift is
``sh = SHIFTS[shift] + (use_exp ? E[exp] : 0)``, with SHIFTS = 8, 17, 15,
18, 22 and 23 for indices 0 to 5. A step that starts a chain sets the
accumulator to ``2^(sh-1)`` plus, when it has a c operand, ``R[c] << 15``.
The start step of a chain carries the shift of the chain's last step. Every
step adds or subtracts its product. A writing step stores
``acc >> sh``, truncated to 25 bits (18 bits, sign-extended, for a narrow
step). When the shifted value does not fit that width, the saturated flag is
set and the truncated value is kept. The RTL writes all 25 bits of a narrow
result. That is not visible, because every register written by a narrow step
is read only as the 18-bit operand b, which the model checks when it builds
the program.

The RCP step takes register a as x. When x < 2^16 (a pivot below 1/16,
including zero and negative values) the singular flag is set and x is
replaced by 2^16. With n the position of the leading one of x (16 to 23),
``E[exp] = n - 16``, ``mant = x >> (n - 16)``, ``i = mant[15:6]`` and
``f = mant[5:0]``. The result is ``T[i] - ((T[i] - T[i+1]) x f >> 6)``, with
T[1024] = 32768. It is 1 / x as a mantissa: the reciprocal of the s25.20 pivot
is ``result x 2^(-12 - E)``.

The program is a fixed LDL^T factorization with forward and back
substitution. Part 1 (instructions 0 to 35) factors A and solves for q1.
Part 3 (36 to 58) solves for q3 with the search's right-hand side, reusing L
and the reciprocals, and converts q3 to the outputs. Its output steps are
placed between the steps of the back substitution that they do not depend
on, to fill the engine's waits. The model keeps a part 2, the same
substitution without outputs, for the line rule of its fit-quality study;
the RTL's program has none. The package gives the last instruction of part 1
as ``LAST_PART1``, and every instruction with a comment in this notation;
for example
``l10[17:0] = (half + a01*r0) >> 17+e0`` or
``a00 = (a11<<15 + half - a01*l10) >> 15``.

Instructions must run in program order as far as the values are concerned.
The hardware issues them in order and stalls on unwritten registers, so the
order of the writes is the program order.

Search
~~~~~~

The search takes its line from q1, reduced to ``line_j = sat18(q_j >> 4)``
(s18.8). Saturation sets the saturated flag. For each layer l, in order, the
sweep computes:

#. ``pred = sum_j (A_j[l] x line_j >> 8)`` (s16 fraction) and the residual
   ``c = clamp((m << 4) - (pred >> 6))`` (s16.10).
#. ``s = clamp(((A0[l] x line_1 >> 8) + (A2[l] x line_3 >> 8)) >> 9)``,
   where the shift is log2 Z and the clamp limits s to +-65535 (s18.16). This
   is the slope of u along z.
#. ``s2 = s^2 >> 16``, ``s4 = s2^2 >> 16``, ``k = (s2 >> 1) - (s4 >> 3)``.
   This is sqrt(1 + s^2) - 1 to within s^6/16.
#. ``d' = d + ((d x k + 2^15) >> 16)`` (u11.6) for the fit and
   ``d'' = (d << 4) + ((d x k + 2^11) >> 12)`` (u15.10) for the search, the
   distance along u rather than across the wire. Both round, because a floored
   distance biases the search's near ties.
#. ``u = (w x d'') >> 6`` (u16.11), ``alpha = (u x c) >> 12`` (s18.8) and
   ``f_j = (u x B_j[l]) >> 17`` (s14.10) for j = 0 to 3.

A combination of a chamber (layers 0 to 5 or 6 to 11) gives its layer k the
side ``s_k = +1`` when bit k is set, else -1. Its score is

  ``score = sum_k s_k alpha_k - sum_j (E_j^2 >> 12)``,
  ``E_j = O_j + sum_k s_k f_kj``,

with the squares floored one by one. In round 1 the offset O is zero, and
the combinations are taken in pairs: for i = 0 to 31, first
``g = i XOR (i >> 1)`` and then its mirror ``g XOR 63``. In round 2 the
offset is ``O_j = sum s_k f_kj`` over the other chamber's layers with their
round-1 sides, and the 64 combinations are taken in the order
``i XOR (i >> 1)``. The first combination with the lowest score wins. Both
chambers run round 1 together and round 2 together, and the round-2 sides
are the result.

The score is the chi-square of the full fit, up to a constant, when only the
chamber's sides change and every present layer has unit weight. Then
``sum_k s_k alpha_k`` is the change of the sum of squared measurements and
``|E|^2`` is ``g^T A^-1 g`` for the change g of the right-hand side from the
wire positions, the other chamber's part of it in O, because
``b_l . b_k = a_l A^-1 a_k``. A layer that is absent has w = 0, so its terms
are zero and its side does not matter.

With the chosen sides the layer unit sweeps the layers once more:

#. ``m2 = sat18(m + side x d')``. Saturation of a present layer sets the
   saturated flag.
#. ``b[j] += ((w x m2) >> 7) x A_j[l] >> 12`` as in pass 1, starting at 2.

The engine receives ``b[j] >> 2`` in its b registers and runs part 3.

Each chamber search walks its combinations in Gray order, so every step
flips one side and adds or subtracts twice that layer's terms to the running
sums. The squares of E are taken in the multiplier blocks. In round 1 the
mirror of a combination scores ``-L - sum_j (E_j^2 >> 12)``, with L its linear
sum, so the mirror wins the pair exactly when L is positive, and no second
set of squares is needed. The search keeps the best E of round 1 and gives
it to the other chamber as its round-2 offset.

Outputs and flags
~~~~~~~~~~~~~~~~~

With q3 = (q0, q1, q2, q3) in s25.12, part 3 writes, each rounded:

==========  ========================================================  ===========
Output      Steps                                                     Result
==========  ========================================================  ===========
tx          q3 x 2^21/Z >> 18                                         s25.15
ty          q1 x 2^21/(S Z) >> 18                                     s25.15
x0          (X x 1.0 + q2 x 1.0 - q3 x zc/Z) >> 23, with X s25.12     s25.4
y0          t = (q0 << 15 - q1 x zc/Z) >> 15, then t x 2^14/S >> 22   s25.4
==========  ========================================================  ===========

The segment takes each of them saturated to 16 bits. Saturation sets the
saturated flag.

=====  =========  =====================================================
Bit    Flag       Set when
=====  =========  =====================================================
0      Singular   A pivot of the factorization is below 1/16
1      Saturated  A coordinate, an engine write, a parameter of
                  the search line or an output did not fit its format
2      --         Always zero
=====  =========  =====================================================

A flagged segment is still sent. Its parameters are those of the fixed-point
steps above and are not meaningful.

Residual terms
~~~~~~~~~~~~~~

A later chi-square stage needs, for each present layer, the residual
``m2 - a . q3`` and the weight. The layer unit keeps m, d and w in its layer
store, d' in a table of its own and the chosen sides in a register, and the
line capture holds q3 (s18.8) after part 3, because the part-3 writes of
``t0``, ``t1``, ``t2`` and ``a00`` pass through it. A layer sweep with the
shared multipliers (predictions) and the tail multiplier (weighted squares)
then gives the chi-square with no new pin, clock or memory port, in about 25
cycles. The next candidate's pass 1 rewrites the store while part 3 runs, so
the sweep has to run during that candidate's first solve, when the layer unit
is idle. The store, the distance table and the sides then need a second bank
of 12 words each to keep the two candidates apart. Run in series instead, the
sweep would delay the next pass 1 by part 3 and the sweep, about 60 cycles,
and break the 300-cycle limit.

Model interface
~~~~~~~~~~~~~~~

The model is in ``model/include/trigger/fit.hpp``.

================================================  ==============================================
Function                                          Use
================================================  ==============================================
``FitTables make_fit_tables(const Geometry&)``    Builds every table and constant from the
                                                  geometry, and throws on values that do not fit.
                                                  ``FitTables::sides`` selects the search
                                                  (the default) or the earlier line rule
``Segment fit_candidate(const Geometry&,``        The bit-exact fit of one candidate
``const FitTables&, const Candidate&)``
``fit_candidate(..., FitTrace*)``                 The same, also filling the intermediate values
                                                  (A, b, q1 and q3, the search terms of every
                                                  layer, the sides and scores of both rounds,
                                                  coordinates and every engine write in order)
``fit_search_score(...)``                         The score of one chamber's combination from a
                                                  trace, for tests
``FitDouble fit_candidate_double(...)``           The same fit in double precision with given
                                                  sides
``write_fit_tables_package(...)``                 Writes the SystemVerilog package
================================================  ==============================================

Verification
~~~~~~~~~~~~

``make fit-model-check`` fits 400 generated tracks with the fixed-point model
and with ``fit_candidate_double`` using the same sides. Every difference must
be at most 2 output counts, or a quarter of the parameter's expected error
from the drift resolution, whichever is larger. Half the tracks lose up to
three layers. The largest differences seen are 1.0 counts (x0), 4.1 (y0),
1.8 (tx) and 8.1 (ty). The largest as a fraction of the expected error is
0.28 (x0, at 1.0 counts, inside the 2-count floor).

``make fit-search-check`` fits 2,000 tracks and fails when the RMS pull of
x0, y0, tx or ty exceeds 1.3. It then runs the same tracks with the basis
vectors zeroed, which leaves each layer's side to its linear term alone, and
fails unless that run misses the limit. ``make model-test`` checks that
``b_l . b_k`` matches ``a_l A^-1 a_k`` to 2 x 10^-4, that the search of
noise-free tracks gets every side right where the distance is 0.3 mm or more,
and that every chosen combination has the lowest score of its chamber.

``make fitter-sim`` generates 400 candidates from the model, including
random wires, random drift times, too few layers and wires 0 and 255, and
checks that the RTL returns the model's segments exactly and in order: back
to back, with an end-of-event item after every candidate, with random gaps,
output stalls and end-of-event items, and across a reset in mid-traffic
followed by a candidate in the first cycle after it. It also fails on any
unknown value of ``in_ready`` or ``out_valid`` after the first reset, and
prints the cycles per candidate. ``make fitter-packing`` synthesizes the
fitter alone and fails unless every MULT18X18D uses its own product register
and at least 7 also their operand registers, and unless a netlist with one
product register cleared fails the same check.

The multipliers are instantiated through ``fit_mult``, which holds a
behavioural model for simulation and the MULT18X18D for synthesis (selected by
``SYNTHESIS``, which Yosys defines). The simulations therefore test the
model, not the primitive's parameters, and no simulation of the synthesized
netlist covers the multiplier blocks.

Fit quality
~~~~~~~~~~~

``make fit-quality`` fits 20,000 generated tracks with all 12 hits, with the
search and with the earlier line rule, writes ``runs/fit-quality/report.md``
and fails when a search pull exceeds 1.3. With the true sides, the same hits
fitted in double precision reach pulls of 1.03 to 1.04.

==========  ===============  ==========  ==========
Parameter   Line rule        Search      True sides
==========  ===============  ==========  ==========
x0          5.995            1.244       1.036
y0          7.439            1.212       1.029
tx          6.571            1.219       1.036
ty          8.153            1.194       1.032
==========  ===============  ==========  ==========

The search leaves 0.49 wrong sides per track after round 1 and 0.27 after
round 2, and all 12 sides are right in 77 % of the tracks, against 1.17 wrong
and 42 % for the line rule. A search over all 4,096 side combinations with
a full fit for each reaches 1.12 to 1.19 in double precision, so the two
chamber rounds lose little. The largest errors seen in the trials came from
tracks with two side sets of nearly equal chi-square that differ by several
millimetres in y.

Resources
~~~~~~~~~

The out-of-context run (``make fitter-ooc``) gives 4,693 LUTs, 3,567
flip-flops, 12 EBRs and 31 MULT18X18D, and meets 120 MHz on seeds 1 and 2
(130.6 and 126.0 MHz). Before the area work the fitter took 5,849 LUTs,
3,734 flip-flops and 2 EBRs, and before the search 3,711 LUTs and 17
multipliers. ``make fitter-area`` synthesizes the fitter with its hierarchy
kept and writes the cells of each part. It splits the LUTs as follows (LUT4
plus two per carry cell). Place and route counts each distributed-RAM cell
as six more LUTs and adds route-through LUTs.

=====================  ===========  ==========  ====  =========================================
Part                   LUTs         RAM cells   EBRs  Main users
=====================  ===========  ==========  ====  =========================================
Solve engine           1,046        0           6     46-bit accumulator and 38-bit shifter,
                       (was 1,268)  (was 38)          scoreboard, operand bypass
Layer unit             1,534        3           6     10-way load multiplexer, predictions and
                       (was 1,959)  (was 19)          residuals, rhs accumulators, wire and
                                                      drift multiplexers, search line
Chamber searches       1,448        38          0     Two of them: running sums, sums of
                       (was 1,562)                    squares, rating and compare
Sequencer and output   250          0           0     Slots, end-of-event queue, output
                                                      multiplexer and saturation
=====================  ===========  ==========  ====  =========================================

The block RAMs hold these tables and memories:

=================================  ============  ====  ==========================================
Memory                             Words x bits  EBRs  Read
=================================  ============  ====  ==========================================
Drift table                        1,024 x 18    1     Pass 1, one stage after the slot
Reciprocal table                   1,024 x 17    1     Two words per RCP step
Engine program and source masks    59 x 65       2     One word ahead of the instruction register
Engine register file               32 x 25       3     One copy per operand, for the instruction
                                                       that issues next
Operand table of the six shared    64 x 108      3     Pass 1 stage A and each sweep slot, one
multipliers                                            cycle ahead of the multiplier blocks
Layer store                        12 x 36       2     Sweep and right-hand-side pass
=================================  ============  ====  ==========================================

A block RAM output arrives 4.1 to 4.3 ns after the clock in nextpnr's timing
model, so each one feeds a register, a multiplier's operand register or a few
gate levels. A register-file read that meets a write to the same register in
the same cycle takes the written value from a bypass register, because the
two ports of an EBR do not pass a write through. The store's reads never meet
a write that matters, since pass 1 and the search pass do not overlap. The
layer store uses 12 of its 512 words, so the second bank that the chi-square
stage needs costs no logic.

Pass 1 starts all six shared products in stage B, so that one table word
feeds every multiplier. Lanes 1 to 4 of the normal matrix share one adder
for each pair of entries, which swap every cycle, and the engine loads
swap them again so that each entry reaches the same register in its turn.
Each chamber search gathers the sums of its first combination in its own
walk sums and steps back to that combination after round 1, which replaces
its start-sum adders.

Every multiplier keeps its product register in the MULT18X18D, and the six
shared multipliers and the slope square also keep their operand registers
there, so no fabric register feeds them from a distance. The search takes 14
of the 31 multipliers: 8 for the squares in the chamber searches and 6 for
the terms of the search sweep.

The two chamber searches are not shared over time. One search would walk
32 + 32 + 64 + 64 = 192 steps per candidate instead of 96, and the candidate
interval would grow from 267 to about 363 cycles against the limit of 300.

For four fitters this is 18,800 LUTs instead of 8,000, which raises the design
from 48,500 to about 59,300 LUTs (71 % of the device). It also takes 124
multipliers instead of 80 (79 % of the 156) and 48 EBRs instead of 8, which
raises the block RAM estimate from 148 to 188 of the 208. The chi-square
stage adds about 200 LUTs and no multiplier.

Event builder and decision sender
---------------------------------

The order of events and the deadline belong to the fast-control domain. The
decision sender keeps every trigger in an in-order queue, sends exactly one
decision per trigger on the decision link, and raises BUSY. The event builder
in the pattern domain collects each sector's segments and status, posts one
result per sector and issued tag back to the sender, and forwards the
segments toward the SRAM buffer. The two halves meet only through two crossing
FIFOs, so a reset or a stopped clock in the pattern domain can delay a result
but can never lose, repeat or reorder a decision.

The wrapper ``evb_top`` holds both halves, the two crossing FIFOs, the bit
synchronizers of the SRAM water marks and the BUSY logic.

Normal operation
~~~~~~~~~~~~~~~~

On every ``trigger_valid`` the sender writes the tag and its arrival time into
the next queue slot and gives the trigger a 12-bit sequence number (the queue
write pointer). A feed pointer then copies each queued tag, with its sequence
number, into the tag FIFO toward the pattern domain.

The event builder keeps the issued tags in a list of 256 entries indexed by
sequence number. For each sector it keeps the sequence number of the oldest
issued tag that the sector still owes. When a sector's item names a tag that
the sector owes, the tag's sub-event is opened. Its segments are counted and
forwarded, and its end-of-event item closes it and posts the result. Issued
tags that the sector passed over get a MISSING result first, in order. Every
posted result also leaves on the segment stream as a result record, behind
the segments of its sector and tag.

The sender takes each result, checks that its sequence number is still queued
and that the queued tag is the result's tag, and adds it to the entry. The
oldest entry is released when all four sectors have reported, when its cut
time has passed, or when the queue holds 255 entries. The released entry
becomes a decision message, which is serialized on the decision link.

You can verify the decision content from this table.

==============  ==================================================
Decision field  Value
==============  ==================================================
Trigger bit     Sum of the reported sectors' segments, saturated at
                255, is at least ``decision_min_segments``
Timed out       At least one sector had not reported at release
Sectors 3:0     The sector reported INCOMPLETE, MISSING or OVERFLOW
Sectors 7:4     The sector had not reported at release
Segments        Sum of the reported sectors' segments, saturated
==============  ==================================================

The bytes are sent as the decision message of "Data formats". Symbol 5 is
``{sector_late, sector_bad}``, the field order of the packed ``decision_t``.

Sector status
^^^^^^^^^^^^^

An end-of-event item with any structure flag set gives INCOMPLETE. Otherwise
its ``dropped`` bit gives OVERFLOW, and a clean item gives OK. MISSING is
posted for a tag that the sector skipped, for every issued tag while the
sector's ``link_down`` bit is set, and for the oldest tag of a sector that has
fallen 256 tags behind. Segments dropped on the segment stream are counted
only, so a stalled SRAM side never changes a decision.

Tag rule
^^^^^^^^

A sector must not answer a tag that was never issued. An item whose tag is
not open is looked up among the tags that the sector owes, oldest first, one
list entry per pattern cycle.

#. Found at the oldest owed tag, the sub-event is opened.
#. Found further on, the sector posts MISSING for every owed tag before it,
   one tag per turn of the sequencer, and the sub-event is opened after the
   last of them.
#. Not found, the sector is held and the item stays at the stream head. The
   lookup is repeated whenever a new tag is issued. After ``HOLD_CYCLES``
   pattern cycles (1,024, that is 11.4 us) the sub-event is declared corrupt.
   Its items are dropped and counted until its end-of-event item, and the
   owed tags do not move.

The hold covers a sector whose sub-event overtakes its own tag through the
two FIFOs. A corrupt tag (for example 2,024 where 1,000 is owed) costs that
sector the hold time once. The sector's next sub-event then closes normally,
and the tag that the corrupt sub-event should have answered is posted as
MISSING.

The skipped tags are posted one per turn because the sender takes results at
about one per 10 fast-control cycles once the result FIFO is full. A sector
that comes back after 255 skipped tags needs about 25 us to post them. Had it
kept the sequencer for the whole run, every sector held on a new tag in that
time would have passed ``HOLD_CYCLES``. Between two of its MISSING results,
each other sector that waits gets one action.

A sector that owes 256 tags blocks the intake of every sector, so its forced
MISSING for the oldest owed tag goes ahead of any lookup. That MISSING reads
the oldest tag from the list anyway, and when the waiting item names exactly
that tag the sub-event is opened there instead. When all four sectors are
256 behind, one issued tag then costs four MISSING results, about 28 pattern
cycles (0.3 us). A full tag FIFO of 32 stale tags and the intake register
drain in about 10 us, and a held item's hold does not start before its first
lookup, so a sub-event that arrives during the drain keeps its full hold.

Segment stream
^^^^^^^^^^^^^^

The stream carries the four-word records of "System-domain interfaces". Each
segment leaves as a segment record. Each result posted to the sender, MISSING
and late results included, leaves as a result record with the same sector,
status, segment count and tag. The count is the one the decision gets, so it
also counts segments that were dropped on the stream.

Segment records wait in a buffer of 16 records and result records in a queue
of 32 of their own. Records leave in the order in which they were posted, so
a result record always follows the segments of its sector and tag. Each result
record keeps the number of segment records written before it and is sent once
that many have left. Neither buffer ever stalls the sequencer or the result
path, and records are lost only as follows.

* A segment record is dropped when the segment buffer holds 16 records, and
  ``segment_drop_count`` is incremented.
* A result record is dropped when 32 result records wait, and
  ``result_record_drop_count`` is incremented. Segment records never take
  its place.

The result queue fills only while ``seg_ready`` stays low for 32 results,
which is 8 tags of all four sectors, or 160 us at 50 kHz. In the card that
needs a system side that takes no word from its 512-word crossing FIFO for
that long, such as a system-domain reset. That reset also asserts BUSY, so
only the tags already triggered (about 5 at 50 kHz, 20 results) report into
the queue. The SRAM buffer closes a sector whose result record was lost by the
1 ms rule.

Event builder pipeline
^^^^^^^^^^^^^^^^^^^^^^

Every input of the event builder is taken into a register before any
decision reads it. Each sector has a one-item input register, and
``item_ready`` is high exactly when that register is empty and the pattern
domain is out of reset, so it never depends on the other sectors or on the
sequencer. The issued tags pass through a one-entry intake register, and
``link_down`` through one flop.

One sequencer serves the four sectors. It picks a sector in turn from the
requests registered in the previous cycle, copies the sector's item and state
into a working register, acts on it, and waits one cycle so that the next
requests see the action. The lookup reads the issued list one entry per cycle
and judges each entry three cycles after its read, when the registered list
output has been compared with the wanted tag.

A lookup whose list was started (after a restart) between the copy of the
sector state and the action is skipped and asked for again, because the
copied owe pointer still belongs to the old list and would read stale
entries.

The table gives the latencies in pattern cycles with the result register free
and no other sector waiting. Segments and results of one sector keep their
order, while the order between sectors follows the turn.

=====================================  =========  ===================================
Step                                   Cycles     Note
=====================================  =========  ===================================
End-of-event item to ``result_valid``  4
Sector input, item to item             5          One item per 4 cycles for the
                                                  four sectors together
Lookup at the oldest owed tag          8          Before the item's own 4 cycles
Each further list entry of a lookup    1
Each skipped tag posted as MISSING     7          One per turn of the
                                                  sequencer
MISSING for a down or lagging sector   7          Link down, or 256 tags behind
Issued tag intake                      2 per tag  ``issue_ready`` is low while the
                                                  intake register is full, during an
                                                  abort and during reset
=====================================  =========  ===================================

A segment every 4 cycles is far above the fitters' output, which is one
segment per about 144 cycles in each sector.

Decision sender pipeline
^^^^^^^^^^^^^^^^^^^^^^^^

The tag queue is one block RAM with a single port, shared by the trigger
write and three operations: a result check, a head check and a feed. The
block RAM has no output register, and its clock-to-output delay takes more
than half of the fast-control period, so every entry read is taken into a
register before any logic looks at it.

A held trigger is written in any cycle in which no operation runs. The next
operation is chosen one cycle ahead from registered requests. A feed goes
first whenever a queued tag waits and the tag FIFO has room, so a new tag
leaves as early as it can. Results and head checks take turns otherwise. The
choice is not used in the cycle after an operation ends (the settle cycle),
because that operation may have moved the read or feed pointer, and a feed
is not started during a tag-FIFO abort.

===============  ======  ==================================================
Operation        Cycles  Steps
===============  ======  ==================================================
Trigger write    1       Written in a cycle with no operation running
Feed             4       Start, read, send the registered tag, settle
Result check     5       Start, read, compare, add to the entry, settle
Head check       5       Start, read, compare, release, settle
===============  ======  ==================================================

The queued-tag count is kept in a register of its own (``queue_level``), so
no subtraction lies in front of the full test or the head request.

The latencies below are in fast-control cycles with the sender idle. A
trigger that arrives during an operation waits for its end.

=========================================  ======  ===========================
Step                                       Cycles  Note
=========================================  ======  ===========================
``trigger_valid`` to ``issue_valid``       4
``result_valid`` to ``result_ready``       4       The result is added to the
                                                   queue entry in that cycle
Last result added to ``decision_valid``    5       The head is checked next
``decision_valid`` to K27.7 on ``dec_d``   2 to 6  On an idle line
Head check repeated                        10      At most, while results wait
=========================================  ======  ===========================

At the 0.5 us minimum trigger spacing (50 cycles) one tag costs at most
45 cycles of the port: one write, one feed and four results, each result
followed by a head check. The queue therefore keeps pace with the triggers.
A tag that reaches its cut time is released at most 10 cycles (0.1 us) late.

Decision link
^^^^^^^^^^^^^

The serializer sends two bits per fast-control cycle on ``dec_d`` (bit 0
first), so one symbol takes 5 cycles and one decision takes 40 cycles
(0.4 us). Idle symbols are K28.5. One decision can wait behind the one on the
line.

The next symbol is prepared during the five cycles of the present one. The
message byte is selected and registered in the first cycle, and it is 8b/10b
encoded at the running disparity and registered in the second. The encoding
of the K27.7 start symbol depends on the running disparity alone. In the
fifth cycle the shift register takes the encoded byte, or K27.7 when the line
is idle and a decision waits, so a decision waiting at that cycle starts
without delay.

The line itself is never reset. Its registers take their values at
configuration (K28.5 at negative running disparity), and a fast-control reset
clears only the waiting decision. The line finishes the symbol and the
decision that it is sending and then sends K28.5 with the running disparity
kept, for as long as the fast-control clock runs. The central trigger
therefore sees no code error and keeps its alignment through the reset.
``decision_ready`` is low during the reset.

BUSY
^^^^

``busy_d`` is set by any of these and released only when none holds and the
SRAM, the descriptor ring and the tag queue are all below their low-water
marks.

=================================  ======================================
Source                             Behaviour
=================================  ======================================
``sys_not_ready``                  Sets BUSY asynchronously, and holds it
                                   until two clocks after it falls
``fc_rst``                         Sets BUSY, so it is set after power-on
``fc_aligned`` low                 Sets BUSY while the fast-control
                                   receiver trains, after power-on, after
                                   a fast-control reset and after a loss
                                   of alignment
``sram_above_high``,               Synchronized by two flops, set BUSY
``ring_above_high``
``sram_below_low``,                Synchronized by two flops, both needed
``ring_below_low``                 for release
Tag queue above ``QUEUE_HIGH``     Sets BUSY (224 entries)
Tag queue below ``QUEUE_LOW``      Needed for release (160 entries)
=================================  ======================================

Release never waits for a tag that is complete on all links. While BUSY is
asserted no triggers come, so such a rule could hold BUSY for good, and with
one crate switched off no tag is ever complete on all four links.

Resets
~~~~~~

Each domain's reset clears only its own half. The crossing FIFOs are flushed
by either reset, and neither side accepts a transfer until both are out of
reset. The side that keeps running sees the flush as an abort.

**Pattern domain alone.** The issued list, the sector state, the result
register and both record buffers are cleared. The sender sees the tag FIFO's
``wr_abort`` and moves its feed pointer back to the oldest queued tag, so the
pattern side is offered every undecided tag again. Results in flight are lost.
Sectors then answer again. A tag whose sub-event was lost in the reset gets
MISSING when its sector answers a later tag, or leaves timed out at its cut
time. The queue itself is untouched, so every tag still gets exactly one
decision, in order, within 100 us. Results that repeat a sector already
reported are dropped and counted as duplicates.

**Fast-control domain alone.** The queue, its pointers, the counters and the
decision waiting in the serializer are cleared, and BUSY is set. Tags that
were queued get no decision. A decision already on the line is sent to its
end, and the line then carries idle commas (see "Decision link"). The event
builder sees the
aborts of both FIFOs and forgets its issued list. Items for tags issued before
the reset then fail the tag rule, unless the same tag values are issued again.
A trigger in the first cycle after the reset ends is queued.

**Either reset, first cycle after.** No port accepts a transfer during its
domain's reset (``item_ready`` is low, ``trigger_valid`` is ignored). A
trigger and sector items offered in the first cycle after the reset are taken
normally.

The event builder also restarts its list when a fed sequence number does not
follow the last one. That can happen only if the pattern side has kept the
tag FIFO waiting past a cut time, because the feed pointer is then pulled
forward with the queue head.

Decision-order model
~~~~~~~~~~~~~~~~~~~~

The protocol between the halves was model-checked in Murphi before the RTL was
written (``model/murphi/decision_order.m``, run by ``make model``). The model
holds the sender's queue, feed pointer and result check, both crossing FIFOs,
the event builder's issued list with one owed pointer per sector, both domain
resets, and a ghost list of undecided triggers. Tags are arbitrary values, so
repeated tags after a Reset command are covered. The model checks:

* every undecided trigger is queued exactly once, and decisions leave in
  trigger order (the ghost list);
* a result is never added to a trigger other than its own (a ghost trigger
  number rides with every tag and result);
* the feed pointer stays inside the queue, and every issued-list entry
  matches its trigger;
* with the cut timer off, the queue can always drain on results alone, so a
  pattern reset never strands a tag.

It runs at 2 sectors, a queue and a list of 2 entries, a tag FIFO of 1 and a
result FIFO of 2, 2 tag values and 3 sequence bits. It leaves out time (the
cut may fire at any moment, and trigger spacing is modelled as a bound of 6
triggers on how old anything in flight may be), the segment stream, the
corrupt-tag hold, link-down, the result content other than the reporting
sector, and the serializer.

These decisions came from the model. Each counterexample is a directed test.

====================================  ======================================  ==================
Counterexample in the model           Decision                                Directed test
====================================  ======================================  ==================
Pattern side held in reset past a     The feed pointer is pulled forward      feed_behind_head
cut: the feed pointer falls behind    with the queue head
the head and feeds a released slot
Pattern reset drops fed tags, and     On the tag FIFO's ``wr_abort`` the      pattern_reset
nothing offers them again (the queue  feed pointer goes back to the head
cannot drain on results)
Fast-control reset: the event         The event builder forgets its list on   fc_reset
builder posts an old sequence number  either abort, and the crossing FIFO
into the new queue before it sees     must give the abort before it is
the abort                             ready again
A result older than the sequence      Sequence numbers of 12 bits, against a  silent_sector
range passes the live check           lateness below 600 (see below)
====================================  ======================================  ==================

The tag comparison in the sender was not needed by the model, since the
sequence number alone keeps results apart. It is kept as a second check.

The model posts each owed tag of a sector as a step of its own, in any
interleaving with the other sectors. The RTL posts skipped tags the same way,
one per turn of the sequencer, so the model still covers them.

Sizes and margins
~~~~~~~~~~~~~~~~~

=============================  =================================================
Figure                         Derivation
=============================  =================================================
Tag queue, 256 entries         At most 96 us / 0.5 us = 192 tags wait for their
                               cut. The burst test peaked at 196, because a
                               released tag waits for the serializer.
Forced release at 255          Keeps one slot free. A trigger that finds the
                               queue full is dropped and counted in
                               ``overflow_count``. The trigger spacing makes
                               both impossible.
Decision latency               96 us cut, at most 0.1 us until the head is
                               checked, and one decision waiting and one on
                               the line (0.8 us), 96.9 us in all. The burst
                               test measured 96.58 us.
Sequence number, 12 bits       A result is posted while its tag is at most 256
                               behind the list head, the list head lags the
                               queue tail by at most 256 + 32 (queue and tag
                               FIFO), and a result waits a few triggers at
                               most. That is under 600 against the
                               4,096 - 256 = 3,840 that the live check needs.
Crossing FIFOs, 32 entries     The feed only waits when the tag FIFO is full,
                               and the result path stalls the event builder
                               only, so LUT RAM depth suffices.
BUSY marks 224 and 160         Above the 193 that the spacing allows, below the
                               forced release.
=============================  =================================================

Synthesis with Yosys (``make evb-synth``) gives 2,542 LUT4, 284 CCU2C,
2,307 flip-flops, 94 LUT RAM cells and 3 DP16KD (the queue takes 2 and the
issued list 1) for ``evb_top``. With ``-nowidelut``, as in the card, it gives
2,276 LUT4. The result-record queue takes 22 of the LUT RAM cells. The card's
count is inside the 2,500 LUT4 of the budget, while the count without
``-nowidelut`` is 42 over it. The EBR count is inside its 6. The event
builder alone meets 120 MHz out of context (``make evb-ooc``), a third above
the pattern clock, and the fast-control half of ``evb_top`` meets 133 MHz
(``make evb-fc-ooc``), a third above the fast-control clock.

Ports of evb_top
~~~~~~~~~~~~~~~~

==============================  ====  ======  ==============================================
Port                            Dir   Domain  Meaning
==============================  ====  ======  ==============================================
``fc_clk``, ``fc_rst``          in    fc      Fast-control clock and its synchronized reset
``trigger_valid``               in    fc      One-cycle trigger from the fast-control
                                              receiver
``trigger_tag[23:0]``           in    fc      Its tag
``fc_aligned``                  in    fc      Fast-control receiver aligned, BUSY is
                                              held while it is low
``decision_min_segments``       in    fc      8-bit register, default 1
``dec_d[1:0]``                  out   fc      To the decision-link ODDRX1F, bit 0 first
``busy_d``                      out   fc      BUSY to the I/O shell
``sys_not_ready``               in    async   System reset or PLL_UL unlocked
``sram_above_high``,            in    system  Water marks, synchronized inside (tie to 0
``ring_above_high``                           and 1 until the SRAM buffer exists)
``sram_below_low``,
``ring_below_low``
``queue_level[8:0]``            out   fc      Tags queued
``decision_count``              out   fc      Decisions released
``timeout_count``               out   fc      Decisions released timed out
``forced_count``                out   fc      Released early by a nearly full queue
``overflow_count``              out   fc      Triggers dropped, queue full or one held
``late_result_count``           out   fc      Results for tags no longer queued
``unknown_result_count``        out   fc      Results whose tag differs from the queued one
``duplicate_result_count``      out   fc      Results for a sector already reported
``pt_clk``, ``pt_rst``          in    pt      Pattern clock and its synchronized reset
``item_valid[3:0]``             in    pt      Sector streams, ``sector_item_t`` each
``item_data[3:0]``              in    pt
``item_ready[3:0]``             out   pt
``link_down[3:0]``              in    pt      Sector link down (already synchronized)
``seg_valid``                   out   pt      Segment and result records toward the
                                              system domain
``seg_data[31:0]``              out   pt
``seg_ready``                   in    pt
``corrupt_count``               out   pt      Sub-events dropped by the tag rule
``corrupt_item_count``          out   pt      Items dropped with them
``segment_drop_count``          out   pt      Segments dropped on the segment stream
``restart_count``               out   pt      Issued-list restarts (aborts and gaps)
``forced_missing_count``        out   pt      MISSING posted for a sector 256 tags behind
``result_record_drop_count``    out   pt      Result records dropped on a full queue
==============================  ====  ======  ==============================================

Counters are 16 bits and saturate. They clear with their domain's reset.

===================  =========  ===============================================
Parameter            Default    Meaning
===================  =========  ===============================================
``CUT_CYCLES``       9,600      Cut time in fast-control cycles
``HOLD_CYCLES``      1,024      Pattern cycles an unknown tag is held
``QUEUE_HIGH``       224        BUSY high-water mark of the tag queue
``QUEUE_LOW``        160        BUSY low-water mark of the tag queue
``CROSSING_LOG2``    5          Depth of both crossing FIFOs, as a power of 2
===================  =========  ===============================================

Crossing messages
^^^^^^^^^^^^^^^^^

==============  =====  ==========================================
FIFO            Width  Content
==============  =====  ==========================================
Tag FIFO        36     Sequence number (35:24), tag (23:0)
Result FIFO     48     Sequence number (47:36), ``sector_result_t``
==============  =====  ==========================================

The crossing FIFO must pulse its abort no later than the cycle in which
``wr_ready`` or ``rd_valid`` returns after the far side's reset, which the
library FIFO does. The fast-control reset case of the model depends on it.

Unit tests
~~~~~~~~~~

``make evb-test`` lints the RTL with Verilator, reads it with Yosys
(read_slang) and Icarus, runs the Verilator testbench below, and runs a
four-state Icarus check in which every control output must be known after
reset. The pattern clock runs at 90.0 MHz against 100 MHz, so the two drift.

Every test also checks the segment stream record by record. A segment record
must match the next segment that its sector sent, and a test that fills the
buffer may leave segment records out. A result record must match the oldest
result of its sector that the event builder posted (sector, status, segment
count and tag), and no segment record of its tag may follow it. Once the
buffers have drained, every posted result must have had its record. Only
``segment_stall`` lets result records be lost on a full queue, and their
number must equal ``result_record_drop_count``.

=================  ====================================================
Test               What it shows
=================  ====================================================
smoke              One event, all outputs known after reset
basic              40 events with stalls on both streams: content,
                   status, trigger bit and every segment word
burst_silent       260 triggers at 0.5 us, sectors silent: every
                   decision in order, timed out, within 100 us, BUSY low
pattern_reset      Pattern reset in mid-traffic, items offered in the
                   first cycle after it: one decision per tag, in order
fc_reset           Fast-control reset in mid-traffic with old sub-events
                   arriving during it, trigger in the first cycle after
fc_reset_line      Fast-control reset in symbol 3 of a decision: that
                   decision ends whole, the line shows no code error and
                   the receiver stays aligned, later decisions exact
late_results       A stalled sector answers after the cut: 15 timed out
                   and 15 late results counted
corrupt_tag        Tag 2,024 where 1,000 is owed: one corrupt sub-event,
                   tag 1,000 MISSING, the rest complete
link_down          Sector 2 MISSING for 20 tags, never timed out
segment_stall      Segment stream blocked: whole segments dropped,
                   decisions on time, 48 of the 80 result records of
                   the blocked tags lost and counted
feed_behind_head   Pattern held in reset past the cut, then only new tags
                   answered: no late result
silent_sector      Sector 3 never answers 300 tags: forced MISSING,
                   no misplaced result
busy               Each BUSY source sets and releases as in the table,
                   ``fc_aligned`` included
sequence_gap       Sector 0 holds tag 0 open over 300 triggers at
                   0.5 us, so the intake stops and the feed is pulled
                   past the list: the first tag after the gap starts
                   the new list, one restart, ten tags complete
result_full        Fast-control clock stopped while 64 sub-events
                   close: end-of-event items wait on the full result
                   register, and every result and segment arrives
lag_recovery       As ``sequence_gap``, but every sector answers the
                   new tags 5 us after tag 0 closes, while the stale
                   tags are still being taken: no corrupt sub-event,
                   ten tags complete
skip_return        Triggers at 50 kHz, sector 1 silent for 155 tags.
                   Its next sub-event arrives 0.3 us before the next
                   trigger, just after the other sectors' sub-events
                   for that trigger: every decision in order within
                   100 us with the content below, one late result per
                   late skipped tag, no corrupt sub-event, and no
                   other sector waits over 512 cycles for the
                   sequencer or reaches ``HOLD_CYCLES``
outage_return      As ``skip_return`` with 300 silent tags, so the
                   sector is also forced out of a full list
record_stream      30 tags at 2 us with OK, INCOMPLETE, OVERFLOW,
                   skipped and link-down results, three results after
                   their cut, and the stream blocked for 8 us: every
                   result record as planned, in order, after its
                   segments, segments dropped but no result record
=================  ====================================================

In ``skip_return`` and ``outage_return`` a skipped tag whose cut came more
than 1 us before the sector came back must leave timed out with sector 1
late. One whose cut comes more than 50 us after it must carry sector 1 as
MISSING, not timed out. A tag between the two may leave either way, and it
counts toward the late results when it left late.

In ``result_full`` the cut timer stops with the clock, so no tag may time
out, and a lost result or item shows in the decision content.

``make evb-test-open`` runs tests that are kept in the testbench but fail on
the present RTL. Its list is empty now, and the target says so.

``make evb-planted`` (outside CI) plants one fault per run into a copy of the
RTL and checks that the named test fails: feed pointer left behind the head,
no feed rewind on abort, no event-builder restart on abort, cut 8 us late, the
decision bits swapped, the first tag after a sequence gap dropped, no restart
on a gap, an end-of-event item removed while the result register is full, a
result posted over a full result register, a skipping sector that keeps its
turn (for ``skip_return`` and for ``outage_return``), a result record sent
before the segments ahead of it, a result record dropped on a full segment
buffer, a result record with the status OK, a segment record that also takes
a result record off its queue, and no count of dropped result records.

Limits
~~~~~~

* ``trigger_valid`` is taken as a one-cycle pulse at most once per 50 cycles.
* Only the model's sizes are exhaustive. The model leaves out time, the hold
  and link-down.
* A lookup reads every owed entry from the oldest one. A held sector that
  owes many tags repeats it for every issued tag, and a sector that comes
  back after a long outage reads up to 255 entries before it posts its first
  skipped tag. Each such lookup takes up to 260 cycles of the sequencer, and
  the other sectors wait that long for their turn (243 cycles at most in
  ``outage_return``). It is bounded by the hold. Starting the repeated lookup
  at the first entry not yet read removed about a quarter of the lookup
  cycles in a trial run, for about 100 LUT4, and was left out because no
  unit test shows it.
* No unit test starts a list between the copy of a sector's state and its
  lookup with repeated tag values, the case that the skipped lookup of
  "Event builder pipeline" guards against.
* Skipped tags still reach the sender at its rate of about one result per
  10 fast-control cycles, so a run of them keeps the result FIFO full. A
  result that another sector posts meanwhile waits behind up to 32 of them
  (about 3 us), and the returning sector's own result waits for the whole
  run. From the returning sector's tag on, decisions took at most 38.9 us in
  ``skip_return`` and 50.4 us in ``outage_return``. A range message for a
  run of skipped tags would shorten this, but the sender would still have to
  visit every queued entry of the range.
* The record check of the unit testbench takes the posted results and the
  sequencer requests from signals inside the event builder. Only
  ``record_stream`` compares the result records with a plan of its own.
* No test loses a result record on purpose, so what a lost record costs at
  the SRAM buffer (the sector closes by the 1 ms rule) is shown only by the
  buffer's own unit test ``forced``.

Clocks
------

=============  =========  =========================================  ================================
Clock          Frequency  Source                                     Users
=============  =========  =========================================  ================================
link0..link3   100 MHz    200 MHz forwarded link clock on a PCLK     Link receiver n, write side of
                          pin, ECLKSYNCB into the IDDRX2F edge       its hit FIFO
                          clock, divided by 2 in CLKDIVF
fast control   100 MHz    PLL_UR, reference the forwarded            Fast-control receiver, decision
                          fast-control clock, feedback from the      sender, BUSY
                          clock tree
pattern        90 MHz     PLL_LR, reference the fast-control clock   Hit-map builders, pattern
                          (divide by 10, multiply by 9, VCO           engines, fitters, event builder
                          720 MHz)
system         125 MHz    PLL_UL from the 25 MHz oscillator, with    SRAM buffer, MAC transmit,
                          90-degree and SRAM-clock phases            register bus, flash updater
PHY receive    125 MHz    RGMII RXC on a top-bank PCLK pin           MAC receive
=============  =========  =========================================  ================================

The pattern clock is derived from the fast-control clock but is treated as
asynchronous to it, so the two PLLs can lose lock independently. The system
clock does not depend on the fast-control clock, so the registers and the
flash stay reachable while the central trigger is off. Each link receiver
port carries its own divided link clock at the boundary.

Clock crossings
---------------

Every crossing uses one of four cells of ``rtl/lib``: an asynchronous FIFO
with Gray-coded pointers (``cdc_fifo``), a request-acknowledge bridge
(``cdc_bridge``), a two-flop bit synchronizer (``cdc_bit_sync``) and a reset
synchronizer (``cdc_reset_sync``). No other logic crosses a domain.

==============  ==============  ===================================  =========  ========
From            To              Content                              Cell       Depth
==============  ==============  ===================================  =========  ========
link n          pattern         Hit FIFO words (34 bits)             FIFO       2,048
link n          system          Raw sub-event words (34 bits)        FIFO       2,048
link n          system          Link aligned, for the pending count  Bit sync   --
fast control    pattern         Issued tags with arrival time        FIFO       32
pattern         fast control    Per-sector results                   FIFO       32
pattern         system          Segment and result records           FIFO       2,048
pattern         system          Link down, for the pending count     Bit sync   --
fast control    system          Trigger, accept and reject messages  FIFO       256
PHY receive     system          Received frames                      FIFO       4,096 B
system          every domain    Register accesses                    Bridge     1
system          fast control    High-water and system ready for      Bit sync   --
                                BUSY
link n, fast    system,         Clock alive, PLL lock, reset         Bit sync   --
control,        pattern         released
pattern
==============  ==============  ===================================  =========  ========

Nextpnr does not time paths between unrelated clocks. Every crossing must
therefore be bounded after routing: the routed delay of each Gray-coded
pointer bit must stay under the shorter period of its two clocks, and that
of each bridge payload bit (address, data, write flag) and each FIFO data
bit read from LUT RAM under one period of the receiving clock. The bridge samples its payload at least two receiving-clock cycles
after the acknowledge or request toggle is caught, so one period is enough.
This check is part of the release run.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
its reset synchronizer. No port accepts a transfer while the logic behind it
is in reset, and every FIFO holds ``wr_ready`` low until both of its sides
are out of reset.

A domain whose units lie far apart on the die has several synchronizers of
the same source, one next to each unit, so that no reset net crosses the
die. The pattern domain has one per sector chain, one for the event builder
and one for its registers. The system domain has one each for the SRAM
buffer, the MAC, the stack, the register bus with the flash updater, and
the BUSY logic, and the fast-control domain one for the receiver and one for
the decision sender. Copies of one source can release one cycle apart. No
unit sends anything to another in the first cycles after a reset (a link
must align, fast control must train, and a frame or access must arrive
first), so the spread has no effect.

Some units also take a registered copy of their synchronizer's output next
to their own logic: each fitter with its holding register, and in the SRAM
buffer the core, the SRAM port and each of the four raw inputs. A copy is
one flip-flop in a scope of its own and carries a keep attribute, because
synthesis merges flip-flops of one source that sit in one vector. The
reset copy check (``scripts/check_reset_copies.py``) reads the netlist of
the whole card and fails when one of the 28 reset registers is missing or
shares its net with another.

==============  ===============================  ===================================
Domain          Reset sources                    What a reset of this domain alone does
==============  ===============================  ===================================
link n          Power-on, link clock declared    The receiver loses alignment and
                down, register reset             realigns after release. Its hit FIFO
                                                 is flushed, and the pattern side sees
                                                 an abort and closes the open
                                                 sub-event as truncated (INCOMPLETE).
                                                 The other sectors are not touched.
pattern         Power-on, PLL_LR or PLL_UR       Builders, engines, fitters and the
                unlocked, register reset         event builder restart empty. The hit
                                                 FIFOs are flushed and every link
                                                 receiver drops words until its next
                                                 header. The tag FIFO and the result
                                                 FIFO are flushed. The decision
                                                 sender keeps its queue and sends each
                                                 unanswered tag at its cut time,
                                                 flagged as timed out. After release
                                                 the event builder answers only tags
                                                 issued after the release, and results
                                                 for older tags are dropped and
                                                 counted.
fast control    Power-on, PLL_UR unlocked,       The tag queue is cleared, so tags
                fast-control clock stopped       queued at the reset get no decision.
                                                 While the clock is stopped BUSY
                                                 keeps its level. It is asserted
                                                 once the clock returns, until the
                                                 receiver has trained again (about
                                                 49 µs), and a trigger sent in that
                                                 time is lost. The
                                                 decision link finishes the decision
                                                 on the line and sends idle commas,
                                                 with no code error. The tag FIFO
                                                 toward the pattern domain is
                                                 flushed and the event builder drops
                                                 the sector results of the tags that
                                                 it knew.
system          Power-on, PLL_UL unlocked,       BUSY is asserted at once. The raw and
                register reset                   segment FIFOs are flushed and their
                                                 producers drop words until the next
                                                 header or segment.
PHY receive     Power-on, RXC stopped            The frame being received is dropped.
==============  ===============================  ===================================

A link clock is watched from the pattern domain by a toggle flop and a bit
synchronizer. A link whose clock has not toggled for 32 pattern cycles is
declared down. Its sector is then marked MISSING for every issued tag, and
its link domain is held in reset until the clock has toggled for 1,024
pattern cycles again.

BUSY
----

BUSY is driven from a fast-control-domain register in the fabric through a
plain output buffer, so that it is asserted from configuration. It is
asserted while any of these holds:

* the system domain is in reset or PLL_UL is unlocked (asserted
  asynchronously, so BUSY comes up asserted after power-on),
* the SRAM fill or the descriptor ring is above its high-water mark,
* the count of triggered tags whose raw data is not yet stored in the SRAM
  is above its limit (see "Derived sizes"),
* the decision queue holds more than 224 tags,
* the fast-control domain is in reset,
* the fast-control receiver is not aligned (after power-on, after a
  fast-control reset and after a loss of alignment, while it trains).

BUSY is released when none of these holds and the fill levels are below
their low-water marks. BUSY does not wait for a tag that is complete on all
links. While BUSY is asserted the central trigger sends no triggers, so such
a tag would never come, and with one crate switched off no tag is ever
complete on all four links. After a system reset the SRAM buffer starts its
ring at the first tag triggered after the release, and records a sector whose
sub-event for that tag is absent as missing.

Derived sizes
-------------

===================================  ==========================================  ==============
Figure                               Arithmetic                                  Value
===================================  ==========================================  ==============
Link payload                         4 lanes x 400 Mb/s x 8/10 / 32 bits         40 M words/s
Hit rate per sector                  200 hits x 50 kHz                           10 M hits/s
Pattern cycles per event             90 MHz / 50 kHz                             1,800
Seeds per average event              2 pivot layers x 200 / 12 hits              about 34
Engine cycles per average event      34 seeds x 8 cycles plus 35                 about 307
Longest sub-event in the hit FIFO    600 hits + header + END                     603 of 2,048
Decision message                     8 symbols x 10 bits / 200 Mb/s              0.4 us
Trigger message                      5 symbols x 10 bits / 100 Mb/s              0.5 us
Tags waiting for a decision          96 us / 0.5 us minimum spacing              192 of 256
Latest decision end after its tag    96 us + 0.1 us + (k + 1) x 0.4 us - k x      at most 96.9 us
                                     0.5 us + 0.4 us, over a queue of k tags
SRAM demand                          160 MB/s write + 80 MB/s read               240 of 350 MB/s
SRAM fill for 10 ms                  160 MB/s x 10 ms                            1.6 of 4.0 MB
Events pending accept                50 kHz x 10 ms (12 ms expiry: 600)          600 of 1,024
Raw FIFO growth in a trigger burst   (4 x 40 - 125) M words/s x 5.075 us per     178 words per
                                     event, links busy back to back              event
Raw FIFO capacity                    4 x 2,048 words / 178 words                 46 events
===================================  ==========================================  ==============

The decision link drains one decision in 0.4 us, which is less than the
0.5 us minimum trigger spacing, so the queue never grows faster than tags
arrive. Take tag 0 held to its cut time at 96 us while tags 1 to k, each
0.5 us later than the one before, complete early. They leave back to back
after it, so tag k starts at 96 + 0.4 (k + 1) us, which is 96.4 - 0.1 k us
after its own arrival, plus the 0.4 us of its message. The sender checks
the head of its queue at most 0.1 us after the cut time. Every decision
therefore ends at most 96.9 us after its tag, inside the 100 us limit.

The SRAM budget uses average rates, which a burst of triggers exceeds. At the
0.5 us minimum spacing each link sends its sub-events back to back, and the
four links bring 160 M words/s against the 125 M words/s that the SRAM
takes, because raw writes have priority over everything else on the SRAM bus
and follow each other without a gap. An average event (203 words per link)
grows the raw FIFOs by 178 words in all. The raw FIFOs are 2,048 words each
(four EBRs each, 16 in all, from the spare EBRs), which holds 46 such events.
The plan sized them at 70% bus efficiency (368 words and 22 events). The
SRAM buffer counts the triggered tags whose raw data is not yet stored, and
BUSY is asserted when that count reaches 12. With an assumed reaction time of
the central trigger of 2 us (4 further triggers), 16 events of headroom are
used at most. A full raw FIFO still never stalls a link: the words are
dropped until the next header and the record is flagged as truncated.

The hit FIFO also takes up the difference between the link and the pattern
path during a burst. The fitter needs about 267 cycles per candidate, and a
200-hit sub-event lasts 457 pattern cycles on the link, so a sector whose
events bring more than 1.7 candidates falls behind. Each link receiver
therefore holds a hit FIFO of 2,048 words (four EBRs). In the 20-trigger
burst of ``r14_r23_burst_backlog`` sector 1 fills it to 1,062 words, which
overflowed the earlier 1,024-word FIFO.

Contradictions in the requirements
----------------------------------

SRAM size. The requirements give the SRAM as 36 Mbit and 4.5 MB. That is
1M words of 36 bits, and counts the four parity bits of every word. The card
uses 32 bits per word, so 4.0 MB is usable. The 10 ms of events need 1.6 MB
(160 MB/s x 10 ms), so both figures leave ample margin. The external figure
(the 36-Mbit part) is kept, and this arithmetic is recorded.

SRAM placement. The requirements place the SRAM on the board's bottom side,
but the CABGA381 package bonds no I/O bank on the bottom edge of the die
(banks 4 and 5 are not bonded; bank 8 holds the configuration pins). The SRAM
is therefore wired to the lower banks of the left and right sides: its 32
data pins to bank 6 and its 30 address, clock and control pins to bank 3.
The longer traces that this implies enter the SRAM timing budget as assumed
figures.

System-domain interfaces
------------------------

The SRAM buffer, the Ethernet unit, the register bus and the flash updater
meet the main path and each other at the interfaces below. The formats are
in ``rtl/pkg/sys_pkg.sv``.

Raw FIFOs
~~~~~~~~~

Each link receiver's raw stream (``raw_valid``, ``raw_sop``, ``raw_eop``,
``raw_data``) enters a raw FIFO of 2,048 words of ``raw_word_t`` (34 bits,
``sop`` and ``eop`` above the data word). The write side runs on the link
clock and never stalls the link. When the FIFO is full, the word is dropped
and every word after it is dropped until the next ``raw_sop``. The system
side then sees a record that ends without ``eop`` and closes it at the words
written, flagged as truncated. It does the same when the next ``sop``
arrives without an ``eop`` or when the FIFO reports an abort (a reset of the
link domain).

In the card each raw stream is registered once more on its link clock next
to the SRAM buffer (``g_raw_sink`` in ``card_core``), and the fast-control
messages are registered twice, next to the receiver and next to the buffer.
Both registers are cleared by their domain's reset, so a word or message in
flight at a reset is dropped as it would be at the FIFO. They delay each
word by one link cycle and each message by two fast-control cycles, and
change nothing else.

Segment stream
~~~~~~~~~~~~~~

The event builder sends four-word records toward the SRAM buffer on
``seg_valid``, ``seg_data[31:0]`` and ``seg_ready``, in the pattern domain.
Bits 1:0 of the first word give the record kind. In the card two register
slices (``stream_slice``) sit between the two units, one at each end, so
that the event builder's queue state and the record FIFO's space check do
not form one path through the handshake. They pass a word in every cycle and
delay each by two cycles.

=======  ==========  ============================================================
Kind     Record      Words
=======  ==========  ============================================================
0        Segment     The segment record of "Segment record" (sector in bits
                     31:30 of word 0, tag in word 3)
1        Result      Word 0: sector (31:30), status (29:28), segments (27:20),
                     kind (1:0). Words 1 and 2: zero. Word 3: tag (31:8)
=======  ==========  ============================================================

A result record follows the segments of its sector and tag, and it is posted
for every result that the event builder posts to the decision sender, late
ones included. When the 16-record buffer is full, a segment record is
dropped and counted. A result record is dropped only when the buffer stays
full, and the SRAM buffer then closes that sector by the 1 ms rule. The
crossing FIFO toward the system domain holds 2,048 words of
``record_word_t``, whose ``first`` bit marks word 0 of a record, so that the
system side can resynchronize after an abort.

The records wait in this FIFO while raw writes take every SRAM cycle, which
they do through a trigger burst, because the four links then deliver 160 M
words/s against the 125 M words/s of the SRAM. The FIFO is sized for a burst
of 20 triggers at the 0.5 us minimum spacing:

=====================================  ======================================  ==================
Figure                                 Arithmetic                              Value
=====================================  ======================================  ==================
SRAM cycles all taken by raw writes    20 x 4 x 203 words / 125 M words/s      130 us
Records of the burst                   20 x 4 x (1 result + 2 segments)        240 records,
                                                                               960 words
Records held                           2,048 / 4 in the FIFO, 16 in the        528
                                       event builder
=====================================  ======================================  ==================

The burst of ``r14_r23_burst_backlog`` (1.6 segments per sector event) fills
the FIFO to 798 words at most, and no segment record is dropped.

Fast-control messages
~~~~~~~~~~~~~~~~~~~~~

Every trigger, accept and reject that the fast-control receiver decodes is
written, in arrival order, into a 256-word crossing FIFO of
``fc_message_t`` (command and tag) toward the system domain. A full FIFO
drops the message and counts it. It cannot fill in normal operation, because
three messages per trigger at 0.5 us spacing come to at most 6 M messages/s.

Readout stream
~~~~~~~~~~~~~~

The SRAM buffer hands each accepted event to the Ethernet unit as one record
on ``ro_valid``, ``ro_data[31:0]``, ``ro_last`` and ``ro_ready``, in the
system domain. ``ro_last`` marks the last word. The record is:

======  ==============================================================
Word    Content
======  ==============================================================
0       Marker 0xE7 (31:24), tag (23:0)
1       Flags (31:24, ``event_flags_t``), record length in words
        including this header (15:0)
2       Sector state (``event_sectors_t``): raw record missing (3:0),
        raw record truncated (7:4), result status of sector n
        (2n+9:2n+8), result received (19:16)
3       Raw words of sector 0 (15:0) and of sector 1 (31:16)
4       Raw words of sector 2 (15:0) and of sector 3 (31:16)
5       Segment records (15:0)
6 ...   The raw records of sectors 0 to 3 in order, each as received
        (header 0, header 1, hits, trailer), then the segment records,
        four words each
======  ==============================================================

Register bus
~~~~~~~~~~~~

The register bus is mastered by the Ethernet unit in the system domain. Its
master port has the signals of the system side of ``cdc_bridge``:
``bus_valid`` and ``bus_ready`` (a request is taken when both are high),
``bus_address[31:0]`` (a byte address, word aligned), ``bus_write``,
``bus_write_data[31:0]``, and the answer ``bus_done`` (a one-cycle pulse)
with ``bus_error`` and ``bus_read_data[31:0]``. ``bus_read_data`` is valid in
the cycle of ``bus_done`` only, and zero with an error. One access is
outstanding at a time.

Bits 15:12 of the address select a block, and an address with any of bits
31:16 set, or a block that does not exist, answers with an error. Each block
has a register port in its own domain, with the signals of the far side of
``cdc_bridge``: ``reg_valid`` (one-cycle pulse), ``reg_address[9:0]`` (the
word within the block, address bits 11:2), ``reg_write``,
``reg_write_data[31:0]``, and the answer ``reg_done`` (in the cycle of
``reg_valid`` or later) with ``reg_read_data[31:0]``. A word that a block
does not use reads as zero and ignores writes. Blocks in another domain are
reached through a ``cdc_bridge``, which answers with an error when that
domain is in reset or its clock is stopped, and after 256 system cycles.

=====  ====================  ============  ===============================
Block  Address               Domain        Content
=====  ====================  ============  ===============================
0      0x0000 to 0x0FFF      system        Card: image identifier, scratch,
                                           domain resets, status summary
1-4    0x1000 to 0x4FFF      link n        Link receiver n
5      0x5000 to 0x5FFF      fast control  Fast-control receiver, decision
                                           sender, BUSY
6      0x6000 to 0x6FFF      pattern       Event builder, pattern units,
                                           fitters, link clock monitors
7      0x7000 to 0x7FFF      system        SRAM buffer
8      0x8000 to 0x8FFF      system        MAC transmit, MDIO, PHY reset
9      0x9000 to 0x9FFF      system        UDP readout, register access,
                                           session word
10     0xA000 to 0xAFFF      PHY receive   MAC receive
11     0xB000 to 0xBFFF      system        Flash updater and reload
=====  ====================  ============  ===============================

Register access over UDP
~~~~~~~~~~~~~~~~~~~~~~~~

A host sends a request datagram to UDP port 0x4C52 and gets one reply from
that port. A request carries a sequence number, the host's copy of the
session word and up to 32 reads and writes, which run in order. The card
keeps the last reply of each of four hosts, so that a retransmitted request
is answered from it and its writes never run twice, and every reply carries
the session word, which configuration and a system reset clear. The exact
rules, as corrected by the replay model, are in "Ethernet and register
access".

Register bus
------------

``reg_bus`` runs in the system domain. It takes one access at a time from
the master port of the Ethernet unit, decodes the block from address bits
15:12 and passes the access on. The card block (block 0, ``card_regs``) is
inside ``reg_bus``. The SRAM buffer, MAC, stack and flash updater blocks are
in the system domain and are reached directly. Each far domain is reached
through its own ``cdc_bridge``, which behaves as "Register bridge" describes.
The master port and the register ports have the signals of "Register bus"
under "System-domain interfaces". The registers of every block, and the
outcome wherever two requests meet on one register, are in the interface
specification, section "Registers".

Ports of ``reg_bus``
~~~~~~~~~~~~~~~~~~~~

==================================  =====  =======  ============================================
Port                                Dir    Domain   Meaning
==================================  =====  =======  ============================================
``clk``, ``rst``                    in     system   System clock and synchronized reset
``bus_valid``, ``bus_ready``,       in,    system   Master port of the Ethernet unit
``bus_address[31:0]``,              out
``bus_write``,
``bus_write_data[31:0]``
``bus_done``, ``bus_error``,        out    system   Answer, one-cycle ``bus_done``
``bus_read_data[31:0]``
``far_clk[6:0]``,                   in     far      Clock and synchronized reset of each far
``far_rst[6:0]``                                    domain
``far_reg_valid[6:0]``,             out    far      Register port of each far block
``far_reg_address[6:0][9:0]``,
``far_reg_write[6:0]``,
``far_reg_write_data[6:0][31:0]``
``far_reg_done[6:0]``,              in     far      Answer of each far block
``far_reg_read_data[6:0][31:0]``
``sys_reg_valid[3:0]``,             out    system   Register port of the system blocks, with
``sys_reg_address[9:0]``,                           one ``sys_reg_valid`` bit each and the
``sys_reg_write``,                                  rest shared
``sys_reg_write_data[31:0]``
``sys_reg_done[3:0]``,              in     system   Answer of each system block
``sys_reg_read_data[3:0][31:0]``
``link_aligned[3:0]``               in     link n   Card status, synchronized inside
``link_down[3:0]``                  in     pattern
``pll_system_locked``,              in     async
``pll_fc_locked``,
``pll_pattern_locked``
``fc_aligned``, ``busy``            in     fc
``link_reset[3:0]``,                out    system   Resets from block 0, to the reset
``pattern_reset``                                   synchronizers of link n and of the
                                                    pattern domain
==================================  =====  =======  ============================================

The far index is 0 to 3 for link n (blocks 1 to 4), 4 for fast control
(block 5), 5 for the pattern domain (block 6) and 6 for PHY receive
(block 10). The system index is 0 for the SRAM buffer (block 7), 1 for the
MAC (block 8), 2 for the stack (block 9) and 3 for the flash updater
(block 11).

=====================  =======  ====================================================
Parameter              Default  Meaning
=====================  =======  ====================================================
``IMAGE_ID``           0        Value of the image identifier register
``TIMEOUT_CYCLES``     256      Time-out of the bridges and of the system blocks
``ALIVE_CYCLES``       16       System cycles without a far clock edge before the
                                bridge calls the domain not ready
``RESET_CYCLES``       16       Length of a domain reset from block 0
=====================  =======  ====================================================

Normal operation
~~~~~~~~~~~~~~~~

``bus_ready`` is high while no access is outstanding and the system domain
is out of reset. A request that is taken is registered first and decoded in
the next cycle, and in the cycle after that ``reg_bus`` presents it to one
block with address bits 11:2 as ``reg_address``. Address bits 1:0 are
ignored. ``bus_done`` follows one cycle after the block's ``reg_done`` or
the bridge's ``sys_done``. The blocks of this section answer one cycle after
``reg_valid`` and never hold an access back. In ``regs-test`` the answer
came this many system cycles after the request was taken:

=============================================  ======
Block                                          Cycles
=============================================  ======
0, card                                        4
7, a system block that answers with reg_valid  4
11, flash updater, one cycle late              5
1 (link 0), 5 (fast control), both at 100 MHz  10 to 11
6, pattern at 90 MHz                           11
10, PHY receive at 125 MHz                     12
=============================================  ======

The answers of the system blocks are registered once in ``reg_bus``. In the
card, each system block (7, 8, 9 and 11) also sits behind a register slice
(``reg_slice``) that registers the access toward the block and the answer
back, so those blocks answer two cycles later than in ``regs-test``.

Errors
~~~~~~

The bus answers with ``bus_error`` in these cases, and a request that ends
in an error at once never reaches a block:

=================================================  =============================================
Case                                               Answer
=================================================  =============================================
Any of address bits 31:16 set, or block 12 to 15   Error two cycles after the request is taken
Far domain in reset, or its clock without an       Error four cycles after the request is taken
edge for 16 system cycles
Far domain reset or stopped while the access       Error when the far reset takes the access, or
crosses                                            after 256 cycles (260 measured with the
                                                   pattern clock stopped)
Next access to a domain whose cancel is not        Error at once
acknowledged yet
System block silent for 256 cycles                 Error (258 cycles measured)
=================================================  =============================================

A system block must answer within 256 cycles. An answer that comes later is
ignored while the bus waits for another block, but it would be taken as
the answer to the next access to the same block.

Domain resets
~~~~~~~~~~~~~

Block 0 drives ``link_reset[n]`` and ``pattern_reset`` high from a flop for
exactly 16 system cycles (128 ns) after a write of one to their bit. Each
output is ORed into the asynchronous input of the domain's reset
synchronizer in the card core, so a reset from a register has the effect of
"Resets" for that domain. A link domain reset this way is held until its
synchronizer sees the second edge of the link clock after the output
falls, and the link then realigns as after any other link reset. The
fast-control domain has no register reset, because the decision sender owns
the tag order.

Resets and the first access after them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A system reset clears ``reg_bus``, block 0 and the system halves of all
bridges. A far reset clears the far half of its bridge and its block, and
every register of that block returns to its reset value. The bridge rules
then hold: the access in progress ends with an error, and no write is
repeated.

The bridge's ready bit passes through a far-domain flop and a two-flop
synchronizer, so an access taken in the first system cycles after a far
reset ends is still refused at once with an error. You retry until it
succeeds. After a reset of link 0 from block 0, ``regs-test`` got its
answer on the first retry. An access that was already crossing when the far
reset ended reaches the block in the first far cycle after the reset and is
executed there. ``regs-test`` places a two-cycle reset of the fast-control
domain at twelve points around a write of ``DECISION_MIN_SEGMENTS``. Two of
the writes arrived in the first cycle after the reset and were executed and
answered. Every write was executed at most once, and a write executed before
the reset was cleared by it.

Connections in the card core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ==================================================
``reg_bus`` or block port                Connected to
=======================================  ==================================================
``far_clk[n]``, ``far_rst[n]``, n 0-3    ``link_clk[n]``, ``link_rst[n]``
``far_clk[4]``, ``far_rst[4]``           ``fc_clk``, ``fc_rst``
``far_clk[5]``, ``far_rst[5]``           ``pattern_clk``, ``pattern_rst``
``far_clk[6]``, ``far_rst[6]``           PHY receive clock and reset of the Ethernet unit
``link_reset[n]``                        ORed with ``link_down[n]`` into ``rst_in`` of the
                                         link n reset synchronizer
``pattern_reset``                        ORed into ``rst_in`` of the pattern reset
                                         synchronizer
``busy``                                 ``busy_d`` of ``evb_top``
``link_regs`` n status inputs            Status ports of ``link_rx_fifo`` n
``fc_regs`` inputs                       ``fc_rx`` status and message pulses, ``evb_top``
                                         fast-control counts and ``busy_d``, and the
                                         system-side BUSY sources
``fc_regs.decision_min_segments``        ``decision_min_segments`` of ``evb_top``
``pattern_regs`` inputs                  ``evb_top`` pattern counts, ``link_down`` and
                                         ``invalid_hits`` of each ``sector_pattern``
``sys_reg_*[3]``                         Register port of ``flash_updater``
=======================================  ==================================================

Verification
~~~~~~~~~~~~

``regs-test`` runs ``tb_reg_bus`` in Icarus with the bus, the four link
blocks, the fast-control and pattern blocks, stand-ins with latencies 0 to
3 for blocks 7 to 10, and the flash updater with the flash model as block
11. Each far domain has its own clock (90 to 123 MHz) and reset
synchronizer.

=============================  ===========================================================
Test                           What it shows
=============================  ===========================================================
``every_block``                A known word of every block is read, the scratch, the
                               decision threshold and a stand-in are written and read back,
                               and the flash identification is read through the bus
``latency``                    The answer times of the table above
``unmapped``                   Blocks 12, 13 and 15 and address bits 16 and 31 answer with
                               an error and reach no block
``far_reset``                  Link 2 in reset answers with an error, fast control answers
                               right after, and link 2 answers once out of reset
``clock_stopped``              The pattern clock stopped answers with an error, and a flash
                               status read right after succeeds
``clock_stops_in_flight``      The time-out ends an access whose far clock stops, link 3
                               answers right after, and the pattern block answers again once
                               its clock is back
``system_timeout``             A silent system block answers with an error after 256 cycles
``domain_reset``               Block 0 holds a link reset for 16 cycles, and link 0 answers
                               again after it
``first_cycle_after_reset``    The sweep of the previous section
``system_reset``               A system reset while a write to block 10 crosses. The
                               scratch reads 0 in the first cycle after the reset, block
                               10 answers on the first access, and the interrupted write
                               was executed once
``read_meets_count``,          The trigger counter read, and cleared, in the cycle of a
``clear_meets_count``          trigger
=============================  ===========================================================

After the unchanged run, ``regs-test`` plants six faults from
``tb/unit/regs/planted.tsv`` in copies of the RTL and fails unless each one
fails the testbench: an unmapped block decoded as block 0, the bridge error
dropped, a two-cycle domain reset, a clear that loses the meeting count, a
decision threshold that resets to 0, and two swapped delay-tap lanes.
``regs-lint`` runs Verilator with ``-Wall``, Icarus and Yosys read_slang on
every block, and then a copy of ``link_regs`` with an unused signal, which
must fail.

Resources
~~~~~~~~~

``make regs-ooc`` synthesizes ``reg_bus`` with block 0 and its seven
bridges and places it out of context at 125 MHz on every clock (seed 1). It
takes 765 LUT4, 53 carry cells and 1,234 flip-flops. The system clock
reached 154.7 MHz and the far clocks 201 to 233 MHz. Synthesized alone,
``link_regs`` takes 119 LUT4, ``fc_regs`` 367 LUT4 and 48 carry cells, and
``pattern_regs`` 181 LUT4.

Flash updater
-------------

``flash_updater`` is block 11, in the system domain. It drives the
configuration flash through the flash pins of the I/O shell in single-bit
SPI mode 0. ``flash_clk_o`` reaches CCLK through USRMCLK, dq0 carries data
to the flash and dq1 data from it, and dq2 (WP#) and dq3 (HOLD#) are driven
high. The SPI clock is the system clock divided by ``CLOCK_DIVIDE`` (8),
which gives 15.625 MHz. The host runs every command through registers, and
the updater never starts a program or erase of the golden image or of the
jump sector.

Flash and its layout
~~~~~~~~~~~~~~~~~~~~

The pin plan does not name the flash part. The updater assumes a 128-Mbit
serial NOR flash with 24-bit addresses, 256-byte pages and 64-KB sectors,
which is the largest size that the 24-bit addresses of the configuration
engine reach.

==============  =====================  =======  =================================  ==============
Region          Addresses              Sectors  Content                            Updater
==============  =====================  =======  =================================  ==============
Primary image   0x000000 to 0x7FFFFF   00-7F    Loaded at power-on and on reload   Allowed
Golden image    0x800000 to 0xBFFFFF   80-BF    Loaded when the primary fails      Refused
Free            0xC00000 to 0xFEFFFF   C0-FE    Unused                             Allowed
Jump sector     0xFF0000 to 0xFFFFFF   FF       Jump page at 0xFFFF00              Refused
==============  =====================  =======  =================================  ==============

ecpmulti writes every image uncompressed, after 256 bytes of 0xFF. An
empty LFE5U-85F design then takes 1,927,955 bytes and the card 1,953,479
bytes, because block RAM contents add to the frames. Each region holds its
image with room to spare.

Dual boot
~~~~~~~~~

The boot sequence is that of the ECP5 in the Lattice technical note
"LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
Feature" (TN1216), and the image format is that of the Trellis tools.

#. At power-on the device reads the image at address 0 in master SPI mode.
#. If that image fails (no preamble, or a CRC error), the device reads the
   jump command in the last page of the flash and loads the golden image
   from the address in it.
#. A reload by PROGRAMN loads the image at the next address of the image
   that is loaded. The next address is the ``BOOTADDR`` word of the
   ``EFB1_PICB1`` tile of each bitstream and holds address bits 23:16.

Both next addresses must therefore be 0. ecpmulti points every image at the
one after it and the last back at 0, so with the primary image pointing at
the golden image a reload after an update would load the golden image
(review finding R21). The ecpmulti of the installed Trellis writes a jump
page only with its ``--golden`` option, and it still points the primary
image at the golden one.

The jump page is written by the project script in the command format that
Trellis uses for it:

==========  ============================================
Bytes       Content
==========  ============================================
0 to 15     0xFF
16 to 19    Preamble FF FF BD B3
20 to 23    0xFF
24 to 31    Control register 0 cleared: 22 00 00 00 00 00 00 00
32 to 35    Jump command 7E 00 00 00
36          SPI read opcode 03
37 to 39    Golden image address 80 00 00
40 to 255   0xFF
==========  ============================================

Commands
~~~~~~~~

You write the flash address into ``ADDRESS`` and a code into ``COMMAND``,
then read ``STATUS`` until ``BUSY`` is clear. A read or a program uses
address bits 23:8 (the page), an erase bits 23:16 (the sector). Each bit
takes 64 ns, and every transfer adds about 0.2 us of chip-select time.

====  ====================  ==========================================  =====================
Code  Command               Transfers                                   Time
====  ====================  ==========================================  =====================
1     Read identification   9F, three bytes into ``IDENTIFICATION``     2.3 us
2     Read status           05, one byte into ``STATUS`` bits 15:8      1.2 us
3     Read page             03 and the page address, 256 bytes into     133 us
                            the page buffer
4     Program page          06, then 05, which must show the write      136 us and the
                            enable latch set, then 02 with the page     program time
                            address and the 256 buffer bytes, then 05
                            until the flash is no longer busy
5     Erase sector          06, 05 as above, D8 with the sector         4.2 us and the
                            address, then 05 until not busy             erase time
====  ====================  ==========================================  =====================

The updater registers every write of ``ADDRESS``, ``COMMAND`` and ``RELOAD``
and acts on it in the next cycle, while the write's answer leaves at once.
A program or erase whose sector is 0x80 to 0xBF or 0xFF is refused in the
cycle after ``COMMAND`` is written. ``PROTECTED`` is set, ``BUSY`` does not
rise and no chip select is made, so the flash never sees even the write
enable. The golden image and the jump page can therefore be written only
through JTAG. A program or erase is also refused, with ``SIZE_UNKNOWN``,
until a read identification since the last reset has returned the capacity
code 0x18 (16 MB) in its third byte. On a smaller part the golden region and
the jump page would fold onto the primary image. When the write enable latch
is still clear after 06 (the flash is write-protected), the command ends
with ``ENABLE_FAILED`` and the program or erase is not sent. The status is
polled at most ``POLL_LIMIT`` (2^22) times, about 5 s, which covers the 2 s
erase time of common 64-KB parts (an assumed figure), and the command then
ends with ``TIMEOUT``.

Reload
~~~~~~

A write of 0x52454C4F to ``RELOAD`` starts a count of
``RELOAD_DELAY_CYCLES`` (125,000 cycles, 1 ms). When it ends, ``reload_n_o``
goes low and stays low until the device reconfigures from the primary
image. The delay lets the reply to that write leave the card first:

====================================================  ==========
Step                                                  Time
====================================================  ==========
Rest of the request, up to 31 further accesses, each  65 us
at most 260 system cycles when its far domain times
out
Reply datagram of about 300 bytes at 1 Gb/s           2.4 us
A readout frame already on the line, 9,000 bytes of   73 us
payload and its overhead
Total                                                 about 140 us
Delay chosen                                          1 ms
====================================================  ==========

The write is refused with ``REJECTED`` while ``BUSY`` is set or when it
carries another value. Once the reload is pending, every command is
refused.

SPI timing
~~~~~~~~~~

dq0 changes with the falling clock edge. dq1 is registered at the pin in
every system cycle and taken in the last cycle of each bit, 7 cycles (56 ns)
after the falling edge that made the flash change it. The round trip from
the clock flop through USRMCLK and CCLK, the flash's clock-to-output time
and the data path back must therefore stay under 56 ns less the flop setup
time. The CCLK path delay and the flash's output time are assumed figures
(the model uses 6 ns, and common 50 MHz parts give 6 to 8 ns).
``flash-test`` passes with board delays of 4 and 3 ns and of 20 and 20 ns
(a 46 ns round trip) and fails, as it must, at 30 and 30 ns (66 ns). Chip
select falls half a bit before the first rising edge, rises half a bit after
the last falling edge, and stays high for two bits (128 ns) before the next
transfer. The model requires 50 ns.

Resets
~~~~~~

A system reset raises chip select at once, cancels a pending reload and
clears the status. A program or erase cut by it can leave its page or
sector partly written, and the flash can still be busy. After a system
reset you read the status until the flash is not busy and then read back or
erase again what was being written.

Flash image
~~~~~~~~~~~

``scripts/flash_image.py`` assembles and checks the flash image.

* ``assemble --primary P --golden G --output O`` runs ecpmulti twice with
  two inputs, each time with the wanted image last, so that ecpmulti points
  it back at address 0. It copies the primary image to address 0 and the
  golden image to 0x800000 of a 16-MB file filled with 0xFF, and writes the
  jump page.
* ``check IMAGE`` requires a 16-MB image, a jump page to 0x800000 in the last
  page, nothing but 0xFF below it in the jump sector, an image at 0 and at
  0x800000, and a next address of 0 in both, read with ecpunpack.
* ``plant --fault jump-address|golden-moved IMAGE OUTPUT`` writes a copy with
  a wrong jump address or with the golden image one sector too high, for the
  test.

``make flash-image`` assembles ``build/regs/flash/image/card_flash.bin`` from
``build/top/card_top.bit`` as both images (``FLASH_PRIMARY`` and
``FLASH_GOLDEN`` choose others), runs ``top-pack`` first if that bitstream
is missing, and checks the result. It is not a CI target, and the image is
never committed.

Verification
~~~~~~~~~~~~

=====================  ===  ===========================================================
Target                 CI   Runs
=====================  ===  ===========================================================
``flash-lint``         yes  Verilator ``-Wall`` on the updater and, with the style rules
                            off, on the flash model, Icarus, Yosys read_slang, then a
                            copy with a planted width mismatch, which must fail
``flash-test``         yes  ``tb_flash_updater`` in Icarus against the pin model at two
                            board delays, then at 66 ns, and 11 planted faults from
                            ``tb/unit/flash/planted.tsv``, each of which must fail it
``flash-image-test``   yes  Packs two empty LFE5U-85F bitstreams from
                            ``tests/cases/flash/empty_85f.config``, assembles and checks
                            them, then checks four images that must fail: ecpmulti with
                            two inputs, ecpmulti with ``--golden``, and the two planted
                            faults of the script
``flash-ooc``               Out-of-context place and route at 125 MHz
``flash-image``             The image of the card
=====================  ===  ===========================================================

``tb/models/spi_flash_model.sv`` is a pin-level model of a serial NOR flash
with 0x9F, 0x05, 0x06, 0x04, 0x03, 0x02, 0xD8 and 0x20, a write enable latch
that every program or erase clears, programs that only clear bits, erases
that set a sector to 0xFF, and every command but 0x05 ignored while busy.
Its busy times are shortened to 2 us for a program and 20 us for a 64-KB
erase. It reports a clock period under 20 ns, chip select high for under
50 ns and HOLD# not high while selected.

``tb_flash_updater`` first reads ``COMMAND``, ``ADDRESS``, ``STATUS``,
``IDENTIFICATION`` and ``RELOAD`` after the reset, and each must read its
reset value of zero. It then tries a program and an erase before the
identification is known, which must be refused without a chip select. It
then reads the identification and the status, erases a sector, programs a
page and reads it back, programs it again to show that only bits are
cleared, and then tries a program and an erase at five addresses each in the
golden region and the jump sector. Every one of them must be refused without
a chip select, and the bytes placed in those regions beforehand must be
unchanged. A part that identifies itself as 64 Mbit must have its program
refused. The testbench then programs the last page below the golden region
and erases the sectors next to the protected ones, writes commands and page
words while busy, and runs a write-protected flash and a flash stuck busy. A
system reset in the middle of a page program must raise chip select at once,
a status read in the first cycle after the reset must answer with zero, the
five registers must read zero again although ``COMMAND`` read 4 and
``ADDRESS`` 0x050000 before the reset, and the next program must be refused until the identification has been read
again, and then work. A reset must also cancel a pending reload. Last come a
reload with a wrong key and the reload itself, which pulled PROGRAMN low 301
cycles after the answer with ``RELOAD_DELAY_CYCLES`` at 300.

The planted faults are the protection removed, the jump sector left open, a
reload at once, the write enable latch not checked, chip select high for two
cycles, dq0 sampled instead of dq1, HOLD# driven low, a 62.5 MHz SPI
clock, the size check removed, and ``COMMAND`` or ``ADDRESS`` set to all
ones by the reset.

``make flash-ooc`` (seed 1) placed the updater at 165.3 MHz against
125 MHz, in 485 LUT4, 53 carry cells, 433 flip-flops and one DP16KD for the
page buffer.

SRAM raw-event buffer
---------------------

``sram_buffer_top`` keeps the raw sub-events of every triggered tag, with
the segments and per-sector results of that tag, in the external SRAM until
the central trigger accepts or rejects the event. Accepted events leave on
the readout stream in tag order. You instantiate it once. It holds the four
raw FIFOs, the record FIFO, the message FIFO and the bit synchronizers of the
link state, so every crossing of the unit is inside it. Everything else runs
on the 125 MHz system clock.

Ports
~~~~~

==================================  =====  ==============  ==========================================
Port                                Dir    Domain          Meaning
==================================  =====  ==============  ==========================================
``link_clk[3:0]``                   in     link n          Divided link clocks
``link_rst[3:0]``                   in     link n          Link-domain resets, synchronous
``raw_valid``, ``raw_sop``,         in     link n          Raw stream of ``link_rx_fifo``, one set
``raw_eop``, ``raw_data[31:0]``                            per link, no back-pressure
``link_aligned[3:0]``               in     link n          ``aligned`` of each link receiver
``pattern_clk``, ``pattern_rst``    in     pattern         Clock and reset of the record FIFO's
                                                           write side
``seg_valid``, ``seg_data``,        in,    pattern         Segment stream of the event builder
``seg_ready``                       out
``link_down[3:0]``                  in     pattern         Link clock declared down
``fc_clk``, ``fc_rst``              in     fast control    Clock and reset of the message FIFO's
                                                           write side
``message_valid``, ``message``      in     fast control    ``fc_message_t``, every trigger, accept
                                                           and reject in arrival order
``clk``, ``rst``                    in     system          System clock and its synchronous reset
``sram_*_o``, ``sram_dq_oe``,       out,   system          SRAM side of ``card_io``
``sram_dq_i``                       in
``ro_valid``, ``ro_data``,          out,   system          Readout stream, one event record per
``ro_last``, ``ro_ready``           in                     accepted event
``above_high``, ``below_low``       out    system          SRAM fill or pending count past its
                                                           high mark, and below every low mark
``ring_above_high``,                out    system          Descriptor ring past its high mark,
``ring_below_low``                                         and below its low mark
``reg_*``                           both   system          Register port of block 7
==================================  =====  ==============  ==========================================

Memory layout
~~~~~~~~~~~~~

The SRAM is a 1M x 36 pipelined no-turnaround part, used as 1M words of 32
bits. Each sector owns a quarter of it (word address bits 19:18 give the
sector), split into a raw area and a segment area. Both are circular buffers
that are written in tag order and freed in tag order, so an event's place in
an area follows from the lengths of the events before it. The descriptor
keeps only the lengths, and the free and readout logic keeps one running
pointer per area. Each area starts at offset 0 after configuration and after a
system reset.

===============  ==================  ==============  ===============================================
Area             Offset in sector    Words           Holds
===============  ==================  ==============  ===============================================
Raw              0 to 229,375        229,376 (224K)  Raw records as received, header 0 to trailer
Segment          229,376 to 262,143  32,768 (32K)    Segment records of this sector, four words each
===============  ==================  ==============  ===============================================

The areas are sized for the 12 ms expiry at the average rate, which is the
longest that any event can hold its space:

==================================  ==========================================  ===================
Figure                              Arithmetic                                  Value
==================================  ==========================================  ===================
Raw words per sector in 12 ms       203 words x 50 kHz x 12 ms                  121,800 of 229,376
Segment words per sector in 12 ms   about 2 segments x 4 words x 50 kHz x       48,000 at most,
                                    12 ms, capped by the busy mark              32,768 held
Average bus load                    4 x 203 x 50 kHz writes + 4 x 203 x 50 kHz  61 of 125 M words/s
                                    x 0.5 reads, one word per cycle
Idle cycles                         one before each read that follows a write,  at most 20 M/s
                                    at most one per read                        more
Raw FIFO growth in a trigger burst  (4 x 40 - 125) M words/s x 5.075 us         178 words per event
                                                                                in all, 45 per link
==================================  ==========================================  ===================

Writes follow each other and reads follow each other without a gap, and a
write may follow a read at once. Only a read that follows a write waits one
cycle (see "SRAM bus"), so even the worst mix of the average load keeps 44
of 125 M cycles free. The 20-trigger burst of the unit testbench grows the
raw FIFOs to 878 to 903 words, against 20 x 45 = 900 from the table, with a
readout backlog running at the same time. The segment area is smaller than 12 ms of segments at the average of
the model (2.04 candidates per sector), so the busy mark of the segment
area, not its size, limits it. A segment record that does not fit is dropped
and counted.

SRAM bus
~~~~~~~~

The buffer issues at most one command per system-clock cycle. Every command
loads a new address (``sram_adv_ld_n`` low, no bursts), ``sram_oe_n`` and
``sram_cen_n`` are held low out of reset, and writes set all four byte
enables. The SRAM takes the address on the rising edge of ``sram_clk``, which
``card_io`` forwards from ``sram_capture_clk``, 3.2 ns after ``clk``. A read
word is driven after the first SRAM edge that follows the address and is
taken at the second. A write word is taken at the second SRAM edge after its
address. The FPGA drives the data pins for the whole cycle of a write word. A
read is never issued in the cycle after a write, because its word would
appear right after the edge that takes the write word, before the FPGA has
released the pins. The read also waits after a cycle that was given to a
write that did not issue. A write may follow a read at once. Every SRAM pin
is registered in its I/O cell, so the pins lag ``sram_port`` by one cycle and
read data reaches ``read_data`` 6 cycles after the command
(``READ_LATENCY``).

The SRAM commands have fixed priorities: raw writes first, round robin over
the four sectors, then segment writes, then readout reads. A readout backlog
therefore never slows the draining of the raw FIFOs. The owner of each cycle
is chosen one cycle ahead from registered requests, and a chosen owner that
can no longer issue leaves the cycle empty. A single sector therefore
writes at most two words in three cycles, and several sectors together fill
every cycle. While the raw load is above 125 M words/s, as in a trigger
burst, the segment writes and the readout get no cycle. The segment records,
and the results behind them, collect in the record FIFO (see "Segment
stream"), and the Ethernet unit sends from its readout FIFO (see "Readout"
in "Ethernet and register access"). A raw load above 125 M words/s that
lasts longer than these FIFOs cover makes the event builder drop segment
records and count them, and holds the readout, whose events then wait in
the SRAM.

Descriptor ring
~~~~~~~~~~~~~~~

The ring holds 1,024 descriptors of 142 bits in eight block RAMs. A trigger
takes the next descriptor in arrival order, so the ring is in tag order.

================  ======  ==================================================
Field             Bits    Meaning
================  ======  ==================================================
tag               24      Trigger tag
stamp             14      Arrival time of the trigger, microseconds, wraps
decision          2       None, accept or reject
forced            1       Closed by the 1 ms rule with a record still open
late              1       A record was cut by the 1 ms rule
per sector (x4):
raw closed        1       Raw record stored, truncated or missing
missing           1       No raw record: link unaligned or down, tag
                          skipped, or none by 1 ms
truncated         1       Record cut by a full FIFO, a link reset, a missing
                          trailer, a full area or the 1 ms rule
raw length        10      Words stored, at most 1,023
result seen       1       A result record arrived
result closed     1       Result arrived, skipped, or closed at 1 ms
status            2       ``sector_status_t`` of the result
segments          8       Segment records stored, at most 255
================  ======  ==================================================

One engine reads, changes and writes descriptors, one operation every six
cycles (choose, read, load, compare, execute, write), so no two operations on
one descriptor overlap. That is 20.8 M operations/s against about 25 per event. Pointers into the
ring are 11 bits, a lap bit above the index. ``head`` is the oldest
descriptor and the free pointer; the write pointer is one past the newest.
Between them run nine cursors: one raw cursor and one result cursor per
sector and one decision cursor. A cursor names the oldest descriptor that
its stream may still touch.

Event order
~~~~~~~~~~~

These rules hold in normal operation:

* A trigger writes a descriptor at the write pointer with the tag and the
  time. A sector whose link is unaligned or down at that moment is closed as
  missing at once.
* A raw record is matched on the tag of its header 1 against the
  descriptor at the sector's raw cursor. The same tag opens the record, which
  is then written word by word and closed at its trailer. A newer tag means
  that the crate skipped a tag: the cursor descriptor is closed as missing
  and the match is tried on the next one. An older tag, or a descriptor that
  is already closed, makes the record late: it is dropped and counted.
* Segment and result records are matched the same way at the sector's
  result cursor. A segment is stored and counted in the descriptor, and the
  result closes the sector's result.
* Accept and reject messages are matched at the decision cursor. A newer tag
  passes over an event that got no decision. Decisions come in tag order, so
  that event can never be decided, and it is freed without readout.
* A Reset message starts a new tag sequence. Every raw record, result,
  segment and decision that reaches the engine after it, and whose tag
  differs from that of an event triggered before it, is taken as newer than
  that event, whatever its tag value, until the head has freed those events.
  An equal tag still matches, because an old event's sub-events and its
  accept or reject can come after the Reset, and the result that it owes for
  a skipped tag is posted only when its link moves on to the new sequence.
  The newest tag is unknown until the first trigger of the new sequence. A
  record of the new sequence that finds its cursor on an older event
  therefore closes that slot as missing and moves on, and one that comes
  before its trigger waits for it. A new sequence must not reuse a tag that
  an old event still holds.
* Only the head is ever resolved, so events are read out and freed in tag
  order. The head is read out when it is accepted and all eight of its
  records are closed, and freed when it is rejected and closed, or when it
  has no decision, is closed, and is 12 ms old or was passed over by a
  later decision. Both kinds of free without a decision count as expired.
* When the head is 1 ms old and still open, every raw record that has not
  started and every result is closed, and the event is marked forced. A
  raw record being written is cut by its writer at the words written and
  marked truncated and late, and the rest of it is dropped.
* Freeing the head advances the raw and segment tails of each sector by
  the event's lengths, and moves every cursor that names the head to the
  next descriptor.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================  ====================================================
Requests                                Outcome
======================================  ====================================================
A raw header before its trigger         The writer asks again 32 cycles after each
                                        answer. After 64 tries, about 22 us after the
                                        sub-event's K27.7 on an otherwise idle buffer,
                                        it drops the record and counts a time-out. The
                                        engine serves the other writers, messages and
                                        frees between the tries, which can stretch a try
                                        to about 94 cycles, so the drop comes at most
                                        about 48 us after the header (derived from the
                                        engine's order of service, not measured). A
                                        header older than the newest tag of its sequence
                                        is dropped at once as late.
A result or segment before its trigger  The same wait and time-out on the record path.
The 1 ms rule and a record being        The record is cut at the words written, truncated
written                                 and late, and the event waits for the cut.
A raw record after its event closed     Dropped and counted as late. It never reopens the
                                        event, which may already be read out.
An accept and the 12 ms expiry          An accept taken before expiry is kept. An accept
                                        after the event expired is dropped, counted as late
                                        when a later event is in the ring and as unknown
                                        when the ring is empty. The 2 ms between the 10 ms
                                        limit of the central trigger and the expiry cover
                                        the message FIFO.
A link lost while its records are       Open slots of that sector are closed as missing one
pending                                 by one, and the sector leaves the pending count.
A trigger into a full ring              Dropped and counted as unknown. BUSY prevents it at
                                        the default ring mark.
Readout and raw writes at the SRAM      Raw writes win every cycle.
======================================  ====================================================

Order model
~~~~~~~~~~~

The order of accept, close and free was model-checked before the RTL was
written (``model/murphi/sram_order.m``, run by ``make model-sram``). The
model has a ring of two descriptors, one sector, a crate that sends
sub-events in tag order and may skip a tag, an event builder that posts
segments and results and may lose a result, and a central trigger that
accepts or rejects any time before 10 ms. Time appears only as three ages
per trigger (young, past 1 ms, past 12 ms) that advance in trigger order.
The link may lose alignment or be reset, and the system domain may reset at
any time. The checks are: no region is written after its event was closed or
freed, no event is read out before it is closed, every accepted event is
read out exactly once, cursors stay inside the ring, a message that a state
does not expect (a trailer without a record, a second decision, a trigger
into a full ring) is an error, and the ring can always drain. The nominal
run explores 5,844,113 states in 113 s.

The model decided four rules of the RTL, each shown by a variant that
reverses it: a record being written is cut by its writer and never closed
under it (``cut_under_writer``), the head waits for all its records before
readout (``read_open``), a record for a closed descriptor is dropped rather
than opened (``late_header_opens``), and the accept must come 2 ms before
the expiry (``no_decision_margin``). Each counterexample is a unit test
(``cut``, ``late_sector``, ``forced`` and ``accept_after_expiry``).

The model was cut to one sector, because two sectors did not finish in
five minutes (over 13 million states with the disturbances and the segment
records off). It leaves
out the order in which different sectors close, the data words, the SRAM
bus, the fill levels and the raw FIFO overflow. The unit testbench covers
them.

BUSY levels
~~~~~~~~~~~

``above_high`` is set while any area has less free space than its busy
mark, or while any sector whose link is aligned and up has at least
``pending_limit`` (12) triggered tags without a closed raw record.
``below_low`` is set while every area has at least its release mark free
and no such sector is at the limit. The ring levels compare the number of
descriptors in use with the ring marks. A sector whose link is unaligned or
down is left out of the pending count, and its open records are closed as
missing, so it never holds BUSY. All four levels are registered and are set
(``above_high``, ``ring_above_high``) or cleared (the low levels) during the
system reset. The event builder synchronizes them into the fast-control
domain.

Registers
~~~~~~~~~

The registers of block 7 are given in the interface specification,
section "Registers", subsection "Block 7, SRAM buffer".

Resets
~~~~~~

A reset of the system domain alone empties the ring, clears the counters
and settings, and flushes the raw, record and message FIFOs. Their write
sides see the abort and drop words until the next ``raw_sop`` or record
start. A readout record in progress is cut without ``ro_last``, and the
Ethernet unit, reset with it, drops it. BUSY is asserted during the reset by
the event builder. After the release the ring starts at the first trigger
that arrives. Raw and result records of older tags are dropped, as late when
a newer tag is already in the ring and after the time-out wait ("Where requests
meet") otherwise, and
sectors that send nothing for a new tag are recorded as missing.

A reset of link n alone flushes that raw FIFO. The system side sees the
abort, closes the record being written at the words written, flagged as
truncated, and waits for the next header. The raw stream restarts with the
next sub-event. A reset of the pattern domain flushes the record FIFO, and a
partial record is dropped. The results of its sector and tag are then closed
by a later result or by the 1 ms rule. A reset of the fast-control domain
flushes the message FIFO. Messages lost in it leave events without a
trigger, whose records time out, or without a decision, which expire.

No port takes a transfer during its domain's reset or during the FIFO
flush that follows.

Interface timing
~~~~~~~~~~~~~~~~

Every SRAM pin is registered in its I/O cell on ``system_clk``. The address,
control and write-data pins leave from OFS1P3DX or OFS1P3BX output registers,
each data pin has its own OFS1P3BX tristate register, and read data is taken
by IFS1P3DX input registers. The shell forwards ``sram_clk`` through an
ODDRX1F from ``sram_capture_clk`` (PLL_UL CLKOS2), 3.2 ns after
``system_clk``, so the SRAM takes each command 3.2 ns after the I/O registers
launch it. A read word is taken at the third ``system_clk`` edge after its
address left the I/O cells. With the cycle that ``sram_port`` adds on each
side, a read word reaches ``read_data`` six cycles after its command
(``READ_LATENCY``). nextpnr stops with an error on an I/O register that it
cannot pack into the I/O logic of its pin, so ``make io-ring`` and the
packing of the whole card show that all 61 SRAM pins keep their registers.

The input register of a data pin cannot run on a capture phase of its own.
The I/O logic of a pin has one clock for its input, output and tristate
registers, and nextpnr stops with "conflicting clocks" when they differ, so
read data is taken on ``system_clk`` and the phase of ``sram_clk`` is the
free figure instead. The tables below set its bounds. Write-data setup at
the SRAM needs more than 2.91 ns and read-data hold at the card more than
2.96 ns. The SRAM must release the data pins before the card's write word
reaches them after a read, which allows at most 3.50 ns. PLL_UL moves
CLKOS2 in steps of 0.2 ns, and 3.2 ns (coarse phase 6, fine phase 0) leaves
0.24 to 0.30 ns on each of the three limits.

Every table counts from the ``system_clk`` edge at which the I/O registers
launch an address, in nanoseconds, with the sign and row conventions of the
interface timing budgets ("Interface timing budgets", introduction). The
device figures and the assumed figures A7, A10, A11 and A26 to A30 are listed
there once, in its sections "Device figures" and "Assumed figures".
``make budgets-check`` recomputes these tables with the other interfaces.

Address and control at the SRAM:

===================================================  ===========  ==========  =========
Term                                                 Setup (ns)   Hold (ns)   Source
===================================================  ===========  ==========  =========
SRAM edge after the launch, and to the next launch   +3.200       +4.800      design
Phase error of CLKOS2 against CLKOP                  -0.100       -0.100      A11
Skew of system_clk against sram_capture_clk          -0.200       -0.200      A10
PLL_UL output jitter                                 -0.100       -0.100      A7
Output register against ODDRX1F, both with LVCMOS25  -0.309       +0.245      device
Board, sram_clk against an address or control line   -0.400       -0.400      A29
SRAM input setup and hold                            -1.500       -0.500      A27
Margin                                               +0.591       +3.745
===================================================  ===========  ==========  =========

Write data at the SRAM. The data pins are in bank 6 and ``sram_clk`` in bank
3, and the hold column ends at the earlier of the next data launch and the
release of the pins by the tristate register:

===================================================  ===========  ==========  =========
Term                                                 Setup (ns)   Hold (ns)   Source
===================================================  ===========  ==========  =========
SRAM edge after the data launch, and to the next     +3.200       +4.800      design
Phase error of CLKOS2 against CLKOP                  -0.100       -0.100      A11
Skew of system_clk against sram_capture_clk          -0.200       -0.200      A10
Clock skew between banks 3 and 6                     -0.300       -0.300      A30
PLL_UL output jitter                                 -0.100       -0.100      A7
Output or tristate register against ODDRX1F          -0.309       +0.001      device
Board, sram_clk against a data line                  -0.400       -0.400      A29
SRAM data setup and hold                             -1.500       -0.500      A27
Margin                                               +0.291       +3.201
===================================================  ===========  ==========  =========

Read data at the input register, taken at the third ``system_clk`` edge
(24 ns) from the word that the SRAM drives after its edge of the next cycle
(11.2 ns) and holds until its edge after that (19.2 ns):

===================================================  ===========  ==========  =========
Term                                                 Setup (ns)   Hold (ns)   Source
===================================================  ===========  ==========  =========
Capture edge against the SRAM edges of the word      +12.800      -4.800      design
Phase error of CLKOS2 against CLKOP                  -0.100       -0.100      A11
Skew of system_clk against sram_capture_clk          -0.200       -0.200      A10
Clock skew between banks 3 and 6                     -0.300       -0.300      A30
PLL_UL output jitter                                 -0.100       -0.100      A7
ODDRX1F and LVCMOS25 output to the sram_clk pin      -2.509       +2.475      device
Board, sram_clk to the SRAM                          -1.000       +0.600      A29
SRAM clock to output, output hold                    -3.400       +1.500      A26
Board, data line to the card                         -1.000       +0.600      A29
LVCMOS25 input buffer                                -0.876       +0.826      device
Input register setup and hold                        -0.317       -0.258      device
Margin                                               +2.998       +0.243
===================================================  ===========  ==========  =========

Handover of the data pins from a read to a write in the next cycle. The SRAM
releases the pins after its edge that ends the read word, and the card drives
the write word from its next launch, 4.8 ns after that edge. The gap is
counted at the SRAM pins:

===================================================  =========  =========
Term                                                 Gap (ns)   Source
===================================================  =========  =========
Card launch after the SRAM edge that ends the read   +4.800     design
Phase error of CLKOS2 against CLKOP                  -0.100     A11
Skew of system_clk against sram_capture_clk          -0.200     A10
Clock skew between banks 3 and 6                     -0.300     A30
PLL_UL output jitter                                 -0.100     A7
ODDRX1F and LVCMOS25 output to sram_clk, latest      -2.509     device
Board, sram_clk to the SRAM, longest                 -1.000     A29
SRAM clock to high impedance                         -3.400     A28
Tristate register and LVCMOS25 enable, earliest      +2.510     device
Board, data line from the card, shortest             +0.600     A29
Margin                                               +0.301
===================================================  =========  =========

Handover from a write to a read. The buffer never issues a read in the cycle
after a write, so the card releases the pins at its launch one cycle after
the write word and the SRAM drives the read word from its edge one cycle
after the read address, 3.2 ns later:

===================================================  =========  =========
Term                                                 Gap (ns)   Source
===================================================  =========  =========
SRAM edge after the card's release launch            +3.200     design
Phase error of CLKOS2 against CLKOP                  -0.100     A11
Skew of system_clk against sram_capture_clk          -0.200     A10
Clock skew between banks 3 and 6                     -0.300     A30
PLL_UL output jitter                                 -0.100     A7
ODDRX1F and LVCMOS25 output to sram_clk, earliest    +2.475     device
Board, sram_clk to the SRAM, shortest                +0.600     A29
SRAM clock to low impedance                          +1.000     A28
Tristate register and LVCMOS25 disable, latest       -2.703     device
Board, data line from the card, longest              -1.000     A29
Margin                                               +2.872
===================================================  =========  =========

Every margin is positive, and the three of 0.24 to 0.30 ns are the limits
named above. Note that the read-to-write gap is counted at the SRAM pins.
At the card's own pins, the card's driver can turn on up to 0.3 ns before
the SRAM's driver has turned off, in the worst case of every assumed figure.
The figures rest on assumed part and board figures only, and none has been
measured on a card. nextpnr does not analyse the I/O cells against the
board. It does time the paths between the I/O registers and ``sram_port``,
which are ordinary ``system_clk`` paths, including the inverter from
``sram_dq_oe`` to the 32 tristate registers.

Verification
~~~~~~~~~~~~

``make sram-test`` lints the unit with Verilator, Yosys read_slang and
Icarus, then runs the unit testbench (``tb/unit/sram/``) in Verilator. The
testbench drives the four raw streams, the segment stream and the messages
at their own clocks. It models the I/O registers of the shell and connects
the SRAM pins through the latest delays of the budget to the pin model
``tb/models/sram_model.sv``, with ``sram_clk`` 3.2 ns after ``clk``. The
model takes a command at each edge and drives the read word after the next
edge. From its output hold time to its clock-to-output time, and until it
releases the pins 3.4 ns after an edge without a read, it drives the inverse
of the word, so an early or late sample fails and a late release counts as
contention. It takes write data at the second edge and counts setup and hold
violations, and the testbench counts every overlap of the two drivers on the
data pins and raw words written outside the raw area. Every record on the readout stream is
compared word for word with what was sent.

==========================  ================================================================
Test                        What it shows
==========================  ================================================================
``basic``                   Eight events, accepts and rejects alternating, registers at the
                            end
``accept_10ms``             Accepts 10 ms after their tags; no readout before them
``expiry``                  No decision: the event expires at 12 ms, and the accepted event
                            behind it is read out after it
``late_sector``             Accept at 100 us, sector 2 at 110 us: read out whole after 115 us
``forced``                  Sector 3 silent: read out at 1 ms as missing and forced; its raw
                            record at 1.001 ms and its result are dropped as late
``cut``                     Sector 3 still being written at 1 ms: cut, truncated and late
``accept_after_expiry``     An accept at 12.5 ms reads nothing out and counts as unknown
``burst``                   20 triggers 0.5 us apart, 200 hits on four links, while 10 events
                            of 400 hits are read out: no word lost, BUSY raised and released
``link_unaligned``          Link 2 unaligned for 500 us at 50 kHz: BUSY stays released,
                            sector 2 missing, events read out within 200 us
``fifo_full``               All links at full word rate: records truncated, never mixed
``ring_wrap``               1,100 events of 250 hits: ring, raw areas and tag wrap
``system_reset``            System reset in mid-traffic, a register read in the first cycle
                            after it, a trigger as soon as the message FIFO takes one
``link_reset``              Link 1 reset inside a 600-hit sub-event
``registers``               Water marks move the BUSY levels
``record_abort``            System reset inside the segment records: the next event's records
                            are framed right
==========================  ================================================================

``make sram-planted`` plants eleven faults in copies of the RTL, each of which
its test must catch. ``make model-sram`` runs the order model and
``make model-sram-planted`` shows that its runner fails on a model error.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Synthesized alone, the unit takes 4,142 LUT4, 1,008 carry cells, 4,054
flip-flops, 8 LUT RAM cells and 29 block RAMs: 16 for the raw FIFOs, 8 for
the ring, 4 for the record FIFO and one for the message FIFO. That is over
its estimate of 1,500 LUTs and 8 block RAMs. The LUT and flip-flop figures
were taken with the 512-word record FIFO of one block RAM. The raw FIFOs
were always counted separately, and the rest of the LUTs go mainly to the
nine cursors, the 19-bit area pointers with their comparators, the pipeline
registers of the engine and the eleven 16-bit counters.

``make sram-ooc`` places and routes the unit alone with every clock at
167 MHz. The system clock reaches 160.2 and 157.9 MHz on seeds 1 and 2,
which meets the 125 MHz of the card but misses the 167 MHz target by 4%. The
link, fast-control and pattern clocks meet their own frequency plus a third.
No
system-clock path of the buffer's own logic has more than six LUT levels,
and the worst one, from the engine's operation stage through its turn
logic, is four fifths routing.

Ethernet MAC
------------

``eth_mac`` is the Gigabit Ethernet MAC of the card. It runs RGMII at
1000 Mb/s only, between the RGMII cells of ``card_io`` and the UDP layer.
Transmit runs in the system domain and receive in the PHY receive domain,
and received frames reach the system domain through one ``cdc_fifo``. The
MAC also holds the MDIO master, the PHY reset and the registers of blocks 8
and 10. You instantiate it once and give it both domain resets from their
reset synchronizers.

Ports
~~~~~

================================  ====  ==========  ==============================================
Port                              Dir   Domain      Meaning
================================  ====  ==========  ==============================================
``system_clk``, ``system_rst``    in    system      Clock and synchronous reset
``tx_valid``, ``tx_data[7:0]``,   in    system      Frame to send, from the destination address
``tx_last``                                         to the end of the payload
``tx_ready``                      out   system      Low in reset and while the transmit buffer
                                                    is full
``rx_valid``, ``rx_data[7:0]``,   out   system      Received frame, from the destination address
``rx_last``                                         to the end of the payload
``rx_good``                       out   system      With ``rx_last``, the frame is good
``rx_ready``                      in    system      Consumer takes the byte
``rgmii_txd_rise[3:0]``,          out   system      ODDRX1F inputs, from registers. Rise carries
``rgmii_txd_fall[3:0]``                             bits 3:0 and fall bits 7:4
``rgmii_tx_ctl_rise``,            out   system      TX_EN on both edges, so TX_ER is never sent
``rgmii_tx_ctl_fall``
``mdc_o``, ``mdio_o``,            out   system      MDIO pins, from registers
``mdio_oe``
``mdio_i``, ``phy_int_n_i``       in    pin         Synchronized inside
``phy_reset_n_o``                 out   system      PHY reset, from a register, low in reset
``mac_reg_*``                     both  system      Register port of block 8
``phy_rx_clk``, ``phy_rx_rst``    in    PHY rx      RXC and the reset of its domain
``rgmii_rxd_rise[3:0]``,          in    PHY rx      IDDRX1F outputs
``rgmii_rxd_fall[3:0]``,
``rgmii_rx_ctl_rise``,
``rgmii_rx_ctl_fall``
``rx_reg_*``                      both  PHY rx      Register port of block 10
================================  ====  ==========  ==============================================

The register ports have the signals of "Register bus" (``valid``,
``address[9:0]``, ``write``, ``write_data[31:0]``, ``done`` and
``read_data[31:0]`` after the prefix). The parameters keep their defaults in
the card: ``PHY_RESET_CYCLES`` (1,250,000), ``MDC_HALF_PERIOD`` (28 system
cycles), ``TX_BUFFER_BYTES`` (10,240) and ``RX_FIFO_LOG2`` (12).

Receive
~~~~~~~

The byte of a PHY receive cycle is ``{rgmii_rxd_fall, rgmii_rxd_rise}``.
RX_DV is ``rgmii_rx_ctl_rise`` and RX_ER is the XOR of both edges. A carrier
may start with any number of 0x55 bytes, none included, and the frame
begins after the 0xD5 delimiter. RX_ER outside a carrier (carrier extension
or false carrier) is ignored.

The receiver holds the last four bytes back, so the FCS never reaches the
FIFO. The byte before the FCS is written when RX_DV falls, with its last bit
set and its good bit set only for a good frame. The CRC runs over the frame
and its FCS and must leave 0xDEBB20E3 in the reflected register. Every
carrier ends in exactly one count, the first of this table that applies:

==============  ==================================================  ====================================
Count           Condition                                           Words in the FIFO
==============  ==================================================  ====================================
FIFO drops      No room when the delimiter arrives, or a system     None at the delimiter. A flush
                reset flushes the FIFO during the frame             removes what was written
RX_ER           RX_ER during the carrier                            Up to the FCS, good low
Length errors   Under 64 or over 1,522 bytes with the FCS, or no    Up to the FCS, good low. A long frame
                delimiter (another byte before 0xD5, or RX_DV       is cut after 1,518 words. A carrier
                falling first)                                      without a delimiter writes no word.
CRC errors      Wrong CRC                                           Up to the FCS, good low
Good frames     Every other frame                                   Up to the FCS, good high
==============  ==================================================  ====================================

A frame of fewer than five bytes writes no word and shows only in its
count. The receiver takes frames that follow each other after a single idle
cycle.

A frame writes at most 1,518 words (1,522 bytes less the FCS), and a frame
that grows past 1,522 bytes is cut at the same count. The receiver therefore
starts a frame only when ``wr_level`` is at most 4,096 - 1,518 - 4 = 2,574.
The level is registered before it is compared, so the room flag is two
cycles old, and the 4 words cover the last words of the frame before, which
it may not show yet when the next delimiter follows after one idle cycle.
Since ``wr_level`` is pessimistic, the end of every started frame is
written. A flush that begins within those two cycles is caught by its
``wr_abort`` pulse, and a frame does not start in the cycle of that pulse
or the one after.

Each FIFO word holds the good bit (9), the last bit (8) and the byte (7:0).
On the system side the words leave on ``rx_valid``, ``rx_data``,
``rx_last`` and ``rx_good``. A bad frame leaves whole, with ``rx_good`` low
on its last byte, so the consumer must hold a frame until its last byte
before it acts on it. A bad frame can be 1,518 bytes long.

Transmit
~~~~~~~~

Every frame is written whole into the transmit buffer before it is sent, so
nothing upstream can underrun the line. The buffer is a ring of 10,240 words
of 9 bits, the byte and its last flag, in five DP16KD blocks of 2,048 x 9.
``tx_ready`` is low only in reset and while the buffer is full. To keep the
level compare out of the write path, full means 10,239 or more words in use
in the cycle before.

A frame is sent once its last byte is in the buffer: seven bytes of 0x55,
0xD5, the frame, zeros up to 60 bytes, the FCS (the complemented CRC, low
byte first) and then at least 12 idle cycles. A frame that waits starts
after exactly 12. Each byte is freed as soon as it is sent, so the next
frame is written while the one before is on the line.

A frame longer than 9,014 bytes is dropped. At its 9,015th byte the writer
returns to the first byte of the frame, takes and discards the rest of it up
to ``tx_last`` and counts it in ``TX_DROPPED``.

===================================  ========================================  ================
Figure                               Arithmetic                                Value
===================================  ========================================  ================
Largest frame                        9,000 bytes of payload + 14 of header     9,014 bytes
Line time of the largest frame       (8 + 9,014 + 4 + 12) bytes x 8 ns         72.3 us
Readout time of the largest frame    9,014 bytes / 80 MB/s                     112.7 us
Rate of a buffer written, then sent  9,014 bytes / (112.7 + 72.3) us           48.7 MB/s
Transmit buffer                      5 DP16KD x 2,048 words                    10,240 bytes
Complete frames when the writer      10,240 - 2 - 9,014 bytes                  at least 1,224
waits                                                                          bytes
===================================  ========================================  ================

A buffer that is first filled and then sent would carry only 48.7 MB/s of
jumbo frames, short of the 80 MB/s of accepted events. In the ring the
writer waits only while at least 10,238 bytes are in use, and at most 9,014
of them then belong to the unfinished frame, so a complete frame is on the
line. The line is therefore idle only while no complete frame waits, and the
MAC carries whatever rate the readout delivers, up to the line rate. At
80 MB/s the line is busy 72.3 us of every 112.7 us, and jumbo frames written
at the full 125 MB/s leave back to back with the 12-byte gap (99.7% of the
line). Four blocks (8,192 bytes) cannot hold one jumbo frame.

The MAC takes 8 DP16KD, five for the transmit buffer and three for the
receive FIFO (4,096 x 10 bits, mapped as three blocks of 4,096 x 4). That is
the whole budget of 8 of the Ethernet unit, so the UDP readout and the
register access put the unit over its budget by every block that they use.
The main path uses 67 of the 208 blocks, so the device has room for them.

MDIO and PHY reset
~~~~~~~~~~~~~~~~~~

A write to ``MDIO_COMMAND`` while the master is idle starts one clause 22
frame: 32 preamble ones, start bits 01, the opcode (10 read, 01 write), the
PHY address, the register, the turnaround and 16 data bits. A write while
the master is busy is ignored. MDC is the system clock divided by 56
(2.232 MHz, under the 2.5 MHz limit with room for the oscillator tolerance)
and runs only during a frame. MDIO changes when MDC falls, which gives
224 ns of setup and hold.

On a read the MAC releases MDIO for the turnaround and the data. It samples
each data bit through a two-flop synchronizer two cycles before it raises
MDC, that is 432 ns after the previous rising edge, later than the 300 ns
within which a PHY must drive its bit. With MDIO pulled up on the board, an
absent PHY reads as 0xFFFF.

``phy_reset_n_o`` is low during a system reset, for 1,250,000 system cycles
(10 ms) after it, and whenever bit 0 of ``PHY_CONTROL`` is set.

Registers
~~~~~~~~~

The registers of blocks 8 and 10 are given in the interface specification,
section "Registers", subsections "Block 8, MAC transmit and PHY" and
"Block 10, MAC receive".

Both register ports answer in the cycle after ``reg_valid``, with the
value held in the ``reg_valid`` cycle. ``TX_FRAMES`` counts a
frame at the edge that ends the cycle in which its last FCS byte is at the
ODDRX1F inputs.

Resets
~~~~~~

Each domain has its own reset, and no port takes a transfer while the logic
behind it is in reset (``tx_ready`` and ``rx_valid`` are low, and a register
port does not answer).

===========  =============================================================
Reset        What it does to the MAC
===========  =============================================================
System       A frame on the line is cut, because TX_EN falls in the next
             cycle, and the peer sees a runt or a CRC error. The transmit
             buffer is emptied, together with a frame half written by the
             upstream side, which must offer that frame again from its
             start. An MDIO frame stops, MDC stays low and MDIO is
             released. Block 8 clears, and ``phy_reset_n_o`` is held low
             for 10 ms after the release. The receive FIFO is flushed, so
             frames waiting in it are lost. The frame being received is
             dropped and counted in ``RX_FIFO_DROPS``.
PHY receive  The frame being received is dropped. After the release the
             receiver waits for RX_DV to fall before it looks for a new
             frame, so the tail of the frame is not counted. The receive
             FIFO is flushed and frames waiting in it are lost. A frame
             that was leaving on ``rx_data`` ends with one byte of 0x00
             with ``rx_last`` high and ``rx_good`` low. Block 10 clears.
             The system side is not touched otherwise.
===========  =============================================================

Verification
~~~~~~~~~~~~

``make eth-mac-test`` runs the Verilator testbench ``tb_eth_mac``. It drives
the IDDRX1F outputs and reads the ODDRX1F inputs with a byte-level RGMII
PHY model, models a clause 22 PHY at the MDIO pins, and runs the PHY receive
clock 500 ppm fast against the system clock. Its CRC-32 is table-driven,
written apart from the RTL, and must give 0xCBF43926 for the ASCII string
123456789 before any test runs.

======================  ===========================================================
Test                    What it shows
======================  ===========================================================
``registers``           Every word of both blocks after reset, unused words,
                        ignored writes, the interrupt level, and a read of
                        ``TX_FRAMES`` in every cycle around the end of a frame
``mdio``                A write and reads at the pins (preamble, start, opcode,
                        turnaround, MDC period at least 400 ns, setup and hold
                        of 10 ns, one driver at a time), a command written
                        while busy, an absent PHY
``tx``                  Frames of 60, 1,514, 20, 61, 9,014 (three) and 100 bytes
                        byte for byte with padding and FCS, the preamble and
                        delimiter of each, every gap at least 12 bytes, exactly
                        12 between jumbo frames, and both counters
``tx_rate``             Five jumbo frames offered at 80 MB/s taken without one
                        refused cycle
``tx_oversize``         A 9,015-byte frame dropped and counted, the next one sent
``rx``                  Frames of 64, 1,518 and 1,522 bytes byte for byte
``rx_errors``           A CRC error, 63 and 1,523 bytes, RX_ER, no delimiter, a
                        wrong delimiter and a 3-byte frame, each counted, then
                        a good frame
``rx_back_to_back``     30 frames at the 12-byte gap, with the preamble cut to the
                        delimiter, and one idle cycle apart
``rx_fifo``             A stopped reader, six 1,518-byte frames, two taken and
                        four counted as drops, then a reader taking 30% of the
                        cycles, where every frame that arrives is whole and good
``system_reset``        A reset in mid-transmit and in mid-receive, the next
                        frames clean, ``tx_ready`` low in reset, a frame and a
                        read in the first cycle after it
``system_reset_sweep``  A 12-cycle reset at 300 points over two received frames,
                        a third of a cycle apart. Every frame that arrives is
                        whole and good, and a frame sent after it arrives
``phy_rx_reset``        A reset in mid-receive, the open frame closed bad, the
                        counts cleared, no answer in reset, a read in the first
                        cycle after it, the next frame clean
``counter_wrap``        ``TX_FRAMES`` and ``RX_GOOD_FRAMES`` forced to 0xFFFFFFFF,
                        then counted past the wrap to 0
``phy_reset``           PHY reset released 10 ms after a system reset, then held
                        and released by ``PHY_CONTROL``
======================  ===========================================================

``make eth-mac-planted`` plants 29 faults, one per copy of the RTL, and
requires the test named for each to fail. ``ETH_MAC_ONLY`` picks some of
them by name. ``make eth-mac-lint`` lints every module with Verilator
``-Wall`` and elaborates the MAC in Icarus and Yosys. ``make eth-mac-ooc``
places and routes the MAC out of context with both clocks at 167 MHz, a
third above 125 MHz, and the run record "Ethernet MAC out of context" holds
its figures. The first three targets are in CI.

The testbench does not run RXC with jitter or stop it, and it reaches the
register ports directly, not through ``cdc_bridge``.

Ethernet and register access
----------------------------

The Ethernet stack (``eth_stack``) sits in the system domain between the MAC
and the rest of the card. It answers ARP requests for the card's address and
ICMP echo requests, runs register requests that arrive over UDP on the
register bus master port, and packs the accepted events of the readout
stream into UDP datagrams. It is built from three parts: the receive side
(``eth_stack_rx``), the request engine with its reply entries
(``eth_stack_request``) and the frame builder (``eth_stack_tx``), which
serializes every frame that the card sends. The datagram formats, the status
codes, the rules for hosts and the registers of block 9 are given in the
interface specification, section "Ethernet".

Ports
~~~~~

==========================  =====  ==============================================
Port                        Dir    Meaning
==========================  =====  ==============================================
``clk``, ``rst``            in     System clock (125 MHz) and system reset
``slot_addr[3:0]``          in     Slot address, sampled while ``rst`` is asserted
``rx_valid``, ``rx_data``,  in     Received frame from the MAC, destination
``rx_last``, ``rx_good``           address to the end of the payload
``rx_ready``                out    The stack takes a byte in this cycle
``tx_valid``, ``tx_data``,  out    Frame to the MAC, destination address to the
``tx_last``                        end of the payload, no padding or FCS
``tx_ready``                in     The MAC takes a byte in this cycle
``bus_*``                   both   Register bus master port ("Register bus")
``reg_*``                   both   Register port of block 9 ("Register bus")
``ro_valid``, ``ro_data``,  in     Accepted events ("Readout stream")
``ro_last``
``ro_ready``                out    The stack takes a word in this cycle
==========================  =====  ==============================================

Receiving
~~~~~~~~~

Every frame is written into a 2,048-byte frame buffer as it arrives, and the
header fields are checked once the last byte is in. A frame that needs an
answer is held in the buffer, with ``rx_ready`` low, until its answer has
been handed to the MAC, so the MAC's receive FIFO absorbs what arrives
meanwhile. A frame is dropped and counted under the first reason that
applies:

=================  ==================================================  ==============
Reason             Frames                                              Counter
=================  ==================================================  ==============
Bad frame          ``rx_good`` low with ``rx_last``                    bad frame
Malformed          Shorter than 54 bytes                               malformed
Foreign            Destination MAC neither the card's nor broadcast    foreign
                   (broadcast only for ARP), an ethertype other than
                   ARP or IPv4, an ARP packet that is not a request
                   for the card's IPv4 address, an IPv4 protocol
                   other than ICMP echo or UDP to port 0x4C52
IPv4 header        Version not 4, header length not 5, a bad header    IPv4 header
                   checksum, a fragment (MF set or a nonzero offset),
                   a destination other than the card, a total length
                   under 28 or past the end of the frame
Malformed          A bad ICMP checksum, an echo request longer than    malformed
                   the buffer, a UDP length that does not match the
                   IPv4 length, a bad UDP checksum (zero is not
                   checked), a request whose version is not 1, whose
                   count is over 32 or does not match its length
=================  ==================================================  ==============

Every frame on the wire is at least 60 bytes long without its FCS, so the
54-byte floor drops only runts. The checksum sums are kept during reception
and folded in a pipeline of one adder per stage while the receive side waits
eight cycles after the last byte.

Sending
~~~~~~~

The frame builder sends one frame at a time and chooses at each frame
boundary. ARP replies, echo replies and register replies go first, and a
readout datagram is started only when none of them waits, so a register
reply waits behind at most the readout frame that is being sent (72 us for
a frame of 9,000 bytes). The builder computes the IPv4 header checksum of
every frame it sends. The UDP checksum of every datagram that the card sends
is zero, which IPv4 allows, because the readout header and data would
otherwise have to be summed before the frame starts. The echo reply keeps
the request's identifier, sequence number and data, and its checksum is the
request's checksum updated for the type change from 8 to 0. Echo data leaves
at one byte in three cycles, which is ample for a diagnostic.

The MAC must take bytes at least as fast as the line sends them. The MAC of
this card does so, because its 10,240-byte transmit buffer is written while
the previous frame drains.

Register access
~~~~~~~~~~~~~~~

The rules of "Register access over UDP" in "System-domain interfaces" were
checked with a Murphi model before the engine was written (see "Replay
model" below). The model showed that three of them are wrong or incomplete:
a delayed copy of a request can run again after the host's next request, a
reply entry released after one second can still be reached by a
retransmission, and the host rule for a session word other than its own
leaves a second host locked out. A reset also lets a delayed copy of the
request that opened a session run again, with every write that it holds.
The card therefore keeps the rules below, which replace those of "Register
access over UDP" where the two differ.

#. A host is a source IPv4 address and source port. The card keeps the last
   reply of each of four hosts in an entry with a valid bit, the host's
   last sequence number and the card's session word as sent in that reply.
#. The sequence number is 32 bits and is compared in serial arithmetic. A
   request whose sequence number equals the entry's gets the stored reply
   again and runs nothing. One that is 1 to 2^31 - 1 ahead runs and replaces
   the stored reply. Any other, an older copy overtaken by a later request,
   is dropped without an answer and counted as stale.
#. An entry that has not been used for three ticks of the card's 1-s timer
   (2 to 3 s) is treated as empty. It may go to another host, and a request
   of its own host runs whatever its sequence number. Three ticks cover the
   host's one second of retransmission plus one second for a datagram in
   the network.
#. A request from a host without an entry takes a free entry, or else any
   entry unused for three ticks. If there is none, it gets a busy reply,
   runs nothing and is not stored.
#. Reads always run. The writes of a request run only if the session word
   of the request equals the card's. Otherwise each write is refused and
   flagged, the reply has the session status, and it carries the card's
   word. The session word, the entries and their valid bits are cleared by
   configuration and by a system reset.
#. For three ticks after configuration or a system reset (the quiet time),
   a request that carries session word zero and holds a write gets a busy
   reply and runs nothing. All copies of requests sent before the reset are
   gone by then, so none of them can open a session again.
#. One operation in a request can write the session word (block 9, word 9),
   and later writes of the same request are still judged by the word that
   the request carries.
#. Every operation runs in order. A bus error on one operation is flagged
   in its own reply word and sets the bus error status, and the operations
   after it still run. The session status takes precedence over the bus
   error status.

The register bus is reached through ``cdc_bridge`` cells for blocks outside
the system domain. A bridge that gives up after 256 cycles answers with an
error, but the far side may still complete that write later. The reply then
reports a bus error for a write that ran, so a host must treat a bus error
on a write as "ran at most once", not as "did not run".

Replay model
~~~~~~~~~~~~

The model is ``model/murphi/register_replay.m``, run by ``make model-replay``
(also part of ``make model``). It holds two hosts, one reply entry (fewer
than the hosts, so that they compete for it), four sequence numbers, two
request and one reply slot in an unordered and lossy network, one system
reset, and a timer tick that ages entries and drops datagrams more than one
tick old. Hosts send writes and session openings, retransmit, give up after
two ticks and pick a new session word when they find theirs gone. It checks
that a write runs at most once, that every reply a host takes belongs to its
request and host, and (in a run of its own with one request slot) that each
host can always get a write through. Each rule of the card can be switched
off, and each switch gives its counterexample:

====================  ===============================================  =================
Rule switched off     Counterexample                                   Unit test
====================  ===============================================  =================
Older copies dropped  A write runs, its reply is lost and the host     ``stale``
                      sends the next request. A second copy of the
                      first write, still in the network, then runs
                      again.
Three ticks           The entry counts as unused two ticks after its   ``entries``
                      last use, and a retransmitted copy of the
                      write, still in the network, runs again.
Session check         A write runs, the card is reset, and the         ``reset_session``
                      retransmission runs again.
Quiet time            A request that opens a session runs, the card    ``quiet``
                      is reset, and a delayed copy of the same
                      request finds word zero again and runs a second
                      time. A quiet time of two ticks is not enough
                      either.
Valid bit             After a reset, an entry that comes up holding    ``valid_bit``
                      sequence number 0 answers a host's new request
                      0 with a reply that is not its own.
Host in the key       Two hosts with equal sequence numbers share an   ``two_hosts``
                      entry, and the second gets the first one's
                      reply.
Adopt the word        A host that finds another host's word opens a    ``adopt``
                      session of its own with zero, is refused, and
                      tries again without end.
====================  ===============================================  =================

Two more switches gave no counterexample. With the quiet time in place, a
request that opens a session may also carry other writes, and a host may
open a new session with a word it used before. The card therefore does not
enforce either. The nominal model has 11,822,096 states and takes 64 s on
four threads, and the progress run has 2,306,096 states and 28 s. The model
leaves out reads (they run in every case and change nothing), the bus error
and bridge time-out, more than one reset, host restarts, and the reply data.
A host that restarts must use a new source port, or wait three seconds, so
that the card does not take its first request for a retransmission.

Readout
~~~~~~~

Readout is off after a reset. You enable it with bit 0 of the readout
control register once the destination MAC address, IPv4 address and port
are written. While it is off, the stack takes no new event from the readout
stream, and the events wait in the SRAM buffer, whose own expiry rules
apply. An event in progress is finished when readout is switched off, and an
event that is already in the readout FIFO waits there until readout is
enabled again.

The stack takes the first two words of an event to learn its length (bits
15:0 of word 1, in words with the header), splits the event into fragments
of at most ``F = (D - 44) / 4`` words, where ``D`` is the largest datagram in
bytes, and sends the fragments back to back with their datagram header. A
record that ends before its length is padded with zero words, and one that
runs past it is cut at its length and the rest is dropped. Both are counted
as length mismatches. A length under 2 is taken as 2.

=================================  =======================================  ==============
Figure                             Arithmetic                               Value
=================================  =======================================  ==============
Event of 200 hits a sector         6 + 4 x 203 words, plus 2 segments       826 words,
                                   (8 words)                                3,304 bytes
Bytes added per datagram           14 Ethernet + 20 IPv4 + 8 UDP + 16       82
                                   readout header + 24 preamble, FCS and
                                   gap
Fragment size ``F``                (9,000 - 44) / 4 and (1,500 - 44) / 4    2,239 and 364
                                                                            words
Line time of one event, jumbo      (3,304 + 82) bytes x 8 ns                27.1 us
Line time of one event, 1,500 B    (3,304 + 3 x 82) bytes x 8 ns            28.4 us
Event rate at most                 1 / 27.1 us and 1 / 28.4 us              36.9 and
                                                                            35.2 kHz
Line load at 25 kHz                25 kHz x 27.1 us                         68%
=================================  =======================================  ==============

The readout stream enters a FIFO of 1,024 words in front of the frame
builder. The SRAM buffer reads only in the cycles that raw writes leave free,
and while the four links deliver their sub-events together the raw writes
take every cycle for about 6.5 us per trigger. The builder sends at the line
rate and takes one word in four cycles, so a word that is missing costs line
time that is never made up. The FIFO holds 33 us of words for the builder,
which covers the write runs of five triggers that come close together. The
builder fetches each word while the previous one is sent and adds no idle
cycle inside a frame, so the line and not the stack sets the rate.

=================================  =======================================  ==============
Figure                             Arithmetic                               Value
=================================  =======================================  ==============
Raw write run per trigger          4 x 203 words / 125 M words/s            6.5 us
Words sent during one run          6.5 us x 125 MB/s / 4 bytes              203 words
Time covered by the FIFO           1,024 words x 4 cycles x 8 ns            33 us
=================================  =======================================  ==============

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Synthesized alone (``make eth-stack-synth``), the stack takes 3,293 LUT4,
781 carry cells, 3,359 flip-flops, 19 LUT RAM cells and 4 EBRs (the frame
buffer, the reply store of 4 x 64 words and the readout FIFO of 1,024 x 33
bits). The plan gives 3,000 LUTs and
8 EBRs to the MAC and the stack together, so the LUT budget is exceeded
before the MAC is counted. The sixteen 32-bit counters alone take 512
flip-flops and 256 carry cells.

``make eth-stack-ooc`` places and routes the stack alone at 167 MHz (the
system clock plus a third). On seeds 1 to 4 it reaches 181.4, 175.4, 181.5
and 180.9 MHz, which meets 167 MHz on every seed. The frame builder sends
through an output stage with a skid register, so ``tx_valid``, ``tx_data``
and ``tx_last`` come from registers and ``tx_ready`` reaches only that stage,
which adds one cycle before the first byte of a frame. The worst paths run
from the block RAM reads and through five or six LUTs of control logic in the
request engine, the builder and the receive side. Synthesis leaves the
DP16KD output registers off, so both block RAMs are read through a second
register in the fabric, and the frame buffer answers two cycles after its
address and the block 9 registers one cycle after the
request for a write and two cycles after it for a read.

Verification
~~~~~~~~~~~~

``make eth-stack-test`` runs the unit testbench ``tb/unit/eth_stack`` in
Verilator, one run per test. The testbench contains a MAC model (the
receive handshake, and a 10,240-byte store-and-forward transmit buffer
drained at line rate with 24 bytes of preamble, FCS and gap per frame), a
register bus responder that routes block 9 to the stack's own register
port and the other blocks to a memory that counts every write, a host model
that builds and checks frames with its own checksum code, and a readout
source and collector. The timer tick is shortened to 20,000 cycles.

==================  ==================================================================
Test                What it shows
==================  ==================================================================
``arp``             A request for the card's address is answered, one for another
                    address and a 42-byte runt are dropped and counted
``icmp``            An echo request of 309 bytes comes back with the same data and
                    a valid checksum
``drops``           Bad IPv4 and UDP checksums, another MAC, ethertype, IPv4
                    destination and port, a fragment, ``rx_good`` low and a count
                    that does not match its length are dropped, each under its
                    counter, and an intact request with a zero UDP checksum runs
``registers``       A session is opened, memory and block 9 are written and read,
                    a request of 32 operations runs, the datagram limit is held at
                    1,500
``retransmit``      A retransmitted write gets the same reply and runs once
``two_hosts``       Two hosts with equal sequence numbers get their own replies,
                    also when they retransmit
``reset_session``   A write retransmitted after a reset is refused with the session
                    status and runs once
``quiet``           The opening request replayed in the quiet time gets busy, reads
                    run, and a new session opens after three ticks
``stale``           An older copy after the next request is dropped, and sequence
                    numbers pass the 32-bit wrap
``entries``         A fifth host gets busy, an entry is kept for two ticks so that a
                    retransmission still finds its reply, and after three ticks the
                    fifth host gets an entry
``valid_bit``       A new request 0 after a reset runs and is not answered from the
                    old entry
``adopt``           A second host's opening is refused with the card's word, and its
                    write with that word runs
``bus_error``       Bus errors are flagged on their operations, set the bus error
                    status, and later operations run
``readout_*``       20 events of 200 hits in 9,000 and 1,500-byte datagrams, and 3
                    events of 700 hits in 8 fragments each, with gaps in the
                    readout stream, are reassembled and compared word for word, with
                    every datagram sequence number
``rate``,           250 events of 200 hits offered back to back: 36.8 kHz and
``rate_small``      121.5 MB/s in jumbo datagrams, 35.1 kHz and 116.0 MB/s in
                    1,500-byte datagrams, against 25 kHz and 80 MB/s
``priority``        A register request during readout of 8,104-byte events is
                    answered before any readout frame started after it
``mismatch``        A short and a long record are counted, and the next event is
                    intact
==================  ==================================================================

``make eth-stack-planted`` (outside CI) plants 19 faults in copies of the
RTL, one or more per check, and each must fail its test: older copies run,
entries released after two ticks, no session check, no quiet time, a quiet
time of two ticks, no valid bit clear, entries keyed by sequence number
only, a refusal that carries the request's word, a stored reply cut short,
no IPv4 header check, a wrong echo checksum, a wrong ARP operation, a wrong
sent header checksum, a wrong fragment offset, a lost bus error status,
replies held behind readout, an uncounted length mismatch, a byte lost in
the output stage and a frame builder at half speed (18.5 kHz in ``rate``).
All 19 were caught, each by
the failure that its test looks for.

Limits
~~~~~~

* The stack exceeds its share of the LUT budget.
* Echo requests longer than 2,034 bytes of IPv4 packet are dropped, because
  the frame buffer holds 2,048 bytes.
* While a register request runs, the receive side holds its frame, so ARP
  and echo requests wait in the MAC's receive FIFO. A request of 32
  operations to a block behind a stopped clock can take 32 x 256 cycles
  (66 us) this way.
* The fragment count is found by repeated subtraction, two cycles for each
  fragment, before an event's first datagram.
* The unit testbench runs with the timer tick shortened to 20,000 cycles. The
  full 125,000,000-cycle tick is not simulated.
* No test covers a register request from a host behind a router, jumbo
  echo requests, or a system reset in the middle of a readout datagram.

Reference model
---------------

The reference model is a C++17 library, ``build/model/libtrigger.a``, built
from ``model/src`` with the headers in ``model/include/trigger``. It defines
the hit map, every road test, the fit and the decision bit for bit, and the
testbench uses it as its scoreboard. The same library drives the finding
efficiency study on generated tracks. Build it with ``make model-lib``.

===========================  ==============================================
Header                       Contents
===========================  ==============================================
``formats.hpp``              Hit word, sub-event status, candidate,
                             segment and its four SRAM words, sector
                             result, decision and its eight symbols, and
                             the candidate and segment as the packed bit
                             vectors of the card package
``geometry.hpp``             Geometry file reader
``pattern.hpp``              Hit map, road table, ``find_candidates``
``decision.hpp``             ``make_decision`` and the message check
``generator.hpp``            Tracks, drift times, noise and events
``cases.hpp``                Case file reader (``load_cases``) and writer
===========================  ==============================================

Geometry
~~~~~~~~

The chambers are projective. Chamber A has a 5 mm pitch and chamber B an
8 mm pitch, so a track from the target crosses nearly the same wire number
in both, and the base offsets stay within 7 wires. Layers 3 and 8 are
staggered by half a pitch against the pivot layers.

=======  =======  ===========  =========  ===============
Layers   z (mm)   Angle (deg)  Pitch      Wire 0 offset
=======  =======  ===========  =========  ===============
0 to 5   1000 to  +10, -10,    5 mm       -637.5 mm
         1100     0, 0, +10,              (-635.0 in 3)
                  -10
6 to 11  1600 to  +10, -10,    8 mm       -1020.0 mm
         1700     0, 0, +10,              (-1016.0 in 8)
                  -10
=======  =======  ===========  =========  ===============

Layers are 20 mm apart. The target has half-widths of 2, 2 and 10 mm in x, y
and z, and generated tracks have ``|tx| <= 0.55`` and ``|ty| <= 0.12``. The
drift velocity is 0.05 mm/ns and the longest drift distance 4.0 mm. The
file is ``model/geometry.txt``.

The stereo angle sets how far the roads must reach. Over the ty acceptance a
track moves by ``sin(10 deg) x 0.24 x 1700 / 8 = 8.9`` wires in layer 11 and
9.2 wires in layer 0, so every window fits in the table range of -16 to +15
with the base at ty = 0.

Road table
~~~~~~~~~~

The table is written by ``make road-table``, which runs
``gen_road_table`` and writes ``model/tables/road_table.txt`` (read by the
model) and ``rtl/pattern/road_table_pkg.sv`` (read by the RTL). Both start
with the command that wrote them. ``make road-table-check`` regenerates both
into the build folder and fails on any difference, and
``make road-table-sv-check`` reads the package in Icarus Verilog, Verilator
and Yosys and compares every field with the model table.

The base offset ``b(p, region, l)`` is the wire offset, relative to the seed,
of a track from the origin with ``ty = 0`` that passes through the centre of
the region's middle seed wire, rounded to the nearest wire. The seed layer's
base is 0. Road r covers the ty interval ``[-0.12 + 0.015 r, -0.105 +
0.015 r)``. The generator draws 400,000 tracks from the event generator's
distribution (seed 1), and for every pivot, road and layer it histograms the
hit wire minus ``s + b``. The window is the narrowest one, at most 8 wires
wide, that holds at least 95% of those tracks, the one nearest the mean on a
tie. The seed layer's window is ``[0, 0]``, so on acceptance only the seed
itself is marked in its own layer.

====================  =======  ===============================================
Setting               Value    Reason
====================  =======  ===============================================
Region shift          3        32 regions of 8 wires. Shifts 2 and 4 gave
                               the same efficiency within the statistical
                               error, and shift 2 doubles the base table.
Window coverage       0.95     Narrow windows (3 wires at most) let fewer
                               noise hits win the nearest-to-centre choice.
Threshold             10       9 accepts 50% more fakes, which take the
                               hits of real tracks (95.9% to 96.1%). 11 loses
                               tracks with one hit outside its window (96.2%
                               to 96.3%, against 96.5% to 96.6% at 10).
Seed-layer window     [0, 0]   Marking the seed's neighbours lost about
                               0.25% in close pairs and no duplicate was
                               seen without it.
====================  =======  ===============================================

The tuning runs are recorded in the run record "Road table tuning".

Pattern recognition details
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model follows the section "Pattern recognition" above. It also fixes
the points below, which the RTL must match.

* A layer without a chosen hit has a present bit of 0 and wire and drift
  fields of 0 in the candidate record.
* The chosen hits are picked before any mark of the accepted seed is
  written. The marks then cover every present hit in the two pivot windows
  and the chosen hit of every layer.
* A seed is counted as skipped when it is present but already used at its
  turn. It appears in the trace with its skipped flag and no road test.
* Note that a noise hit one or two wires below a track in layer 2 is
  processed before the track's own seed. It can be accepted with the track's
  hits. The candidate then holds the noise hit as its seed and is usually
  still a match for the track.

``find_candidates`` returns the candidates in the order the engine sends
them, and optionally the statistics (seeds processed, seeds skipped, roads
accepted) and a per-seed trace (best road, best count, accepted).

Decision rule
~~~~~~~~~~~~~

``make_decision`` takes the tag and, for each sector, its result or nothing
when the sector had not reported at the cut time.

* A sector without a result sets its bit in the late nibble and sets the
  timed-out flag. Its bad bit stays 0.
* A reported sector whose status is INCOMPLETE, MISSING or OVERFLOW sets its
  bad bit. Its segments still count.
* The segment total is the sum over the reported sectors, saturated at 255.
  The trigger bit is set when the unsaturated total reaches
  ``decision_min_segments`` (0 to 255, default 1).

Case files
~~~~~~~~~~

Test inputs are text files in ``tests/cases``. Blank lines are ignored and
``#`` starts a comment line.

========================================  ===================================
Line                                      Meaning
========================================  ===================================
``event <tag>``                           Starts an event. The tag is
                                          decimal, 0 to 16777215.
``truth <sector> <x0> <y0> <tx> <ty>``    One generated track, x0 and y0 in
                                          mm at z = 0.
``hits <sector> <count>``                 The sector sends a sub-event with
                                          the next ``count`` lines as its
                                          hit words, in link order.
``<8 hex digits>``                        One hit word.
========================================  ===================================

A sector without a ``hits`` line in an event sends no sub-event for it. The
reader rejects an unknown keyword, a short hit list, a malformed word and a
second ``hits`` line for one sector, with the file and line number.

The committed cases are written by ``make cases`` with fixed seeds, and
``make cases-check`` regenerates them and fails on any difference.

=====================  ======  ===============================================
File                   Events  Contents
=====================  ======  ===============================================
``short.evt``          20      Tags 1 to 20, four sectors at the 200-hit
                               average. Event 6 carries a layer-13 hit in
                               sector 1, which must be dropped and counted.
``burst600.evt``       4       One sector per event with exactly 600 hits,
                               sectors 0 to 3 in turn. Tags 16777214 to 1, so
                               the tag wraps.
``pivot_noise.evt``    4       One track per sector with noise on both
                               neighbouring wires in both pivot layers. Odd
                               events add noise to the 200-hit average.
``small_drift.evt``    4       One track per sector that passes 0.1 mm from
                               its wires in layers 2 and 0. Odd events add
                               noise.
``three_tracks.evt``   4       Three tracks and one noise hit in every
                               sector, 37 hit words each
``one_track.evt``      6       One track and eight noise hits in every
                               sector, 20 hit words each
=====================  ======  ===============================================

Event generator
~~~~~~~~~~~~~~~

A track starts at a uniform point in the target with uniform slopes in the
acceptance, and it is drawn again until it crosses all 12 layers inside
wires 0 to 255. In each layer it hits the nearest wire. The drift time is
the closest distance between the track and the wire, smeared with a
Gaussian of 0.15 mm and divided by the drift velocity, clamped to 0 to 1023
counts. Each sector event has a Poisson number of tracks with mean 2 and
Poisson noise with mean ``200 - 12 x 2``, so the average is 200 hits. Noise
hits are uniform in layer, wire and drift time (0 to 160 counts). In a
burst, one sector is filled with noise to exactly 600 hits. The hits of a
sector are shuffled into link order. The random source is the model's own,
so the files do not depend on the C++ library.

Finding efficiency
~~~~~~~~~~~~~~~~~~

A track is found when exactly one candidate holds at least 9 of its 12 true
hits (layer and wire). A second such candidate is a duplicate and counts as
a miss. Every miss is written to the miss list with its cause and the fate
of its two seeds. ``make efficiency`` runs 20,004 tracks with event seed
1001, which was not used for tuning, and writes the report and miss list to
the efficiency run folder. ``make efficiency-short`` runs 5,002 tracks with
seed 2001 in CI and fails below 95%.

================================================  ==========  ===========
Figure                                            200 hits    600 hits
================================================  ==========  ===========
Found as one segment                              96.37%      80.73%
Duplicates                                        0           0
Fake candidates per sector event                  0.039       0.98
Seeds processed per sector event                  30.0        87.4
Estimated engine cycles per sector event, mean    256         715
Estimated engine cycles, largest                  408         920
================================================  ==========  ===========

The requirement of 95% is met at 200 hits with a standard error of 0.13%.
The engine cycles are an estimate of 8 cycles per processed seed, the cost
of an accepted one, plus 16 cycles for the scan of the pivot layers.
Both the mean and the largest event stay well inside the 1,200 cycles
allowed per average event.

The study assumes a Poisson mean of 2 tracks per sector event. The
requirements give no multiplicity, but the card's own budgets rest on it: the
fitter's cycle budget counts about 2 candidates in an average event and 2
tracks with 1 fake in a 600-hit burst, and 2 tracks of 12 hits leave 176
noise hits per 200-hit event, about 6% of the wires, which is the noise
occupancy that the duplicate rule of the pattern engine was sized on. The 95%
bar is met at this multiplicity. The efficiency falls with the multiplicity,
because close pairs are lost more often:

======================================  ======  ======  ======  ======
Mean tracks per sector event            1       2       3       4
======================================  ======  ======  ======  ======
Found as one segment                    97.48%  96.51%  95.48%  94.00%
Fake candidates per sector event        0.017   0.034   0.059   0.109
======================================  ======  ======  ======  ======

Each column has about 10,000 tracks (``make efficiency``, sensitivity table).

Tracks within 4 wires of another track in layer 2 are found at about 68%,
against 98.8% for isolated tracks. Of the close-pair misses in the trial
run of ``make efficiency-pivot-mark`` (10,000 tracks, seed 3001), 113 were
accepted with too few true hits and 85 were below the threshold, and none
were duplicates or had both seeds marked. Both come from the choice of one hit per layer: the road window is
wider than the distance between the two tracks, the engine takes the hit
nearest the window centre, and so the first track of a pair often takes some
of the second track's hits, which leaves the second below the threshold or
with wrong hits. Narrowing the marking of the pivot windows to the chosen
pivot hit (plus or minus 0 to 3 wires) changed the close-pair figure only from
71.4% to at most 72.1% in that run (the trial's table is in the efficiency run
folder), so the pivot marking of the duplicate rule is not the cause. The lever is a finer prediction of each layer's wire, for
example by interpolating between the two pivot hits, which the engine does not
do yet.

The fit quality (residuals and pulls against the generated truth) comes
from the fitter's study, ``make fit-quality``, whose figures are in the
section "Segment fitter". The generator keeps each track's parameters, its
crossing of every layer (wire, signed offset, distance) and its drift counts
in ``TrueTrack``, and the study takes each true side from the sign of the
offset.

Make targets
~~~~~~~~~~~~

===========================  ======  ========================================
Target                       CI      Action
===========================  ======  ========================================
``model-lib``                        Builds the library
``model-tools``                      Builds the tools into
                                     ``build/model/bin``
``model-test``               yes     Unit tests, then planted bad inputs
                                     that must be rejected
``road-table-check``         yes     Regenerates the road table and package
``road-table-sv-check``      yes     Compares the package with the table
``cases-check``              yes     Regenerates and loads the cases
``formats-sv-check``         yes     Compares the packed candidate and
                                     segment with the card package
``efficiency-short``         yes     Short efficiency study
``road-table``, ``cases``            Rewrites the committed files
``efficiency``                       Full study and its report
===========================  ======  ========================================
