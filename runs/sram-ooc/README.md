# SRAM buffer out of context

`make sram-ooc` synthesizes `sram_buffer_top` alone with `synth_ecp5 -nowidelut`, places and routes it on seeds 1 and 2 with nextpnr-ecp5 (`--85k --package CABGA381 --speed 8 --placer static --out-of-context --freq 167`), and judges each clock with `tb/unit/sram/ooc_check.py`. The system clock must reach 167 MHz, 125 MHz plus a third. The link and fast-control clocks are judged at 133 MHz and the pattern clock at 120 MHz, each its own frequency plus a third, because every clock is routed at the single `--freq` target. The capture clock has no path inside the unit. Yosys 0.69, nextpnr-0.11.1. Runs 1 to 14 ran on the working tree as it changed after cdd5677 and 365dbfd. Run 15 repeated run 14 on the working tree after 5350b76, with only comments changed, and gave the same figures. Runs 16 to 24 ran on the working tree as it changed after c45c86a, each with `make BUILD=build/sram-timing/<run> sram-ooc`. Runs 25 to 28 ran on copies of f1dc5ef with the changed buffer sources, and run 29 on the working tree with the sources of run 28.

## Result of runs 1 to 24

Runs 25 to 29, in the last section, bring the system clock to 138.9 and 152.3 MHz on seeds 1 and 2, where the read side of a crossing FIFO limits it. After run 24 the system clock met the 125 MHz of the card on both seeds but still missed the 167 MHz target. On the final sources (run 24) it reaches 138.8 and 149.9 MHz on seeds 1 and 2. Seeds 3 and 4, run once on the same sources with `SRAM_OOC_SEEDS="3 4"`, give 136.5 and 143.8 MHz. Every other clock meets its target on all four seeds.

```
ooc_check: clk: 138.79 MHz against 167 MHz, FAILED
ooc_check: clk: 149.86 MHz against 167 MHz, FAILED
Info: 1.65 ns logic, 5.55 ns routing
Info: 1.48 ns logic, 5.20 ns routing
```

The worst path of seed 1 (7.2 ns) runs from the engine's operation register through the decisions of the execute cycle into the enable of a segment head pointer. On seed 2 (6.7 ns) it runs from a raw writer's holding registers through the write requests of the four sectors into the read slot of the SRAM arbiter. Both are five to seven LUT levels, and routing is still three quarters of each.

## What the runs changed

The first build, whose unit tests passed, reached 62 to 67 MHz. Its worst path started at the block RAM output of a raw FIFO (4.3 ns clock to output), went through the SRAM arbiter and ended in the readout registers. Each later run moved one kind of path into registers. Every change kept all unit tests passing.

| Run | Change | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|---|
| 1 | First build | 67.3 | 62.5 | 4,281 | 2,677 |
| 2 | Two holding registers behind each FIFO, engine split into read, load, compare and execute | 84.4 | 85.3 | 4,516 | 3,293 |
| 3 | Operation chosen a cycle before its read | 81.3 | 83.2 | 4,390 | 3,298 |
| 4 | SRAM cycle owner chosen a cycle ahead from registered requests | 92.7 | 93.5 | 4,351 | 3,307 |
| 5 | Space and queue room registered, priority by rotation | 94.5 | 86.8 | 4,347 | 3,312 |
| 6 | Descriptor index and tag taken after the choice | 86.5 | 99.7 | 4,101 | 3,312 |
| 7 | Pointer comparisons in the compare cycle, descriptor written a cycle later | 103.7 | 93.9 | 4,215 | 3,759 |
| 8 | Sector entry and segment room registered, event size summed a cycle ahead | 100.9 | 111.3 | 4,623 | 3,810 |
| 9 | Pending counts follow a cycle later | 113.1 | 109.7 | 4,644 | 3,818 |
| 10 | Close length and flags taken at the read | 104.7 | 102.4 | 4,600 | 3,840 |
| 11 | Engine requests registered, explicit first-requester logic | 112.2 | 108.5 | 4,600 | 3,840 |
| 12 | Ring occupancy registered | 115.3 | 119.3 | 4,479 | 3,843 |
| 13 | Read slot kept off the issue logic | 121.8 | 117.8 | 4,419 | 3,843 |
| 14 | Record FIFO keeps its word count through a flush (a correctness fix of the pattern side) | 109.5 | 115.0 | 4,530 | 3,844 |
| 16 | Run 14 repeated | 109.5 | 115.0 | 4,530 | 3,844 |
| 17 | Command address and data steered by the registered slot, issue checks gate only the valid | 111.8 | 122.8 | 4,381 | 3,844 |
| 18 | Descriptor merged in a write cycle of its own after the execute cycle | 114.3 | 126.0 | 4,212 | 3,898 |
| 19 | Space and cut merged into one register per writer, arbiter turn advanced on any request | 121.1 | 122.8 | 4,218 | 3,898 |
| 20 | Record FIFO word held in a register before the collect logic | 125.3 | 122.4 | 4,179 | 3,933 |
| 21 | Engine turns taken from their own rotation, readout zero flags registered | 127.1 | 128.9 | 4,234 | 3,935 |
| 22 | Readout read request from registered one-word flags | 125.0 | 116.7 | 4,269 | 3,937 |
| 23 | Engine choice registered a cycle before the engine starts it | 136.6 | 135.5 | 4,151 | 3,941 |
| 24 | Head closed flag taken in the compare cycle, event size summed over two cycles | 138.8 | 149.9 | 4,186 | 3,964 |

