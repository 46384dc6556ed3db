# Drift-chamber track-trigger card

This repository holds the production FPGA image of the track-trigger card of
the inner drift chambers: RTL, the bit-exact C++ reference model,
testbenches, constraints, the build flow, the documents and the run records.
The device is the LFE5U-85F, speed grade 8, in the CABGA381 package.

The card receives wire hits from the four sectors of the chambers over four
forwarded-clock LVDS links (four lanes at 400 Mb/s, 8b/10b). For each sector
it fills double-buffered hit maps of 12 layers by 256 wires, tests 16 roads
for every seed hit of two pivot layers, and fits each accepted road as a
straight line in space. The event builder orders the results by trigger tag,
and the decision sender sends one decision per event to the central trigger,
in tag order and within 100 us of the tag. An event that is not complete in
time leaves flagged as timed out. Raw hits and segments wait in the external
SRAM for the central accept, and accepted events leave as UDP datagrams over
Gigabit Ethernet, which also carries register access and flash updates.
Every unit of the card is built and instantiated in `card_top`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Formats, units, clocks, crossings, resets, derived sizes, the reference model |
| `doc/interface.rst` | What is seen at the ports and registers, the datagram formats and the host utility |
| `doc/timing_budgets.rst` | Timing budget of every external interface but the SRAM (in the specification), with the assumed figures |
| `doc/pins.rst` | Pin and bank plan (frozen) |
| `doc/clocks_resets.rst` | Clock and reset plan: clocks, PLL settings, resets and their effects, clock crossings with their routed bounds |
| `doc/floorplan.rst` | Floorplan: die and unit sizes, the committed placement and the floorplan plans |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | Test plan: top-level and unit testbenches, planted faults, release checks |
| `tools/cardctl.py` | Host utility: register access, event capture, flash update (Python standard library) |
| `runs/` | Records of the runs that decided something |

## Building and testing

You need Yosys with read_slang, nextpnr-ecp5, ecppack and ecpmulti with the
Trellis database, Verilator 5, Icarus Verilog, g++, Python 3 with docutils
and GNU make. The CI script `.ci/run` installs the Debian packages it needs
(make, g++, python3, and python3-docutils when no Python on the path has
docutils) and fails if one of the FPGA tools is missing.

The test command is:

```
make ci
```

It builds the shared prerequisites once, then runs every CI target six at a
time, the longest first, and ends with a line `N passed, M failed`. Each
target's line gives its wall time and processor time. `make list-tests`
lists the targets in that order: lint of every unit and of the whole card,
the model tests and table checks, the unit testbenches of every unit with
their planted faults, the bit-exact pattern and fitter benches, the
top-level testbench (26 of its 48 runs, in three parts side by side), the
loopback benches of its pin models, the planted-fault table (33 rows, judged
six at a time), the constraint check and its self-test on bad cases, the
I/O-ring place and route, the timing budget and document checks, the stream
registers' bench, the routed-delay check on a small two-clock design, the
coverage report's self-test, the host utility's tests, the four-state run of
the whole card in Icarus, and the synthesis of the whole card packed for the
device by nextpnr's packer (`--pack-only`). The synthesis runs
`sector_pattern`, `segment_fitter` and the rest of the card as three Yosys
runs side by side and joins them into one netlist (`mk/top.mk`).

A CI run on a clean clone of 389d3d5, whose RTL is that of release 1.4,
took 6 minutes 29 seconds on 15 cores, with all 58 targets passed and
nothing else running. The longest targets were the planted-fault table
(318 s), the first part of the top-level testbench with its build (280 s)
and the synthesis and packing of the whole card (227 s) (`runs/ci/`,
run 13).

Targets outside CI:

