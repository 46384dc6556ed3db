# Top-level testbench runs

## A skipped tag on either side of the Reset message

Two runs were added from the specification's rule for the old tags of a
Reset message. `fc_reset_late_skip` triggers 0x66E8B6 to 0x66E8B8 10 us
apart with link 1 silent for 0x66E8B7, sends a Reset right behind the
trigger of 0x66E8B8 and releases that tag's sub-events 1.001 to 1.023 us
after the Reset's check byte, rejects all three, then triggers and accepts
0xE6E99B to 0xE6E99D. `fc_reset_continued_skip` rejects 0x3B7A15 to 0x3B7A17
with every sub-event sent before the Reset, then accepts 0x3B7A18 to
0x3B7A1B, which go on from the old tag, with link 2 silent for 0x3B7A19.
Both expect the skipped tag MISSING, the next sub-event on that link
flagged once (INCOMPLETE, one structure count), and every other sector
good.

| RTL | `fc_reset_late_skip` | `fc_reset_continued_skip` |
|---|---|---|
| 07a30eb (release 1.3 receivers) | FAIL (13 s) | FAIL (14 s) |
| f1e0822 (old-tag range) | PASS (14 s) | PASS (13 s) |

On 07a30eb link 1 took the late 0x66E8B8 as the start of the new sequence
and flagged 0xE6E99B instead, and link 2 left its skip in the new sequence
unflagged:

```
tag 15133083 (0xe6e99b): flags 01, sectors bad 2, late 0, 4 segments
error: link 1 STRUCTURE_ERROR_COUNT went from 0 to 0 over tags 6744246 (0x66e8b6) to 6744248 (0x66e8b8), expected a rise of 1
error: tag 15133083 (0xe6e99b): sector 1 marked bad (INCOMPLETE)
fc_reset_continued_skip: FAIL tag 3897882 (0x3b7a1a): sector 2 follows the skip of 3897881 (0x3b7a19) and reported good, expected INCOMPLETE for its tag order (and 3 more)
```

On f1e0822 both pass, on seeds 1 to 3, as do the five earlier Reset runs.
The runs log when each receiver opens its restart after the Reset's check
byte (130 to 140 ns; 121 to 130 ns on 07a30eb, one link cycle less) and
when header 1 of the first new sub-event reaches the tag check (231 to
266 ns after its K27.7 starts at the pins, later on links with three
symbols of lane skew than with two). Both runs are in the CI subset, in
`make tb-top-1` and `tb-top-2`. The CI subset also passed, together with
`r4_link_clock_stop`, `r20_link_alignment` and `reset_link_access`, on the
working tree of e992d8c, whose second link reset synchronizer was later
taken back, and all 48 runs passed in the coverage run of release 1.4
(eafacfb).

## Register reset values in CI

`register_map` reads every defined register of blocks 0 to 11 at idle and
compares it with the reset value of its table. It ran only in
`make tb-top-full`, so a reset of the flash updater's `COMMAND` to all ones
passed CI. On a copy of 8d2698c with that fault it fails at the Ethernet
port, and on the unchanged RTL it passes:

```
[  1142.793 us] error: flash COMMAND reads 00000007, table gives 00000000 under mask ffffffff
-- register_map: FAIL, expected PASS (26 s)
```

| RTL | `register_map` |
|---|---|
| 8d2698c with `command <= '1;` at reset | FAIL (26 s) |
| 8d2698c | PASS (25 s) |

`register_map` is now the 24th run of the CI subset, in the third part
(`make tb-top-3`, eight runs, 2 min 48 s alone). Its planted expectation
(`+plant_top=register`) stays in `make tb-top-planted`, outside CI. Run
alone on 8d2698c, it failed as it must (`card SCRATCH reads 00000000, table
gives 00000001`).

## An old sub-event after the Reset message

`fc_reset_late_subevent` was added from the specification's rules for the
Reset message, the structure check and the SRAM buffer. It triggers
0xF9DA8C to 0xF9DA8E with 20-hit sectors (`one_track.evt`), sends a Reset
message right behind the trigger of 0xF9DA8E, holds that tag's sub-events
until 1 us after the Reset's check byte (measured 1.004 to 1.025 us), rejects
all three, and then triggers and accepts 0x79DD0C to 0x79DD0E. It compares
16 counters over each sequence, the six decisions, the readout, `PENDING`,
BUSY and the ring.

| RTL | `fc_reset_late_subevent` | The four earlier Reset runs |
|---|---|---|
| 74a729d (release 1.2 with documents) | FAIL | PASS |
| 491383b (link receivers mended) | FAIL, `UNKNOWN` only | PASS |
| 8f2bde9 (SRAM buffer mended too) | PASS (12 s) | PASS (14 to 22 s) |

On 74a729d each receiver cleared its previous tag when the Reset arrived,
left the late 0xF9DA8E unchecked, and compared 0x79DD0C with 0xF9DA8F:

