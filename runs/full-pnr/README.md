# Full place and route of the card

Each run synthesizes `card_top` with `synth_ecp5 -nowidelut`, then places and
routes it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer
static` and `constraints/card.lpf` on seeds 1 to 4 side by side (`make
full-pnr`). Fmax figures are nextpnr's own after routing. nextpnr-ecp5 does
not report hold; from run 4 on, the routed-delay and hold check
(`scripts/check_routed_delays.py`) gives the hold and crossing figures.

## Run 1

Source: commit ccf2a81 with the fitter and the event builder taken from the
work tree while they were still being written. The fitter of that tree had
no multiplier mapped (MULT18X18D 0). Run 2 showed the cause: nothing reads
the segment stream until the SRAM buffer is built, so synthesis removed the
fitters' arithmetic and the drift-time memories, in this run and in run 2's
first synthesis alike. The run answers whether the whole card fits, places and
routes, and where its clocks stand. Synthesis took about 6 minutes, placement
332 s and routing 287 s on seed 1.

Fmax after routing, MHz:

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 | 59.3 (fail) | 58.5 (fail) | 58.0 (fail) | 62.5 (fail) |
| fc_clk_pll | 100.0 | 80.0 (fail) | 77.2 (fail) | 78.4 (fail) | 81.8 (fail) |
| link_clk_div[0] | 100.0 | 122.0 | 118.4 | 128.0 | 124.6 |
| link_clk_div[1] | 100.0 | 120.2 | 115.5 | 114.8 | 121.5 |
| link_clk_div[2] | 100.0 | 121.5 | 123.3 | 123.3 | 121.7 |
| link_clk_div[3] | 100.0 | 109.9 | 114.8 | 113.8 | 117.6 |
| system_clk | 125.0 | 1282.0 | 1416.4 | 1416.4 | 1406.5 |

A first version of this table quoted the placement-time estimate for the
two failing clocks, because nextpnr prints their final figures as errors,
which the summary script did not read. The script was fixed and the figures
above are the final ones after routing.

The system clock drives only reset and BUSY logic until the SRAM buffer and
Ethernet are built. The PHY receive clock has no fabric load yet and is not
reported.

Device use, seed 1:

```
Info: 	          TRELLIS_IO:     118/    365    32%
Info: 	              DP16KD:      11/    208     5%
Info: 	          MULT18X18D:       0/    156     0%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             CLKDIVF:       4/      4   100%
Info: 	          TRELLIS_FF:   13299/  83640    15%
Info: 	        TRELLIS_COMB:   48472/  83640    57%
Info: 	        TRELLIS_RAMW:     874/  10455     8%
```

Worst paths, seed 1:

```
pattern_clk: 16.86 ns, 20 logic levels, routing 12.89 ns
  from u_core.g_sector[0].u_fitter.b_state_TRELLIS_FF_Q_3.Q
  to   u_core.u_evb.builder.result_data_TRELLIS_FF_Q_47.CE
fc_clk_pll: 12.50 ns, 20 logic levels, routing 8.49 ns
  from u_core.u_evb.link_tx.position_TRELLIS_FF_Q.Q
  to   u_core.u_evb.link_tx.shift_TRELLIS_FF_Q_5.DI
link_clk_div[3]: 9.10 ns, 11 logic levels, routing 6.73 ns
  from u_core.g_sector[3].u_link.receiver.queue_write_TRELLIS_FF_Q_15.Q
  to   u_core.g_sector[3].u_link.receiver.error_budget_TRELLIS_FF_Q_3.CE
```

![Placement, seed 1](placement-run1.png)

The picture shows sectors 0 to 3 in red, orange, green and blue (link
receiver pale, pattern unit full, fitter between), the event builder and
fast-control receiver in purple and the I/O shell in grey.

What failed and what comes next:

* The pattern clock misses 90 MHz on every seed. The worst path on all four
  seeds runs from a fitter output through the event builder's sector pick,
  corrupt-tag test and memory read enable, in one cycle. The event builder is
  restructured with registered sector inputs and an earlier tag decision.
  The pattern unit reaches only 101.4 MHz out of context against its
  120 MHz target (see the pattern-unit record), so it would be next.
* The fast-control clock misses 100 MHz on every seed. The worst path is the
  decision-link transmitter: message byte select, 8b/10b encoding and the
  running disparity in one cycle. A symbol is needed only every five cycles,
  so the encoding is pipelined.
* The four link clocks meet 100 MHz with 10 to 28% margin.
* The bitstream packed (`ecppack --compress`).

## Run 2

Source: commit d33d789, from a clean checkout. The segment stream now ends in
a kept register, so the fitters and the drift-time memories stay in the
netlist. The pattern unit has the pipelined builder (108.5 and 115.0 MHz
alone), the event builder its registered inputs (133 to 147 MHz alone) and
the fitter its third solve. The decision sender and its encoder are still
those of run 1. Synthesis took about 10 minutes, placement 530 s and routing
1,007 s on seed 1.

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 | 83.2 (fail) | 86.7 (fail) | 86.5 (fail) | 87.1 (fail) |
| fc_clk_pll | 100.0 | 86.9 (fail) | 85.1 (fail) | 85.3 (fail) | 83.9 (fail) |
| link_clk_div[0] | 100.0 | 115.2 | 125.6 | 125.1 | 123.6 |
| link_clk_div[1] | 100.0 | 116.4 | 118.0 | 119.6 | 121.0 |
| link_clk_div[2] | 100.0 | 101.0 | 106.4 | 113.4 | 116.1 |
| link_clk_div[3] | 100.0 | 116.0 | 119.7 | 116.2 | 117.6 |
| system_clk | 125.0 | 692.0 | 1282.0 | 1282.0 | 1282.0 |

Device use, seed 1. The card is much fuller than the estimate of 58%:

```
Info: 	              DP16KD:      67/    208    32%
Info: 	          MULT18X18D:      68/    156    43%
Info: 	          TRELLIS_FF:   29175/  83640    34%
Info: 	        TRELLIS_COMB:   67632/  83640    80%
Info: 	        TRELLIS_RAMW:    1092/  10455    10%
```

Utilization of each unit synthesized alone (`make unit-util`, same
commit). LUT positions count a carry cell as two LUTs and a LUT RAM cell as
six, which is what it occupies:

| Unit | Count | LUT4 | CCU2C | LUT RAM | LUT positions | Budget LUTs | FF | EBR | Budget EBR | MULT | Budget MULT |
|---|---|---|---|---|---|---|---|---|---|---|---|
| link_rx_fifo | 4 | 1,639 | 187 | 16 | 2,109 | 1,000 | 1,110 | 2 | 2 | 0 | 0 |
| sector_pattern | 4 | 8,272 | 314 | 192 | 10,052 | 7,000 | 2,964 | 12 | 28 | 0 | 0 |
| segment_fitter | 4 | 2,680 | 317 | 47 | 3,596 | 2,000 | 2,791 | 2 | 2 | 17 | 20 |
| evb_top | 1 | 2,130 | 270 | 72 | 3,102 | 2,500 | 2,097 | 3 | 6 | 0 | 0 |
| fc_rx | 1 | 454 | 109 | 0 | 672 | - | 397 | 0 | - | 0 | - |
| card_io | 1 | 6 | 0 | 0 | 6 | - | 0 | 0 | - | 0 | - |

Worst paths, seed 1:

```
pattern_clk: 12.02 ns, 6 logic levels, routing 10.54 ns
  from u_core.g_sector[2].u_pattern.engine.road_passes_TRELLIS_FF_Q_3.Q
  to   u_core.g_sector[2].u_pattern.engine.seed_TRELLIS_FF_Q_4.CE
fc_clk_pll: 11.51 ns, 22 logic levels, routing 4.83 ns
  from u_core.u_evb.sender.queue_mem.0.0.DOA16
  to   u_core.u_evb.sender.feed_seq_TRELLIS_FF_Q_2.DI
link_clk_div[2]: 9.90 ns, 13 logic levels, routing 7.18 ns
  from u_core.g_sector[2].u_link.receiver.lanes[1].receiver.code_TRELLIS_FF_Q_2.Q
  to   u_core.g_sector[2].u_link.receiver.lanes[1].receiver.decoder.encode_check.six_LUT4_Z_1_A_TRELLIS_FF_Q.DI
```

![Placement, seed 1](placement-run2.png)

Before and after, worst seed of each clock:

| Clock | Run 1 | Run 2 |
|---|---|---|
| pattern_clk | 58.0 MHz | 83.2 MHz |
| fc_clk_pll | 77.2 MHz | 83.9 MHz |
| link clocks | 109.9 MHz | 101.0 MHz |
| Logic cells | 58% (fitters removed) | 80% |

What failed and what comes next:

* The pattern clock misses 90 MHz by 3 to 7 MHz on every seed. The worst
  path is now inside a pattern engine, with 6 logic levels and 88% of its
  delay in routing: the device is 80% full, and the pattern unit alone
  already misses its 120 MHz out-of-context target.
* The fast-control clock misses 100 MHz. Its worst path is the decision
  sender's queue read, checked and acted on in the same cycle. The sender
  and the decision-link encoder are pipelined for run 3.
* The link clocks meet 100 MHz with 1 to 26% margin; link 2's lane decoder
  is the closest.
* The bitstream packed. Hold is not reported by nextpnr-ecp5.

## Run 3

Source: commit 002c450, from a clean checkout. Against run 2 the decision
sender reads its queue entry into a register and acts two cycles later, and
the decision-link encoder spreads its byte select and encoding over the
five-cycle symbol slot. Nothing else changed. Placement took 498 s and
routing 716 s on seed 2.

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 | 88.8 (fail) | 91.5 | 91.5 | 92.2 |
| fc_clk_pll | 100.0 | 123.5 | 131.2 | 128.7 | 120.3 |
| link_clk_div[0] | 100.0 | 125.5 | 122.4 | 113.8 | 116.0 |
| link_clk_div[1] | 100.0 | 113.7 | 117.7 | 122.6 | 118.7 |
| link_clk_div[2] | 100.0 | 123.7 | 125.9 | 119.5 | 131.7 |
| link_clk_div[3] | 100.0 | 126.6 | 116.9 | 119.6 | 118.0 |
| system_clk | 125.0 | 1406.5 | 1412.4 | 1026.7 | 1282.0 |

```
seed 1: timing NOT met
seed 2: every clock met
seed 3: every clock met
seed 4: every clock met
Info: 	        TRELLIS_COMB:   67653/  83640    80%
Info: 	          TRELLIS_FF:   29299/  83640    35%
```

Every clock is met on seeds 2, 3 and 4, and nextpnr exits without error on
them. Seed 2 becomes the committed seed of `make full-pnr` and `make
top-pack`, since seed 1 misses the pattern clock by 1.2 MHz. The margins are
thin: 1.7 to 2.4% on the pattern clock, 20 to 31% on the fast-control
clock, 14 to 32% on the link clocks. The system clock has no real load until
the SRAM buffer and Ethernet are built.

Worst paths:

```
seed 1, pattern_clk: 11.26 ns, 1 logic level, routing 7.80 ns
  from u_core.g_sector[1].u_fitter.u_engine.s1_a_TRELLIS_FF_Q_17.Q
  to   u_core.g_sector[1].u_fitter.u_engine.s2_product_high_TRELLIS_FF_Q.M