The figures move by up to 10 MHz between seeds and between runs that change little, so a single run decides nothing below that. Run 22 is an example. It shortened a readout path that was not the worst, the figures fell, and its worst paths on both seeds were the engine's choice, which run 23 then registered.

## Causes and fixes of runs 16 to 24

In run 16 the worst path of seed 1 went from a raw writer's holding registers through the issue check into the address multiplexer and the SRAM address register (7.3 ns routing of 9.1 ns). The multiplexer was selected by the grant, which is the registered slot gated by the late issue check. Run 17 selects address and data by the slot alone and lets the issue check gate only `command_valid`. An address driven in a cycle without a command is ignored by the SRAM, so the bus carries the same commands.

Seed 2 of run 16 ended in the ring's write register after nine LUT levels from the engine's operation register. Run 18 keeps the decisions in the execute cycle (counters, cursors, answers, the changed sector entry) and merges them into the descriptor in a new write cycle. An operation now takes six cycles, which gives 20.8 M operations per second, and the ring write still lands before the next operation's read.

The next paths were the rotating priority of the SRAM arbiter (run 19), the block RAM output of the record FIFO, 4.3 ns clock to output, which reached the collect logic directly (run 20), the readout counters whose zero tests fed their own enables (runs 21 and 22), and the engine's choice of operation, whose priority chain ended in the turn and sector registers (run 23). The record word is now held in a register in front of the collect logic, which takes one word per cycle as before. Its abort is delayed with the words, and a word held while the collector is busy is dropped on an abort, as the FIFO would drop it. The engine choice is computed every cycle and registered, and the engine starts the registered choice. Its inputs are a cycle older than before, which the execute cycle allows for in the same way as for the down candidates and the ring occupancy. In run 24 the head's closed test moved into the compare cycle, and the event size is summed over two cycles, for which the readout waits one cycle more.

## Not done and not checked after run 24

The 167 MHz target is not met. The remaining worst paths are short in logic, so further steps are to decode the operation into one-hot flags in the read cycle, to replicate the raw writers' state for the arbiter, and to place the unit with a floorplan. None of these has been tried. `make sram-lint sram-test` and `make sram-planted` passed on the final sources. `make model-sram` passed during run 23. The model reads no RTL and none of its rules changed, but it does not model the engine's cycles, so the extra write cycle and the registered choice are covered only by the unit tests. Because the changes slow the engine by a cycle per operation, the card testbench was also built from the working tree (`make BUILD=build/sram-timing/top tb-top-build`) and from a copy of it with the SRAM sources of c45c86a. The 13 tests of `tb-top` pass on both builds. `reset_pattern_access` and `burst600` pass with the new sources. `r14_r23_burst_backlog` fails on both builds with the same lines (29 segment records dropped at the event builder during the burst, so nine events lack segments), which is the failure already recorded for it. The other long card tests were not run. No hold figure is reported, because nextpnr-ecp5 reports none. The crossing paths were not checked against their routed delays, and the path from the capture register to the system clock is not timed, because the two clocks are different nets.

## Runs 25 to 29: logic depth of the system-clock paths

In the place and route of the whole card the system clock missed 125 MHz, and the buffer's paths there were deep cones, not only long wires. The reset reached the falling-edge flop of the data-pin enable through its synchronous reset, with half a period (5.35 ns against 4 ns). The descriptor ring was read at an address decoded from the operation in the read cycle itself, and because its two ports were inferred with read-old-data behaviour, Yosys delayed every write by a cycle and put an address compare and a bypass flop for each output bit (`ring.0.1_DOB12_TRELLIS_FF_Q` and its neighbours) in front of the ring output (9.20 ns). The slot choice of the SRAM arbiter waited on every writer's abort flag, space and holding registers (8.35 ns, 7 levels), and the register read multiplexer decoded the incoming address in the cycle that moved the data.

