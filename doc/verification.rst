Verification
============

The card is checked at three levels. Unit testbenches compare the pattern
unit and the fitter bit for bit with the C++ reference model and exercise the
receivers, crossing cells and event builder at their ports. The top-level
testbench drives the card at its pins and checks every decision, segment and
read-out event against the same model. CI also plants faults in copies of the design and
flow and fails unless its checks catch each one.

Top-level testbench
-------------------

The top-level testbench drives the card at its pins and checks it against the
bit-exact model. It is a Verilator 5 build with timing enabled and a C++ main
loop. The card (``card_top``) sits in a thin SystemVerilog shell
(``tb/top/tb_top.sv``) that also holds the SRAM and flash pin models, the
segment tap and the PLL lock overrides. Every other driver, the PHY and its
hosts, the decision receiver and the scoreboard are C++ and keep time in
picoseconds. The main loop advances to the earliest of the
drivers' next edges and the card's own next timed event, sets the input pins
and evaluates the card.

Components
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Component
     - What it does
   * - Link driver (four)
     - Its own 8b/10b encoder, sub-event framing from the case files, idle
       K28.5 with K28.3 as the first idle word after each sub-event and as
       every 16th idle word. Four lanes at 400 Mb/s on both edges of a
       200 MHz forwarded clock whose edges sit in the middle of the bits.
       Each link has its own ppm offset (random within ±100 ppm), per-lane
       skew (±250 ps inside the bit and 0 to 3 whole symbols), and can wander
       against the card and drift its data against its clock.
   * - Link faults
     - Code error (a balanced group that is no code and cannot form a comma
       with any neighbour), disparity error (a hit symbol in the other
       disparity's form), a K27.7 word with D27.7 in one lane, short frame,
       wrong size, missing trailer, oversized sub-event (1,010 hits), stall
       (no sub-event before a set time) and clock stop with restart. A
       restarted link starts a fresh transmitter, and sub-events that fell
       due while it was off are lost.
   * - Fast-control driver
     - 100 MHz forwarded clock and 100 Mb/s 8b/10b data with its own ppm
       offset, wander and a settable clock-to-data phase that can drift.
       Sends trigger, accept, reject and reset messages with the check
       byte. Triggers and resets go out in order and are held while BUSY is
       asserted. An accept or reject is sent after each decision (accept
       when the trigger bit is set, or at random with ``+accept_percent``),
       only when it delays no trigger.
   * - Decision receiver
     - Samples ``dec_data`` 2.5 ns after each edge of ``dec_clk``, aligns on
       K28.5, decodes 8b/10b with disparity, and checks the start symbol,
       the check byte and that no control symbol sits inside a decision. The
       end of a decision is the end of its last bit.
   * - RGMII PHY
     - RXC at 125 MHz with its own offset against the card's 25 MHz
       oscillator (+85 ppm, ``+phy_ppm``). RXD and RX_CTL change midway
       between the RXC edges, the low nibble around the rising edge. The
       transmit pins are sampled on both edges of the card's TXC. Every frame
       that the card sends must have seven preamble bytes, the delimiter, at
       least 64 bytes with a good FCS, no TX_ER, and at least 12 idle bytes
       before it. RXC can be stopped and restarted on a fresh edge. The PHY
       does not model its own reset and ignores ``phy_reset_n``.
   * - Hosts
     - Two stations, each with its own MAC and IPv4 address, answer and send
       ARP, send ICMP echo requests and check the replies byte for byte, and
       check the IPv4 header checksum and the UDP checksum of every frame
       that the card sends. CRC-32, the checksums and the packet formats are
       written apart from the RTL. One register client per station sends
       requests to UDP port 0x4C52, keeps every reply by sequence number and
       retransmits with the same number when no reply comes within 400 µs.
       It checks that every operation comes back with its own address and
       write bit, and that a write returns the value written. A request
       refused as busy is sent again as a new request every 50 µs.
   * - Readout assembler
     - Takes the readout datagrams, checks that they come from port 0x4C53,
       that their sequence numbers follow each other and that the fragments
       of an event come in order at the right word offset, reassembles the
       event records and reports every lost datagram.
   * - SRAM
     - ``tb/models/sram_model.sv`` on the SRAM pins, behind the board delays
       of the SRAM unit testbench (4 ns toward the SRAM, 1 ns back). The
       write data and its output enable are delayed by the same 4 ns as the
       clock and the address, because they leave through the same kind of
       output buffer and trace. Its timing and protocol errors, and both
       sides driving the data pins at once, fail the test.
   * - Flash
     - ``tb/models/spi_flash_model.sv`` on CCLK (the net ``cclk`` of the
       USRMCLK model), ``flash_cs_n`` and ``flash_dq``, with the board's
       pull-ups on the data pins and on MDIO. Its errors fail the test. The
       testbench counts the chip selects and watches ``reload_n``.
   * - Scoreboard
     - For each tag and sector, the model's ``find_candidates`` and
       ``fit_candidate`` on the hits that reached the card, packed as the
       four segment words. The decision of a tag whose sectors are all known
       comes from the model's ``make_decision``. For every sub-event it keeps
       the raw record that the link driver sent (header 0, header 1, the hits
       up to 1,000 and the trailer), and the central trigger's answer.

Checks
~~~~~~

Every test runs these checks on every decision:

* Decisions leave in trigger order, exactly one per trigger.
* A decision ends at most 100 µs after the end of its trigger message.
* The check byte is right and the decision link shows no code, disparity
  or framing error.
* Flag bits other than trigger and timed out are zero. The timed-out flag is
  set exactly when a sector is late, and no sector is both bad and late.
* The trigger bit is set exactly when the segment count reaches
  ``decision_min_segments`` (1).
* The sector bits and the segment count follow the expectation of each
  sector, in the table below.

Segments are compared word for word at the tap
``card_top.u_core.seg_valid``, ``seg_ready`` and ``seg_data[31:0]``, sampled
on the rising edge of ``card_top.u_core.pattern_clk``. Within one tag and
sector the order must be the model's. A segment of a tag that was never
triggered, a segment of a sector that sent nothing, and a partial record at
the end of a run are errors. The tap also carries the result records of
"Segment stream". Every sector reported in time needs exactly one, with
nonzero status exactly when the decision marks the sector bad, and with a
segment count equal to the segment records before it. In ``r6_tag_burst``
and ``r14_r23_burst_backlog`` a missing result record is only counted,
because the specification lets the event builder drop result records while
32 of them wait. ``r6_tag_burst`` also counts segment records dropped in
the event builder. The tap names are kept
in ``tb/top/dut_taps.svh``.

Readout
^^^^^^^

In the tests that read events out, the testbench writes the readout
destination (the first host's MAC, IPv4 address and port) and then answers
each decision with an accept or a reject. Every event record that the
assembler delivers is checked against the format of "Readout stream" in the
specification:

* An accepted event is read out exactly once. A rejected event, or one that
  was never answered, is never read out.
* Word 0 carries the marker 0xE7 and the tag, and word 1 the accepted flag,
  no late-drop flag, no 1 ms flag, and the length of the record read out.
* Word 2 marks as missing exactly the sectors that sent no sub-event, as
  truncated those whose sub-event had no trailer or was cut by a clock stop,
  and carries the result bit and status of every result record seen at the
  tap.
* The raw record of each sector is the one that its link driver sent, word
  for word. Where a hit symbol was corrupted on the link, only the length,
  the headers and the trailer are compared. A sector whose sub-event was
  sent while its link realigned must be missing or truncated.
* The segment records of each sector are those of the model, in the model's
  order, or those seen at the tap where the model cannot know them.

Expected sector results
^^^^^^^^^^^^^^^^^^^^^^^

The expectation of a sector follows from what its link driver sent. A
sub-event that ends at most 66 µs after its trigger (30 µs before the 96 µs
cut time) must be reported in time, one that ends 96 µs or more after its
trigger must be late, and one in between may be either.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Expectation
     - When
     - Check when reported in time
   * - Exact
     - Clean sub-event
     - Not bad, segments bit for bit
   * - Flagged, exact
     - Short frame, wrong size or oversized sub-event, or a K27.7 word with
       one lane corrupt. The hits that reach the card are known (the first
       half, all, or the first 1,000).
     - Bad, segments bit for bit from those hits
   * - Corrupt
     - Code or disparity error, missing trailer, or a sub-event cut by a
       clock stop. The hits that reach the pattern engine are not known.
     - Bad, segments not compared, the total is at least the known sum
   * - Not sent
     - The case file has no hits line for the sector
     - Bad (missing) or late, no segments
   * - Link down
     - The sub-event fell due while the link clock was stopped
     - Bad (missing), never late, no segments
   * - Any
     - Around a domain reset, and on a restarted link until its first good
       result
     - Only order, count and deadline

A late sector adds nothing to the segment count. Segments of a late but
otherwise exact sector are still compared at the tap, because the card
stores them.

Tests
~~~~~

Each test is a named run of the one binary (``+test=NAME``) and ends with
``NAME: PASS`` or ``NAME: FAIL reason``. Triggers come every 20 µs
(``+period_us``), and each sub-event leaves its link 1 µs after its trigger
(``+fe_latency_us``). The testbench holds every PLL lock low for the first
8 µs (``+power_on_us``), because the PLL model runs its outputs only once it
is locked, and the reset synchronizers must see their reset with the clock
running, as the device's global set and reset gives them at configuration.
Before the first trigger the testbench waits for BUSY to be released (at
least 10 µs after power-on, at most 400 µs), then for the links to align
(at most ``+settle_us``), and sends a fast-control reset.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Test
     - Stimulus
     - Expected
   * - ``basic``
     - ``short.evt``, 20 events
     - Everything exact
   * - ``burst600``
     - ``burst600.evt``, a 600-hit sub-event in each event
     - Everything exact and in time
   * - ``short_frames``
     - Short frames in every second event, one sector each
     - Flagged, exact
   * - ``code_errors``
     - Code and disparity errors, alternating
     - Corrupt
   * - ``malformed``
     - Wrong size, missing trailer, oversized, in turn
     - Flagged, exact or corrupt
   * - ``stalls``
     - Link 1 sends nothing for 150 µs, then catches up
     - Sector 1 late where its sub-event was held, then exact
   * - ``drift``
     - Every link ±150 ppm, 2 ns wander, 150 ps data drift. Fast control
       −120 ppm, 2 ns wander, 800 ps phase drift.
     - Everything exact
   * - ``r1_pattern_reset``
     - PLL_LR lock held low for 4 µs in mid-traffic. The next trigger ends
       as the lock returns.
     - One decision per tag, in order, within 100 µs. Tags triggered from
       100 µs before the reset to 2 µs after it are Any.
   * - ``r2_link_reset``
     - ``burst600.evt``. The link of the largest sub-event of the third event
       stops for 2 µs halfway through it. Events continue for 1.2 ms, the
       time that realignment may take.
     - That sector corrupt for that tag, Any until its first good result,
       which must come within 1 ms. Other sectors exact.
   * - ``r4_link_clock_stop``
     - Link 2 stops for 200 µs in mid-traffic
     - Sector 2 missing and in time while down, first good result within
       1 ms of the clock returning. Other sectors exact and in time. A
       sector 2 sub-event that ended less than 30 µs before the stop is Any,
       because the link-down rule reports every tag that the sector has not
       answered yet as MISSING.
   * - ``r6_tag_burst``
     - 200 triggers at the 0.5 µs minimum spacing. Every link stays silent
       until 100 µs after the last, then sends them as empty sub-events. BUSY
       is not honoured in this test.
     - All in order within 100 µs, late and timed out. Six normal events
       afterwards are exact. Segments that the event builder drops while the
       SRAM buffer holds ``seg_ready`` low are counted, provided the rest
       keep the model's order and the result record counts them.
   * - ``r11_fc_phase``
     - Fast-control data phase stepped over eight positions across the bit
       (625 ps to 9,375 ps after the rising clock edge). PLL_UR is unlocked
       for 2 µs at each step so that the receiver trains again.
     - Four triggers per step, all decided and exact
   * - ``fc_reset``
     - PLL_UR lock held low for 4 µs. Triggers honour BUSY, which covers the
       reset and the fast-control receiver's training after it.
     - Tags queued at the reset may get no decision. The first trigger after
       BUSY falls must be decided.
   * - ``system_reset``
     - PLL_UL lock held low for 4 µs
     - BUSY asserted within 100 ns and held. Decisions exact and on time.
       Segments around the reset are not compared.

The tests below also use the PHY, the hosts, the SRAM and the flash. Each
starts with an ARP request from both hosts, which must be answered within
200 µs, and (except ``r7_r18_registers``) the write of a session word. The
readout tests then write the readout destination. Their pass criterion
includes the checks of "Readout" above, and at the end of the readout the
card's ``Events sent`` register must equal the events that arrived (when no
system reset cleared it) and ``Length mismatches`` must be zero.

The card refuses a write that carries session word zero during a quiet time
of two to three seconds after a system reset, counted in one-second ticks of
the Ethernet unit. A simulation cannot last that long, so the shell forces
the unit's ``quiet`` signal low 300 µs after each release of the system
reset, as three ticks of 100 µs would. The tap is
``card_top.u_core.u_stack.quiet`` in ``tb/top/dut_taps.svh``. A parameter for
the tick length at the top of the card would make the force unnecessary.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Test
     - Stimulus
     - Expected
   * - ``readout_half_accepted``
     - ``short.evt``, 20 events every 20 µs, each accepted or rejected at
       random with a 50% accept fraction (``+accept_percent``)
     - Every accepted event read out once, bit for bit. No rejected event
       read out. At least one of each.
   * - ``rejected_freed``
     - 20 events, all rejected, then 1.1 ms of waiting, then four events
       accepted
     - Nothing read out of the rejected ones, the four read out. The ring
       level in the ``status`` word of block 7 is zero after the rejects and
       after the four are read out.
   * - ``accept_10ms``
     - 12 events, each accepted 10 ms after its decision
     - Every event read out bit for bit, none accepted early
   * - ``expiry_12ms``
     - 12 events accepted at once except the last, which is never answered,
       so that no later decision passes over it. The test runs until 12.5 ms
       after that tag, then sends four more events.
     - The unanswered event is never read out. Every other event is read
       out, the four late ones included, and ``expired`` of block 7 reads
       one.
   * - ``r14_r23_burst_backlog``
     - 24 events every 20 µs whose accepts are all held until 5 µs before
       a burst, then 20 triggers of ``short.evt`` events (200 hits per
       sector) at the 0.5 µs minimum spacing while the readout drains the
       backlog. BUSY is not honoured.
     - Every event read out with its raw records word for word, none
       truncated, and segments as the model's. ``truncated``, ``stray`` and
       ``timeouts`` of block 7 read zero. Decisions may be late (the 30 µs
       margin of the in-time rule is not applied). The segment records
       dropped at the SRAM and at the event builder are logged.
   * - ``r15_late_sector``
     - Events every 200 µs. Link 2 holds the third event's sub-event until
       105 µs after its trigger, so that sector 2 reports at 110 µs, and the
       event is accepted 100 µs after its trigger.
     - Sector 2 late in the decision, the accept sent at 100 µs, and the
       event read out after sector 2's sub-event with its raw record and
       segments and without the 1 ms flag
   * - ``r20_link_alignment``
     - Events every 20 µs (50 kHz) for 1.3 ms, 50% accepted. Link 2 sends
       random code groups for 5 µs, so that its receiver loses alignment.
     - BUSY never asserted. Sector 2 Any and its raw records missing or
       truncated until its first good result, which must come within 1 ms.
       The other sectors exact and on time, in the decisions and in the
       readout.
   * - ``r7_r18_registers``
     - The first request after power-up carries sequence number 0. A write
       is retransmitted after the second host has written the same
       register. Both hosts then use sequence number 100. Last, PLL_UL is
       unlocked for 4 µs.
     - The first request runs. The retransmission gets the stored reply and
       does not write again. Each host gets its own reply for sequence 100.
       After the system reset the reply carries a session word of 0, the
       stored reply is gone, and a write with the old session word is
       refused with the session status.
   * - ``r3_register_errors``
     - A read of link 2 with its clock stopped, then a flash status read in
       the same request. A read of the pattern block while PLL_LR is
       unlocked, with the same flash read.
     - Each first read answers with an error and the flash read after it
       succeeds, and so does the next request
   * - ``reset_link_access``
     - Traffic at 50 kHz, 50% accepted. One request writes ``DOMAIN_RESET``
       bit 1 and then reads ``REALIGN_COUNT`` of link 1 31 times.
     - Reads may be refused only until the first one that succeeds. Link 1
       realigns within 1 ms, the other sectors stay exact, and the readout
       checks hold.
   * - ``reset_pattern_access``
     - As above with ``DOMAIN_RESET`` bit 4 and reads of ``LINK_DOWN``
     - As above. Tags around the reset are Any.
   * - ``reset_fc_access``
     - Traffic, then PLL_UR unlocked for 4 µs. From 1 µs before the lock
       returns, requests of 32 reads of block 5 follow each other until one
       holds the change from refused to answered.
     - Reads may be refused only until the first good one. Tags queued at
       the reset may get no decision, and answers sent from the reset until
       BUSY falls may be lost.
   * - ``reset_system_access``
     - Traffic, then PLL_UL unlocked for 4 µs. As soon as the lock returns,
       the second host reads two system registers and retries until the
       card answers. Six events follow.
     - The first reply has session word 0 and no error. Events around the
       reset are not compared in the readout, and the six after it are
       read out bit for bit.
   * - ``reset_phy_rx_access``
     - Traffic with readout, then RXC stopped for 4 µs. Requests of 32 reads
       of block 10 follow from the moment RXC returns.
     - A read of block 10 answers within 200 µs, none fails after a good
       one, and the readout checks hold for every event
   * - ``arp``
     - An ARP request for an address that the card does not have, and one
       from the second host
     - No reply to the first, one reply to the second
   * - ``icmp_echo``
     - Echo requests with 0, 56, 1,000 and 1,472 bytes of data
     - Four echo replies with their data, within 200 µs each
   * - ``bad_crc``
     - A request that writes ``SCRATCH``, sent with a wrong FCS
     - No reply, ``RX_CRC_ERRORS`` one higher, ``SCRATCH`` unchanged
   * - ``jumbo_readout``
     - Four ``burst600.evt`` events with every sector filled to 600 hits,
       all accepted
     - A readout datagram over 1,472 bytes and none over 9,000, and an event
       split into numbered fragments and read out bit for bit
   * - ``flash_update``
     - Read identification, erase sector 0x00, program the page at 0x000100
       with random data and read it back. Program and erase at five
       addresses of the golden region and the jump sector. Read the golden
       page at 0x800000. Write the reload key.
     - The part reads 0xEF4018 and the page reads back as written. Every
       protected command sets ``PROTECTED`` with no chip select and no
       write at the flash model, and the golden page reads 0xFF.
       ``reload_n`` falls 0.9 to 1.1 ms after the reply to the reload
       write.

The tests below check features of the interface specification one at a
time. Their figures and outcomes are those of its register tables and of
its sections "Fast-control reset" and "Block 7, SRAM buffer".

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Test
     - Stimulus
     - Expected
   * - ``register_map``
     - At idle, 153 words of blocks 0 to 11 read, every defined register and
       the first and last unused word of each block. Each word written with
       all ones, and a writable one also with 0x5A5A5A5A and its reset value,
       each followed by a read. The datagram limit written with 100, 20,000,
       4,000 and 9,000. Six reads outside the map. Then eight events, 50%
       accepted, and ``COUNT_CLEAR`` written with 1 and then 6.
     - Every word as its table gives it (reset values, widths, unused words
       zero, writes to read-only words ignored). ``RX_GOOD_FRAMES`` and
       ``TX_FRAMES`` equal the frames counted at the PHY. The limit reads
       1,500, 9,000, 4,000 and 9,000. Each read outside the map gets a bus
       error and the reply the bus error status. After the events the trigger,
       accept, reject, decision, stored, read-out, rejected and events-sent
       counts match the traffic. Each ``COUNT_CLEAR`` bit clears its own
       counter and leaves ``DECISION_COUNT``.
   * - ``mdio``
     - Through ``MDIO_COMMAND``, a read of PHY 1 register 2, a write of 0x01E1
       to register 4 and its read-back, a read of register 3 followed in the
       same request by a second command, and a read of absent PHY 5
     - ``MDIO_STATUS`` holds 0x0022, 0x01E1, 0x1622 and 0xFFFF. The pin model
       of the PHY's management interface sees exactly five frames with the
       commanded opcode, address, register and data, and no error.
       ``MDIO_COMMAND`` keeps the command that started its frame.
   * - ``mac_rx_errors``
     - Ten events read out at 50 kHz. Between them, four requests that write
       ``SCRATCH``: one with a wrong FCS, one cut to 40 bytes with its own
       FCS (44 bytes), one padded to 1,523 bytes with a good FCS, and one
       with RX_ER during byte 30. The block 10 counters and ``Bad frames``
       are read before and after each.
     - Each bad frame adds one to its own counter (``RX_CRC_ERRORS``,
       ``RX_LENGTH_ERRORS`` twice, ``RX_ER_FRAMES``) and to ``Bad frames``,
       and nothing else changes but ``RX_GOOD_FRAMES``, one for each read.
       No reply to a bad frame, ``SCRATCH`` never written, every event read
       out bit for bit.
   * - ``sram_late_records``
     - Two events 20 µs apart, then four every 300 µs. Link 2 holds its
       sub-events from the first trigger until 1.1 ms after it. The first
       event is accepted and the second rejected, whatever their decisions.
       Then link 1 sends a sub-event with a tag 100 above the newest and one
       with tag 0, and the central trigger accepts the first of these tags
       and rejects tag 0. Four events follow.
     - The first event read out with the 1 ms flag, sector 2 missing and no
       raw words of sector 2, the second never. ``LATE`` counts each late raw,
       result and segment record of both (11 in the run of "Results"), and
       one more for tag 0. ``TIMEOUTS`` reads 1, ``UNKNOWN`` 2 more,
       ``STRAY`` 0, and the event builder's ``CORRUPT_COUNT`` 2 more. The
       first sub-event of link 1 after tag 0 is flagged for its tag order,
       and the four events are read out bit for bit.
   * - ``fc_reset_readout``
     - 24 events every 20 µs, all accepted. PLL_UR unlocked for 4 µs from
       3 µs after the fourth trigger, while its tag waits in the decision
       queue.
     - Every event accepted after BUSY falls reaches the host within 1.2 ms
       of its trigger (``+readout_bound_us``), and ``EXPIRED`` is not zero,
       which shows that an event lost its decision with its descriptor in
       the SRAM buffer. The test waits up to 13 ms for the readout, so that
       a wait for the 12 ms expiry fails on the bound, not on the limit.
   * - ``link_marker_error``
     - ``three_tracks.evt``, four events, all accepted. In the second event
       the K27.7 word of link 1 carries D27.7 in one lane, picked at random,
       and K27.7 in the other three.
     - Sector 1 of that event flagged, with result status INCOMPLETE, the
       model's segments at the tap and in the readout, and its whole raw
       record of 40 words. Sector 1 of the next event not flagged.
   * - ``link_clock_stop_status``
     - No traffic. The clock of link 0 stops (held low, data frozen) for
       25 µs. ``STATUS`` of block 0 and ``LINK_DOWN`` are read before the
       stop, at its end, and every 25 µs after the clock returns.
     - At the end of the stop, link 0 down in both registers with its
       aligned and domain-ready bits clear, and the other links aligned.
       ``led[2]`` off from 2 µs after the stop. All four links aligned and up
       within 1 ms of the clock returning, with ``led[2]`` lit.
   * - ``link_clock_stop_record``
     - One event with 20-hit sub-events, and on link 2 the 600-hit sub-event
       of ``burst600.evt``. The clock of link 2 stops 4 µs into it and stays
       stopped. Three more triggers follow 10 µs apart from 5 µs after the
       stop, with nothing from link 2. The first event is accepted and the
       others rejected.
     - Sector 2 MISSING in the last three decisions and INCOMPLETE or
       MISSING in the first. 20 µs after the last answer ``PENDING`` of
       sector 2 reads 0, ``REJECTED`` and ``TRUNCATED`` have risen by 3 and
       1, and ``FORCED`` is unchanged. The first event is read out with
       sector 2 truncated and without the 1 ms flag, and the ring is empty.
   * - ``fc_reset_sequence``
     - Tags 0x52C812 to 0x52C814, all rejected, until the ring is empty.
       Then a Reset message and six tags from 0xD2C9F6, which compares older
       than 0x52C814, all accepted. Each sub-event of the new tags leaves as
       its trigger message begins, so its header can reach the SRAM buffer
       before the trigger.
     - Every raw record of the new tags read out word for word. ``LATE``,
       ``FORCED`` and ``EXPIRED`` unchanged, ``REJECTED`` 3, every
       ``PENDING`` 0, the ring empty, and BUSY never asserted after the
       Reset. No sub-event of the new tags is flagged, the first of each
       link included.
   * - ``fc_reset_skipped_tag``
     - As ``fc_reset_sequence`` with 16 new tags whose sub-events leave
       1 µs after their triggers, and the crate of sector 3 sends nothing
       for 0x52C814. That event still waits for sector 3 at the Reset.
     - As ``fc_reset_sequence``. The old event is freed on its reject, not
       by the 1 ms rule.
   * - ``fc_reset_tag_order``
     - ``one_track.evt``. Tags 0xB3DC2B to 0xB3DC2D with a 20-hit sub-event
       on every link, all rejected, until the ring is empty. Then a Reset
       message and tags 0x33DD41 to 0x33DD43, all accepted, each sub-event
       leaving 1 µs after its trigger.
     - No sector of the new tags bad or late in its decision, segments as
       the model gives them, and every event read out bit for bit.
       ``STRUCTURE_ERROR_COUNT`` of every link and ``TAG_ORDER_COUNT``
       unchanged from before the Reset to the end, and the ring empty.
   * - ``fc_reset_tag_order_silent``
     - As ``fc_reset_tag_order``, and the crate of sector 1 sends nothing
       for 0x33DD41
     - Sector 1 MISSING for 0x33DD41 and not late. Otherwise as
       ``fc_reset_tag_order``, so the first sub-event of link 1 after the
       Reset (0x33DD42) is not flagged.
   * - ``fc_reset_late_subevent``
     - ``one_track.evt``. Tags 0xF9DA8C to 0xF9DA8E with a 20-hit sub-event
       on every link, all rejected. A Reset message follows the trigger of
       0xF9DA8E directly, and the sub-events of 0xF9DA8E leave 1 µs after
       its check byte. Once the ring is empty, tags 0x79DD0C to 0x79DD0E,
       all accepted, each sub-event leaving 1 µs after its trigger.
     - No sector of the six tags bad or late in its decision, and every
       event of the new tags read out bit for bit. ``STRUCTURE_ERROR_COUNT``
       of every link, ``TAG_ORDER_COUNT``, ``LATE_RESULT_COUNT``,
       ``UNKNOWN_RESULT_COUNT``, ``EXPIRED``, ``FORCED``, ``TRUNCATED``,
       ``LATE``, ``UNKNOWN`` and ``TIMEOUTS`` unchanged over both sequences.
       ``STORED`` rises by 3 over each sequence, ``REJECTED`` by 3 over the
       old one and ``READ_OUT`` by 3 over the new one. Every ``PENDING`` 0,
       BUSY never asserted after the Reset, and the ring empty after each
       sequence.
   * - ``fc_reset_late_skip``
     - ``one_track.evt``. Tags 0x66E8B6 to 0x66E8B8 10 µs apart, all
       rejected, and the crate of sector 1 sends nothing for 0x66E8B7. A
       Reset message follows the trigger of 0x66E8B8 directly, and the
       sub-events of 0x66E8B8 leave 1 µs after the Reset's check byte. Then
       tags 0xE6E99B to 0xE6E99D, all accepted, each sub-event leaving 1 µs
       after its trigger.
     - Sector 1 MISSING for 0x66E8B7 and INCOMPLETE for 0x66E8B8, flagged
       for the skip, and no other sector of the six tags bad or late. The
       ``STRUCTURE_ERROR_COUNT`` of link 1 rises by 1 over the old sequence
       and by 0 over the new one, the other counters as in
       ``fc_reset_late_subevent``. The run logs when each receiver opens its
       restart after the Reset's check byte, and when header 1 of 0xE6E99B
       reaches its tag check.
   * - ``fc_reset_continued_skip``
     - ``one_track.evt``. Tags 0x3B7A15 to 0x3B7A17, all rejected, until the
       ring is empty. Then a Reset message and tags 0x3B7A18 to 0x3B7A1B,
       which go on from the old tag, all accepted. The crate of sector 2
       sends nothing for 0x3B7A19.
     - Sector 2 MISSING for 0x3B7A19 and INCOMPLETE for 0x3B7A1A, flagged
       for the skip, and no other sector bad or late. The
       ``STRUCTURE_ERROR_COUNT`` of link 2 rises by 1 over the new sequence,
       and every other counter as in ``fc_reset_late_skip``, with
       ``STORED`` and ``READ_OUT`` rising by 4 over the new sequence.

Run them with:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Runs
   * - ``make tb-loop``
     - Loopback tests of the testbench itself, in CI
   * - ``make tb-loop-planted``
     - The loopback tests with planted faults, each of which must fail, in
       CI
   * - ``make tb-top``
     - The CI subset: ``basic``, ``short_frames``, ``code_errors``,
       ``malformed``, ``r1_pattern_reset``, ``r2_link_reset``,
       ``r6_tag_burst``, ``readout_half_accepted``, ``arp``, ``icmp_echo``,
       ``bad_crc``, ``r7_r18_registers``, ``r3_register_errors``, ``mdio``,
       ``mac_rx_errors``, ``link_marker_error``, ``link_clock_stop_status``,
       ``link_clock_stop_record``, ``fc_reset_sequence``,
       ``fc_reset_skipped_tag``, ``fc_reset_tag_order``,
       ``fc_reset_tag_order_silent``, ``fc_reset_late_subevent``,
       ``register_map``, ``fc_reset_late_skip``, ``fc_reset_continued_skip``
   * - ``make tb-top-1``, ``tb-top-2``, ``tb-top-3``
     - The CI subset in three parts that CI runs side by side, part n
       taking every third test from the n-th on. The parts share one build,
       which the first part to take its lock makes.
   * - ``make tb-top-full``
     - Every test. ``accept_10ms`` and ``expiry_12ms`` simulate 10 to 13 ms
       and take several minutes each.
   * - ``make tb-top-planted``
     - The card tests with planted faults, each of which must fail (not in
       CI)

Every target ends with a line ``N passed, M failed``. A test that cannot
run fails: a missing case file, a model that cannot load its tables, a
failed Verilator build, a missing result line or a run past the time limit.

Plusargs
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=``
     - ``basic``
     - Test name
   * - ``+seed=``
     - 1
     - Seed of every random choice
   * - ``+case=``
     - per test
     - Case file
   * - ``+events=``
     - 12
     - Least number of events, repeating the case file with new tags
   * - ``+period_us=``
     - 20
     - Trigger spacing
   * - ``+settle_us=``
     - 1000
     - Longest wait for the links after BUSY is released
   * - ``+fc_phase_ps=``
     - 5000
     - Fast-control data edge after the rising clock edge
   * - ``+reset_us=``, ``+down_us=``, ``+stall_us=``
     - 4, 200, 150
     - Lengths of the domain resets, the link 2 stop and the stall
   * - ``+ignore_busy=1``
     - off
     - Go on if BUSY is never released (logged)
   * - ``+no_segment_tap=1``
     - off
     - Skip the segment comparison
   * - ``+max_sim_us=``
     - 6000
     - Cap on simulated time
   * - ``+power_on_us=``
     - 8
     - PLL locks held low after power-on
   * - ``+phy_ppm=``, ``+phy_offset_ps=``
     - 85, 0
     - RXC offset, and the RXD transitions away from the middle between
       RXC edges
   * - ``+card_ip=``, ``+host_ip=``
     - 192.168.1.16, 192.168.1.1
     - The card's address at slot 0, and the first host's (the second host
       has the next address)
   * - ``+session=``
     - 0x5E55
     - Session word written at the start
   * - ``+accept_percent=``
     - 50
     - Accept fraction of the readout and domain reset tests
   * - ``+readout_limit_us=``
     - 2000
     - Longest wait for the readout of every accepted event
   * - ``+link=``
     - per test
     - Link that a test disturbs: 1 in ``link_marker_error``,
       ``fc_reset_tag_order_silent`` and ``fc_reset_late_skip``, 0 in
       ``link_clock_stop_status``, 2 in ``link_clock_stop_record`` and
       ``fc_reset_continued_skip``, and 3 in ``fc_reset_skipped_tag``

Loopback tests
~~~~~~~~~~~~~~

The loopback tests check the testbench without the card.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Checks
   * - ``coder``
     - 11 code groups against the standard tables, all 268 symbols in both
       disparities round-tripped, and a 200,000-symbol stream with no run
       longer than 5 bits and no comma off a symbol boundary
   * - ``loop_link``
     - Four drifting, skewed links with every fault kind, and a clock stop
       inside a sub-event, into a testbench receiver with comma alignment,
       deskew within four symbols and framing. Hits and flags are compared
       for 94 sub-events.
   * - ``loop_fc``
     - Seven messages per phase at eight phases across the bit, with drift.
       The one with a bad check byte is dropped.
   * - ``loop_decision``
     - 40 decisions from a testbench sender through the receiver into the
       scoreboard, eight of them timed out
   * - ``crc``
     - CRC-32 of the ASCII string 123456789 against 0xCBF43926, the residue
       of a frame with its FCS, and the IPv4 checksum of a known header
   * - ``loop_eth``
     - Two RGMII PHYs back to back (+85 and −40 ppm, one with its data 300 ps
       off centre) between the host and a card stand-in written in the
       loopback bench. ARP, three echo requests, register requests with the
       session word, a bad address and a retransmission, then the event
       records of 50 tags, half accepted, read out as datagrams of at most
       2,239 event words, so that events of 800 hits per sector leave in
       fragments. The readout checks of the card tests judge them.

Each check was seen to fail on a planted fault (``make tb-loop-planted``): a
wrong code table entry, a changed hit word, a phase drift wider than the
bit, and a decision that is late, out of order, has a wrong trigger bit, is
missing, is repeated, has a bad check byte or carries a code error. The
Ethernet checks failed on a wrong CRC-32 and on each of these faults of
``loop_eth`` (``+plant_eth=``):

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Fault
     - Planted
     - First error reported
   * - ``crc``
     - An FCS bit flipped in every frame that reaches the host
     - No ARP reply
   * - ``gap``
     - 8 idle bytes between the stand-in's frames
     - Interframe gap of 8 bytes
   * - ``preamble``
     - 6 preamble bytes
     - No ARP reply (the frames are counted bad)
   * - ``sequence``
     - A wrong sequence number read from every reply
     - Reply with a sequence number that was never sent
   * - ``arp``
     - ARP reply to another target address
     - ARP reply names another target
   * - ``echo``
     - One byte of the echo data changed
     - Echo reply data differs
   * - ``ip_checksum``, ``udp_checksum``
     - A checksum bit flipped
     - Checksum wrong
   * - ``fragment``
     - Fragment 1 numbered 2
     - Accepted event never read out
   * - ``loss``
     - One datagram not sent
     - Accepted event never read out, one datagram lost
   * - ``bit``
     - One raw word bit flipped in an accepted event
     - Raw word differs
   * - ``rejected``, ``missing``, ``duplicate``
     - A rejected event read out, an accepted one left out, one read out
       twice
     - The matching readout error

Results
~~~~~~~

``make tb-top-full`` was last run on a ``git archive`` copy of 2bc5e01 with
the five function tests above and the SRAM buffer's free of passed-over
events added, because the working tree held an unfinished change of the
SRAM port at the time. All 38 runs passed, in 39 minutes with the build. The new runs took
31 s (``register_map``), 19 s (``mdio``), 35 s (``mac_rx_errors``), 66 s
(``sram_late_records``) and 34 s (``fc_reset_readout``). Once the change of
the SRAM port was complete in the working tree, its build passed the CI
subset, ``register_map``, ``sram_late_records``, ``fc_reset_readout``,
``reset_fc_access`` and ``r15_late_sector`` (``tb/top/run_tests.sh``, three
lists side by side). The other 18 runs of ``make tb-top-full`` were not
repeated on it.

In ``fc_reset_readout`` BUSY fell 53.1 µs after the reset, two events were
freed without a decision, and the slowest of the 20 events accepted after
the reset reached the host 270 µs after its trigger. The same test on the
buffer before that change failed at 12,185 µs, because every accepted event
waited for the expiry of the undecided one. ``reset_fc_access`` finished its
readout at 0.86 ms. Whether it meets an undecided event depends on where its
reset falls. It starts the reset 2 µs after a probe request of 32 reads,
which took 73.9 µs in a run of d0e1090 and 51.4 µs at 2bc5e01. At d0e1090
the reset therefore began about 2 µs after the end of a trigger message,
while that tag waited for its decision with its descriptor in the SRAM
buffer, and the readout waited until 12.7 ms. At 2bc5e01 the reset cuts the
trigger message itself, which leaves no descriptor, so nothing waits, as in
the coverage runs of beb7b47. ``sram_late_records`` counted 11 late records
for the two held sectors (two raw, two result and seven segment records).

An earlier run of ``make tb-top-full`` was made at commit 021f3c1, with the SRAM buffer,
Ethernet, the register bus and the flash updater in ``card_core``, while the
fitter was being changed for its side search in the working tree. 32 of 33
runs passed. The one that failed is listed here with its cause as far as the
log shows it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Failure
   * - ``r14_r23_burst_backlog``
     - No raw word is lost: 35,652 raw words of 44 events were read out
       word for word, and ``truncated``, ``stray`` and ``timeouts`` read
       zero. But the event builder dropped 29 segment records during the
       burst (``SEGMENT_DROP_COUNT``), so nine events were read out without
       some of their segments, and one segment of tag 44, sector 1, has
       present bit 1 clear where the model sets it (word 0 418dffa0 against
       418dffe0).

Earlier runs of the same integration also failed ``r4_link_clock_stop``,
before its sub-event that ends 4 µs before the clock stop was made Any, and
``r6_tag_burst``, with segments of the six normal events dropped in the
event builder while the SRAM buffer took the 800 result records of the
burst. Both pass now. The drops in ``r6_tag_burst`` come and go with the
build, and the test counts them when they come.

Some figures of the passing runs: ``r20_link_alignment`` kept BUSY released
while link 2 realigned in 351 µs, ``reset_fc_access`` caught the end of the
reset with 5 of 32 reads refused before the first good one (each request
waited about 74 µs behind a readout frame), the link 1 and pattern resets
from ``DOMAIN_RESET`` refused one read each, ``reload_n`` fell 998.8 µs
after the reply to the reload write, and ``accept_10ms`` and ``expiry_12ms``
simulated 10.8 and 13.2 ms. The whole target took 30.4 minutes, and the CI
subset (``make tb-top``) about 5 minutes with its build.

Planted faults in the card tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks that only the card can exercise are shown to fail by
``make tb-top-planted``. Each run plants one fault, in the expectation of its
test (``+plant_top=NAME``) or in the board model of the shell, and must end
in ``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Planted fault
   * - ``readout_half_accepted``, ``+plant_sram_data``
     - The write data reaches the SRAM model without the 4 ns board delay,
       as in the SRAM unit testbench, so the SRAM stores what is on the pins
       after the card has released them
   * - ``readout_half_accepted``, ``+plant_top=events_sent``
     - One more event expected in ``Events sent``
   * - ``arp``, ``+plant_top=arp``
     - A reply expected for an address that the card does not have
   * - ``bad_crc``, ``+plant_top=crc_count``
     - ``RX_CRC_ERRORS`` expected two higher
   * - ``r20_link_alignment``, ``+plant_top=busy``
     - Every change of BUSY from power-up on taken as an assertion
   * - ``r7_r18_registers``, ``+plant_top=session``
     - A nonzero session word expected after the system reset
   * - ``r3_register_errors``, ``+plant_top=bus_error``
     - The read of stopped link 2 expected to succeed
   * - ``flash_update``, ``+plant_top=protected``
     - A chip select expected for each refused command
   * - ``flash_update``, ``+plant_top=reload``
     - The reload expected 2 ms after its write
   * - ``register_map``, ``+plant_top=register``
     - ``SCRATCH`` expected to read 1 at idle
   * - ``mdio``, ``+plant_top=mdio``
     - 0x0023 expected from PHY 1 register 2
   * - ``mdio``, ``+plant_mdio_period``
     - The PHY model asks for an MDC period of 500 ns, more than the card's
       448 ns
   * - ``mac_rx_errors``, ``+plant_top=rx_count``
     - ``RX_LENGTH_ERRORS`` expected two higher for each length error
   * - ``sram_late_records``, ``+plant_top=late``
     - One more late record expected
   * - ``fc_reset_readout``, ``+plant_top=readout_wait``
     - The readout bound cut to 10 µs

All nine failed as they must, each with the error of its planted fault (for
example ``RX_CRC_ERRORS counted 1`` and ``chip select asserted for a refused
command at 8388608``). A run that fails for another reason also counts as
caught, so you must read the first error of each run.

Rate run
~~~~~~~~

The test ``rates`` runs the whole card at the rates of the specification
for about 10 ms of card time. You run it with ``make tb-top-rates``, which is
not part of CI. It sends 500 triggers (``+events``) whose gaps are random,
at least 0.5 µs long and scaled so that their mean is exactly 20 µs
(``+period_us``). Every eighth event is taken from ``burst600.evt``, so a
600-hit sub-event passes on each sector in turn, and the others come from
``short.evt`` (``+burst_every``). That gives 211.8 hits per sub-event on
average. Of every two decisions one is accepted and the other rejected, at
random, so exactly half of the events are read out to the first host. The
checks of "Readout" apply to every event.

The SRAM bus is counted at the SRAM pins of the shell. On every enabled
clock the shell reports a write command, a read command or an idle cycle to
the C++ side (``tb_sram_cycle``). Writes are measured from the first trigger
to the last. Reads and the events that reach the host are measured over the
same length, shifted by the median time from a trigger to the arrival of its
event at the host, so that both windows see the same events. The bus
efficiency is the share of transfers in the transfers plus the idle cycles
in gaps of one or two cycles between commands. Such short gaps are taken as
overhead of the arbiter, which picks each slot a cycle ahead and never puts
a read right after a write, and longer gaps as cycles with no request
waiting.

The test fails when a figure falls short of its requirement below. The
rates may be up to 5% under the stated figures (``+rate_margin_percent``),
and the efficiency must reach 70% without a margin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Required
     - Measured as
   * - Triggers
     - 47.5 kHz
     - Trigger messages from the first to the last
   * - Decisions
     - 47.5 kHz
     - Decisions from the first to the last, each at most 100 µs after its
       trigger
   * - SRAM writes
     - 152 MB/s
     - Write commands at the pins, 4 bytes each
   * - SRAM reads
     - 76 MB/s
     - Read commands at the pins, in the shifted window
   * - SRAM bus efficiency
     - 70%
     - As above
   * - Readout events
     - 23.75 kHz
     - Event records at the host, in the shifted window
   * - Readout data
     - 76 MB/s
     - Bytes of those event records

The test also fails if BUSY is asserted once the triggers have started,
and it reads block 7 at the end. ``STORED`` must equal the triggers,
``READ_OUT`` and ``REJECTED`` the accepts and rejects, and ``TRUNCATED``,
``STRAY``, ``TIMEOUTS``, ``EXPIRED``, ``FORCED``, ``LATE``, ``UNKNOWN`` and
``SEGMENT_DROPS`` must read zero. The target then runs 40 events with
``+rate_margin_percent=-50``, which asks for 150% of every stated rate and
must fail. The target takes about five minutes, and the figures of each
run are kept in ``runs/rates/README.md``.

Note that the events of this mix are 6% larger than the stated average, so
the accepted events offer about 88 MB/s, more than the 83 to 84 MB/s that
the readout carried. The readout then runs saturated, and its event rate
lands within a fraction of a percent of the 23.75 kHz limit. Seed 1 passes
and seed 2 fails by 0.01%.

What is not covered
~~~~~~~~~~~~~~~~~~~

* The first access after a reset is made at the pins, so the testbench
  cannot place it in a chosen cycle. For the link and pattern domains the
  reset comes from ``DOMAIN_RESET`` and the accesses follow it in the same
  request, so the first one that succeeds is the earliest that the bus
  allows. For the fast-control domain the requests are repeated across the
  release of PLL_UR, and the log says whether one of them held the change.
  For the system and PHY receive domains the request itself passes through
  the domain that was reset, so it can only follow the reset.
* The PHY ignores ``phy_reset_n``. The card holds it low for 10 ms after
  every system reset, and a real PHY would pass no frame in that time.
* BUSY from the SRAM fill and the descriptor ring high-water marks is not
  reached, because 10 ms of events at 50 kHz would fill only 1.6 of 4 MB
  and about 500 of the 1,024 descriptors.
* The readout destination is set once per test. Datagram loss between the
  card and the host is detected but never planted on the card's side.
* The PHY interrupt is not driven (``phy_int_n`` is high). The MDIO pin
  model answers clause 22 frames at PHY address 1 only, so a set-up of the
  PHY at another address reads all ones.
* The card stand-in of ``loop_eth`` is written from the same reading of the
  datagram formats as the hosts, so only the card tests check that reading
  against the RTL.
* ``r20_link_alignment`` makes link 2 lose alignment with 5 µs of random
  code groups, not with a slipped comma. No test brings a fifth host or
  waits for the eviction of a reply entry.

Line coverage
~~~~~~~~~~~~~

The release requires the top-level testbench to reach 90% of the RTL's
lines. You measure it with ``make coverage``, which is not part of CI. The
target verilates a second card with ``--coverage-line`` into
``build/coverage/obj``, so the normal build is left alone, and runs every
run of ``make tb-top-full`` with their plusargs, four at a time. Each run
writes its own coverage file, named by ``+verilator+coverage+file+``. The
main loop writes it when the test ends, passed or failed, so only a run that
crashes or is stopped at its time limit (``COVERAGE_TIMEOUT``, 2,700 s)
leaves none. ``verilator_coverage`` merges the files into
``build/coverage/merged.info`` and annotates the sources into
``build/coverage/annotated``, where every line that no run reached is marked
``%000000``.

``scripts/coverage_report.py`` counts the lines of every file under ``rtl/``
and prints a table per file and per unit folder, the ten lowest files and
the total into ``build/coverage/summary.txt``. The testbench, the primitive
models of ``tb/prim`` and the pin models of ``tb/models`` are left out.
Verilator counts the lines of procedural blocks and of the conditional
operators in assignments. Packages, the files that only instantiate and
wire (``card_top``, ``card_io``, ``evb_top``, ``sector_pattern`` and
``link_rx_fifo``) and the unused ``dec_8b10b`` therefore hold no line and
are listed apart. The I/O ring is not in the testbench. Note that the body
of a function that Verilator evaluates at elaboration, such as the table
builders of ``link_decoder`` and ``pattern_engine``, is never reached at run
time and counts as missed. A line counts as reached when any of its points
was hit, so a one-line ``if`` counts even when its condition never held.

The target fails when a run fails or leaves no coverage file, or when the
total is under 90% (``COVERAGE_MIN``). It prints the report of the finished
runs in every case. The figures are kept in ``runs/coverage/README.md``.

``make coverage-report-test`` runs in CI and gives the script the
hand-written files of ``tests/cases/coverage``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Input
     - Expected result
   * - ``good.info``
     - Passes at exactly 90.0% (9 of 10 lines), with a testbench file left
       out and two records of one file added together
   * - ``under_minimum.info``
     - Fails at 85.0%
   * - ``empty.info``
     - Fails, because it holds no record
   * - ``unparsed_line.info``
     - Fails at line 7, a line record without its hit count
   * - ``no_rtl_file.info``
     - Fails, because it names only ``tb/prim`` and ``tb/models`` files
   * - ``missing.info``
     - Fails, because the file does not exist

Unit testbenches of the pattern engine and the fitter
-----------------------------------------------------

Two unit testbenches check the sector pattern unit (``sector_pattern``, the
hit-map builder with its pattern engine) and the segment fitter
(``segment_fitter``) bit for bit against the C++ reference model. Each is a
Verilator build with a C++ main loop. A thin SystemVerilog harness
(``tb/unit/pattern/sector_pattern_harness.sv`` and
``tb/unit/fitter/segment_fitter_harness.sv``) takes the unit's packed
``card_pkg`` structures apart into plain ports, so the C++ side never depends
on a field position. Candidates and segments are read back as the packed
``candidate_t`` and ``segment_t``, compared with the model's
``pack_candidate_bits`` and ``pack_segment_bits``, and any difference is
printed field by field. At start-up the bench checks its own field decoders
against those packers.

Both benches run with ``--x-assign unique --x-initial unique``, and the
runner passes ``+verilator+rand+reset+2`` so that every register without a
reset starts at a random value.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

The input side of each unit is driven as its producer drives it. The hit FIFO
is first-word fall-through, so a word stays on ``hit_word`` with
``hit_valid`` asserted until ``hit_ready`` takes it, and it is never
withdrawn. Stalls are gaps between words. After each transfer a gap is
inserted with the probability ``+in_stall`` (percent), usually 1 to 4 cycles
and sometimes up to 28. On the output side ``out_ready`` is deasserted in each
cycle with the probability ``+out_stall``. Both come from ``+seed``.

The expected stream is computed from what the unit actually took. When an END
word is taken, the hits taken since the HEADER go through the model's
``HitMap`` and ``find_candidates``, and the candidates are expected in the
model's order, followed by the end-of-event item. The fitter's expectation is
the model's ``fit_candidate`` on each candidate taken. These checks apply in
every test:

* Every item matches the next expected item. A candidate must match every
  field of ``candidate_t`` and carry the tag of its sub-event. A segment must
  match every field of ``segment_t`` and carry the tag of its candidate.
* The end-of-event item of ``sector_pattern`` carries the HEADER's tag, the
  END word's status flags and ``dropped`` at 0. The fitter passes the tag,
  status and ``dropped`` of each end-of-event item through unchanged and in
  order.
* While ``out_valid`` is asserted and ``out_ready`` is not, ``out_valid``
  stays asserted and ``out_item`` does not change.
* No item is left over. After the last expected item the bench waits 400
  cycles with ``out_ready`` asserted and fails on any further item.
* ``invalid_hits`` equals the number of hits with layer 12 to 15 taken inside
  a sub-event since the last reset, saturated at 65,535, checked after the
  final drain.
* A test fails when nothing moves for ``+timeout`` cycles (20,000) while
  words or items are outstanding.

Sector pattern tests
~~~~~~~~~~~~~~~~~~~~

Each test is a run of the one binary with ``+test=NAME``. Case files are read
sector by sector, so the tags of one sector arrive in order, and each
sub-event is a HEADER with a random trigger type, its hit words in link order
and an END word with the hit count. One END word in five carries random
status flags (not ``truncated``), which must come out unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test
     - Stimulus
     - Checks beyond the common ones
   * - ``cases``
     - Every sub-event of ``short.evt``, ``burst600.evt``,
       ``pivot_noise.evt`` and ``small_drift.evt`` (128 in all), with stalls
     - Event 6 of ``short.evt`` brings one layer-13 hit to ``invalid_hits``
   * - ``abort``
     - ``short.evt`` with a ``hit_abort`` pulse every 200 to 1,600 cycles,
       plus one sub-event cut right after its HEADER, one cut after 40 hits,
       one pulse with no sub-event open, and one sub-event of 20 hits
       without END, closed by the next HEADER
     - An open sub-event closes with status exactly ``truncated`` (0x20) and
       the candidates of the hits taken before the pulse or the HEADER. A
       pulse with none open gives no item. At least 5 sub-events, one
       without hits, must be cut.
   * - ``invalid``
     - ``short.evt`` with 1 to 12 hits on layers 12 to 15 inserted at random
       into every second sub-event, random reserved bits (19:10) in every
       hit of the other sub-events, one sub-event of only layer 12 to 15
       hits, two HIT words and an END word outside any sub-event, and then
       66 sub-events of 1,000 layer 12 to 15 hits each
     - The candidates are those of the valid hits alone. The words outside
       a sub-event give no item and no count. ``invalid_hits`` saturates.
   * - ``burst``
     - The four 600-hit sub-events of ``burst600.evt`` and eight generated
       600-hit sub-events (event seed ``+event_seed``), back to back, no
       stalls
     - The unit takes a 600-hit sub-event in no more than the time the link
       needs to deliver one, and each event stays under the upper limits
       below
   * - ``cycles``
     - Every case file with 1,000 idle cycles after each sub-event, so both
       buffers are free when the next one arrives, no stalls
     - Each event's time lies inside the range of the cycle formula and
       under the seed bound, and the mean over ``short.evt`` stays under
       1,200 cycles
   * - ``reset``
     - ``short.evt`` and ``pivot_noise.evt`` with stalls, with ``rst``
       asserted for 1 to 4 cycles every 2,500 to 5,500 cycles
     - See "Resets" below. At least 4 resets, 2 of them inside an open
       sub-event.
   * - ``generated``
     - ``+events`` sector events from the model's event generator
       (``+event_seed``) at the 200-hit average, with stalls and random
       status flags
     - The common checks only
   * - ``generated_rate``
     - The same, no stalls
     - Each event stays under the upper limits below

Timing
~~~~~~

The time of an event is counted in clock edges, from the edge that takes its
END word, or from the edge that takes the previous end-of-event item when
that is later, to the edge that takes its own end-of-event item. Both input
and output run without stalls in the timing tests. The cycle formula of the
section "Hit-map builder and pattern engine" (subsections "Cycles per map"
and "Latency") gives, for an engine that is idle when the END word arrives,

   time = 32 + 5 R + 6 A + F + 1 + 2

where R and A are the rejected and accepted seeds and F is 1 to 4. The bench
takes A from the model's accepted roads and R from its processed seeds less
A. A seed that the model skips may still cost a rejected road test in the
engine, so the upper limit counts the model's skipped seeds as rejected. The
``cycles`` test checks both ends of the range, and the other timing tests
check only the upper end.

The seed bound holds every seed of both pivot layers to the loop limit of
6 cycles, with the same fixed terms at their largest:

   bound = 6 (P + S) + 32 + 4 + 1 + 2

where P and S are the model's processed and skipped seeds. The 600-hit test
compares the input time per sub-event with the link time of 603 FIFO words
at 40 M words/s, which is 1,356.8 pattern cycles.

The model's own estimate (``estimate_engine_cycles``, 6 cycles per processed
seed plus 16) counts neither skipped seeds nor the hand-over, and the scan at
16 cycles. It is not a pass criterion. The timing tests print how many events
exceed it and by how much, and the fixed part of every event's time beyond
5 cycles per rejected and 6 per accepted seed.