seed 2, pattern_clk: 10.92 ns, 11 logic levels, routing 8.59 ns
  from u_core.g_sector[1].u_pattern.engine.centre_bits_TRELLIS_FF_Q_66.Q
  to   u_core.g_sector[1].u_pattern.builder.g_layer[6].even_memory.0.2$DPRAM_COMB3.WD
seed 2, link_clk_div[3]: 8.56 ns, 10 logic levels, routing 6.35 ns
  from u_core.g_sector[3].u_link.receiver.lanes[1].receiver.code_TRELLIS_FF_Q_1.Q
  to   u_core.g_sector[3].u_link.receiver.lanes[1].receiver.decoder.encode_check.six_LUT4_Z_A_TRELLIS_FF_Q.DI
```

![Placement, seed 2](placement-run3.png)

Before and after, worst seed of each clock:

| Clock | Run 2 | Run 3 |
|---|---|---|
| pattern_clk | 83.2 MHz | 88.8 MHz (91.5 on seeds 2 and 3) |
| fc_clk_pll | 83.9 MHz | 120.3 MHz |
| link clocks | 101.0 MHz | 113.7 MHz |

What failed and what is unchecked:

* Seed 1 misses the pattern clock. Its worst path runs from a fitter
  multiplier's input register to its output register, one logic level with
  7.8 ns of routing, in a device 80% full. The pattern clock has too little
  margin for the chi-square stage that the fitters will add.
* Hold is not reported by nextpnr-ecp5, and the crossing paths are not
  timed by it. The routed-delay check of the crossings is not built.
* The pattern unit alone still misses its 120 MHz out-of-context target, so
  the full-device margin rests on the placement of these seeds.

## Run 4

Commit 2c42a2a, seed 2 only, `make full-pnr TOP_SEEDS=2` from a clean
worktree. The RTL of the main path is that of run 3. The run was made to try
the new routed-delay and hold check (`scripts/check_routed_delays.py`) on the
whole card. nextpnr took 9 minutes to place and 19 minutes to route, with the
machine loaded by other runs.

The first pass of the check failed on one crossing that it did not know:

```
check_routed_delays: unlisted crossing system_clk->fc_clk_pll into u_core.u_evb.busy.busy_d_TRELLIS_FF_Q/LSR from u_core.u_system_reset.cdc_hold_TRELLIS_FF_Q
```

This is the asynchronous set of BUSY by the system reset, which the
specification requires. Its release cannot disturb the register, because
the synchronized copy of the same reset holds the register's data input at
the set value for two more fast-control cycles. The check now lists such
paths as a class of their own (an asynchronous set from a reset
synchronizer, into an LSR pin) without a delay limit, and any other path into
an LSR pin from another clock is still an unlisted crossing. The second pass:

```
check_routed_delays: Gray pointer bit: 110 endpoints, worst slack 8.669 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.647 ns, 0 over their limit
check_routed_delays: synchronized bit: 40 endpoints, no delay limit
check_routed_delays: asynchronous set from a reset synchronizer: 1 endpoints, no delay limit
check_routed_delays: hold: 83016 register inputs, worst slack 0.359 ns, 0 violations
check_routed_delays: clocks without a period, not checked: $glbnet$system_clk_90
check_routed_delays: PASS
```

| Clock | Required | Seed 2, run 3 | Seed 2, run 4 |
|---|---|---|---|
| pattern_clk | 90.0 MHz | 92.2 MHz | 90.8 MHz |
| fc_clk_pll | 100.0 MHz | 131.2 MHz | 122.6 MHz |
| link clocks, worst | 100.0 MHz | 113.8 MHz | 117.7 MHz |

The same netlist on the same seed routed 1.5% slower on the pattern clock
than in run 3, which shows how little of the margin is design and how much
is the router's path through a congested device. Worst pattern path:

```
pattern_clk (posedge -> posedge): 11.01 ns, 10 logic levels, routing 8.81 ns
  from u_core.g_sector[0].u_pattern.builder.clear_active_TRELLIS_FF_Q.Q
  to   u_core.g_sector[0].u_pattern.builder.buffer_tag_TRELLIS_FF_Q_12.DI
```

![Placement, seed 2](placement-run4.png)

What the check leaves out: nextpnr-ecp5 gives the global clock network zero
delay, so the clock arrival at both ends of every path reads as zero and the
skew of the primary clock network is not in the hold figure. Setup and hold
values are those of the SDF file. The write-clock-to-output time of LUT RAM
is not in the timing database and is taken as 0.575 ns (a register's
clock-to-output plus one LUT). The 90-degree system clock drives only the
output cells that forward TXC and the SRAM clock, which have no period in
nextpnr's report, and its paths are not checked. Seeds 1, 3 and 4 were not
run.

## Run 5

Commit a9e2c9d, seeds 1 to 4, the main path after the pattern unit's
seed-loop rework, the link receiver's table decoder and the fitter's
chamber search (31 multipliers per fitter), before the fitter's area
reduction. The SRAM buffer, Ethernet and the register bus are not in this
netlist. Synthesis gave 42,315 LUT4, 4,277 carry cells, 922 LUT RAM cells,
71 EBRs and 124 multipliers; placement filled 70.7% of the logic cells,
against 80.4% in run 4.

Only seed 3 finished. It misses two clocks:

```
ERROR: Max frequency for clock     '$glbnet$pattern_clk': 79.61 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock      '$glbnet$fc_clk_pll': 102.27 MHz (PASS at 100.00 MHz)
pattern_clk (posedge -> posedge): 12.56 ns, 8 logic levels, routing 10.67 ns
  from u_core.g_sector[1].u_fitter.u_layers.p1_seed_slot_TRELLIS_FF_Q.Q
  to   u_core.g_sector[1].u_fitter.u_layers.g_shared[0].u_mult.u_mult.A0
```

The fast-control clock of the first timing pass after routing was 80.8 MHz,
on the path from the fast-control reset synchronizer through the issue
FIFO's abort into the address of the decision queue's EBR. Seeds 1, 2 and 4
had placement estimates of 61.5 to 64.0 MHz for the pattern clock and were
still routing with about 200,000 overused wires after 17 minutes, so they
were stopped.

Cause: the fitter's operand multiplexer in front of its shared multipliers
was placed half the die away from both the multiplier and its source
register (10.7 ns of routing on an 8-level path). Each fitter now uses 31 of
the 156 multipliers, 124 in all, so a fitter's multipliers are spread over
several DSP rows and its operand logic is pulled between them. The fitter
met 135 MHz out of context, where nothing else competes for the DSP rows.

Fix taken into the next run: the fitter's area reduction reads the shared
multipliers' operands from an EBR table straight into the multiplier input
registers, so this multiplexer is gone. What was not checked: seeds 1, 2
and 4 did not finish, and the routed-delay check did not run.

## Run 6

Commit b023980, the main path of run 5 with the fitter's area reduction
(4,693 LUTs, 12 EBRs and 31 multipliers per fitter out of context), still
without the SRAM buffer, Ethernet and the register bus. Placement filled
54,546 logic cells (65%), 111 EBRs and 124 multipliers. Seeds 2 and 3
finished; seed 1 was still routing with 180,000 overused wires after
40 minutes and seed 4 was stopped to free the machine for the next run.

| Clock | Required | Seed 2 | Seed 3 |
|---|---|---|---|
| pattern_clk | 90.0 MHz | 83.5 MHz | 89.3 MHz |
| fc_clk_pll | 100.0 MHz | 123.4 MHz | 126.1 MHz |
| link clocks, worst | 100.0 MHz | 118.7 MHz | 104.4 MHz |

The fitter's multiplier path of run 5 is gone. On both seeds every pattern
endpoint over its period starts at the one pattern reset synchronizer, which
sits near the fast-control PLL, and ends in the event builder's result-record
logic on the far side of the die (18 endpoints on seed 2, 3 on seed 3). The
reset reaches the builder through the crossing FIFOs' hold terms:

```
u_core.u_pattern_reset.cdc_hold_TRELLIS_FF_Q.Q -> u_core.pattern_rst (115,32) -> (40,12)   4.19 ns
  ... result_fifo.rd_ack_at_wr -> builder.result_valid -> post -> result_push -> result_level[5]