| Target | Run | Record |
|---|---|---|
| `make release` | Every release check from a clean checkout of one commit, with a summary that names the commit | `runs/release/release-1.4.md`, `release-1.3.md`, `release-1.2.md`, `release-1.1.md`, `release-1.0.md` |
| `make full-pnr` | Whole card on seeds 1, 2, 3 and 4 (1 committed) with the blocks floorplan and router1, each seed stopped after 3,600 s: Fmax per clock, routed-delay and hold check per seed, the release timing criterion, placement picture, bitstream | `runs/full-pnr/` |
| `make unit-util` | Utilization of each unit synthesized alone | `runs/full-pnr/` |
| `make efficiency`, `efficiency-pivot-mark` | Finding efficiency on 20,004 tracks; the pivot-mark trial | `runs/efficiency/` |
| `make fit-quality` | Residuals and pulls of the fit | `runs/fit-quality/` |
| `make model` | Murphi models of the decision order, the register replay rules and the SRAM buffer's order (needs Debian's rumur) | `runs/murphi/` |
| `make io-ring-seeds` | I/O ring on seeds 2 to 4 | `runs/io-ring/` |
| `make link-ooc`, `pattern-ooc`, `fitter-ooc`, `evb-ooc`, `evb-fc-ooc`, `eth-mac-ooc`, `eth-stack-ooc`, `sram-ooc`, `regs-ooc`, `flash-ooc` | Units alone, out of context | `runs/*-ooc/`, `runs/flash/` |
| `make tb-top-full`, `tb-top-planted` | All 48 top-level runs; the top-level checks against planted faults | `doc/verification.rst` |
| `make unit-pattern-long`, `unit-fitter-long` | Bit-exact unit runs on generated events | |
| `make link-planted`, `evb-planted`, `eth-stack-planted`, `sram-planted` | Planted faults of the units that are too slow for CI | |
| `make tb-top-rates` | Full-length rate run of the whole card at 50 kHz | `runs/rates/` |
| `make release-netlist`, `release-netlist-plant` | Smoke tests of the synthesized netlist: 20 events with hits on every sector in Verilator (`make release-smoke`, `release-smoke-plant` alone) and the idle run in Icarus; the four-state run, `release-xcheck`, is in CI | `runs/release/` |
| `make release-link-path` | One sector link synthesized alone and run against its RTL in Verilator, about a minute | `runs/release/` |
| `make coverage` | Line coverage of the RTL by the 48 top-level runs, checked against 90% | `runs/coverage/` |
| `make flash-image` | Flash image with the golden image and jump page, and its check | |
| `make full-pnr-floorplan`, `floorplan-check-test` | A floorplan plan (`FLOORPLAN_TRIAL=`) on two seeds; the floorplan script's checks on changed copies | `runs/floorplan/` |
| `make reset-copies-check` | The reset copy check of the netlist, and a netlist with two copies merged, which must fail | |
| `make results` | Every long target of this table but the netlist smoke test, the flash image and the floorplan trial | |

## Release 1.4

Release 1.4 is commit eafacfb, and its image identifier reads 0x48540104.
It mends a fault of release 1.3 in the link receivers' tag-order check
after a Reset message. A late sub-event of the last old tag that followed a
tag which its crate had skipped was taken as the start of the new sequence,
so the first sub-event of the new sequence was flagged and its sector
reported INCOMPLETE. A new sequence that went on from the old tag left its
next skip unflagged. Each receiver now gets the last tag triggered before
the Reset and treats a header as old while its tag lies after the previous
tag and no later than that last tag. The new runs `fc_reset_late_skip` and
`fc_reset_continued_skip` fail on release 1.3 and pass now
(`runs/tb-top/`). The committed seed is now 1, because seed 4 missed two
links on this RTL (`runs/full-pnr/`, runs 34 to 36). `make release` ran on
a clean clone of eafacfb (`runs/release/release-1.4.md`). The commits after
it change only documents and run records. The release criteria of the
requirements stand as follows.

