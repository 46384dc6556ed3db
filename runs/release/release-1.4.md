# Release 1.4

Release 1.4 is commit eafacfb. Its image identifier reads 0x48540104. It
mends a fault of release 1.3 in the link receivers' tag-order check after a
Reset message. A late sub-event of the last old tag that followed a tag
which its crate had skipped was taken as the start of the new sequence, so
the first sub-event of the new sequence was flagged `tag_order` and its
sector reported INCOMPLETE, and a new sequence that went on from the old tag
left its next skip unflagged. Each receiver now gets the last tag triggered
before the Reset from the fast-control domain and keeps the restart open
while a header's tag lies after the previous tag and no later than that
last tag. The new top-level runs `fc_reset_late_skip` and
`fc_reset_continued_skip` show both (`runs/tb-top/`). The committed seed
moves from 4 to 1, because seed 4 misses links 2 and 3 on this RTL
(`runs/full-pnr/`, runs 34 to 36).

`make release` ran on a clean clone of that commit on the 15-core machine,
from 23:10 to 00:23 UTC, with nothing else running. Every target passed:

```
commit eafacfbcb0dd6241877bb9fb22014d04f6206da6
started 2026-12-23 23:10:32 UTC on 15 cores
PASS efficiency (2 s)
PASS fit-quality (0 s)
PASS constraints-check (1 s)
PASS io-ring (10 s)
PASS budgets-check (5 s)
PASS reset-copies-check (13 s)
PASS release-xcheck (81 s)
PASS tb-top-rates (611 s)
PASS model (697 s)
PASS coverage (1102 s)
PASS full-pnr (3676 s)
PASS flash-image (12 s)
PASS release-netlist (4183 s)
finished after 4373 s: 13 passed, 0 failed
```

The netlist smoke test gave the figures of releases 1.1 to 1.3, and the
idle run the RTL's BUSY release:

```
[   880.169 us] triggers 20, decisions 20, segments at the tap 141
[   880.169 us]   events read out bit for bit      12
Segment records read out per sector: RTL 20 32 11 23, netlist 20 32 11 23
compare_smoke: PASS, the netlist's decisions and event records equal the RTL's
busy_release              49.395              49.395
compare_runs: PASS, the netlist behaves as the RTL
```

## Figures

| Release check | Figure | Target |
|---|---|---|
| Every clock, hold too, on the committed seed and one of three others, all four reported | seed 1 (committed) every clock met, smallest margin +12.1% (pattern 100.9, fast control 119.8, links 117.6 at worst, system 143.3, PHY receive 179.6 MHz); seed 2 every clock met; seed 4 misses links 2 and 3 (96.9 and 99.7 MHz); seed 3 stopped in routing at 3,600 s | `full-pnr`, `runs/full-pnr/` run 36 |
| Routed crossing delays and hold | on seeds 1, 2 and 4: 279 Gray pointer bits, 650 bridge payload bits and 84 LUT RAM data bits within their limits, 15 bridge payloads settled, hold worst slack 0.317 ns; seed 3 has no routed result | `full-pnr` |
| Bitstream packs, flash image | seed 1's bitstream packs (1,760,402 bytes); the flash image check passes | `full-pnr`, `flash-image` |
| Stated rates in full-length Verilator runs | seed 1: 50.00 kHz of triggers, 49.99 kHz of decisions, SRAM writes 177.31 MB/s and reads 86.72 MB/s at 95.34% bus efficiency, readout 24.95 kHz and 87.64 MB/s, longest decision 49.14 us, no fragment lost; seed 2 passes; the run asked for 50% more fails as it must | `tb-top-rates` |
| Line coverage at least 90% | 94.1%, 4,563 of 4,846 lines in 47 files, over the 48 top-level runs, all passing | `coverage`, `runs/coverage/` |
| No unknown control output after reset | the four-state run passes its checks, BUSY asserted from 0.001 us and released at 49.395 us | `release-xcheck` |
| Every port has its pin and I/O standard | constraint check and I/O ring pass | `constraints-check`, `io-ring` |
| Every external interface budgeted | every budget closes | `budgets-check` |
| Reset copies kept apart | the check passes, and a netlist with two merged fails | `reset-copies-check` |
| Finding efficiency at least 95% | 96.37% of 20,004 tracks | `efficiency` |
| Fit pulls near 1 | largest RMS search pull 1.244 against 1.30 | `fit-quality` |
| Murphi models | decision order 11,169,424 states, replay 11,822,096, SRAM order 5,844,113, no error; every planted variant gives its counterexample | `model` |
| Smoke test on the synthesized netlist, with hits on every sector | as above; decisions and records equal to the RTL's | `release-netlist` |

## Not run or not met

* The goal of three seeds of four meeting every clock is missed (2 of 4).
  The goal of 5% on every clock of the committed seed is met.
* Seed 3 did not finish routing within the target's limit of 3,600 s, so
  it has no figures and no routed-delay check.
* The committed seed was chosen from run 34, the same RTL, rather than
  kept at 4. A second reset synchronizer per link, which was meant to close
  seed 4 by structure, left three seeds unrouted (run 35) and was taken
  back.
* `release-smoke-plant` is not part of `make release` and was not run.
* `make link-planted` is outside the release. Its three new rows are
  caught, and two older rows can no longer be planted.
* The Murphi model of the SRAM buffer does not contain the Reset message,
  and none of the models contains the link receivers' tag-order check.