Segment fitter tests
~~~~~~~~~~~~~~~~~~~~

Candidates come from the model's ``find_candidates`` on the same sub-events,
each sector event followed by its end-of-event item. One end-of-event item in
five carries random status flags and one in seven has ``dropped`` set, and
both must pass through.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test
     - Stimulus
     - Checks beyond the common ones
   * - ``cases``
     - Candidates of every case file (201), with stalls
     - The common checks only
   * - ``small_drift``
     - Candidates of ``small_drift.evt`` alone, in which a track passes
       0.1 mm from its wires in layers 2 and 0, so its side cannot come from
       the road (design review R9)
     - The common checks only
   * - ``singular``
     - The first 40 candidates of ``short.evt``, each stripped six ways:
       axial layers only (2, 3, 8, 9), seed layer only, chamber A only,
       chamber B only, one stereo view with the axial layers, and no layer
       present
     - The model must flag at least one of them singular, and the flags
       must match on every one
   * - ``random``
     - ``+count`` random candidates with the seed layer always present, other
       layers present with probability 0.8, wires within 4 of the seed (all
       256 wires for every third), and drift times up to 1,023
     - Reaches the saturation flag, which the case files do not
   * - ``reset``
     - Candidates of ``short.evt`` and ``pivot_noise.evt`` with ``rst``
       asserted for 1 to 4 cycles after every 10 to 40 items taken
     - See "Resets" below. At least 4 resets, 2 of them with items in flight.
   * - ``rate``
     - Candidates of every case file, no stalls
     - Prints the cycles per item
   * - ``generated``
     - Candidates of ``+events`` generated sector events, with stalls
     - The common checks only