| Release criterion | Figure at eafacfb | Record |
|---|---|---|
| Full-length runs in Verilator show the stated rates | 50.00 kHz of triggers, 49.99 kHz of decisions, SRAM writes 177.31 MB/s and reads 86.72 MB/s at 95.34% bus efficiency, readout 24.95 kHz and 87.64 MB/s, longest decision 49.14 us (seed 1); seed 2 passes too | `make tb-top-rates`, `runs/release/release-1.4.md` |
| nextpnr meets every clock, hold too, on the committed seed and one of three others, all four reported | met: seed 1 (committed) and seed 2 meet every clock with the routed-delay and hold check passing; seed 4 misses links 2 and 3 at 96.9 and 99.7 MHz, and seed 3 did not finish routing in 3,600 s | `runs/full-pnr/`, run 36 |
| Every port has its pin and I/O standard | constraint check and I/O ring pass | `make constraints-check io-ring` |
| Every clock crossing listed, synchronized and bounded in the routed delays | every crossing in the clock and reset plan; 279 Gray pointer bits, 650 bridge payload bits and 84 LUT RAM data bits within their limits, and 15 bridge payloads settled, on the three routed seeds | `doc/clocks_resets.rst`, run 36 |
| Each external interface has a timing budget, assumed figures marked | every budget closes with positive margin on its assumed figures | `make budgets-check`, `doc/timing_budgets.rst` |
| The testbench covers 90% of the RTL's lines | 94.1% (4,563 of 4,846 lines) over the 48 top-level runs, all passing | `runs/coverage/` |
| Smoke test on the synthesized netlist | 20 events with hits on every sector: 12 accepted events read out bit for bit, 141 segments compared with the model, decisions and event records equal to the RTL's; the idle run in Icarus equals the RTL's | `make release-netlist`, `runs/release/release-1.4.md` |
| Four-state run shows no unknown control output after reset | passes, BUSY asserted from 0.001 us | `make release-xcheck` |
| The bitstream packs | seed 1's bitstream packs, and the flash image with the golden image and jump page passes its check | run 36, `make flash-image` |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | written | `doc/pins.rst`, `doc/clocks_resets.rst`, `doc/floorplan.rst` |
| Ports and registers specified, with the outcome where requests meet | written | `doc/interface.rst` |

The committed seed's goal is met: every clock is at least 12.1% faster
than required (pattern 100.9, fast control 119.8, links 117.6 at worst,
system 143.3, PHY receive 179.6 MHz). The goal of three seeds of four is
missed (known issue 4), as in release 1.3: two seeds meet every clock.

## Status

Figures name the run record or the command that made them, and each record
gives the commit that it ran on.

### Met

