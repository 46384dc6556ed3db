# Out-of-context timing of the link and fast-control receivers

`make link-ooc` synthesizes `link_rx_fifo` (the link receiver with its
1,024-word hit FIFO) and `fc_rx` alone with `synth_ecp5 -nowidelut`. It then
places and routes each one with `nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 133`, seed 1. Every clock
gets the 133 MHz target, so the hit FIFO's read side (90 MHz pattern clock in
the card) is held to 133 MHz as well. The tools were Yosys 0.69 and nextpnr
0.11.1. The target fails when nextpnr reports a clock below 133 MHz.

## Result

The final run meets 133 MHz on both units.

```
link_rx_fifo:
Info: Max frequency for clock 'pattern_clk': 176.68 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 143.47 MHz (PASS at 133.00 MHz)
Info: Max delay posedge link_clk    -> posedge pattern_clk: 1.10 ns
Info: Max delay posedge pattern_clk -> posedge link_clk   : 1.18 ns
fc_rx:
Info: Max frequency for clock 'clk': 153.30 MHz (PASS at 133.00 MHz)
```

A second run with `LINK_OOC_SEED=2` (and `LINK_OOC_DIR` set to a separate
folder) also met the target, with 139.72 MHz on the link clock, 180.02 MHz
on the pattern clock and 152.37 MHz for `fc_rx`. That run used the `fc_rx`
before its last change (the 16-cycle wait before the symbol search), which
did not touch the timed paths; the final seed-1 run above includes it.

The two cross-clock delays are the routed Gray-pointer paths into the
`cdc_meta` synchronizers of the hit FIFO. Both are well under one 7.5 ns
period.

| Unit | LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | DP16KD |
|---|---|---|---|---|---|
| `link_rx_fifo` | 1,682 | 187 | 1,110 | 16 | 2 |
| `fc_rx` | 458 | 109 | 397 | 0 | 0 |

The link receiver is over its budget of 1,000 LUTs. The four lane decoders
take about 160 LUT4s each, and the eye scan, deskew and framing take most of
the rest.

## Runs on the way

The first run reached 72 MHz on the link clock. Each following run removed the
critical path that the previous one reported. The fast-control receiver
needed one fix.

| Run | Unit | Critical path reported | Fix for the next run | Link or fc clock |
|---|---|---|---|---|
| 1 | link | FIFO Gray-to-binary, level subtraction, room compare, framer | Register the converted pointers in `cdc_fifo` and the room flag in `link_rx` (eight words spare) | 72.2 MHz |
| 2 | link | Deskew queue LUT RAM read, word compare, pop, framer | Register each popped word before the framer | 71.4 MHz |
| 3 | link | Queue read, alignment-word compare, loss flag, framer | Framer follows the alignment state a cycle late | 76.9 MHz |
| 4 | link | Lane decoder: table look-up, re-encode, compare, disparity | Three-stage `dec_8b10b_pipe`; the check no longer depends on the incoming disparity | 83.1 MHz |
| 5 | link | Queue read, symbol compares, alignment state, pop | Classify symbols (K28.3, K28.5, K27.7, K29.7) when they enter the queue | 118.0 MHz |
| 6 | link | Alignment state, framer close, END flags, error counter | Framer enable registered, size checks and error count moved to the END cycle | 119.0 MHz |
| 7 | link | Queue pointer, LUT RAM read, pop | none | 143.5 MHz |
| 1 | fc | Edge-count compare, sort, best-step compare | Sort and judge the counts in two extra cycles per step | 129.7 MHz |
| 2 | fc | | none | 152.8 MHz |
| 3 | fc | after the 16-cycle wait before the symbol search | none | 153.3 MHz |

Every fix was followed by the unit tests (`link-rx-test`, `fc-rx-test`,
`link-coder-test`, `link-cdc-test`), and all of them passed.

## After the eye-scan fix

The eye scan was changed so that a delay position fails on any lane slip or
symbol error during the moves to it and its settle time. `make link-ooc` was
run again from a clean checkout of commit d33d789, seed 1:

```
link-ooc: link_rx_fifo
Info: Max frequency for clock 'pattern_clk': 192.12 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 146.01 MHz (PASS at 133.00 MHz)
link-ooc: fc_rx
Info: Max frequency for clock 'clk': 153.30 MHz (PASS at 133.00 MHz)
```

## Not checked