Resets
~~~~~~

``rst`` is synchronous. In every cycle in which it is asserted the input
ready (``hit_ready`` or ``in_ready``) must be low. The section "Hit-map
builder and pattern engine" (subsection "Reset") also has ``out_valid`` low
in every reset cycle, so the pattern bench checks that from the first reset
cycle on. No fitter section gives that rule yet, so the fitter bench checks
``out_valid`` from the second reset cycle on, and items that it takes in the
first reset cycle are not compared.

Every second reset is held back until an item waits at the output
(``out_valid`` asserted and ``out_ready`` not), so the rule is exercised. A
reset loses everything in flight, so the bench clears its expected stream
and drops the rest of the open sub-event (or event), as the link receiver
and the pattern engine drop theirs. In the first cycle after the reset the
bench presents the next HEADER or item. Everything the unit sends after the
reset must match the model on what it took after the reset, and
``invalid_hits`` must count from zero again.

The same section says that the builder takes a word offered in the first
cycle after a reset at once, and holds it while it clears its presence words
for the next 8 cycles. The pattern bench checks that cycle for every reset after
which the next word is offered at once. It also checks that ``hit_ready`` is
low during every ``hit_abort`` pulse.

Planted faults
~~~~~~~~~~~~~~

Each CI target also runs the bench with a planted fault in its expectation,
and every such run must end in its own ``FAIL`` verdict. A crash, a time-out
or a missing verdict line counts as a miss.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Planted fault
   * - ``sector_pattern`` ``cases``, ``+plant=candidate``
     - Bit 0 of the layer-11 drift time toggled in the first candidate
   * - ``+plant=end``
     - Flag ``size_mismatch`` toggled in the first end-of-event item
   * - ``+plant=tag``
     - Tag bit 23 toggled in the first end-of-event item
   * - ``+plant=missing``
     - The first candidate expected twice
   * - ``invalid``, ``+plant=invalid``
     - ``invalid_hits`` expected one higher
   * - ``burst``, ``+plant=cycles``
     - Seed bound computed with 3 cycles per seed, and 4 cycles per
       rejected seed in the formula
   * - ``segment_fitter`` ``cases``, ``+plant=segment``
     - Bit 0 of x0 toggled in the first segment
   * - ``+plant=flags``
     - Saturation flag expected on the first segment without flags
   * - ``+plant=end``
     - Flag ``size_mismatch`` toggled in the first end-of-event item
   * - ``+plant=dropped``
     - ``dropped`` toggled in the first end-of-event item
   * - ``+plant=missing``
     - The first segment expected twice