| Target | Figure | Record |
|---|---|---|
| Finding efficiency at least 95% at the 200-hit average, duplicates counted as misses | 96.37% of 20,004 tracks, no duplicate, at a stated mean of 2 tracks per sector event, at eafacfb | `runs/efficiency/`, `make efficiency` |
| Fit pulls near 1 (RMS pull of x0, y0, tx and ty at most 1.3) | 1.244, 1.212, 1.219 and 1.194 on 20,000 tracks (1.03 with the true sides), at eafacfb | `runs/fit-quality/` |
| Fitter within 300 cycles per candidate, no solve per trial | 267.2 cycles back to back | `make fitter-sim`, `runs/fitter-ooc/` |
| Average 200-hit event inside 1,200 pattern cycles | 214.8 cycles per event of `short.evt` (6 cycles per rejected seed, 8 per accepted) | `make unit-pattern` (test `cycles`) at 1583c10 |
| 600-hit single-sector bursts without dead time | 750.8 input cycles per 600-hit sub-event against 1,356.8 of link time, and every 600-hit event inside its own link time | `make unit-pattern` (test `burst`) at 1583c10 |
| Pattern unit out of context at 120 MHz | 134.5, 147.1, 140.3 and 134.7 MHz on seeds 1 to 4 | `runs/pattern-ooc/`, run 23 |
| Fitter out of context at 120 MHz | 130.6 and 126.0 MHz on seeds 1 and 2 | `runs/fitter-ooc/` |
| Link receiver out of context at 133 MHz | 181.6, 189.4 and 191.8 MHz on seeds 1 to 3, every decision registered; fast-control receiver 152.3, 157.5 and 160.2 MHz | `runs/link-ooc/` |
| Event builder out of context at 120 and 133 MHz | 137.8 to 147.7 MHz on four seeds; its fast-control half 148.9 to 158.9 MHz | `runs/evb-ooc/`, `runs/evb-fc-ooc/` |
| MAC and UDP stack out of context at 167 MHz | MAC 175.3 MHz (system) and 173.4 MHz (PHY receive) on seed 1 at 109eb16; stack with its readout FIFO 175.5 and 181.5 MHz on seeds 1 and 2 | `runs/eth-mac-ooc/`, `runs/eth-stack-ooc/`, `runs/rates/burst-and-readout.md` |
| A single bit error that forms a comma costs one flagged sub-event, not a realignment | 202 isolated flips and 8 misplaced commas: no realignment, the sub-event flagged, the next ones clean; a real loss realigns in 0.35 ms | `make link-rx-test` |
| Link realigned within 1 ms | first good sub-event 371.5 us after the clock returned (`r4_link_clock_stop`) | `make tb-top-full` |
| A sector back after 155 skipped tags, or a long outage, holds up no other sector | longest wait 144 and 243 cycles against the 1,024-cycle hold | `make evb-test` (`skip_return`, `outage_return`) |
| Decisions in tag order, one per tag, within 100 us | every top-level run; 96.58 us at worst in the event-builder test `burst_silent` | `make tb-top-full`, `make evb-test` |
| Stated rates in a full-length run of the whole card | as in the release table, no raw word or segment record lost | `make tb-top-rates`, release 1.4 |
| Accepted events read out bit for bit, rejected events freed, accept at 10 ms, expiry at 12 ms | raw records and segments compared with the links and the model | `make tb-top-full` (`readout_half_accepted`, `rejected_freed`, `accept_10ms`, `expiry_12ms`) |
| Readout after a fast-control reset bounded | every event accepted after the reset reaches the host within 1.2 ms of its trigger (270 us at worst), where it waited for the 12 ms expiry before | `fc_reset_readout` in `make tb-top-full` |
| Readout of 25 kHz of 200-hit events (80 MB/s) | 36.8 kHz and 121.5 MB/s in 9,000-byte datagrams, 35.1 kHz in 1,500-byte datagrams, at the stack's ports | `make eth-stack-test` (test `rate`) |
| Register access: a write runs at most once, replies match their requests, the session word shows a reset | replay model of 11,822,096 states without error at eafacfb; top-level tests `r7_r18_registers` and `register_map` (every register of the map read, and written where writable) | `runs/murphi/replay.md`, `make ci` (both tests) |
| A K27.7 word with one corrupt lane, a stopped link clock and a Reset before a new tag sequence lose or hold no data, no sub-event or decision around a Reset is flagged or counted in error, and a skipped tag is flagged once on either side of a Reset | `link_marker_error`, `link_clock_stop_status`, `link_clock_stop_record`, `fc_reset_sequence`, `fc_reset_skipped_tag`, `fc_reset_tag_order`, `fc_reset_tag_order_silent`, `fc_reset_late_subevent`, `fc_reset_late_skip` and `fc_reset_continued_skip` pass at e992d8c. The first five failed on release 1.0, `fc_reset_tag_order`, `fc_reset_tag_order_silent` and both `fc_reset` runs, which now expect no flag, on release 1.1, `fc_reset_late_subevent` on release 1.2, and the last two on release 1.3 | `runs/tb-top/`, `make tb-top` |
| MDIO, the MAC's receive errors and the SRAM buffer's late and unknown records tested at the pins | `mdio`, `mac_rx_errors`, `sram_late_records` | `make tb-top-full`, `doc/verification.rst` |
| A stopped or reset domain never blocks the host | `r3_register_errors` and an access in the first cycle after each domain's reset (`reset_*_access`) | `make tb-top-full` |
| Golden image and jump sector never written | the flash image check fails on four bad images; ten protected program and erase attempts refused with no chip select; top-level `flash_update` | `make flash-image-test flash-test`, `make tb-top-full` |
| SRAM buffer order model-checked | 5,844,113 states, no error, no deadlock (one sector, see the known issues), at eafacfb | `runs/murphi/sram.md` |
| Decision order model-checked | 11,169,424 states, no error, no deadlock, at eafacfb | `runs/murphi/` |
| Pin plan routed and frozen | every clock of the I/O ring met on four seeds, bitstream packs | `runs/io-ring/` |
| SRAM interface from I/O-cell registers, its budget closed at both ends | all 61 SRAM pins registered in their I/O cells; setup margins +0.591, +0.291 and +2.998 ns, hold +3.745, +3.201 and +0.243 ns, bus hand-over +0.301 and +2.872 ns | `doc/specification.rst`, `make budgets-check` |
| RGMII receive not closed on an assumed clock-tree delay | DELAYG cells in `SCLK_ALIGNED` mode (50 taps, checked in the I/O ring's bitstream) against the device's aligned window: +0.668 and +0.432 ns | `doc/timing_budgets.rst`, `runs/budgets/rgmii-receive.md` |
| Routed crossing delays and hold | as in the release table; hold worst slack 0.317 ns on each of the three routed seeds | `runs/full-pnr/`, run 36 at eafacfb |
| Every clock of the whole card on the committed seed and one other, at 87% of the logic cells | as in the release table; 72,734 logic cells (87.0%) | `runs/full-pnr/`, run 36 at eafacfb |
| Reset copies of the units kept apart by synthesis | 28 reset registers on nets of their own, checked in every synthesis | `top-synth`, `make reset-copies-check` |
| Planted faults caught | 32 of 32 counted rows (28 RTL, 4 constraint and flow), 10 of them over the MAC, UDP stack, register bus, flash updater and SRAM buffer, M023 listed as equivalent, and both constraint rows caught by the I/O ring and the constraint check | `make mutation` in CI |
| Testbench covers 90% of the RTL's lines | 94.1% of 4,846 lines over the 48 top-level runs, all passing, at eafacfb | `make coverage`, `runs/coverage/` |
| A 20-trigger burst at 0.5 us while readout drains a backlog | no raw word or segment record lost, every event read out bit for bit | `r14_r23_burst_backlog` in `make tb-top-full`, `runs/rates/burst-and-readout.md` |
| CI within twenty minutes | 6 min 29 s for all 58 targets on a clean clone of 389d3d5 | `runs/ci/`, run 13 |

### Known issues

Missed targets:

1. **Size.** Several units exceed their estimates (`make unit-util`,
   `runs/*-ooc/`): the link receiver takes 1,562 LUT positions (1,014 LUT4)
   and 5 EBRs against 1,000 and 2, the EBRs for a 2,048-word hit FIFO that
   a trigger burst needs; the fitter 4,693 LUTs, 12 EBRs and 31 multipliers
   against 2,000, 2 and 20, because of the left-right search; the SRAM
   buffer about 4,230 LUT4 and 29 EBRs against 1,500 and 8 (the 16 EBRs of
   the raw FIFOs were planned from the spare EBRs, and the record FIFO
   takes 4 for a burst); the MAC and stack together about 4,200 LUT4 and
   12 EBRs against 3,000 and 8. The pattern unit (6,552 LUT positions
   against 7,000) is within its estimate. The whole card at eafacfb
   synthesizes to 51,538 LUT4, 6,490 carry cells, 733 LUT RAM cells,
   47,405 flip-flops, 161 of the 208 EBRs and 124 of the 156 multipliers,
   and fills 87.0% of the logic cells after placement (run 36). The
   estimates are not design goals, and nothing was padded or cut to meet
   them.
2. **Efficiency at higher track counts.** 96.4% at the stated mean of 2
   tracks per sector event, 95.5% at 3 and 94.0% at 4. Tracks within 4 wires
   of another in layer 2 are found 67.5% of the time, because the first
   track of a close pair takes some of the second's hits when one hit per
   layer is chosen nearest the road window's centre. Narrowing the pivot
   marks does not help (`runs/efficiency/pivot_mark.md`); a finer prediction
   of each layer's wire is the lever, and it is not built.
3. **SRAM buffer alone at 167 MHz.** The unit alone reaches 161.5 and
   165.3 MHz out of context at 44e457a (`runs/sram-ooc/`, run 33), so both
   seeds miss the third of margin over the system clock, on the engine's
   execute flags into its count and pending enables (6.19 ns, 4.79 ns of
   routing). Release 1.0's sources reached 153.8 and 167.3 MHz (run 31).
   In the whole card of release 1.4 the system clock closes on the three
   routed seeds with at least 7.9% to spare, its worst paths in the flash
   updater and the Ethernet stack, not in the SRAM buffer (run 36).

4. **Margin goals of the floorplan.** Two seeds of four meet every clock
   against the goal of three (run 36, the RTL of release 1.4), as in
   release 1.3. The committed seed 1 meets the goal of 5% on every clock
   (12.1% on the pattern clock at worst). Seed 4 misses links 2 and 3 at
   96.9 and 99.7 MHz and seed 3 did not finish routing in 3,600 s. The
   worst paths of the links, of the pattern clock on seed 1 and of the
   fast-control clock on seed 2 start at reset synchronizers that the
   floorplan leaves free to drift from their units. On seed 4 each link's
   one synchronizer sat at the left of the die, between its receiver on the
   right edge and its register bridge and raw stream, with 5.4 and 5.2 ns
   of routing into the hit FIFO's write side (run 34). A second
   synchronizer per link, so that the receiver's has only local loads, was
   tried in run 35: seeds 1, 2 and 4 then did not finish routing in
   3,600 s and seed 3 missed the system clock, so it was taken back and
   seed 1 committed instead. Release 1.3 had 2.9% on the committed seed's
   system clock, on the Ethernet transmit builder, and release 1.1 met both
   goals. No region constraint is used: three attempts (regions with the
   heap placer, fixed blocks with small regions, small regions alone) did
   not finish placement, because the static placer has no region term in
   its global placement and the heap placer's legaliser gave up inside the
   regions (`runs/floorplan/`). The flow fixes the block RAM and multiplier
   sites instead. The release criterion, the committed seed and one other,
   is met.

Failing tests: in release 1.4 every check of `make release` passed (`runs/release/release-1.4.md`). Outside CI and the release, `make link-planted` fails on two rows that can no longer be planted (item 22).

Weaknesses found and left in place:

5. Every external budget rests on assumed figures (`doc/timing_budgets.rst`).
   The RGMII receive window (tDVA, tDVE of the aligned interface) is itself
   an assumed figure, because the data sheet's table could not be read for
   it, and nextpnr's 50 taps for `SCLK_ALIGNED` were not compared with the
   vendor's setting; it needs the PHY's internal receive delay off. Three
   SRAM margins are 0.24 to 0.30 ns, and at the card's pins the two drivers
   can overlap by up to 0.3 ns in a read-to-write hand-over. The DELAYF tap
   step (25 ps) and count are assumptions of the link and fast-control
   receivers. The 2.5 V outputs get no drive setting in the bitstream, so
   their drive strength is the device's default.
6. Yosys read_slang runs every branch of a case statement with a variable
   selector inside an initial block. The link decoder's code table was
   built that way, so every netlist and bitstream before 339ca23 marked 460
   of the 464 valid code groups invalid and would never align a link; every
   RTL simulation was right. The table is now built in a constant function,
   and `make release-link-path` and the netlist smoke test are the checks.
   No other initial block of the RTL holds a case statement; the fitter's
   tables were checked only through the netlist smoke test.
7. The routed-delay check sees zero delay on the global clock network,
   because nextpnr-ecp5 models none, so clock skew is not in its hold
   figure; it does not check the 90-degree system clock or the SRAM clock
   phase, which drive only output cells of the I/O shell.
8. The Murphi model of the SRAM buffer has one sector (two did not finish in
   five minutes) and contains neither the free of an event that a later
   decision has passed over nor the Reset message and its new tag sequence,
   whose rule is covered only by the top-level runs `fc_reset_sequence` and
   `fc_reset_skipped_tag`; the replay model leaves out reads, bus errors,
   more than one reset and the card's four host entries.
9. The fitter has 33 cycles per candidate left, so the later chi-square
   stage needs a second bank of the layer store, as the specification
   describes.
10. A returning sector's own decisions took up to 38.9 and 50.4 us in the
    event-builder tests, and its first lookup reads up to 255 entries.
11. A fast-control reset loses the decisions of the tags in its queue, as
    the specification states. After a Reset message the SRAM buffer takes
    every tag that differs from an old event's as newer, so an old event
    whose decision comes after the first decision of the new sequence is
    freed without readout, a new sequence must not reuse a tag that an old
    event still holds, and a record of the old sequence that arrives once
    its sector's cursor has reached the new events is compared by value and
    can close a new slot (`doc/interface.rst`; no run sends one). A link
    receiver that has no previous tag when the Reset arrives (after its
    alignment, or after a sub-event with a corrupt header) takes its first
    header after the Reset as the start of the new sequence, so a late old
    sub-event there is taken as the start and the first new one is flagged;
    no run sends one. The fast-control domain resets only when PLL_UR loses
    lock, and a stopped fast-control clock counts only if the PLL drops
    lock, which was checked with the testbench's PLL model only.
12. The host utility reassembles about 8,000 events per second, so it is a
    tool for setup, monitoring and tests, not for full-rate readout.
13. Dual boot and the reload have not been tried on a device; the flash is
    assumed to be 128 Mbit, and whether the reload pulse meets the PROGRAMN
    low time is not known.
14. A system reset cuts a frame on the line, and a PHY-receive reset loses
    the frames still in the receive FIFO. The MAC does no address filtering.
    A second `MDIO_COMMAND` written while a frame runs is ignored with no
    error.
15. Constraint faults in the planted-fault table are judged by the I/O-ring
    run and the constraint check, but not by the whole-card synthesis and
    packing, which also read the constraint file, because each row would
    need its own synthesis of the card.
16. BUSY, MDC, MDIO, the flash pins, the LEDs, the PHY reset and the reload
    leave from fabric registers; their routed pad delays are listed in the
    budget document. BUSY must read asserted before PLL_UR locks, so it
    cannot use a register on the fast-control clock.
17. The lines that stay uncovered are listed with their reasons in
    `runs/coverage/`. The link decoder shows 41.1%, because its table is
    built by constant functions at elaboration, which line coverage never
    counts.
18. The whole card synthesized in parts has about 0.8% more LUT4 than one
    Yosys run of the same RTL, because no optimization crosses the boundary
    of a shared module (`runs/ci/`).
19. The link and RXC clock monitors sample a toggle faster than the
    two-flop synchronizer's rule allows; the margin against a false "down"
    was not analysed.
20. The netlist smoke test with hits runs in about 5 minutes, but the
    Verilator build of the netlist takes 40 to 50 minutes with two compile
    jobs, and the Icarus compile of the netlist made in parts, for the idle
    run of `release-netlist`, took 53 minutes, so the whole netlist check is
    far from the few minutes aimed at (`runs/release/release-1.0.md`).
21. A sector whose link clock stops is MISSING for every issued tag, so the
    tag whose sub-event the stop cut is reported MISSING rather than
    INCOMPLETE (`link_clock_stop_record`); the clock and reset plan says
    so. The register bridges still see a stopped far clock through their
    heartbeat watch rather than through the far reset.
22. Two rows of the link receiver's own planted-fault table
    (`tests/cases/link_planted.tsv`, `make link-planted`, outside CI),
    `end-error-flag-off` and `tag-after-error`, can no longer be planted,
    because the framer lines that they change were rewritten when the
    marker error was kept apart from the header errors (cbb3159); the
    target reports them as not planted and fails.
23. The link receiver's unit testbench (`make link-rx-test`) runs at
    Verilator's default seed in CI and passes there and at seeds 1, 2, 3,
    7, 42, 1234, 2024 and 99991. At seed 5 it fails in the misplaced-comma
    plant of lane 0, where no single flip formed a misplaced comma and an
    END lacked its expected flag. The cause was not looked into.