11.97 ns, 2.41 ns logic, 9.56 ns routing (seed 2)
```

With those endpoints set aside (a script over the routed SDF), the worst
pattern paths are 10.52 ns on seed 2 and 10.49 ns on seed 3, both in a
hit-map builder from the clear flag to the buffer tag registers, which would
be 95 MHz. Two fixes follow into the next runs: the event builder gets a
reset synchronizer of its own, so the placer can keep it next to the
builder, and the builder takes HEADER and END words through a ready term
that leaves out the memory-port flags, which END never needed.

The routed-delay and hold check passes on seed 3 (109 Gray pointer bits,
worst slack 8.4 ns; 84 LUT RAM data bits, worst slack 7.8 ns; hold worst
slack 0.32 ns).

![Placement, seed 3](placement-run6.png)

## Run 7

Commit c45c86a, the first netlist with every unit: the SRAM buffer before its
pipelining (109.5 and 115.0 MHz out of context), the MAC, the stack before
its output stage, the register bus and the flash updater, and the event
builder's own pattern reset synchronizer. Synthesis gave 50,486 LUT4, 6,406
carry cells, 733 LUT RAM cells, 148 EBRs and 124 multipliers, and placement
filled 71,526 logic cells (85%). Seed 3 finished; seed 2 was stopped in routing to free the machine.

| Clock | Required | Seed 3 |
|---|---|---|
| pattern_clk | 90.0 MHz | 92.1 MHz |
| fc_clk_pll | 100.0 MHz | 111.7 MHz |
| link clocks, worst | 100.0 MHz | 101.4 MHz |
| system_clk | 125.0 MHz | 87.6 MHz (fail) |
| phy_rx_clk | 125.0 MHz | 120.0 MHz (fail) |

The event builder's own reset synchronizer removed the pattern paths of
run 6, and the pattern clock is met. The system clock misses by far. Of the
1,309 system endpoints over 8 ns, 554 start at the shared system reset
synchronizer and end in the stack's receiver, 203 lie inside the SRAM
buffer's core, 112 run from its record FIFO into the core, 83 from the
system reset into the core, and 83 from the MAC's receive FIFO (a block RAM
read without its output register) into the stack's receive checksum:

```
11.41 ns u_core.u_mac.rx_fifo.block_storage.memory.0.1 -> u_core.u_stack.receiver.ip_sum_TRELLIS_FF_Q_28/DI
```

Fixes taken into the next run: the SRAM buffer's pipelining (136.5 to
149.9 MHz out of context), a reset synchronizer for each system-domain unit,
and a register slice on each frame stream between the MAC and the stack.

The routed-delay check failed on seven crossings that it did not know: the
error flag of each register bridge's answer, a far-domain register sampled
by the system side with the answer data. It is payload of the bridge and is
now named like the rest of it (``cdc_answer_error``), so the check bounds it.
The check also gained a setup check between phases of one PLL, which nextpnr
does not time: the 32 inputs from the SRAM capture clock into the system
clock have 2.46 ns of slack on this seed. The other classes passed (14
bridge payloads settled with 3.8 ns of margin at worst, hold worst slack
0.36 ns).

![Placement, seed 3](placement-run7.png)

## Runs 8 and 9

Run 8 (commit 940ea7b, the SRAM buffer's pipelining) was stopped during
placement once run 7 had shown the shared system reset in the system-clock
paths, and its fixes went into run 9.

Run 9 is commit 5e7e648 with every unit: the pipelined SRAM buffer, a reset
synchronizer per system-domain unit, register slices on both frame streams
between the MAC and the stack, the shorter close path of the hit-map builder
and the bridge's answer error named as payload. Synthesis gave 50,394 LUT4,
6,423 carry cells, 733 LUT RAM cells, 42,949 flip-flops, 148 EBRs and 124
multipliers; placement filled 71,476 logic cells (85%). Seeds 1 and 3
finished; seeds 2 and 4 were still routing when this record was written and
were stopped.

| Clock | Required | Seed 1 | Seed 3 |
|---|---|---|---|
| pattern_clk | 90.0 MHz | 91.6 MHz | 94.3 MHz |
| fc_clk_pll | 100.0 MHz | 110.3 MHz | 102.7 MHz |
| phy_rx_clk | 125.0 MHz | 149.3 MHz | 142.9 MHz |
| system_clk | 125.0 MHz | 111.1 MHz (fail) | 93.5 MHz (fail) |
| link_clk_div[0] | 100.0 MHz | 108.3 MHz | 95.7 MHz (fail) |
| link_clk_div[1] | 100.0 MHz | 111.5 MHz | 115.5 MHz |
| link_clk_div[2] | 100.0 MHz | 104.7 MHz | 86.4 MHz (fail) |
| link_clk_div[3] | 100.0 MHz | 79.7 MHz (fail) | 89.7 MHz (fail) |

The pattern, fast-control and PHY receive clocks are met on both seeds. The
system clock improved from 1,309 endpoints over 8 ns in run 7 to 89 (seed 1)
and 213 (seed 3). Most of those left start at the register bus's own reset
synchronizer and reach the SRAM buffer's core and the MAC's transmitter
through the register ports, which the bus drives combinationally from its
state; the rest lie inside the SRAM buffer's core. The link receivers, which
met 140 MHz out of context, now miss on the far sides of a device 85% full:

```
12.55 ns u_core.g_sector[3].u_link.receiver.queue_read_..._TRELLIS_FF_DI
      -> u_core.g_sector[3].u_link.receiver.realign_count_TRELLIS_FF_Q/CE  (seed 1)
```

The routed-delay and hold check passes on both seeds, with every class in
use for the first time:

```
check_routed_delays: Gray pointer bit: 268 endpoints, worst slack 5.874 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 3.478 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.427 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 4.254 ns, 0 late
check_routed_delays: setup between PLL phases: 32 register inputs, worst slack 2.427 ns, 0 violations
check_routed_delays: hold: 111463 register inputs, worst slack 0.317 ns, 0 violations
check_routed_delays: PASS
```

Per unit, each synthesized alone at commit 168d646 (`make unit-util`; LUT
positions count a carry cell as two LUTs and a LUT RAM cell as six):

| Unit | Count | LUT4 | CCU2C | LUT RAM | LUT positions | Budget LUTs | FF | EBR | Budget EBR | MULT | Budget MULT |
|---|---|---|---|---|---|---|---|---|---|---|---|
| link_rx_fifo | 4 | 949 | 139 | 16 | 1,323 | 1,000 | 999 | 3 | 2 | 0 | 0 |
| sector_pattern | 4 | 5,444 | 261 | 96 | 6,542 | 7,000 | 2,994 | 12 | 28 | 0 | 0 |
| segment_fitter | 4 | 3,103 | 553 | 41 | 4,455 | 2,000 | 3,567 | 12 | 2 | 31 | 20 |
| evb_top | 1 | 2,259 | 284 | 94 | 3,391 | 2,500 | 2,307 | 3 | 6 | 0 | 0 |
| fc_rx | 1 | 461 | 108 | 0 | 677 | - | 397 | 0 | - | 0 | - |
| sram_buffer_top | 1 | 4,199 | 1,004 | 8 | 6,255 | 1,500 | 3,964 | 26 | 8 | 0 | 0 |
| eth_mac | 1 | 846 | 263 | 0 | 1,372 | - | 1,053 | 8 | - | 0 | - |
| eth_stack | 1 | 3,242 | 758 | 19 | 4,872 | 3,000 | 3,218 | 2 | 8 | 0 | 0 |
| reg_bus | 1 | 765 | 53 | 0 | 871 | - | 1,234 | 0 | - | 0 | - |
| flash_updater | 1 | 482 | 53 | 0 | 588 | 1,500 | 433 | 1 | 2 | 0 | 0 |

The next steps, not tried: register the register bus's outputs toward the
system-domain blocks, and try the floorplan of `runs/floorplan/` again with
each link receiver held near its bank, now that the fitters take 124 of the
156 multipliers. Seeds 2 and 4 did not finish, so the target of every clock
met on the committed seed and one other is not shown by this run.

![Placement, seed 1](placement-run9.png)

## Run 10

Run 10 is commit f1dc5ef with the changes of afa3c17 to the reset
synchronizers and the register bus: every reset synchronizer is kept, the
register bus registers each request before it decodes it, and each system
block's register port has a register slice. The per-sector and
decision-sender synchronizers and the BUSY output of afa3c17 came after it.
Synthesis gave 50,536 LUT4, 6,421 carry cells, 733 LUT RAM cells, 43,304
flip-flops, 148 EBRs and 124 multipliers; placement filled 71,614 logic cells
(85%).

The cause found first in run 9's netlist: Yosys's `opt_merge` had folded every
reset synchronizer of one source into one, because their flip-flops have the
same inputs. The SRAM buffer, the MAC, the stack and the register bus shared
`u_bus_reset`, and the sector chains and the event builder shared
`u_evb_pattern_reset`, so the copies given in runs 6 and 9 did not exist in
the netlist. A `keep` attribute on the synchronizer's process now holds them
apart; the netlist of run 10 has all 17.

| Clock | Required | Seed 2 | Seed 1 |
|---|---|---|---|
| pattern_clk | 90.0 MHz | 98.4 MHz | 97.5 MHz |
| fc_clk_pll | 100.0 MHz | 114.7 MHz | 121.2 MHz |
| phy_rx_clk | 125.0 MHz | 166.4 MHz | 158.4 MHz |
| system_clk | 125.0 MHz | 93.6 MHz (fail) | 103.1 MHz (fail) |
| link clocks, worst | 100.0 MHz | 108.1 MHz | 113.0 MHz |

The committed seed finished routing for the first time with the whole card,
in 46 minutes, and seed 1 in 70 minutes. On both, every clock but the system
clock is met, the link clocks without the receiver's rework. Seed 1 adds
one more cause: the clock watch of the fast-control register bridge (its
counter of quiet cycles) fed the bridge's request decision through seven
levels (8.16 ns), so the bridge now registers its ready level. Of the 245 system endpoints over 8 ns, 137 lie
in the SRAM buffer's core or come from its register slice, where the register
read multiplexer is nine levels deep:

```
10.68 ns u_core.g_reg_slice[0].u_slice.out_address_TRELLIS_FF_Q_9 -> u_core.u_sram.core.reg_read_data_TRELLIS_FF_Q/DI
 9.78 ns u_core.u_reg_bus.request_address_TRELLIS_FF_Q_24 -> u_core.u_reg_bus.bus_read_data_TRELLIS_FF_Q_8/LSR
 9.66 ns u_core.u_sram_reset.cdc_hold_TRELLIS_FF_Q -> stack.builder.all_loaded -> sram.core.queue_pop -> free_pending/LSR
 8.52 ns u_core.g_reg_slice[1].u_slice.out_address_TRELLIS_FF_Q_6 -> mac.management.start -> frame/CE
 8.23 ns u_core.u_mac.transmitter.full_TRELLIS_FF_Q -> tx_slice -> store -> frames_ready (carry)
```

The rest are the register bus's block decode after its new request
register, the readout handshake between the SRAM buffer and the stack (one
combinational loop through both units), the MDIO start and the MAC's frame
counter. Fixes taken into the next run: the SRAM buffer's register reads in
two steps and its shorter engine paths (`runs/sram-ooc/`), comparisons
instead of subtractions for the crossing FIFO's full and empty tests, the
block decode registered with the request, a register slice on the readout
stream, and the MAC's MDIO start and frame counts a cycle later.

The routed-delay and hold check passes on seed 2:

```
check_routed_delays: Gray pointer bit: 270 endpoints, worst slack 6.365 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 2.516 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.141 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 3.308 ns, 0 late
check_routed_delays: setup between PLL phases: 32 register inputs, worst slack 1.733 ns, 0 violations
check_routed_delays: hold: 112166 register inputs, worst slack 0.359 ns, 0 violations
check_routed_delays: PASS
```

The check passes on seed 1 as well (bridge payload worst slack 3.116 ns,
hold worst slack 0.359 ns). Seeds 3 and 4 were stopped during routing to
free the machine for the next run. A trial of
nextpnr's second router (`--router router2`) on seed 2 still had 5,900 to
9,200 overused wires after 21 iterations and was stopped. It was run beside
the make target, not through it.

![Placement, seed 2](placement-run10.png)

## Runs 11 to 14

Run 11 (commit d0e1090, the link receiver with every decision registered)
was stopped in placement once run 12 held its changes as well. Run 14
(commit 67e3558, the deeper record and hit FIFOs) was stopped in routing
when run 16 started with the fixes that runs 12 and 13 had shown.

Run 12 is commit 45c89c8: the link receiver's rework, the SRAM buffer's
shorter paths, the crossing FIFO's comparison tests, the register bus's
block decode registered with the request, a register slice on the readout
stream, and the MAC's MDIO start and frame counts a cycle late. Run 13 is
commit beb7b47, which adds the copies of the stack's reset, slices at both
ends of the frame streams and the stack's readout FIFO.

| Clock | Required | Run 12 seed 1 | Run 12 seed 3 | Run 13 seed 2 | Run 13 seed 1 | Run 13 seed 4 |
|---|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 96.4 MHz | 92.9 MHz | 81.0 MHz (fail) | 87.3 MHz (fail) | 87.5 MHz (fail) |
| fc_clk_pll | 100.0 MHz | 130.7 MHz | 105.9 MHz | 119.0 MHz | 127.5 MHz | 116.2 MHz |
| phy_rx_clk | 125.0 MHz | 155.9 MHz | 152.4 MHz | 154.0 MHz | 155.5 MHz | 150.6 MHz |
| system_clk | 125.0 MHz | 115.3 MHz (fail) | 114.8 MHz (fail) | 120.6 MHz (fail) | 112.1 MHz (fail) | 106.3 MHz (fail) |
| link clocks, worst | 100.0 MHz | 119.5 MHz | 107.0 MHz | 131.5 MHz | 121.5 MHz | 109.6 MHz |

The link clocks are met on every finished seed, with 7% to 31% margin
against 8% to 13% in run 10. Seed 2 of run 12 still had 10,585 arcs to
route after 56 minutes and was stopped, as were seed 4 of run 12 (136 arcs
left) and seed 3 of run 13, to free the machine. The machine then ran 12
place-and-route jobs and several simulations at once, so the routing times
of these runs are not comparable with run 10's.

The system clock's paths left after run 12 were the register bus's answer
logic, which took the done flags of the four register slices straight into
its multiplexers (8.67 ns, 3.05 ns of it one route), the SRAM buffer's
readout queue, whose write port took the header multiplexer and the read
data directly (7.64 ns), a link status synchronizer that synthesis had
merged across the register block and the SRAM buffer, as it had merged the
reset synchronizers, and the Gray-to-binary pointer conversion of the raw
FIFOs, a chain of eleven LUTs (7.89 ns in run 13). In run 13 a shared SRAM
buffer reset reached its raw inputs and core with up to 3.9 ns of route.
The pattern clock failed in run 13 on the fitter's drift table address, a
twelve-way multiplexer behind the seed-layer choice with 3.0 and 4.7 ns
routes (12.35 ns), and on seed 1 in the event builder's intake decision,
whose lag test for every sector is a subtraction and compare (11.46 ns).

```
12.35 ns u_core.g_sector[3].u_fitter.u_layers.pivot_TRELLIS_FF_Q -> drift_rom.0.0/ADA13   (run 13, seed 2)
11.46 ns u_core.u_evb.builder.issued_wr_TRELLIS_FF_Q_1 -> builder.owe_TRELLIS_FF_Q_17/DI  (run 13, seed 1)
 8.67 ns u_core.g_reg_slice[0].u_slice.in_done_TRELLIS_FF_Q -> u_reg_bus.bus_read_data/LSR (run 12, seed 1)