The fitter harness can also be checked without the fitter RTL.
``make unit-fitter-standin`` builds it around a stand-in
(``tb/unit/fitter/fitter_standin.sv``) that fits every candidate through the
model by DPI, and runs the CI tests (all must pass) and the planted faults
(all must fail).

``make unit-tb-mutants`` builds copies of the RTL with one rule changed and
runs one bench case on each, which must fail. The copies are made by
``tb/unit/pattern/mutants.py`` in ``build/unit_tb/mutants``. A mutant whose
original text is no longer found exactly once in the RTL fails the target,
so you must update the table when the RTL is rewritten.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Mutant
     - Change
     - Case
   * - ``nearest_upper_first``
     - Nearest hit to the window centre taken upper wire first
     - ``cases``
   * - ``best_road_tie_upper``
     - Tie between roads won by the higher road number
     - ``cases``
   * - ``drift_keeps_latest``
     - Repeated wire keeps the later drift time
     - ``cases``
   * - ``side_sign_swapped``
     - Pass-2 drift distance applied on the wrong side
     - fitter ``cases``
   * - ``singular_never``
     - Singular flag never raised
     - fitter ``singular``

Running the tests
~~~~~~~~~~~~~~~~~

You run the tests from the top of the repository, because the bench reads
``tests/cases``, ``model/tables/road_table.txt`` and ``model/geometry.txt``
by relative path. Every run prints its progress and ends with a line
``<unit> <test>: PASS`` or ``<unit> <test>: FAIL <reason>``, and the runner
prints one summary line per target. Logs are written to
``build/unit_tb/<unit>/``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Target
     - CI
     - Runs
   * - ``unit-pattern``
     - yes
     - Builds ``sector_pattern``, runs ``cases`` (twice, the second with
       seed 2 and stalls of 60% in and 70% out), ``abort`` (twice, the
       second with seed 3 and 80% output stalls), ``invalid``, ``burst``,
       ``cycles``, ``reset`` and ``generated`` with 1,000 sector events, then
       the six planted faults
   * - ``unit-pattern-long``
     -
     - ``generated`` with 20,000 sector events (event seed 5001) and with
       4,000 (event seed 5002, 50% stalls), and ``generated_rate`` with
       4,000 (event seed 5003)
   * - ``unit-fitter``
     - yes
     - Builds ``segment_fitter``, runs ``cases`` (twice, as above),
       ``small_drift``, ``singular``, ``random`` with 1,000 candidates,
       ``reset``, ``rate`` and ``generated`` with 1,000 sector events, then
       the five planted faults. Fails plainly while ``rtl/fitter`` holds no
       ``segment_fitter``.
   * - ``unit-fitter-long``
     -
     - ``generated`` with 20,000 sector events (event seed 6001) and with
       4,000 (event seed 6002, 50% stalls), and ``random`` with 20,000
       candidates
   * - ``unit-fitter-standin``
     -
     - The fitter tests and planted faults on the model-backed stand-in
   * - ``unit-tb-mutants``
     -
     - The five RTL mutants

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - none
     - Test to run. A missing or unknown name fails.
   * - ``+seed=N``
     - 1
     - Stall and stimulus seed
   * - ``+in_stall=P``, ``+out_stall=P``
     - 30, 30
     - Stall probabilities in percent. The timing tests force 0.
   * - ``+events=N``
     - 2000
     - Generated sector events
   * - ``+event_seed=N``
     - 5001, 6001
     - Event generator seed (pattern, fitter)
   * - ``+count=N``
     - 2000
     - Random fitter candidates
   * - ``+timeout=N``
     - 20000
     - Cycles without progress before the test fails
   * - ``+plant=NAME``
     - none
     - Planted fault, see above
   * - ``+cases``, ``+road_table``, ``+geometry``
     - repository files
     - Other inputs