```
error: UNKNOWN went from 0 to 1 over tags 16374412 (0xf9da8c) to 16374414 (0xf9da8e), expected a rise of 0
error: tag 7986444 (0x79dd0c): sector 0 marked bad (INCOMPLETE)
error: link 0 STRUCTURE_ERROR_COUNT went from 0 to 1 over tags 7986444 (0x79dd0c) to 7986446 (0x79dd0e), expected a rise of 0
error: tag 7986444: decision flags 01 bad f late 0 segments 4, model 01 0 0 4
```

The sectors of 0xF9DA8E were not bad and `TAG_ORDER_COUNT` stayed at 0. A
Reset now keeps the previous tag and holds a restart open until the first
header that is not one above it. On 491383b the sectors and the structure
counts were clean, and only `UNKNOWN` still rose:

```
[   479.953 us] counters after the old sequence: ... STORED 3, READ_OUT 0, REJECTED 3, EXPIRED 0, FORCED 0, TRUNCATED 0, LATE 0, UNKNOWN 1, TIMEOUTS 0
fc_reset_late_subevent: FAIL UNKNOWN went from 0 to 1 over tags 16374412 (0xf9da8c) to 16374414 (0xf9da8e), expected a rise of 0
```

The reject of 0xF9DA8E came after the Reset. Its event was marked old, which
also reads as passed over, so the reject was written to the event but not
taken off the queue, and it came back at the end of the ring as an unknown
decision. It is now taken off whenever its tag equals the event's. With a
new event already in the ring it could have passed over that event.

### Not checked

* No run sends a new sequence that goes on from the old tag, which keeps
  the restart open, nor a late old sub-event that is itself out of order.
* No run sends the first new sub-event so early that its header 1 reaches
  the check before the Reset is known; the specification gives that margin.
* No run sends an old event's decision after the first decision of the new
  sequence, which frees that event without readout.

## The Reset message and the link receivers' tag-order check

Two runs were added from the specification's rules for the Reset message and
the structure check, and the two earlier Reset runs were changed to expect no
`tag_order` flag after the Reset. All four ran on the RTL of 6cdada2 (release
1.1 with documents) and on 40dd45f, and all four are in the CI list.

| Run | What it drives | 6cdada2 | 40dd45f |
|---|---|---|---|
| `fc_reset_tag_order` | Tags 0xB3DC2B to 0xB3DC2D with 20-hit sectors (`one_track.evt`), rejected, Reset, tags 0x33DD41 to 0x33DD43 accepted, each sub-event 1 us after its trigger | FAIL | PASS (12 s) |
| `fc_reset_tag_order_silent` | As above, with sector 1 silent for 0x33DD41 | FAIL | PASS (12 s) |
| `fc_reset_sequence` | Unchanged input, now expecting no flag after the Reset | FAIL | PASS (15 s) |
| `fc_reset_skipped_tag` | Unchanged input, now expecting no flag after the Reset | FAIL | PASS (24 s) |

On 6cdada2 each link compared header 1 of the new sequence with the last
tag of the old one:

```
[   575.697 us] after the new sequence: STRUCTURE_ERROR_COUNT 1 1 1 1, TAG_ORDER_COUNT 0
[   607.929 us] error: tag 3398977 (0x33dd41): sector 0 marked bad (INCOMPLETE) in the decision after the Reset
[   607.929 us] error: STRUCTURE_ERROR_COUNT of link 0 rose from 0 to 1 over the Reset and tags 3398977 (0x33dd41) to 3398979 (0x33dd43)
fc_reset_tag_order: FAIL tag 3398977 (0x33dd41): sector 0 marked bad (INCOMPLETE) in the decision after the Reset (and 12 more)
[   607.929 us] error: tag 3398978 (0x33dd42): sector 1 marked bad (INCOMPLETE) in the decision after the Reset
fc_reset_tag_order_silent: FAIL tag 3398977 (0x33dd41): sector 0 marked bad (INCOMPLETE) in the decision after the Reset (and 13 more)
```

The fast-control domain now toggles a bit on each Reset message, a bit
synchronizer carries it into each link domain, and its edge clears the
receiver's `previous_known`. `TAG_ORDER_COUNT` of the fast-control receiver
stayed at 0 on both RTLs, and sector 1 of 0x33DD41 in the silent run is
MISSING and not late on both.

The margin in the specification's structure check was measured once with
display statements in a copy of 40dd45f that was not committed, running
`fc_reset_sequence` with the new sub-events queued as the Reset message
left the driver. The Reset's check byte ended on the wire at 487,405 ns,
`reset_valid` rose at 487,505 ns and the four receivers forgot the tag at
487,537 to 487,543 ns. The first new K27.7 words had started 93 ns before the
check byte ended and reached the check at 487,552 to 487,583 ns, unflagged.
Every later header 1 reached the check 234 to 240 ns after its K27.7 started.

### Not checked

* No run sends the first new sub-event so early that its header 1 reaches
  the check before the Reset is known; the specification gives that margin.
* A late sub-event of the old sequence that arrives after the Reset is now
  the one left unchecked, and the first new sub-event is compared with it;
  no run sends one.