```

Fixes taken into runs 15 to 18: the register bus registers the system
blocks' answers, the readout queue is written a cycle after each word
arrives, every bit synchronizer is kept, the fitter registers the seed and
counted drift times with its layer count, the FIFO converts Gray pointers
bit by bit as parities, and the SRAM buffer copies its reset next to its raw
inputs, core and port. A registered lag test in the event builder's intake
was tried and failed four event-builder unit tests, because the intake then
stopped one short of the lag at which a lagging sector's tags are given up,
so it was taken out again. Run 18 removes the subtraction instead.

The routed-delay and hold check passes on every finished seed of runs 12
and 13 (hold worst slack 0.317 to 0.359 ns, bridge payloads 2.733 ns of
slack at worst).

![Placement, run 13, seed 2](placement-run13.png)

## Runs 15 to 18

Run 15 (commit af1f0a2) was stopped in placement once run 16 held its
changes as well. Run 16 is commit 085a4d2: run 13 with the register bus's
registered answers, the readout queue written a cycle late, every bit
synchronizer kept, the fitter's registered drift times and the parity form
of the FIFOs' Gray conversion, and the deeper record and hit FIFOs of
67e3558. Run 17 is commit 1492587, which adds the copies of the SRAM
buffer's reset. Run 18 is commit 0c145ea, which adds the event builder's
lag test without a subtraction; its RTL is the RTL of this record's commit.
Synthesis of run 18 gave 50,959 LUT4, 6,322 carry cells, 733 LUT RAM cells,
44,884 flip-flops, 161 EBRs and 124 multipliers; placement filled 71,755
logic cells (85%).

| Clock | Required | Run 16 seed 2 | Run 16 seed 3 | Run 17 seed 3 | Run 17 seed 4 | Run 18 seed 2 | Run 18 seed 1 | Run 18 seed 3 |
|---|---|---|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 100.5 MHz | 98.1 MHz | 91.4 MHz | 86.8 MHz (fail) | 96.3 MHz | 91.0 MHz | 79.5 MHz (fail) |
| fc_clk_pll | 100.0 MHz | 116.4 MHz | 119.1 MHz | 122.8 MHz | 113.3 MHz | 112.5 MHz | 120.3 MHz | 113.1 MHz |
| phy_rx_clk | 125.0 MHz | 140.5 MHz | 140.2 MHz | 157.2 MHz | 184.7 MHz | 154.6 MHz | 140.9 MHz | 176.8 MHz |
| system_clk | 125.0 MHz | 123.6 MHz (fail) | 123.9 MHz (fail) | 130.5 MHz | 123.1 MHz (fail) | 133.1 MHz | 130.9 MHz | 130.9 MHz |
| link clocks, worst | 100.0 MHz | 118.2 MHz | 121.7 MHz | 116.7 MHz | 126.3 MHz | 114.0 MHz | 106.1 MHz | 120.3 MHz |

On the committed seed of run 18 every clock is met, with 7% margin on the
pattern clock and 6% on the system clock, and the routed-delay and hold
check passes:

```
check_routed_delays: Gray pointer bit: 280 endpoints, worst slack 6.320 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 2.542 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.125 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 3.354 ns, 0 late
check_routed_delays: setup between PLL phases: 32 register inputs, worst slack 2.219 ns, 0 violations
check_routed_delays: hold: 114800 register inputs, worst slack 0.358 ns, 0 violations
check_routed_delays: PASS
```

Seed 1 of run 18 also meets every clock, the pattern clock with 1.1%
margin (91.0 MHz). The disk of the machine filled up while seed 1 wrote its
results, so its routed netlist was cut short and its SDF file and JSON
report are empty, and the routed-delay and hold check could not run on it.
The same seed was placed and routed again from the same netlist and the same
constraints in a later session. nextpnr repeated the first run: the same
Fmax on every clock (pattern 91.02 MHz, system 130.89 MHz, fast control
120.28 MHz, links 106.11 MHz at worst, PHY receive 140.86 MHz). The
routed-delay and hold check passes on it:

```
check_routed_delays: Gray pointer bit: 280 endpoints, worst slack 5.637 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 2.408 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.451 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 3.460 ns, 0 late
check_routed_delays: setup between PLL phases: 32 register inputs, worst slack 2.290 ns, 0 violations
check_routed_delays: hold: 114800 register inputs, worst slack 0.317 ns, 0 violations
check_routed_delays: PASS
```

So the committed seed and seed 1 both meet every clock with the check
passing. Seed 4 stopped without a result when the disk filled. Seed 3 meets every clock but the
pattern clock, which misses on one endpoint: an operand of a fitter's shared
multiplier, three LUT levels with 9.0 ns of routing between DSP rows
(12.58 ns). The check passes on seed 3 (hold worst slack 0.359 ns).

The worst paths left on the committed seed are the register bus's answer
logic (7.52 ns from `sys_selected`), the fitter's candidate state into its
next stage (10.39 ns) and the decision link's byte register in the
fast-control clock (8.89 ns). The system-clock misses of runs 16 and 17
came from the SRAM buffer's shared reset (run 16, fixed in run 17), a flash
page read whose block RAM Yosys wrapped in read-during-write logic (8.12 ns,
run 17 seed 4) and the register bus's answer logic (8.07 ns, run 16 seed 3).
Run 17's seed 4 missed the pattern clock on the fitter's program table, a
block RAM whose output feeds logic without its output register (11.53 ns).
None of these was changed after run 18. A version of the register bus that
takes the answer's data in every cycle, apart from the done and error
decisions, passed `regs-test` and eight top-level runs but was not placed and
routed, and it is not in this commit.

Seeds 1 and 2 of run 17 and seeds 1 and 4 of run 16 were stopped in routing
to free the machine for run 18. Run 18's bitstream of seed 2
packs with `ecppack --compress`.

![Placement, run 18, seed 2](placement-run18.png)

## Run 19

Run 19 takes the paths left in run 18 one by one. Seeds 1 and 3 of run 18
ended on the same fitter path: the operand of a basis multiplier was a
lookup of a constant table by layer, synthesis shared the four tables'
lookups, and the shared terms were routed between multiplier rows (10.99 and
12.58 ns). The lookup now runs a stage early into a register next to each
multiplier, with the same result in the same cycle. On seed 2 the fitter's
slot state ran through the pattern unit's output queue (10.39 ns), so a
holding register (`stream_hold`) now sits between the two units. It takes a
word only while empty, needs no multiplexer, and passes a word every second
cycle, which is far more than the pattern unit can offer. The flash page's
block RAM is marked `no_rw_check`, because no read depends on a write of the
same word in the same cycle, and synthesis drops the 72 flip-flops and
34 LUTs of its collision logic. The register bus takes the answer's data in
every cycle (the variant that was held back after run 18).

Synthesis gave 50,790 LUT4, 46,056 flip-flops, 161 EBRs and 124
multipliers. The work tree was tested in a `git archive` copy first: the CI
targets passed but `mutation`, which needs a clone, and all 33 top-level
runs passed.

| Clock | Required | Run 18 seed 2 | Run 18 seed 1 | Run 18 seed 3 | Run 19 seed 2 | Run 19 seed 3 | Run 19 seed 4 |
|---|---|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 96.3 MHz | 91.0 MHz | 79.5 MHz (fail) | 93.6 MHz | 100.8 MHz | 100.8 MHz |
| fc_clk_pll | 100.0 MHz | 112.5 MHz | 120.3 MHz | 113.1 MHz | 104.0 MHz | 130.2 MHz | 110.1 MHz |
| phy_rx_clk | 125.0 MHz | 154.6 MHz | 140.9 MHz | 176.8 MHz | 175.6 MHz | 158.3 MHz | 139.0 MHz |
| system_clk | 125.0 MHz | 133.1 MHz | 130.9 MHz | 130.9 MHz | 116.9 MHz (fail) | 132.2 MHz | 122.2 MHz (fail) |
| link clocks, worst | 100.0 MHz | 114.0 MHz | 106.1 MHz | 120.3 MHz | 102.6 MHz | 106.5 MHz | 108.8 MHz |

The pattern clock gained 7 to 21 MHz on the seeds where the fitter path had
been worst, and no fitter operand is among its worst paths any more. The
worst pattern path of seed 2 is now in the hit-map builder (a held word into
a LUT RAM address and the presence check, 10.69 ns with 9.21 ns of routing).
The system clock missed on two seeds, on paths that run 18 had not shown:

```
8.55 ns u_core.g_reg_slice[3].u_slice.out_write_data -> u_core.u_flash.step/DI  (seed 2)
8.30 ns u_core.u_stack.builder.event_ended -> builder.event_mismatch/LSR       (seed 2)
8.19 ns u_core.u_sram.core.op_is... -> u_core.u_sram.core.segment_full/DI       (seed 4)
```

The first is the flash updater's decode of a command or reload write,
which compares the written word and steps the command sequence in the
cycle that the request leaves the register slice. The third is the SRAM
buffer's segment space check, a selection of the sector's fill level by the
operation's sector followed by a comparison on the carry chain. Seed 3
meets every clock, and the routed-delay and hold check passes on it (hold
worst slack 0.263 ns, bridge payload 3.342 ns). Seed 1 was still routing
with about 320 connections left after 98 minutes and was stopped to free the
machine for run 20.

## Run 20

Run 20 is run 19 with the two system paths of run 19 that were new. The
flash updater registers its decoded writes of `ADDRESS`, `COMMAND` and
`RELOAD`, with the written word and the reload key comparison, and acts on
them in the next cycle; the write's answer does not wait. The SRAM buffer
registers each sector's near-full flag from its fill level, so the segment
space check selects a registered bit. The flag equals the old comparison
on the registered fill level, which already lagged by a cycle. Synthesis
gave 50,763 LUT4, 46,088 flip-flops, 161 EBRs and 124 multipliers. The tree
passed CI in a clone (55 of 55 targets) and all 33 top-level runs.

| Clock | Required | Seed 2 | Seed 4 |
|---|---|---|---|
| pattern_clk | 90.0 MHz | 91.2 MHz | 93.5 MHz |
| fc_clk_pll | 100.0 MHz | 129.0 MHz | 112.2 MHz |
| phy_rx_clk | 125.0 MHz | 147.8 MHz | 154.6 MHz |
| system_clk | 125.0 MHz | 102.5 MHz (fail) | 96.6 MHz (fail) |
| link clocks, worst | 100.0 MHz | 112.0 MHz | 120.6 MHz |

Both finished seeds miss the system clock, each on one path:

```
9.75 ns (7.81 routing) u_stack.builder.event_ended -> builder.event_mismatch/LSR        (seed 2)
10.36 ns (9.42 routing) u_sram.core.queue_used -> u_readout_slice.skid_data/CE         (seed 4)
```

The first is the stack's check that an event ended before its length word,
set in the same cycle as the body word load that it watches; run 19's seed 2
had shown it at 8.30 ns. The second is the SRAM buffer's readout queue,
whose valid flag is a comparison of its fill level, routed across the die
to the register slice that sits at the stack's end. Seed 2's worst pattern
path is the sector reset from its synchronizer into a fitter's state
(10.96 ns, 10.02 ns of routing). Seeds 1 and 3 were stopped in routing after
75 minutes to free the machine, once run 21 had met every clock on two
seeds.

## Run 21

Run 21 is run 20 with the stack's mismatch flag set from a register: a
padding word loaded after the event's end sets `pad_loaded`, and
`event_mismatch` takes it in the next cycle. A load needs the last word
still unloaded, so the frame cannot end in that cycle, and the frame-end
update that reads the flag comes at least four cycles later. The stack test
`mismatch` fails when the flag is cut (the counter reads 1, not 2).
Synthesis gave 50,858 LUT4, 46,089 flip-flops, 161 EBRs and 124
multipliers; placement filled 71,702 logic cells (85.7%). All 33 top-level
runs passed on the tree.

| Clock | Required | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 90.7 MHz | 104.3 MHz | 96.5 MHz | 93.3 MHz |
| fc_clk_pll | 100.0 MHz | 106.0 MHz | 111.4 MHz | 102.8 MHz | 95.2 MHz (fail) |
| phy_rx_clk | 125.0 MHz | 155.4 MHz | 165.2 MHz | 132.4 MHz | 162.7 MHz |
| system_clk | 125.0 MHz | 127.9 MHz | 117.0 MHz (fail) | 133.6 MHz | 132.9 MHz |
| link clocks, worst | 100.0 MHz | 110.2 MHz | 116.8 MHz | 102.8 MHz | 112.3 MHz |

Seeds 2 and 3 meet every clock, and the routed-delay and hold check passes
on every seed (hold worst slack 0.317 to 0.359 ns, bridge payload 2.554 to
3.101 ns, Gray pointer bits 5.114 to 6.270 ns). Seed 2:

```
check_routed_delays: Gray pointer bit: 280 endpoints, worst slack 6.270 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 2.774 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.430 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 3.579 ns, 0 late
check_routed_delays: setup between PLL phases: 32 register inputs, worst slack 2.026 ns, 0 violations
check_routed_delays: hold: 117060 register inputs, worst slack 0.359 ns, 0 violations
check_routed_delays: PASS
```

Seed 3 passes with bridge payload slack 3.050 ns, settling margin
4.228 ns and hold worst slack 0.359 ns. Seed 1 misses the system clock on
the readout queue of run 20's seed 4 again (8.55 ns, 7.61 ns of routing).
The margins of the passing seeds are thin on three clocks, each on a path
that more than one seed shows:

```
11.03 ns (8.25 routing) u_evb.builder.seg_word -> builder.result_level/DI   pattern, seed 2
10.50 ns (8.84 routing) u_fc_rx.state -> u_fc_rx.previous_trigger/CE        fast control, seed 4 (fail)
 9.73 ns (7.78 routing) receiver.frame_valid -> receiver.hit_kind/LSR       link 2, seed 3