An unknown plusarg fails the run, so a misspelt option never runs a
different test than the one you asked for.

Stream registers
----------------

``stream-test`` (in CI) runs one Icarus testbench on the register slice
(``stream_slice``) and on the holding register (``stream_hold``). A
scoreboard checks order, loss and duplicates over about 15,000 words per
unit under four random stall densities and runs of output stalls, and every
offered word must stay unchanged until it is taken. Between clock edges the
bench toggles the inputs and fails if ``in_ready`` or an output moves, so a
combinational path through either unit is caught. With both sides always
ready the slice must pass 200 words in 200 cycles and the holding register
exactly 100. Sixty resets in mid-traffic must each empty the unit. The
target then plants five faults in copies of the two units (a lost skid word,
a combinational ``in_ready``, a half-rate slice, a load while full and a
reset that keeps the word) and fails unless the bench catches each one with
its expected message.

Planted faults
--------------

CI plants faults in copies of the design and fails unless its own checks catch
each one. The faults are listed in ``tests/mutations/table.tsv``, one row per
fault, with the exact line before and after the change and the make targets
that must catch it. ``scripts/mutate.py`` draws the rows from a fixed list of
operators with a seeded generator, so no line or operator is chosen by hand.
The operators, the table format and the seed of every draw are given in
``tests/mutations/README.md``.