Hold time is not reported by nextpnr-ecp5 for these runs. Only seeds 1 and 2 were
run. The placement is out of context, so the I/O cells, the
DELAYF and IDDRX2F paths and the real distance to the pattern engines are
not part of these figures. The full-card run must show them again.

## Decoding table in block RAM

These runs were made on the working tree after cdd5677 to 811c773, with the
same tools and the same `make link-ooc` (seed 1, and seed 2 with
`LINK_OOC_SEED=2` and its own `LINK_OOC_DIR`). No commit in that range touched
the receiver sources or the library files that they read, so the runs differ
only by the changes below. They supersede the figures above.

The receiver was 2,132 LUT positions (a carry cell counted as two LUTs, a
LUT RAM cell as six) against a budget of 1,000 LUTs. Synthesis with the
hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`) showed
the cause: each lane decoder took 189 LUT4 and 5 carry cells, 122 for the
look-up and 67 for the re-encoder that checks it, so the four decoders were
about 800 positions. The rest of `link_rx` was 1,022, the four gearboxes 344
and the hit FIFO 142.

The decoders were replaced by one 1,024 x 18 table in an EBR, which lanes 0
and 1 share through port A and lanes 2 and 3 through port B, each lane in
every other cycle. Runs that removed one part of `link_rx` at a time then
showed the eye search at 162 positions, because it kept four run trackers.
It now records a pass map per lane and searches the lanes one after the other
after the scan (132 cycles). The lane gearbox takes the comma and the boundary
symbol through one shared ten-bit selector, and the hit FIFO word is read from
the raw-stream register that holds the same word. Two smaller changes removed
a subtraction from the queue-full test and an adder from the error counter.

The shared selector put a nine-level path from the gearbox's bit count through
the comma search into the selector (6.99 ns, 4.97 ns of it routing), and the
link clock fell to 143.1 MHz. The gearbox now works out one cycle ahead
whether and where the next symbol ends, which took the adder off that path.

| Run | Change | LUT positions | LUT4 | CCU2C | FF | EBR | link_clk | pattern_clk |
|---|---|---|---|---|---|---|---|---|
| before | sources at cdd5677 | 2,132 | 1,662 | 187 | 1,110 | 2 | 146.0 | 192.1 |
| 8 | decoding table in EBR, misplaced-comma rule | 1,554 | 1,098 | 180 | 942 | 3 | 152.5 | 206.4 |
| 9 | serial run search, shared gearbox selector, queue and counter changes | 1,371 | 997 | 139 | 1,010 | 3 | 150.5 | 181.9 |
| 10 | hit FIFO word from the raw register | 1,344 | 969 | 139 | 987 | 3 | 143.1 | 159.4 |
| 11 | symbol boundary worked out a cycle ahead | 1,338 | 964 | 139 | 999 | 3 | 149.5 | 192.5 |

The LUT positions are nextpnr's "Total LUT4s", which counts carry and LUT RAM
cells as above, except the first row, which is Yosys on the old sources. With
the hierarchy kept, the final receiver splits into 142 positions for the hit
FIFO, 263 for the four gearboxes, 45 for the shared decoder and 921 for the
rest of `link_rx`. Every run keeps 16 DPR16X4. The clock figures are seed 1,
in MHz. The "before" clocks are the record above, at d33d789.

The final run, seed 1 and seed 2:

```
link_rx_fifo, seed 1:
Info: Max frequency for clock 'pattern_clk': 192.53 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 149.52 MHz (PASS at 133.00 MHz)
Info:     Total LUT4s:      1338/83640     1%
Info: 	              DP16KD:       3/    208     1%
link_rx_fifo, seed 2:
Info: Max frequency for clock 'pattern_clk': 186.39 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 140.81 MHz (PASS at 133.00 MHz)
fc_rx, seed 1 and seed 2:
Info: Max frequency for clock 'clk': 157.33 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 142.29 MHz (PASS at 133.00 MHz)
```

The worst link-clock path of seed 1 runs from the previous tag through the
24-bit tag compare into the END flags (6.69 ns, 4.24 ns routing). In seed 2 it
runs from a deskew queue pointer through the pop decision to the enable of
`realign_count` (7.10 ns, 5.45 ns routing). The routed Gray-pointer paths of
the hit FIFO stay at 0.89 to 1.12 ns.

`link-lint`, `link-rx-test` and `link-decoder-test` pass on the final
sources, and `link-rx-test` also passed on the sources of runs 8, 9 and 10.
The top-level testbench (`make tb-top-full`, 14 runs) passed on the committed
sources of 0426235 with these receiver files put in, and link 2 of
`r4_link_clock_stop` had its first good sub-event 371.5 µs after its clock
returned. In the working tree, which holds other units' unfinished changes,
`tb-top` failed in every run, once on segment records with nonzero reserved
bits and later on BUSY still asserted 400 µs after power-up.

What failed or was not checked: the receiver is still 338 LUT positions over
its budget (964 LUT4 alone are under 1,000). It needs one EBR more than its
budget, 12 instead of 8 for the card. Seed 2 has 5.9% margin on the link
clock. Hold is not reported. Only seeds 1 and 2 were run, and the whole card
was not placed and routed with these sources.

## Fewer logic levels on the link clock

In the whole card at 85% fill (see "Full place and route of the card",
section "Runs 8 and 9"), three of the four link clocks reached only 79.7 to
95.7 MHz. Routes inside one receiver grew to 1.5 to 3.5 ns a hop, so paths of
five to eight LUT levels that had met 140 MHz here no longer fitted in 10 ns.
The worst one ran from the deskew queue's read pointer through the LUT RAM
read, the error vote of the word and the alignment state into the enables of
`realign_count` and `clean_words` (12.55 ns, eight levels). Others ran from the
END registers through the size compare into the enable of
`structure_error_count`, and from the IDDRX2F output straight into the comma
search. The fix is therefore fewer levels per path, not placement.

Every decision is now registered before it steers a state machine, a counter
or a wide enable. The function is unchanged, and the receiver gains a few
cycles of latency:

| Part | Change | Cycles added |
|---|---|---|
| Lane | The IDDRX2F bits are registered in the fabric, and the comma search is registered ahead of the boundary logic. Two commas never lie one to three bits apart, so the single match needs no priority. | 2 |
| Decoder | The table word is registered once more after the EBR, whose output alone takes about 4 ns. | 1 |
| Deskew queue | Each queue keeps its oldest symbol in a head register, refilled from the LUT RAM once it empties, and its full flag is registered. The head counts as one of the eight places. | 1 to 2 |
| Word | The popped word is registered with its class (error, split alignment word, break, tag compare against the expected tag). The alignment checks, the error budget and the framer start from that register. | 1 |
| Alignment | The timer ends, the loss conditions, the comma window, the clean-word end and the centre compare are flags registered a cycle ahead, and `aligned` is its own register. | 0 to 1 |
| Framer | The close figures are captured in every cycle, the size check is registered before the END is written, and the raw stream takes its word from a register. | END 1, raw stream 1 |
| Counters | `realign_count`, `misplaced_comma_count` and `structure_error_count` count a registered strobe. | 1 |

The END now follows its close by two cycles. The next FIFO write is a HEADER
at least two words later, so the two never meet. `link-rx-test` has a new
case for the closest one, a sub-event ended by K27.7 whose next header is cut
by a comma word two cycles later.

`make link-ooc` was run on the working tree with these files, seed 1, and
with `LINK_OOC_SEED=2` and `LINK_OOC_SEED=3`, each with its own `LINK_OOC_DIR`:

```
link_rx_fifo, seed 1:
Info: Max frequency for clock 'pattern_clk': 209.42 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 194.48 MHz (PASS at 133.00 MHz)
link_rx_fifo, seed 2:
Info: Max frequency for clock 'pattern_clk': 216.68 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 185.12 MHz (PASS at 133.00 MHz)
link_rx_fifo, seed 3:
Info: Max frequency for clock 'pattern_clk': 210.17 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 188.43 MHz (PASS at 133.00 MHz)
```

| Sources | LUT positions | FF | link_clk seed 1 | link_clk seed 2 | link_clk seed 3 |
|---|---|---|---|---|---|
| before, run 11 above | 1,338 | 999 | 149.5 | 140.8 | - |
| before, run again with the same tools | 1,338 | 999 | 145.7 | 144.4 | - |
| after | 1,307 | 1,218 | 194.5 | 185.1 | 188.4 |

The clocks are in MHz. The fast-control receiver was not changed and gave
157.33 and 142.29 MHz again. In every seed the worst link-clock path now lies
in the write port of the hit FIFO (`cdc_fifo`, not changed here): the write
pointer, the full compare on a chain of three carry cells and three LUT4s to
the EBR write enable, 5.14, 5.40 and 5.31 ns with 3.15 to 3.43 ns of routing.
The worst pattern-clock path is the FIFO's read side (4.78 ns in seed 1, a
carry chain and two LUT4s). Placed and routed alone (`link_rx` as top, seeds
1 and 2), the receiver reaches 197.1 and 197.0 MHz, and its worst path is the
decoding table's EBR output into its holding register, with no LUT between
them (5.07 ns, 4.1 ns of it the EBR).

The added latency moves the loss figures that `link-rx-test` measures:

| Loss | Before | After |
|---|---|---|
| Start-up alignment | 34,868 cycles | 34,873 cycles |
| Lane slipped by one bit, between sub-events | 8 | 9 |
| Lane slipped by one bit, in a sub-event | 45 | 50 |
| Lane slipped by two bits, idle | 8 | 12 |
| Lane slipped by a whole symbol | 152 | 153 |
| Lane with noise | 94 | 91 |

The table under "Loss of alignment" in the specification still gives the
figures from before. The bit-slip and noise cases depend on random hit
content, which the new timing draws differently.

On these sources `link-lint`, `link-coder-test`, `link-cdc-test`,
`link-rx-test`, `link-decoder-test`, `link-comma-test` and `fc-rx-test` pass.
The thirteen faults of `link-planted` are all caught (the same `plant.py`
command, run with `--jobs 2`). Rows M003, M006, M009 and M012 of the
planted-fault table still find their lines and are caught
(`scripts/mutate.py run --id`). On a clean copy of commit
f1dc5ef with these files, `make tb-top` passed its 13 runs. `BUILD` was given
as a relative path there, because `mk/tb.mk` links the model library through
`$(CURDIR)/$(MODEL_LIB)`. The runs `r2_link_reset`, `r20_link_alignment`,
`r4_link_clock_stop`, `burst600`, `drift`, `code_errors` and `malformed` also
passed on the same build. In `r4_link_clock_stop` link 2 had its first good
sub-event 371.6 µs after its clock returned, against 371.5 µs before.

What failed or was not checked: the whole card was not placed and routed with
these sources, so the 100 MHz link clocks there are not shown yet. Hold is not
reported by these runs. The receiver needs 219 more flip-flops, 876 for the
card. The worst path left is in `cdc_fifo`, which the Ethernet MAC, the SRAM
buffer and the event builder use as well.

## Old-tag range of the Reset message

The receiver now takes the last tag triggered before a Reset message
(`restart_tag`) and keeps the previous header's tag (`previous_tag`), and a
registered bit marks a header whose tag lies after the previous tag and up to
that last tag. Four 24-bit comparisons of the queue head and the two tags run
side by side into that one register, so the framer reads a single bit. The
restart pulse leaves one cycle after the tag is taken, so the comparisons
always hold the new tag when it arrives.

`make link-ooc` was run on the working tree with these files, seed 1, and
with `LINK_OOC_SEED=2` and `LINK_OOC_SEED=3`, each with its own `LINK_OOC_DIR`.
The counts before are a Yosys run of the previous sources with the same
command:

| Sources | LUT4 | CCU2C | FF | link_clk seed 1 | link_clk seed 2 | link_clk seed 3 |
|---|---|---|---|---|---|---|
| before | 964 | 135 | 1,234 | 194.5 | 185.1 | 188.4 |
| after | 1,014 | 171 | 1,284 | 181.6 | 189.4 | 191.8 |

```
link_rx_fifo, seed 1:
Info: Max frequency for clock 'pattern_clk': 221.24 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 181.59 MHz (PASS at 133.00 MHz)
link_rx_fifo, seed 2:
Info: Max frequency for clock 'pattern_clk': 227.01 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 189.43 MHz (PASS at 133.00 MHz)
link_rx_fifo, seed 3:
Info: Max frequency for clock 'pattern_clk': 227.53 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock    'link_clk': 191.75 MHz (PASS at 133.00 MHz)
```

The clocks are in MHz, and the frequencies before are those of the previous
section, not run again. On all three seeds the worst link-clock path ends in
the receiver's room check (`room_for_two`), from the hit FIFO's write pointer
or its synchronized read pointer through the level's carry chain, which was
not changed. The new comparisons are not on it. The fast-control
receiver was not changed and gave 152.3, 157.5 and 160.2 MHz. The receiver
grows by about 120 logic-cell positions and 50 flip-flops, some 480
positions over the four links.
