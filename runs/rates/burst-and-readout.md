# Readout rate and burst records

The figures before and after each change were taken on commit d0e1090 with
the changes named below, in Verilator 5.046, with `make tb-top`, `make
tb-top-rates` and `tb/top/run_tests.sh` on single tests. On beb7b47, which
holds the readout FIFO, the record FIFO change gave the same results: `make
tb-top` 13 of 13, seed 2 of the rate run at 24.85 kHz and 87.29 MB/s, and
`r14_r23_burst_backlog` with no dropped record and the one segment below.
The cycle counts, the FIFO levels and the two trials (a 512-word readout
FIFO, 71.4 kHz) come from commit f1dc5ef, which fails in the same way, with
a monitor added to a copy of `tb/top/tb_top.sv` for these runs only. The
monitor is not part of the change.

## Readout capped at 83 to 84 MB/s

The frame builder of the Ethernet stack sends one byte per cycle, which is
the line rate, so it can never make up a cycle in which it has no word. It
took its words straight from the SRAM buffer's 16-word readout queue, and the
SRAM buffer reads only in cycles that no raw write takes. While the four
links deliver a sub-event together (160 M words/s against 125 M), the raw
writes take every cycle for about 6.5 us per trigger, and the 12 words in
hand last 48 cycles. In the seed-2 rate run the builder waited for a word in
32.5% of all cycles, against 34.2% of cycles taken by raw writes, and the
line was idle 33.3% of the time while the builder was busy with a frame 98%
of the time. In 100 us windows the two counts follow each other:

```
MON 1901.4 us: raw 7053 ... starve 6893 ... line_idle 8574
MON 2001.4 us: raw 2059 ... starve 1937 ... line_idle 1908
MON 2901.4 us: raw  791 ... starve  770 ... line_idle  612
```

The readout was therefore limited to the cycles left by the raw writes,
125 MB/s x 0.66, and the 88 MB/s asked for by the mix with bursts built up a
backlog.

The stack now keeps a FIFO of 1,024 readout words (2 EBRs) in front of the
builder (`rtl/eth/eth_stack.sv`). The SRAM arbitration is unchanged, and raw
writes keep their strict priority. With the FIFO the builder waited in 2.7%
of the cycles, and the readout delivered what was asked for:

| Figure (500 events, 50 kHz, bursts) | Seed 2 before | Seed 2 after | Seed 1 before | Seed 1 after |
|---|---|---|---|---|
| Readout events (required 23.75 kHz) | 23.747 kHz, failed | 24.95 kHz | 23.95 kHz | 24.95 kHz |
| Readout data (required 76 MB/s) | 83.15 MB/s | 87.64 MB/s | 84.02 MB/s | 87.64 MB/s |
| Readout offered | 88.00 MB/s | 88.00 MB/s | 88.00 MB/s | 88.00 MB/s |
| SRAM reads | 82.21 MB/s | 87.05 MB/s | 83.73 MB/s | 86.72 MB/s |
| Trigger to host, median | 766.4 us | 106.6 us | 546.1 us | 107.0 us |
| Trigger to host, longest | 1,053.0 us | 218.5 us | 943.4 us | 261.0 us |

A run with 300 events at 14 us spacing (71.4 kHz, seed 2) showed the
headroom: SRAM writes 253.9 MB/s, readout 115.7 MB/s of the 124.7 MB/s
asked for, and no BUSY. A 512-word FIFO also passed seed 2 (24.85 kHz, the
builder waiting in 4.3% of the cycles). The larger one was kept because
triggers that come close together make longer write runs. The stack alone
reaches 175.5 and 181.5 MHz at 167 MHz on seeds 1 and 2 (`make
eth-stack-ooc`), takes 4 EBRs instead of 2, passes its 21 unit tests and
catches its 19 planted faults.

## Segment records dropped in `r14_r23_burst_backlog`

During the 20-trigger burst the raw writes took 15,608 of the 15,625 SRAM
cycles from 988 to 1,113 us, and the segment writes got 8. The record path
stopped in its write state with the first segment record, and the 512-word
record FIFO filled at 1,066 us, 78 us into the burst. The event builder's
16-record buffer was full at 1,081 us, and it dropped 29 segment records.
Its result queue reached 28 of 32. Giving segment records priority over
readout would not help, because they already have it, and the reads got no
cycle either.

```
MON 1001.4 us: cyc 625 raw 625 seg 0 read 0 | rec collect/op/write 0/0/625 recfifo_max 42
MON 1066.4 us: cyc 625 raw 625 seg 0 read 0 | ... recfifo_max 512 evb_seg_max 3 res_max 6 | evb_drop 0
MON 1081.4 us: cyc 625 raw 625 seg 0 read 0 | ... recfifo_max 512 evb_seg_max 16 res_max 14 | evb_drop 3
segment records dropped 0 at the SRAM, 29 at the event builder
```

The records of the whole burst must wait: 20 x 4 x (1 result + 2 segments)
records are 960 words, against 130 us of raw writes. The record FIFO is now
2,048 words (4 EBRs, `RECORD_FIFO_LOG2` in `rtl/pkg/sys_pkg.sv`). It filled
to 798 words at most, and no segment record was dropped. The SRAM buffer's
15 unit tests pass with it.

| `r14_r23_burst_backlog` | Before | Record FIFO of 2,048 | And hit FIFO of 2,048 |
|---|---|---|---|
| Segment records dropped at the event builder | 29 | 0 | 0 |
| Record FIFO, highest level | 512 (full) | 798 words | not measured |
| Events read out bit for bit, of 44 | 35 | 43 | 44 |
| Result | failed, 44 errors | failed, 1 segment | passed |

One segment still differs from the model, the same one as in the earlier run:
tag 44, sector 1, present bit of layer 1 (`418dffa0` against `418dffe0`).
Sector 1's hit FIFO overflowed at 1,091.9 us and dropped 10 hits of that last
sub-event, flagged as overflow. The fitter held the pattern engine of sector 1
in 85% to 99% of its cycles through the burst, at 3 to 4 candidates per
10 us, while the links bring a 200-hit sub-event every 5.075 us, so the hit
FIFO grew to 1,019 words. The sector was late, so the test checks neither
its bad bit nor its status, only its segments. With a 2,048-word hit FIFO
(the change of `link_rx_fifo` that followed) the FIFO reached 1,062 words, nothing was dropped, and the
test passed. The full-FIFO case of the link receiver's unit test then needs
four 600-hit sub-events instead of two, and `make link-rx-test` passes with
that change.

## Not checked

The full 33-run top-level set was run with both changes, 32 passing and
`r14_r23_burst_backlog` failing on the hit FIFO. With the hit FIFO change
as well, only the 13 CI runs, eight link and readout runs and
`r14_r23_burst_backlog` were run. Place and route of the whole card and the
SRAM buffer out of context were not run, and the synthesis figures are from
each unit alone.