Rows
~~~~

The first draw holds 16 rows:

============================== ===================== ====
File                           Target                Rows
============================== ===================== ====
``rtl/lib/cdc_fifo.sv``        ``link-cdc-test``     2
``rtl/lib/enc_8b10b.sv``       ``link-coder-test``   2
``rtl/lib/dec_8b10b.sv``       ``link-coder-test``   2
``rtl/link/link_rx.sv``        ``link-rx-test``      2
``rtl/link/link_lane.sv``      ``link-rx-test``      2
``rtl/fc/fc_rx.sv``            ``fc-rx-test``        2
``constraints/card.lpf``       ``io-ring``,          2
                               ``constraints-check``
``mk/io.mk``                   ``io-ring``           2
============================== ===================== ====

A second draw (``make mutation-draw-main``, seed 1220) added six rows over
the units that were reworked:

================================== ================= ====
File                               Target            Rows
================================== ================= ====
``rtl/pattern/pattern_engine.sv``  ``pattern-sim``   1
``rtl/hitmap/hitmap_builder.sv``   ``pattern-sim``   1
``rtl/fitter/fit_engine.sv``       ``fitter-sim``    1
``rtl/fitter/fit_walker.sv``       ``fitter-sim``    1
``rtl/evb/event_builder.sv``       ``evb-test``      1
``rtl/evb/dec_sender.sv``          ``evb-test``      1
================================== ================= ====