```

The first runs from the event builder's segment queue through the
handshake into the SRAM buffer's record FIFO, whose space check and drop
logic decide `seg_ready`, and back into the builder's queue counters. The
second is the fast-control receiver's message end: the check byte
comparison, the receiver state and the command select the enable of the
24-bit tag registers in one cycle (9.44 ns on seed 2, 9.73 ns on seed 3).
The third is the link receiver's hit-word kind, which Yosys mapped to a
set and reset from the framer's decisions together with the reset and
abort terms. Runs 22 to 24 below tried these paths; none was adopted.

Run 21's RTL is the RTL of commit 56c28b9, the flow ran on a `git archive`
copy of the work tree that equals it file for file. The bitstream of seed 2
packs with `ecppack --compress`, and `make release-netlist` passed on the
run's netlist (`runs/release/`, run 5).

![Placement, run 21, seed 2](placement-run21.png)

## Runs 22 to 24: trials not adopted

Runs 22 to 24 went after the thin margins of run 21. None of them met every
clock on the committed seed, so their RTL is not in this commit; the
changes are described here so that they can be made again.

Run 22 is run 21 with a register slice (`stream_slice`) on the segment
stream between the event builder and the SRAM buffer, for run 21's
pattern path through that handshake. Synthesis gave 50,819 LUT4 and 46,155
flip-flops.

Run 23 adds four more changes to run 22. The fast-control receiver
registers the check byte's comparison and sends each message's pulse a
cycle later from that register, so that no 24-bit tag register's enable
depends on the decoder and the receiver state in one cycle. The readout
stream between the SRAM buffer and the stack passes two register slices
instead of one. Each sector's fitter and holding register take a copy of
the sector reset, registered next to them. The link receiver takes the
hit-word kind in every cycle, without the reset and abort terms, since it
is read only with the valid flag. The change to the fast-control receiver
moves one row of the planted-fault table (`M011`, the same fault at the
moved line). Synthesis gave 50,851 LUT4 and 46,229 flip-flops. The tree
passed CI in a clone (55 of 55 targets) and all 33 top-level runs, and
`make release-netlist` passed on its netlist.

Run 24 adds to run 23 a reset copy of each of the SRAM buffer's raw inputs
in a register of its own: the vector of four copies that run 17 added was
merged into one register by synthesis (only `g_raw[0]`'s copy is in the
netlist of run 23), and run 23's seed 3 missed on its fan-out.

| Clock | Required | Run 22 seed 2 | Run 22 seed 3 | Run 22 seed 4 | Run 23 seed 3 | Run 23 seed 4 |
|---|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 88.3 MHz (fail) | 84.7 MHz (fail) | 96.6 MHz | 95.4 MHz | 95.9 MHz |
| fc_clk_pll | 100.0 MHz | 112.2 MHz | 107.0 MHz | 115.4 MHz | 114.3 MHz | 116.5 MHz |
| phy_rx_clk | 125.0 MHz | 176.5 MHz | 175.0 MHz | 151.2 MHz | 148.2 MHz | 143.0 MHz |
| system_clk | 125.0 MHz | 114.5 MHz (fail) | 122.3 MHz (fail) | 130.4 MHz | 118.6 MHz (fail) | 118.5 MHz (fail) |
| link clocks, worst | 100.0 MHz | 116.6 MHz | 100.2 MHz | 102.1 MHz | 109.0 MHz | 120.4 MHz |

The worst paths of the failing clocks:

```
11.32 ns (9.85 routing) u_pattern.engine.drift_valid -> u_pattern.builder.held_layer/CE  run 22 seed 2
11.81 ns (9.95 routing) u_fitter.u_layers.load_count -> u_layers.lane_swap[2]/CE         run 22 seed 3
 8.73 ns (6.89 routing) u_flash.polls -> u_flash.transfer_start/DI                       run 22 seed 2
 8.18 ns (6.79 routing) u_sram.core_rst -> u_sram.core.pending_up/LSR                    run 22 seed 3
 8.43 ns (7.31 routing) g_raw[0].raw_input.fifo.rd_rst -> g_raw[1].raw_input.word_data/CE  run 23 seed 3
 8.44 ns (6.47 routing) u_stack.builder.event_ended -> builder.event_ended/LSR           run 23 seed 4