The engine never reads a descriptor in the cycle it is written, so the ring is now declared with `no_rw_check` and Yosys reports "don't care on collision" for it. The testbench counts the cycles in which a ring read and a ring write meet and fails on any. The read index is formed from the registered choice in the idle cycle and held in a register for the read. The falling-edge flop has no reset and starts at zero, and it follows the toggle, which reset clears. A scratch Icarus testbench, not in the repository, ran the old and new port side by side over 4,000 random cycles with resets and found the same `sram_dq_oe` in every sample outside reset. When a reset begins with the toggle set, both versions drive the pins for half a period, the old one before the next rising edge and the new one after it. The register port decodes its address into one select per register in one cycle and moves the data in the next, so `reg_done` comes two cycles after `reg_valid`. Each writer's slot request starts from a registered enable (its state, space and abort of the cycle before) and two ready flags, and the round robin masks each requester by those served before it. The issue check in the slot still uses the current state, so a stale request can only leave its slot empty.

The later runs removed the next deep cones in the same way. The counters count an event flag a cycle after the execute cycle, and the pointer and segment-head steps of an operation are taken in its write cycle. The execute cycle and the operation are also kept as one-bit flags, and the comparisons of the cursors with the head are registered in the compare cycle. The BUSY levels compare a registered free space and a registered ring level. The writer state carries its own header and body flags, and each raw FIFO word is registered next to its block RAM, whose output takes 4.3 ns, before it travels to the writer. The region-room test is registered a cycle earlier, with five words in hand instead of four.

| Run | Change | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|---|
| 24 | Before, repeated on f1dc5ef | 138.8 | 149.9 | 4,186 | 3,964 |
| 25 | Ring without bypass, registered ring index, register port, counters, slot requests, round robin | 154.0 | 148.7 | 4,043 | 3,748 |
| 26 | Pointer steps in the write cycle, operation flags, registered BUSY free space and ring level | 158.5 | 135.5 | 4,117 | 3,906 |
| 27 | Writer header and body flags, word registers loaded on short enables | 152.9 | 154.9 | 4,130 | 3,910 |
| 28 | Raw FIFO word registered, region room a cycle earlier, ready flags kept as nets | 138.9 | 152.3 | 4,142 | 4,054 |
| 29 | Run 28 repeated with `make BUILD=<own folder> sram-ooc` on the working tree | 138.9 | 152.3 | 4,142 | 4,054 |

Seeds 3 and 4, run once on the final sources with `SRAM_OOC_SEEDS="3 4"`, give 152.8 and 149.4 MHz, against 136.5 and 143.8 MHz before.

In run 24, 161 register inputs of the system clock had 7 or 8 LUT levels in front of them. In run 28 none has more than 6, and 142 have 6, 13 of them in the pointer conversion of the crossing FIFOs. These counts come from a script that walked the synthesized netlist and is not part of the repository.

```
ooc_check: clk: 138.87 MHz against 167 MHz, FAILED
ooc_check: clk: 152.25 MHz against 167 MHz, FAILED
Info: 2.02 ns logic, 5.18 ns routing
Info: 2.11 ns logic, 4.46 ns routing
```

On all four seeds the worst path now starts in the crossing FIFO of raw link 3 (`cdc_fifo`, which this work did not change). It runs from the read pointer through the 12-bit subtraction of the fill (a carry chain), the zero test and `rd_fetch` (four LUT levels) to the clock enables of the four block RAMs, and routing is 72% of it. To see the buffer's own paths behind it, a scratch copy whose FIFO took its not-empty test from a register was routed once. That copy is not a correct FIFO. It gave 171.4 and 167.8 MHz, with the compare cycle's segment-area test (5.83 ns) and a result cursor step (5.96 ns) as the worst paths. The 167 MHz target therefore waits on the read side of the crossing FIFO.