All six were caught on their first run, each by the failure of its target.

A third draw (``make mutation-draw-system``, seed 2512) added two rows over
each unit of the system half, each judged by that unit's own testbench:

======================================== ==================== ====
File                                     Target               Rows
======================================== ==================== ====
``rtl/eth/eth_mac_rx.sv``                ``eth-mac-test``     1
``rtl/eth/eth_mac_tx.sv``                ``eth-mac-test``     2
``rtl/eth/eth_stack_rx.sv``              ``eth-stack-test``   1
``rtl/eth/eth_stack_tx.sv``              ``eth-stack-test``   1
``rtl/regs/reg_bus.sv``                  ``regs-test``        2
``rtl/flash/flash_updater.sv``           ``flash-test``       2
======================================== ==================== ====

M023 shrinks the cast of a 1-bit term in ``frames_ready`` from
``ADDRESS_BITS + 1`` to ``ADDRESS_BITS`` bits. The term is zero-extended to
the width of ``frames_ready`` either way, so the fault is equivalent. It stays
in the table, is listed in ``tests/mutations/equivalent.tsv``, and M031 was
drawn over the MAC in its place. The draw now leaves out constants inside the
size of a cast. The other eight rows were caught, each by the failure of its
target:

====== ============================================ =====================
Row    Fault                                        First failure
====== ============================================ =====================
M024   RGMII receive error inverted                 ``eth-mac-test``
M025   Readout end of event inverted                ``eth-stack-test``
M026   Request capture one byte longer              ``eth-stack-test``,
                                                    no ARP reply
M027   SRAM block never selected                    ``regs-test``, error
                                                    reading 00007008
M028   Bus wait flag set instead of cleared         ``regs-test``
M029   Flash buffer decode inverted                 ``flash-test``
M030   Reload write condition inverted              ``flash-test``
M031   Transmit bank of 2,049 words                 ``eth-mac-test``,
                                                    9,018-byte frame cut
                                                    to 6,970 bytes
====== ============================================ =====================

A fourth draw (``make mutation-draw-sram``, seed 1745) added one row over the
SRAM buffer's raw input and one over its top level, both judged by
``sram-test``. Both were caught in the ``basic`` test, which read 0 events
read out and 0 rejected against 4 each:

====== ============================================ =====================
Row    Fault                                        Target
====== ============================================ =====================
M032   Raw word valid cleared except in reset or    ``sram-test``
       abort (``sram_raw_input.sv``)
M033   Segment word counted on valid or ready       ``sram-test``
       instead of both (``sram_buffer_top.sv``)
====== ============================================ =====================

Every check that reads the constraint file judges a constraint row:
``io-ring``, which places and routes the I/O ring on it, and
``constraints-check``, which runs ``scripts/check_constraints.py`` on it
alone. The self-test of that script on its bad cases runs as the separate CI
target ``constraints-cases``, because the cases are written from
``card.lpf`` and are reported as stale after any edit of it. Both checks
caught M013 and M015. A flow row in ``mk/io.mk`` changes only the ``io-ring``
command, so ``io-ring`` alone judges it. The check gives every top-bank port
its own bank from the pin plan, so a pin moved between banks 0 and 1 is
also caught (bad case ``top_pin_other_bank.lpf``).

Running
~~~~~~~

You run every row with ``make mutation``. The targets are also run on an
unchanged copy and must pass, so that a broken tool or test cannot show up as
a caught fault. Each row runs in its own copy of the tracked files under
``$(BUILD)/mutation/<id>/tree``, and every target of the row runs. A row
passes when at least one of its targets fails on the planted fault, and the
report names each target's verdict. The baselines and the rows run six at a
time, those of the slowest targets first, and a row does not wait for its
baseline. A failed baseline stops the run. The run ends with
``N passed, M failed`` and fails when any row is missed, times out, does not
build or has lost its line, and also when fewer than three rows are caught or
none of the caught rows is in a constraint or flow file.

The table is committed before it is run, and ``make mutation`` refuses to
start while it differs from the committed version. A row whose fault does not
build or whose line is gone is taken out, and a new row is drawn. A fault shown
to be equivalent stays, its reason is written in
``tests/mutations/equivalent.tsv``, and a new row is drawn as well.

``make mutation`` is a CI target. In a CI run on a copy of the tree, with a
machine load of up to 29 on 15 cores, the 33 rows took 589 s. The longest
row is M020 (``pattern-sim``, 427 s), whose faulty engine leaves every phase
of the bench to run into its drain time-out.

Results
~~~~~~~

The first run caught 12 rows and missed four. None of the four is
equivalent, because each changes what the receiver does at some input, so no
row is listed in ``tests/mutations/equivalent.tsv`` and no row was drawn in
addition. The unit testbenches were made stronger instead:

====== ============================================ =================================================
Row    Fault and why it was missed                  Check added
====== ============================================ =================================================
M003   ``link_lane`` keeps only 9 bits of the       A ``link_lane`` on its own relocks on K28.5 of
       symbol that it locks on, so a K28.5 of       positive disparity, with balanced symbols around
       positive disparity becomes an invalid        the relock, and must deliver it without error.
       group. In ``link_rx`` that symbol is
       dropped while deskewing, or follows a
       misplaced comma that ends the alignment,
       so its ports show the fault only when a
       lane relocks just before alignment is
       declared (found by reading the RTL).
M005   ``fc_rx`` counts a symbol error in every     Corrupt idle commas one at a time. The receiver
       cycle that the decoder holds its error       must stay aligned through the seventh error and
       flag, not once per symbol, so it trains      train again on the eighth, and ten errors split
       again after about five errors. Only the      by 1,100 clean symbols must not end it.
       half-bit phase jump sent more than one
       error, and it must retrain anyway.
M006   A control word in header 1 no longer         Comma words in header 0 and in header 1. Neither
       closes the sub-event. No test put a          may write a FIFO word, each counts one structure
       control word in the header.                  error, and header 0 of the second leaves the raw
                                                    stream alone with ``raw_sop`` and ``raw_eop``.
M009   The misplaced-comma flag is inverted. The    A one-bit slip between sub-events, which must end
       slip test slips a lane in mid-sub-event,     the alignment within 12 cycles (the unchanged design
       where eight code errors end the alignment    takes 6). The lone ``link_lane`` must report no
       after 54 cycles anyway. Between sub-events   misplaced comma on a first lock and exactly one
       the faulty receiver relocks the lane         after a one-bit slip.
       silently and stays aligned.
====== ============================================ =================================================

Each new check was seen to fail on its row, and ``link-rx-test`` and
``fc-rx-test`` pass on the unchanged design.

The new checks were also run with six other Verilator seeds (5, 7, 42, 1234,
2024 and 99991). There the committed ``link-rx-test`` failed at seeds 7 and
1234, before any new check, with an END flagged ``truncated`` and
``realigned`` in the middle of the plain sub-events. The code-error hit
flipped bit e of lane 1, and with D1.0 in that lane the flipped group
(``0111110100``) and the last bit of the word before it form a comma. The lane
then relocked, as it must, and the receiver realigned. The corrupted lane now
always carries D0.0, which no neighbour can turn into a comma at either
disparity. The default seed and all six others passed then. The fast-control testbench passed at
seeds 7, 1234 and 99991. At 4630fae seed 5 fails again, in the misplaced-comma plant of
lane 0, where no single flip formed a misplaced comma and an END lacked its expected flag. The
cause was not looked into, and the other five seeds pass.

The runs gave:

========================= ============= =============
Figure                    First run     After the fix
========================= ============= =============
Rows caught               12            16
Rows missed               4             0
Rows listed as equivalent 0             0
Flow and LPF rows caught  4             4
Result line               12 passed,    16 passed,
                          4 failed      0 failed
Run time                  not recorded  3 min 45 s
========================= ============= =============

These lines of the last run's target logs show the new checks at work::

  M003  FAIL 1517105 ns: single lane, relock at positive disparity: symbol 0 is 31c, expected 1bc
  M005  FAIL 1491815 ns: alignment lost after 5 symbol errors
  M006  FAIL 375535 ns: 1 structure errors for two cut headers, expected 2
  M009  FAIL 819165 ns: alignment kept after a misplaced comma between sub-events
  M009  FAIL 1189625 ns: single lane: 2 misplaced commas reported on a first lock

Limits
~~~~~~

The operators change one line each, so a fault that spans statements is never
planted. An RTL row is judged only by the target listed for its file, even
though other CI targets compile the same file. The change of ``--speed 8`` to
``--speed 6`` can only slow the timing model, so ``io-ring`` catches it only if
a check reads the speed grade or timing fails at the slower grade.

The whole-card synthesis also runs ``scripts/check_constraints.py`` on
``card.lpf``, and ``top-pack`` reads it, but neither judges a constraint row,
because each row would need its own synthesis of the card.

A row can be drawn only from a table that is then committed, because the run
refuses a table that differs from the committed one. A replacement row for an
equivalent fault therefore needs a commit of the table before ``make
mutation`` can judge it.

Release checks
--------------

Two release checks run the whole card (``card_top``) from its pins in Icarus
Verilog, with one SystemVerilog testbench (``tb/release/release_tb.sv``) and
the primitive models of ``tb/prim``. The four-state run simulates the RTL.
The netlist smoke test simulates the netlist of ``synth_ecp5`` with the same
testbench and compares the two runs. A third check runs the netlist with hits
on every sector in Verilator (see Netlist run with hits).

Stimulus
~~~~~~~~

Every input pin is at a legal level from time zero. Nothing else happens
until BUSY is released, and then one trigger is sent.

======================  ==========================================================
Pin                     Drive
======================  ==========================================================
``linkN_clk``           200 MHz, the four links in phase
``linkN_data``          K28.5 on every lane at 400 Mb/s, with K28.3 as every
                        16th word, changing halfway between clock edges
``fc_clk``              100 MHz
``fc_data``             K28.5 at 100 Mb/s, changing 3 ns after the rising edge of
                        ``fc_clk``, and one trigger (tag 0x0A0B0C) 1 µs after
                        BUSY is released
``osc_25m``             25 MHz
``rgmii_rxc``           125 MHz, with ``rgmii_rx_ctl`` and ``rgmii_rxd`` low
``slot_addr``           5
``phy_int_n``           High
``sram_dq``             Pulled down
``flash_dq``, ``mdio``  Pulled up
======================  ==========================================================