```

On the seeds that finished, run 23 lifted the fast-control clock to 114 and
117 MHz (run 21: 95 to 111 MHz) and the pattern clock to 95 and 96 MHz, and
no fast-control receiver path remained among the worst. Its system clock
missed on two paths that the earlier runs had not shown as worst. Seeds 1
and 2 of run 23 were still routing after 113 minutes, seed 2 with 800 to
1,000 overused wires that the router did not clear, and were stopped, so
the committed seed of run 23 has no routed figure. Seed 1 of run 22 was
stopped in routing.

Run 24 (synthesis 50,874 LUT4, 46,232 flip-flops) met every clock on seeds
1 and 4, with the routed-delay and hold check passing on both (run by hand
on the two seeds: hold worst slack 0.317 ns, bridge payload 2.759 and
2.598 ns, 281 Gray pointer bits with 6.092 and 5.527 ns), and missed the
system clock on seed 3:

| Clock | Required | Run 24 seed 1 | Run 24 seed 3 | Run 24 seed 4 |
|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 100.5 MHz | 92.2 MHz | 93.4 MHz |
| fc_clk_pll | 100.0 MHz | 122.9 MHz | 115.9 MHz | 128.4 MHz |
| phy_rx_clk | 125.0 MHz | 170.2 MHz | 165.1 MHz | 163.1 MHz |
| system_clk | 125.0 MHz | 139.7 MHz | 115.0 MHz (fail) | 130.4 MHz |
| link clocks, worst | 100.0 MHz | 117.2 MHz | 117.3 MHz | 123.2 MHz |

Seed 3 misses on an SRAM buffer writer's held word into its header flag
(8.69 ns, 6.87 ns of routing). The committed seed 2 was still routing after
65 minutes with about 77,000 overused wires, as run 23's seed 2 had been,
and had no result when this record was written. The fast-control clock
reached 116 to 128 MHz on every finished seed of run 24, against 95 to
111 MHz in run 21. Run 24 is not adopted, because its committed seed has no
routed result; its netlist smoke test was still compiling.

The paths of all these runs are spread over the event builder, the SRAM
buffer, the stack, the flash updater, the fitters and the hit-map
builders, and most of each path's delay is routing (6.5 to 10 ns of 8.2 to
11.8 ns). A change that removes one path moves the placement of the whole
card, which is 86% full, and another path of the same length takes its
place.

## Run 25: the second router on run 24's netlist

Run 25 places run 24's netlist again on all four seeds with the same static
placer and routes it with nextpnr's second router (`--router router2`),
writing its congestion heatmaps (`--router2-heatmap`). Router1 had left run
23's and run 24's committed seed with 800 to 77,000 overused wires after
65 to 113 minutes. The run was stopped after about 40 minutes of routing on
every seed, because no seed was converging:

| Seed | Overused wires, first iteration | Fewest, at iteration | Last, at iteration |
|---|---|---|---|
| 2 | 104,717 | 28,115 at 8 | 30,799 at 10 |
| 1 | 96,689 | 9,896 at 12 | 12,357 at 18 |
| 3 | 99,281 | 10,204 at 11 | 12,266 at 17 |
| 4 | 101,107 | 11,561 at 12 | 13,528 at 16 |

Every seed's overuse fell for about ten iterations and then grew again, so
router2 does not clear this card's congestion either, and `make full-pnr`
keeps router1. The heatmaps, summed in areas of 16 by 16 tiles by
`scripts/congestion_summary.py`, put the congestion in the centre of the die
on every seed, where the fitters of all four sectors share the multiplier
rows 34 and 58 and the block RAM row 46. Seed 2 at iteration 7:

```
congestion_summary: iteration 7, overuse 56233 over the die
  columns 80 to 95, rows 48 to 63: 5142 (9.1%)
  columns 64 to 79, rows 32 to 47: 4736 (8.4%)
  columns 48 to 63, rows 32 to 47: 4614 (8.2%)
  columns 64 to 79, rows 48 to 63: 4300 (7.6%)
congestion_summary: 24282 congested nets
  fitter and sector 3: 9396 (16.1%)
  fitter and sector 2: 7299 (12.5%)
  event builder: 5801 (9.9%)
  pattern unit 1: 5798 (9.9%)
  fitter and sector 1: 5424 (9.3%)
```

Seed 1, which converged furthest, has the same picture with the sector 2
and 3 fitters at 40% of the congested nets and the SRAM buffer at 14%. The
right-hand fitters reach across the centre to the multiplier sites, which is
the cause that the floorplan's fixed blocks go after (`runs/floorplan/`).

## Run 26: the release RTL without a floorplan

Run 26 places and routes a copy of the work tree taken while the release RTL
was being integrated: run 24's changes, the stream registers at the units'
edges, the SRAM pins' I/O-cell registers, the RGMII delay cells and the
free of passed-over events, all as in commit 56235f4 but for the image
identifier. It used the single Yosys run of the whole card (50,981 LUT4,
47,086 flip-flops, 85% of the logic cells after packing), the static placer
without a floorplan and router1. Placement took 651 to 1,094 s. Routing was
stopped after 1,426 to 1,848 s on every seed, with router1 still far from
done:

| Seed | Routing time when stopped | Arcs left of 310,045 |
|---|---|---|
| 2 | 1,599 s | 211,492 |
| 1 | 1,848 s | 82,556 |
| 3 | 1,426 s | 104,699 |
| 4 | 1,722 s | 82,491 |

The same netlist flow with the blocks floorplan routed run 24's netlist on
seed 2 in 1,182 s (`runs/floorplan/`), so the run was stopped to give the
machine to the release run, which uses the blocks floorplan. Run 26 has no
routed figure, and its placer estimates are not results.

## Run 27: release 1.0

Run 27 is the `full-pnr` target of `make release` on a clean clone of commit
ffc2c2a (`runs/release/release-1.0.md`). The netlist is the synthesis in
parts (51,300 LUT4, 6,340 carry cells, 733 LUT RAM cells, 47,116
flip-flops, 161 EBRs, 124 multipliers), placed with the blocks floorplan
(`runs/floorplan/`, `doc/floorplan.rst`) by the static placer, one thread
per seed, and routed by router1. Placement filled 72,144 logic cells
(86.3%). Placement took 704 to 760 s and routing 1,149 to 1,645 s a seed, and the whole target 3,227 s
with its four routed-delay checks.

| Clock | Required | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 100.3 MHz | 96.3 MHz | 89.3 MHz (fail) | 101.3 MHz |
| fc_clk_pll | 100.0 MHz | 112.8 MHz | 114.2 MHz | 107.6 MHz | 115.6 MHz |
| link_clk_div[0] | 100.0 MHz | 121.3 MHz | 116.3 MHz | 125.6 MHz | 127.0 MHz |
| link_clk_div[1] | 100.0 MHz | 132.4 MHz | 135.8 MHz | 128.2 MHz | 137.8 MHz |
| link_clk_div[2] | 100.0 MHz | 108.4 MHz | 99.8 MHz (fail) | 106.5 MHz | 101.6 MHz |
| link_clk_div[3] | 100.0 MHz | 123.3 MHz | 117.3 MHz | 123.4 MHz | 124.0 MHz |
| phy_rx_clk | 125.0 MHz | 174.4 MHz | 178.1 MHz | 165.7 MHz | 176.8 MHz |
| system_clk | 125.0 MHz | 138.8 MHz | 136.3 MHz | 140.1 MHz | 129.5 MHz |

The committed seed 2 and seed 4 meet every clock, and the routed-delay and
hold check passes on all four seeds:

```
check_routed_delays: Gray pointer bit: 278 endpoints, worst slack 6.007 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 2.268 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.775 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 3.595 ns, 0 late
check_routed_delays: hold: 118396 register inputs, worst slack 0.359 ns, 0 violations
check_routed_delays: PASS
check_release_timing: committed seed 2 meets the criterion; other seeds meeting it: 4
check_release_timing: goal of 5% on every clock of the committed seed met; goal of three seeds of four not met (2 of 4)
```

Hold worst slack is 0.359, 0.359, 0.263 and 0.317 ns on seeds 2, 1, 3 and 4.
The check lists the SRAM clock phase (`io.sram_capture_clk`) as a clock
without a period: it now drives only the ODDRX1F that forwards the SRAM
clock, so no register pair of that clock exists to check.

Every clock of the committed seed is at least 8.4% faster than required
(run 21: 0.8% on the pattern clock). Seeds 1 and 3 miss by 0.2% and 0.8%,
and most of the worst paths of every seed now start at a reset
synchronizer that sits away from the unit it serves:

```
10.39 ns (8.15 routing) u_evb_pattern_reset.cdc_hold -> u_evb.builder.result_level/DI     pattern, seed 3 (fail)
10.02 ns (7.99 routing) g_link_reset[2].u_reset.cdc_hold -> receiver.room_for_two/DI       link 2, seed 1 (fail)
 9.97 ns (8.32 routing) u_evb_pattern_reset.cdc_hold -> u_evb.builder.segments/CE         pattern, seed 2
 9.23 ns (7.08 routing) g_link_reset[2].u_reset.cdc_hold -> receiver.room_for_two/DI       link 2, seed 2