`make sram-lint sram-test sram-planted model-sram` passed on the final sources: 15 unit tests, all 11 planted faults caught, and the six order-model variants as expected. The order rules did not change. A copy that read the ring in its write cycle failed `basic` with "128 cycles with a ring read and write together", so the new check works. The card testbench was built from a copy of afa3c17 with the buffer sources of this work. The 13 tests of `tb-top` pass, and so do `system_reset`, `rejected_freed`, `r15_late_sector`, `r20_link_alignment`, `jumbo_readout`, and `accept_10ms` and `expiry_12ms` with `+max_sim_us=20000`. `r14_r23_burst_backlog` fails as it did before this work, with 29 segment records dropped at the event builder during the burst, none at the SRAM, and tags 36 to 44 read out without them. `make release-xcheck` passes. The full-length rate run (`rates`, 500 events, seed 1) passes with SRAM writes of 177.32 MB/s, reads of 83.74 MB/s, 94.95% bus efficiency and a readout of 23.95 kHz and 84.02 MB/s, the figures of the earlier run. In that copy, `make tb-top` with an absolute `BUILD` folder failed to link, because `mk/tb.mk` puts the working directory in front of the model library, so the build was repeated with the same folder given as a relative path.

The whole card was not placed and routed with these sources, so the whole-card paths named above are not measured again here. No hold figure is reported, because nextpnr-ecp5 reports none, and the crossing paths were not checked against their routed delays.

## Run 30: full and empty tests of the crossing FIFO

The crossing FIFO (`cdc_fifo`) now tests empty by comparing the read pointer
with the synchronized write pointer, and full by comparing the write pointer
with the synchronized read pointer with its top bit inverted, instead of
subtracting the pointers and testing the difference. The result is the same
on every pointer pair, and the carry chain is gone from the fetch and the
write enable. `make link-cdc-test` passes with both storage kinds. Run 30 is
`make sram-ooc` on commit 45c89c8's sources:

```
ooc_check: clk: 160.21 MHz against 167 MHz, FAILED
ooc_check: clk: 157.93 MHz against 167 MHz, FAILED
```

| Run | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| 29 | Buffer's own paths at most six levels | 138.9 | 152.3 |
| 30 | FIFO full and empty by comparison | 160.2 | 157.9 |

The worst system-clock path on seed 1 is now the engine's operation stage
through the turn logic (`down_turn`), five levels with 4.95 of its 6.24 ns
in routing, one hop of 2.11 ns across the unit. The link clocks, judged
against 133 MHz, reach 164.0 MHz at worst (raw link 3, seed 1). The 167 MHz
target of the system clock is still missed by 4%. Seeds 3 and 4 were not
run.

## Run 31: the release sources

Run 31 is `make sram-ooc` on a clean clone of commit ffc2c2a, whose SRAM
port leaves its pins to the I/O-cell registers of the shell, takes read data
six cycles after the command and frees an event that a later decision has
passed over. Synthesis gave 4,230 LUT4, 960 carry cells, 4,116 flip-flops
and 29 EBRs.

```
ooc_check: clk: 153.80 MHz against 167 MHz, FAILED
ooc_check: clk: 167.25 MHz against 167 MHz, met
```

| Run | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| 30 | FIFO full and empty by comparison | 160.2 | 157.9 |
| 31 | Release sources | 153.8 | 167.3 |

Seed 2 meets the 167 MHz target and seed 1 misses it by 8%. The worst
system-clock path of seed 1 runs from the engine's stage register into the
segment head registers (6.50 ns, 5.04 ns of it routing). The link clocks
reach 182.7 MHz at worst against 133 MHz. Seeds 3 and 4 were not run.

## Runs 32 and 33: the Reset message and the abort of a stopped link

Run 32 is `make sram-ooc` on the working tree at cbb3159, whose engine
keeps where a new tag sequence starts after a Reset message and marks each
descriptor of the old sequence in its load cycle, and whose crossing FIFOs
raise their flush request asynchronously. Run 33 is the same target at
44e457a, which also matches an old event's own tag after the Reset and
loads the stream slices' skid registers whenever they are empty. Synthesis
of run 33 gave 4,265 LUT4, 966 carry cells, 4,131 flip-flops and 29 EBRs.

```
ooc_check: clk: 161.50 MHz against 167 MHz, FAILED
ooc_check: clk: 165.34 MHz against 167 MHz, FAILED
```

| Run | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| 31 | Release 1.0 sources | 153.8 | 167.3 |
| 32 | Reset sequence, asynchronous flush requests | 152.8 | 147.9 |
| 33 | Equal-tag match, skid register loads | 161.5 | 165.3 |

Neither seed of run 33 meets the 167 MHz target. The worst paths run from
the engine's execute flags into the count and pending enables (6.19 ns, 4.79
ns of routing, and 6.05 ns, 4.29 ns), as in run 31 the engine's own state
and not the new compare. Run 32's seed 2 lost its margin on a writer's held-word
count through the arbiter's grant into its word register, 6.76 ns, most of
it routing. In the
whole card the system clock closes on three seeds of release 1.1
(`runs/full-pnr/`). Seeds 3 and 4 were not run.