Checks
~~~~~~

An output counts as known when none of its bits is x or z. The testbench
samples the outputs at every change and every 2 ns, and each output must stay
known from its deadline to the end of the run. A deadline counts from the lock
of the PLL that clocks the output, because the lock time belongs to the PLL
model (32 reference cycles, which is 0.34 µs for PLL_UR, 0.68 µs for PLL_LR
and 1.34 µs for PLL_UL) and not to the design. One microsecond after lock
leaves room for the two-flop reset synchronizers and a few register stages.

=====================================================  ===========================================
Check                                                  Limit
=====================================================  ===========================================
``dec_clk``, ``dec_data`` and ``busy`` known           From 1 µs after PLL_UR locks
``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``,        From 1 µs after PLL_UL locks
``mdc``, ``phy_reset_n``, ``reload_n``,
``flash_cs_n``, ``sram_ce_n``, ``sram_we_n``,
``sram_oe_n``, ``sram_adv_ld_n``, ``sram_bw_n``,
``sram_cen_n`` and ``sram_clk`` known
``led`` known                                          From 1 µs after PLL_LR locks
Every domain reset (fast control, pattern, system,     Asserted at power-up, released by 20 µs and
PHY receive, links 0 to 3)                             still released at the end
BUSY                                                   Asserted within 1 µs of PLL_UR lock,
                                                       released by 80 µs
Decision link                                          Framed on K28.5 within 1 µs of PLL_UR lock,
                                                       more than 100 idle commas, no code error and
                                                       no symbol but K28.5 outside the decision
Trigger                                                Exactly one decision, with the trigger's tag
                                                       and a correct check byte, ending within
                                                       100 µs of the trigger's check byte
=====================================================  ===========================================

A link reset is released only after 1,024 pattern cycles (11.4 µs) of a
running link clock, counted from the lock of PLL_LR, hence the 20 µs. BUSY
waits for the fast-control training of about 49 µs, hence the 80 µs. No link
sends a sub-event, so the decision leaves timed out at the cut time, and its
bytes after the start symbol are fixed (0A 0B 0C 02 F0 00 FF).

The reset check reads the reset nets of ``card_core`` (``fc_rst``,
``pattern_rst``, ``system_rst``, ``phy_rx_rst`` and ``link_rst``), in the
netlist by their flattened names. Note that a reset which is high from time
zero shows no edge, so the testbench samples the reset nets rather than
waiting for a rising edge. The decision link is decoded at the pins, with one
bit taken halfway into each half of ``dec_clk``.

Four-state run
~~~~~~~~~~~~~~

``make release-xcheck`` (in CI, about 1.5 minutes) compiles the card with
``iverilog -g2012`` and runs about 150 µs of card time. It writes
``build/release/rtl.log`` and a summary (``rtl_summary.txt``), which the
netlist test reads.

``make release-xcheck-plants`` (outside CI, about 3 minutes) shows that each
check can fail. It requires the run above to pass, then runs the testbench
once for each planted fault, stopping before the trigger, and requires every
run to fail through one of its checks rather than by a crash.

==========================  ==================================================  ====================
Fault                       Planted                                             Caught by
==========================  ==================================================  ====================
``output_x``                ``mdc`` forced to x at 0.1 µs                       Known outputs
``output_z``                ``flash_cs_n`` forced to z                          Known outputs
``reset_held``              PHY receive reset held asserted                     Reset release
``decision_stuck``          ``dec_d`` held at 00                                Decision link
``reload_without_reset``    Reset of ``reload_n_o`` deleted in a copy of        Known outputs
                            ``flash_updater.sv``
==========================  ==================================================  ====================

You can repeat one of them with ``vvp -n build/release/rtl.vvp +no_trigger
+plant=output_x``.

The run covers power-up only. It sends no hit, no Ethernet frame and no
register access, and it applies no later reset and stops no clock. The SRAM
pins are constants of ``card_core`` until the SRAM buffer is instantiated.
The primitive models start their registers at zero, as the device does after
configuration, so the DDR cells at the pins never show an unknown. Icarus
takes the else branch of an ``if`` whose condition is unknown, so an unknown
can stay hidden inside the logic, and only the pins, the reset nets and the
decision link are checked.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make release-netlist`` (outside CI) takes the netlist
``build/top/card_top.json`` of ``top-synth``, which make rebuilds with the
same command when it is older than the RTL, writes it out with
``write_verilog -noattr`` and compiles it in Icarus with the ECP5 cell models
of Yosys, read from its share directory, and the models of ``tb/prim`` except
the I/O buffers. Before the compile, ``tb/release/tie_output_enables.py``
ties every open ``T`` pin of a TRELLIS_IO to 0, which is how the device and
nextpnr take it. The Yosys model decodes ``T`` in an ``always @(*)`` block,
which Icarus never runs for a pin that stays z from time zero, so without the
tie every output pad reads x. Yosys declares DP16KD as a black box and has no model of
MULT18X18D, so both models come from ``tb/release``. They cover the settings
that ``synth_ecp5`` and the fitter use (no output register, equal port
widths of 4, 9, 18 or 36, registers on CLK0) and stop the run on any other.
The same testbench then runs with ``RELEASE_NETLIST`` defined, and
``tb/release/compare_runs.py`` compares its summary with that of the RTL run:
every output known by its deadline in both, every reset asserted and released
in both, BUSY, the idle commas and the decision bytes. It prints the times of
both runs side by side.

Icarus needs about 5.5 minutes to compile the netlist of about 55,000 cells
and about 12 minutes to run its 150 µs of card time. You can stop the run
early with ``RELEASE_NETLIST_STOP_US`` (for example 25), which leaves out
BUSY release and the decision, and the target then fails with that reason.
Run the release targets of one tree one at a time, because each of them
remakes the RTL run when the testbench or the RTL has changed.

``make release-netlist-plant`` runs the same test on a netlist whose
``dec_data`` pin was tied low by ``connect -set dec_data 1'b0`` after
synthesis, and fails unless both the testbench and the comparison reject it.

The netlist run uses the cell models of Yosys and the project's own models of
the PLL, delay, DDR, block RAM and multiplier cells, not the device, and it
has no timing. Every TRELLIS_FF starts at its set or reset value, as after
configuration, so the netlist cannot show an unknown register, and its known
check guards mainly against undriven nets.

Netlist run with hits
~~~~~~~~~~~~~~~~~~~~~

``make release-smoke`` runs the netlist with hits on every sector through the
links, hit maps, pattern engines, fitters, event builder, decision sender,
SRAM buffer and Ethernet readout, and ``make release-netlist`` runs it before
the Icarus test. The shell ``tb/release/smoke_top.sv`` is built twice in
Verilator with the harness of the top-level testbench, once around the RTL
and once around the netlist, and both builds run the top-level test
``readout_half_accepted`` with the same options:

==========================  ====================================================
Setting                     Value
==========================  ====================================================
Events                      The first 20 of ``tests/cases/short.evt``, each with
                            hits on all four sectors (``SMOKE_EVENTS``)
Trigger spacing             20 µs
Accepted                    80%, drawn by the harness (12 of the 20 events)
Links, fast control, PHY    Drivers, skews and offsets of the top-level
                            testbench, seed 1
==========================  ====================================================

The target passes only when both the harness and
``tb/release/compare_smoke.py`` pass:

==========================  ====================================================
Check                       Rule
==========================  ====================================================
Decisions                   One per tag, in tag order, within 100 µs, as the
                            model's rule gives them
Event records               Raw records equal to what the links sent, segment
                            records equal to the bit-exact model's, status
                            word equal to the result records
SRAM                        No timing, protocol or contention error at the
                            SRAM model
Netlist against RTL         Decision bytes and event records equal word for
                            word, and segment records of all four sectors read
                            out in both runs
==========================  ====================================================

The checks compare the data read out and never count SRAM cycles, so a change
of the SRAM read latency does not affect them.

The netlist is prepared for Verilator in four steps. Yosys ties the
quiet-time counter of register access (``u_core.u_stack.quiet_ticks``) to
its end value with ``connect -set`` and removes the counter with
``opt_clean``, because the quiet time lasts three one-second ticks (the
top-level testbench forces the same signal in the RTL). Yosys stops with an
error if that name is missing. ``tie_output_enables.py`` then ties the open
``T`` pins as for Icarus. ``tb/release/netlist_taps.py`` finds the SRAM data
buffers and the USRMCLK cell by the pins that they drive and brings out the
write data, its enable and CCLK on added ports, because the shell delays the
write data by the board delay as the top-level testbench does and the
internal net names change with each synthesis. It also maps TRELLIS_IO onto
``tb/release/smoke_io.v``, because the Yosys model compares ``T`` with z,
which Verilator rejects. Last, ``tb/release/plant_netlist.py`` puts a switch
on the planted fault below, which stays off unless the run is given
``+plant_fault``.

The netlist keeps no stable name for the segment stream out of the event
builder. The netlist run therefore reads the stream that the RTL run
recorded, in which the scoreboard finds each sector's result record for its
check of the status word. Its decisions and event records come from its own
pins. Neither build forces a PLL lock, because every reset synchronizer
starts asserted.

``make release-smoke-plant`` (also run by ``make release-netlist-plant``)
runs the same netlist build with ``+plant_fault``. That ties bit 17 of the
product of ``u_core.g_sector[0].u_fitter.u_layers.u_rhs0.u_mult`` low, which
only hit processing can see. The target fails unless the harness finds
segment records that differ from the model and the comparison with the RTL
fails too. ``plant_netlist.py`` refuses a pin whose net has no load.

Verilator needs about 11 minutes to convert the netlist and about 45 minutes
to compile it with two jobs on a shared machine, and the netlist runs at
about 3 µs of card time per second, so its 880 µs take about 5 minutes. The
RTL build and run take about 3.5 minutes. The netlist's link receivers do
not align in this run until the code table of ``link_decoder`` is built
outside its initial block, so the target fails (see the known issues).

Link path alone
~~~~~~~~~~~~~~~

``make release-link-path`` (outside CI, about a minute) synthesizes one
sector link on its own with the same ``synth_ecp5`` command and runs it in
Verilator against its RTL. The netlist contains ``link_clock_monitor``,
``cdc_reset_sync`` and ``link_rx_fifo`` behind the edge clock synchronizer,
clock divider, delay and DDR cells of ``card_io``, whose models come from
``tb/prim``. The testbench ``tb/release/link_path_tb.sv`` drives K28.5 idle
with K28.3 as every 16th word at 400 Mb/s on four lanes with skews of 0 to
245 ps. Both builds must align within 600 µs with no realignment and no code
error, and the netlist must align in the same cycle and on the same delay
taps as the RTL. You can use it to find a netlist fault of the link path in
a minute rather than after the hour-long build of the whole card.

The results of these checks are recorded in ``runs/release/``.