```

The blocks plan fixes block RAMs and multipliers only, so the link reset
synchronizers and the event builder's synchronizer are free to drift. A
registered copy of each next to its unit, as the fitters and SRAM raw
inputs have, is the next step and was not tried. The bitstream of seed 2
packs (`ecppack --compress`, 1,751,819 bytes) and the flash image with it
passes its check.

![Placement, run 27, seed 2](placement-run27.png)

## Run 28: the mended RTL, one seed of four

Run 28 is the `full-pnr` target of `make release` on a clean clone of
cbb3159, the first commit with the mends of the marker error, the stopped
link clock and the Reset message. The netlist had 72,237 logic cells
(86.4%) and 47,011 flip-flops. Only the committed seed 2 met every clock:

| Clock | Required | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 93.9 MHz | 92.3 MHz | 90.1 MHz | 93.3 MHz |
| fc_clk_pll | 100.0 MHz | 124.2 MHz | 123.0 MHz | 117.5 MHz | 122.3 MHz |
| link_clk_div[0] to [3], worst | 100.0 MHz | 116.0 MHz | 111.9 MHz | 109.5 MHz | 124.7 MHz |
| phy_rx_clk | 125.0 MHz | 180.7 MHz | 149.8 MHz | 166.2 MHz | 153.3 MHz |
| system_clk | 125.0 MHz | 126.3 MHz | 109.6 MHz (fail) | 122.4 MHz (fail) | 121.3 MHz (fail) |

The release-1.0 netlist, placed and routed again on this machine on seeds 2
and 4, gave exactly the figures of run 27 (system clock 138.8 and 129.5
MHz), so the loss came from the changed netlist and not from the machine.
None of the failing paths runs through the changed logic. Seeds 1 and 2
fail or nearly fail inside the UDP stack's frame builder, where synthesis
had built the slot decode, the readiness of the next word and the load
enable eleven LUT levels deep; seeds 3 and 4 fail on the readout stream
slice next to the SRAM buffer, whose skid flag was placed by the stack
while its 33 data enables sat by the buffer:

```
7.92 ns (5.44 routing) u_stack.builder.slot -> u_stack.builder.staged_valid/LSR          seed 2
9.12 ns (6.66 routing) u_stack.builder.slot -> u_stack.builder.body_pointer/LSR          seed 1
8.17 ns               u_readout_near_slice.skid_valid -> u_readout_near_slice.skid_data/CE  seed 3
8.24 ns               u_sram.core.queue_used -> queue_pop -> u_readout_near_slice.skid_data/CE  seed 4
```

The routed-delay and hold check passed on all four seeds (hold worst slack
0.317 ns).

## Run 29: two shorter system-clock paths

Two changes followed from run 28's reports. The stream slice now loads its
skid register in every cycle that it is empty, so its wide enable depends on
its own flag alone, and the frame builder keeps `next_ready` and `fill` as
nets, so that synthesis cannot fold them into one deep cone. The run is
`make full-pnr` on the working tree that became a6a8152, which also holds the
equal-tag match of the SRAM buffer.

| Clock | Required | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 100.9 MHz | 102.0 MHz | 107.2 MHz |
| fc_clk_pll | 100.0 MHz | 115.9 MHz | 117.6 MHz | 121.7 MHz |
| link_clk_div[0] to [3], worst | 100.0 MHz | 120.8 MHz | 101.1 MHz | 101.7 MHz |
| phy_rx_clk | 125.0 MHz | 177.5 MHz | 184.6 MHz | 157.4 MHz |
| system_clk | 125.0 MHz | 143.4 MHz | 134.1 MHz | 127.7 MHz |

Seeds 1, 3 and 4 met every clock, placing in 342 to 488 s and routing in
594 to 718 s. Seed 2 did not finish routing: after 3,560 s of routing the
router still had 156 arcs left and spent 540 to 670 s on each thousand
iterations, and it was stopped. The run was stopped before its routed-delay
checks, which run 30 gives for the same netlist. The committed seed moved to
seed 1, and a seed is now stopped after 3,600 s instead of 9,000 s, because
a seed that routes takes 25 to 45 minutes.

## Run 30: release 1.1

Run 30 is the `full-pnr` target of `make release` on a clean clone of
44e457a, whose RTL is that of run 29, placed with the blocks floorplan by
the static placer and routed by router1 on seeds 1 (committed), 2, 3 and 4.
The netlist has 51,297 LUT4, 6,346 carry cells, 733 LUT RAM cells, 47,136
flip-flops, 161 EBRs and 124 multipliers, and placement filled 72,157 logic
cells (86.3%). Seeds 1, 3 and 4 gave exactly the figures of run 29, and
seed 2 was stopped at the hour without a routed result. Seeds 1, 3 and 4 placed in 401 to 587 s and routed in
692 to 829 s, and the whole target took 3,688 s.

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 100.9 MHz | not routed | 102.0 MHz | 107.2 MHz |
| fc_clk_pll | 100.0 MHz | 115.9 MHz | not routed | 117.6 MHz | 121.7 MHz |
| link_clk_div[0] | 100.0 MHz | 120.8 MHz | not routed | 134.8 MHz | 114.8 MHz |
| link_clk_div[1] | 100.0 MHz | 155.1 MHz | not routed | 139.0 MHz | 147.2 MHz |
| link_clk_div[2] | 100.0 MHz | 131.6 MHz | not routed | 101.1 MHz | 101.7 MHz |
| link_clk_div[3] | 100.0 MHz | 122.5 MHz | not routed | 119.2 MHz | 116.8 MHz |
| phy_rx_clk | 125.0 MHz | 177.5 MHz | not routed | 184.6 MHz | 157.4 MHz |
| system_clk | 125.0 MHz | 143.4 MHz | not routed | 134.1 MHz | 127.7 MHz |

```
check_routed_delays: Gray pointer bit: 278 endpoints, worst slack 5.653 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 3.113 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.755 ns, 0 over their limit
check_routed_delays: asynchronous set from a reset synchronizer: 1 endpoints, no delay limit
check_routed_delays: bridge settling: 14 payloads, worst margin 4.111 ns, 0 late
check_routed_delays: hold: 118280 register inputs, worst slack 0.317 ns, 0 violations
check_release_timing: committed seed 1 meets the criterion; other seeds meeting it: 3, 4
check_release_timing: goal of 5% on every clock of the committed seed met; goal of three seeds of four met (3 of 4)
```

The lines are seed 1's; the routed-delay and hold check passes on seeds 3
and 4 too (hold worst slack 0.317 and 0.263 ns), and seed 2 has no routed
result to check. Every clock of the committed seed is at least 12.1%
faster than required, the pattern clock being the closest. The worst paths
of the committed seed's pattern clock and of link 2 on seeds 3 and 4 still
start at a reset synchronizer away from its unit:

```
9.91 ns (8.07 routing) u_evb_pattern_reset.cdc_hold -> u_evb.builder.segments/CE          pattern, seed 1
9.89 ns (7.85 routing) g_link_reset[2].u_reset.cdc_hold -> receiver.room_for_two/DI       link 2, seed 3
9.84 ns (7.86 routing) g_link_reset[2].u_reset.cdc_hold -> receiver.room_for_two/DI       link 2, seed 4
```

The bitstream of seed 1 packs (`ecppack --compress`, 1,754,283 bytes) and
the flash image with it passes its check.

![Placement, run 30, seed 1](placement-run30.png)

## Run 31: the Reset message reaches the link receivers

Run 31 is the `full-pnr` target of `make release` on a clean clone of
40dd45f, whose RTL adds one toggle register in the fast-control domain and,
for each link, a two-flop synchronizer and two registers that restart the
tag-order check on a Reset message. The netlist has 51,236 LUT4, 6,346
carry cells, 733 LUT RAM cells, 47,153 flip-flops (17 more than run 30),
161 EBRs and 124 multipliers, and placement filled 72,096 logic cells
(86.2%). The flow is that of run 30, with seed 1 committed.

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 96.5 MHz | 94.1 MHz | 80.1 MHz (fail) | 94.5 MHz |
| fc_clk_pll | 100.0 MHz | 115.9 MHz | 126.9 MHz | 121.6 MHz | 121.5 MHz |
| link_clk_div[0] | 100.0 MHz | 135.4 MHz | 134.1 MHz | 115.0 MHz | 121.0 MHz |
| link_clk_div[1] | 100.0 MHz | 142.0 MHz | 160.7 MHz | 140.1 MHz | 155.7 MHz |
| link_clk_div[2] | 100.0 MHz | 98.1 MHz (fail) | 108.0 MHz | 90.6 MHz (fail) | 109.8 MHz |
| link_clk_div[3] | 100.0 MHz | 127.3 MHz | 120.0 MHz | 128.8 MHz | 131.5 MHz |
| phy_rx_clk | 125.0 MHz | 195.1 MHz | 190.2 MHz | 175.8 MHz | 187.5 MHz |
| system_clk | 125.0 MHz | 137.1 MHz | 132.6 MHz | 137.3 MHz | 136.1 MHz |
| Router1 time | | 2,479 s | 620 s | 1,283 s | 649 s |

Seeds 2 and 4 meet every clock, and the routed-delay and hold check passes
on all four seeds (hold worst slack 0.317 to 0.359 ns, 277 Gray pointer bits
with at least 6.086 ns of slack, 554 bridge payload bits with at least
2.252 ns). The committed seed 1 missed link 2, so the target failed:

```
check_release_timing: committed seed 1 does NOT meet the criterion; other seeds meeting it: 2, 4
check_release_timing: goal of 5% on every clock of the committed seed not met; goal of three seeds of four not met (2 of 4)
```

Every failing path, and the closest path of the pattern clock and of link 2
on the seeds that meet, starts at a reset synchronizer that the floorplan
leaves free to drift from its unit, as in runs 28 to 30:

```
12.49 ns (10.48 routing) u_evb_pattern_reset.cdc_hold -> u_evb.builder.segments/CE       pattern, seed 3
11.04 ns (8.96 routing)  g_link_reset[2].u_reset.cdc_hold -> receiver.room_for_two/DI    link 2, seed 3
10.20 ns (8.12 routing)  g_link_reset[2].u_reset.cdc_hold -> receiver.room_for_two/DI    link 2, seed 1
10.59 ns (8.76 routing)  u_evb_pattern_reset.cdc_hold -> u_evb.builder.open_tag/CE       pattern, seed 4
```

The new crossings are short: the toggle reached the four synchronizers in
0.96 to 1.64 ns on seed 3. Seed 4, which met every clock with the best
pattern-clock figure of the two, is committed from f136d6e on. A
registered copy of each reset next to its unit, which would address the
cause, was not tried.

![Placement, run 31, seed 1](placement-run31.png)

## Run 32: release 1.2

Run 32 is the `full-pnr` target of `make release` on a clean clone of
f136d6e, whose RTL and flow are those of run 31 with seed 4 committed. Every
seed gave exactly the clock figures, routed delays and hold slacks of run
31, because nextpnr is deterministic for one netlist and seed. The routing
times differ (2,334, 668, 1,235 and 674 s on seeds 1 to 4) because other
release targets shared the machine. The whole target took 3,115 s.

```
check_routed_delays: Gray pointer bit: 277 endpoints, worst slack 6.086 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 2.953 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.451 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 4.148 ns, 0 late
check_routed_delays: hold: 118294 register inputs, worst slack 0.359 ns, 0 violations
check_release_timing: committed seed 4 meets the criterion; other seeds meeting it: 2
check_release_timing: goal of 5% on every clock of the committed seed not met; goal of three seeds of four not met (2 of 4)
```

The check lines are seed 4's. The release criterion is met by seeds 4 and
2. The goals are missed as in run 31, on the pattern clock of the committed
seed (94.5 MHz, 4.9%) and on seeds 1 and 3. The bitstream of seed 4 packs
(`ecppack --compress`, 1,753,409 bytes) and the flash image with it passes
its check.

![Placement, run 32, seed 4](placement-run32.png)

## Run 33: release 1.3

Run 33 is the `full-pnr` target of `make release` on a clean clone of
4630fae. Its RTL changes two places against run 32. Each link receiver gets
one register that holds a Reset message open until a header starts the new
tag sequence, and the SRAM buffer's decision pop takes one more term. The
flow is that of run 32, with seed 4 committed. The netlist has 51,299 LUT4
(63 more than run 32), 6,346 carry cells, 733 LUT RAM cells, 47,157
flip-flops, 161 EBRs and 124 multipliers, and placement filled 72,159 logic
cells (86.3%). The target took 3,106 s.

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 92.0 MHz | 96.6 MHz | 94.4 MHz | 100.0 MHz |
| fc_clk_pll | 100.0 MHz | 123.5 MHz | 109.7 MHz | 123.1 MHz | 124.5 MHz |
| link_clk_div[0] | 100.0 MHz | 148.3 MHz | 129.7 MHz | 125.4 MHz | 121.6 MHz |
| link_clk_div[1] | 100.0 MHz | 143.7 MHz | 140.8 MHz | 146.7 MHz | 132.8 MHz |
| link_clk_div[2] | 100.0 MHz | 105.6 MHz | 102.0 MHz | 106.5 MHz | 106.4 MHz |
| link_clk_div[3] | 100.0 MHz | 136.1 MHz | 131.9 MHz | 133.9 MHz | 121.8 MHz |
| phy_rx_clk | 125.0 MHz | 187.2 MHz | 180.1 MHz | 161.7 MHz | 171.2 MHz |
| system_clk | 125.0 MHz | 123.0 MHz (fail) | 139.0 MHz | 123.2 MHz (fail) | 128.7 MHz |
| Router1 time | | 930 s | 759 s | 825 s | 2,247 s |

Seeds 4 and 2 meet every clock, and the routed-delay and hold check passes
on all four seeds (hold worst slack 0.317 to 0.359 ns). The check counts
279 Gray pointer bits and 165 synchronized bits, where run 32 counted 277
and 167. The check classes a crossing by the names of its source registers,
so two endpoints now have a source named as a Gray pointer and get the
shorter limit. Which two was not looked into. Seed 4's lines:

```
check_routed_delays: Gray pointer bit: 279 endpoints, worst slack 6.174 ns, 0 over their limit
check_routed_delays: bridge payload: 554 endpoints, worst slack 2.788 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.661 ns, 0 over their limit
check_routed_delays: bridge settling: 14 payloads, worst margin 3.765 ns, 0 late
check_routed_delays: hold: 118302 register inputs, worst slack 0.317 ns, 0 violations
check_release_timing: committed seed 4 meets the criterion; other seeds meeting it: 2
check_release_timing: goal of 5% on every clock of the committed seed not met; goal of three seeds of four not met (2 of 4)
```

The release criterion is met. The goals are missed on the system clock of
the committed seed (128.7 MHz, 2.9%) and on seeds 1 and 3, which miss the
system clock by 1.6% and 1.4%. On every seed the system clock's worst path is now in
the Ethernet transmit builder, from `slot` through the next-word readiness,
the load enable `fill` and the enable logic of the staged word into the
reset input of `store_pointer` or `body_pointer`. It has nine LUT levels
and 2.3 ns of logic, with 5.5 to 5.8 ns of routing:

```
8.13 ns (5.83 routing) u_stack.builder.slot -> u_stack.builder.store_pointer/LSR   system, seed 1
8.12 ns (5.81 routing) u_stack.builder.slot -> u_stack.builder.store_pointer/LSR   system, seed 3
7.77 ns (5.47 routing) u_stack.builder.slot -> u_stack.builder.body_pointer/LSR    system, seed 4
```

The stack was not changed. Its out-of-context run reaches about 181 MHz
(`runs/eth-stack-ooc/`), so the full card's placement adds the routing. The
pattern clock and links 0, 2 and 3 still have their worst paths at reset
synchronizers away from their units, as in runs 28 to 32, but all pass. The
bitstream of seed 4 packs (`ecppack --compress`, 1,754,940 bytes), and the
flash image with it passes its check. No ECO or patch script exists for
this layout or an earlier one.

![Placement, run 33, seed 4](placement-run33.png)

## Run 34: old-tag range of the Reset message, one reset synchronizer per link

Run 34 is `make full-pnr` in the working checkout on the RTL of f1e0822,
whose link receivers compare each header after a Reset message with the last
tag triggered before it. The flow is that of run 33, with seed 4 committed.
The netlist has 51,538 LUT4 (239 more than run 33), 6,490 carry cells, 733
LUT RAM cells, 47,405 flip-flops, 161 EBRs and 124 multipliers, and
placement filled 72,734 logic cells (87.0%).

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 100.9 MHz | 109.9 MHz | not routed | 102.9 MHz |
| fc_clk_pll | 100.0 MHz | 119.8 MHz | 120.6 MHz | not routed | 119.9 MHz |
| link_clk_div[0] | 100.0 MHz | 125.1 MHz | 133.1 MHz | not routed | 121.7 MHz |
| link_clk_div[1] | 100.0 MHz | 141.7 MHz | 156.6 MHz | not routed | 149.2 MHz |
| link_clk_div[2] | 100.0 MHz | 139.5 MHz | 103.1 MHz | not routed | 96.9 MHz (fail) |
| link_clk_div[3] | 100.0 MHz | 117.6 MHz | 128.2 MHz | not routed | 99.7 MHz (fail) |
| phy_rx_clk | 125.0 MHz | 179.6 MHz | 173.9 MHz | not routed | 172.9 MHz |
| system_clk | 125.0 MHz | 143.3 MHz | 134.9 MHz | not routed | 141.9 MHz |
| Router1 time | | 1,881 s | 1,389 s | stopped at 3,600 s | 816 s |

Seeds 1 and 2 meet every clock, and the committed seed misses links 2 and
3, so the release criterion is not met. Seed 3 was still routing when the
3,600 s limit stopped it, with about 500 arcs overused. On seed 4 both link
paths start at the link's one reset synchronizer, which the placer put at
(32,63) and (30,76) on the left of the die, between the receiver on the
right edge and the register bridge, link registers and raw stream near the
register bus and the SRAM buffer. The route to the hit FIFO's write side
takes 5.4 and 5.2 ns:

```
10.32 ns (8.23 routing) g_link_reset[2].u_reset.cdc_hold -> g_sector[2].u_link.receiver.room_for_two/DI   link 2, seed 4 (fail)
10.03 ns (8.05 routing) g_link_reset[3].u_reset.cdc_hold -> g_sector[3].u_link.receiver.room_for_two/DI   link 3, seed 4 (fail)
```

This is the drift of runs 27 to 33, which the floorplan leaves free because
it fixes only block RAMs and multipliers. The routed-delay and hold check
passes on seeds 1, 2 and 4. It counts 650 bridge payload bits and 15
bridge payloads, 96 bits and one payload more than run 33, which are the
Reset message's tag into the four receivers (worst 4.105 ns against
10.0 ns, link 2 on seed 1):

```
check_routed_delays: bridge payload: 650 endpoints, worst slack 2.493 ns, 0 over their limit
check_routed_delays: bridge settling: 15 payloads, worst margin 3.772 ns, 0 late
check_routed_delays: hold: 118694 register inputs, worst slack 0.317 ns, 0 violations
check_release_timing: committed seed 4 does NOT meet the criterion; other seeds meeting it: 1, 2
```

The fix, in e992d8c, gives each receiver a synchronizer of its own and puts
the register bridge's far half, the link registers and the raw stream on a
second synchronizer of the same source (`g_link_reset[n].u_remote_reset`).
The committed seed was not changed to one that passed. Run 35 is the
release run with that fix.

![Placement, run 34, seed 4](placement-run34.png)

## Run 35: a second reset synchronizer per link (taken back)

Run 35 is the `full-pnr` target of `make release` on a clean clone of
e992d8c, which gives each link receiver a reset synchronizer of its own and
puts the register bridge's far half, the link registers and the raw stream
on a second one. The netlist has 51,584 LUT4, 6,490 carry cells, 47,413
flip-flops, 161 EBRs and 124 multipliers, and placement filled 72,780 logic
cells (87.0%). The target took 3,625 s.

Only seed 3 finished routing (947 s). The 3,600 s limit stopped seeds 1, 2
and 4 in router1 with 296 to 419 arcs overused and 566 to 637 nets still
to route:

```
seed 1: 500000 |   111992     379628 |  364   636 |       326|     115.03    2529.43|
seed 2: 484000 |   102676     372933 |  419   566 |        77|     422.00    2412.66|
seed 4: 472000 |    98741     365292 |  296   637 |      2963|       6.43    2519.36|
```

Seed 3 met every clock but the system clock (pattern 91.2, fast control
119.9, links 106.4 at worst, system 112.8 (fail), PHY receive 128.9 MHz).
Its worst paths all start at reset synchronizers away from their units, the
system clock's at the register bus's into a bridge (8.86 ns, 7.10 ns of
routing), the pattern clock's at the event builder's and the PHY receive
clock's at the MAC's. The routed-delay and hold check passed on seed 3 (650
bridge payload bits, 15 settled payloads, hold worst slack 0.317 ns). The
committed seed has no routed result, so no picture or bitstream was made.

The second synchronizer did not help, so it was taken back and seed 1,
which met every clock in run 34, is committed (eafacfb). A change of one
register per link moved the placement far enough that three seeds stopped
routing, so the card at 87% of its logic cells stays this sensitive.
Region constraints would hold the synchronizers, but three region attempts
did not finish placement (`runs/floorplan/`).

## Run 36: release 1.4

Run 36 is the `full-pnr` target of `make release` on a clean clone of
eafacfb, whose RTL is that of run 34, with seed 1 committed. The netlist
and every result of run 34 came out again: the same clocks on seeds 1, 2
and 4, and seed 3 stopped in routing at 3,600 s. The router took 1,827,
1,355 and 809 s on seeds 1, 2 and 4. The target took 3,676 s.

| Clock | Required | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pattern_clk | 90.0 MHz | 100.9 MHz | 109.9 MHz | not routed | 102.9 MHz |
| fc_clk_pll | 100.0 MHz | 119.8 MHz | 120.6 MHz | not routed | 119.9 MHz |
| link_clk_div[0] | 100.0 MHz | 125.1 MHz | 133.1 MHz | not routed | 121.7 MHz |
| link_clk_div[1] | 100.0 MHz | 141.7 MHz | 156.6 MHz | not routed | 149.2 MHz |
| link_clk_div[2] | 100.0 MHz | 139.5 MHz | 103.1 MHz | not routed | 96.9 MHz (fail) |
| link_clk_div[3] | 100.0 MHz | 117.6 MHz | 128.2 MHz | not routed | 99.7 MHz (fail) |
| phy_rx_clk | 125.0 MHz | 179.6 MHz | 173.9 MHz | not routed | 172.9 MHz |
| system_clk | 125.0 MHz | 143.3 MHz | 134.9 MHz | not routed | 141.9 MHz |

```
check_routed_delays: Gray pointer bit: 279 endpoints, worst slack 6.190 ns, 0 over their limit
check_routed_delays: bridge payload: 650 endpoints, worst slack 2.964 ns, 0 over their limit
check_routed_delays: LUT RAM FIFO data: 84 endpoints, worst slack 7.560 ns, 0 over their limit
check_routed_delays: bridge settling: 15 payloads, worst margin 4.068 ns, 0 late
check_routed_delays: hold: 118694 register inputs, worst slack 0.317 ns, 0 violations
check_release_timing: committed seed 1 meets the criterion; other seeds meeting it: 2
check_release_timing: goal of 5% on every clock of the committed seed met; goal of three seeds of four not met (2 of 4)
```

These are seed 1's lines. The check passes on seeds 1, 2 and 4, with hold
worst slack 0.317 ns on each. Run again with `--list 100000`, it gives the
Reset message's tag into the receivers at 4.105 ns at worst (link 2, seed
1), 2.936 ns on seed 2 and 2.933 ns on seed 4, against 10.0 ns. The release
criterion is met, and so is the goal of 5% on every clock of the committed
seed (12.1% on the pattern clock at worst). The goal of three seeds of four
is missed.

| Committed seed | Release 1.3 (run 33, seed 4) | Release 1.4 (run 36, seed 1) |
|---|---|---|
| pattern_clk | 100.0 MHz | 100.9 MHz |
| fc_clk_pll | 124.5 MHz | 119.8 MHz |
| links, worst | 106.4 MHz | 117.6 MHz |
| system_clk | 128.7 MHz | 143.3 MHz |
| phy_rx_clk | 171.2 MHz | 179.6 MHz |
| smallest margin | 2.9% | 12.1% |
| seeds meeting every clock | 2 of 4 | 2 of 4 |

The worst paths of seed 1 start at reset synchronizers away from their
units on the pattern clock (the event builder's, 9.91 ns with 8.26 ns of
routing) and on the links, and its system clock's worst path now lies in
the flash updater. The bitstream of seed 1 packs (`ecppack --compress`,
1,760,402 bytes), and the flash image with it passes its check. No ECO or
patch script exists for this layout or an earlier one.

![Placement, run 36, seed 1](placement-run36.png)