## Three faults at the card's pins: a corrupt lane in K27.7, a stopped link clock, the Reset message

Five runs were added to the top-level testbench, written from the
specification and the interface specification, and each was run on the RTL
of f665331 before any mend and on the mended RTL. All five are in the CI
list (10 to 22 s each).

| Run | What it drives | f665331 | cbb3159 | After the equal-tag rule |
|---|---|---|---|---|
| `link_marker_error` | K27.7 with a data byte in one lane, then a clean 37-hit sub-event of three tracks | FAIL | PASS | PASS |
| `link_clock_stop_status` | Link 0's clock stopped for 25 us, STATUS and `led[2]` read | FAIL | PASS | PASS |
| `link_clock_stop_record` | Link 2 stopped 4 us into a 600-hit sub-event, three more tags, one accept and three rejects | FAIL | PASS | PASS |
| `fc_reset_sequence` | Old tags 0x52C812 to 0x52C814 rejected, Reset, a new sequence from 0xD2C9F6 whose headers come before their triggers | FAIL | PASS | PASS |
| `fc_reset_skipped_tag` | As above, with sector 3 silent for 0x52C814 | FAIL | FAIL | PASS |

### Corrupt lane in K27.7

The link receiver loaded the marker word's error into `code_error` when the
sub-event started, and the header 1 state closed every sub-event whose
`code_error` was set as if its header were corrupt. The sector was flagged
correctly, but its body was lost:

```
error: sector 1 of tag 2: 0 segment records, the model finds 3 in its 37 hits, so the body after the K27.7 word was lost
error: sector 1 of tag 2: 2 raw words read out, expected 40 (headers, hits and trailer)
error: tag 2: segments 9, expected 12
```

The framer now keeps the errors after the marker apart from the marker's
own, closes at the header only on an error in header 0 or header 1, and
checks the next tag for order unless an error came after the marker.

### Stopped link clock

The link reset is asserted at once from `link_down`, but the receiver's
`aligned` flag and the crossing FIFOs' flush requests changed only on an
edge of the stopped clock:

```
error: link 0 stopped for 25 us: aligned bit still set in STATUS 007e0f1f
error: link 0 stopped for 25 us: led[2] still lit 2000 ns after the stop
error: PENDING[2] reads 1 20 us after the rejects, with the link down
error: REJECTED rose by 0, expected 3 for tags 2 to 4
error: TRUNCATED rose by 0, expected 1 for the cut record
```

The flag is now cleared asynchronously by the reset, and both flush
requests of every `cdc_fifo` are set asynchronously by their side's reset,
so the SRAM buffer's writer sees the abort, closes the cut record as
truncated and the down step closes the later slots. The same FIFO cell
serves the PHY receive FIFO (RXC stopped) and every FIFO of the
fast-control and pattern domains. The fast-control receiver's `aligned`
output now drops with its reset as well.

In `link_clock_stop_record` the cut tag is reported MISSING on both RTLs,
not INCOMPLETE, because a sector whose link is declared down is MISSING for
every issued tag. The run accepts either for that tag, and the clock and
reset plan says so.

### Reset message

The Reset message did not reach the SRAM buffer. A raw header of the new
sequence that came before its trigger compared as older than the old
sequence's newest tag and was dropped as late, and a sector that skipped
the last old tag kept its raw cursor on the old slot:

```
error: tag 13814262 (0xd2c9f6) of the new sequence read out without the raw record of sector 0 (word 2 000f550f)
error: LATE rose from 0 to 4 after the Reset message, so records of the new sequence were dropped as late
error: tag 00d2c9f6 of the new sequence read out without the raw record of sector 3 (word 2 000f5508)
```

In the skipped-tag run on f665331 LATE rose by 11, FORCED by 1, and BUSY was
asserted 202.8 us after the Reset. The message now goes to the buffer,
which forgets the newest tag and keeps where the new sequence starts, and
every later tag compares as newer than each event triggered before it.

At cbb3159 that rule also covered tags equal to an old event's, and
`fc_reset_skipped_tag` still failed:

```
error: LATE rose from 0 to 5 after the Reset message, so records of the new sequence were dropped as late
error: readout of tag 13814263: sector 3: 0 segment records differ from the 3 of the model
```

The event builder posts the MISSING result of the skipped tag only when
sector 3's link moves on to the new sequence, so that old result came after
the Reset, was taken as newer than every event, closed the new events'
result slots of sector 3 and then waited at the end of the ring, while the
new results queued behind it were dropped. An equal tag now still matches
its old event, and the run passes.

### Not checked

* The runs check that the tag after a marker error is not flagged, which
  it is not on either RTL; a wrong next tag after a marker error, which
  would show that the order check still runs, was not sent.
* The first sub-event of each link after a Reset is flagged `tag_order`
  on both RTLs, because the links do not see the Reset; the runs expect it.
* A record of the old sequence that arrives after the Reset once its
  sector's cursor has moved on to the new events is compared by value and
  can close a new slot; no run sends one.
