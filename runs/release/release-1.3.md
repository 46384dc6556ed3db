# Release 1.3

Release 1.3 is commit 4630fae. Its image identifier reads 0x48540103. It
mends two faults of release 1.2 that show when sub-events and the reject of
the last old tag reach the card after a Reset message. Each link receiver
cleared its previous tag when the Reset arrived, so the late old sub-event
went unchecked and the first sub-event of the new sequence was flagged
`tag_order`, with every sector INCOMPLETE. A receiver now keeps the previous
tag and starts the new sequence at the first header after the Reset that is
not one above it. The SRAM buffer wrote the old event's late reject to the
event but left it queued, and counted it again in `UNKNOWN`; it now takes
it off the queue. The new top-level run `fc_reset_late_subevent` shows both
(`runs/tb-top/`). The committed seed stays 4.

`make release` ran on a clean clone of that commit on the 15-core machine,
from 03:36 to 04:44 UTC, while the 46 top-level runs and the link receiver's
unit testbench ran beside it in another checkout. `scripts/run_release.sh`
built the shared prerequisites and the synthesis in parts first and then ran
the groups of targets side by side. Every target passed:

```
commit 4630fae1003cbd47d16756b47331f200aa393677
started 2026-12-23 03:36:27 UTC on 15 cores
PASS efficiency (3 s)
PASS fit-quality (0 s)
PASS constraints-check (1 s)
PASS io-ring (12 s)
PASS budgets-check (5 s)
PASS reset-copies-check (16 s)
PASS release-xcheck (111 s)
PASS tb-top-rates (746 s)
PASS model (797 s)
PASS coverage (1263 s)
PASS full-pnr (3106 s)
PASS flash-image (10 s)
PASS release-netlist (3865 s)
finished after 4084 s: 13 passed, 0 failed
```

The netlist smoke test gave the figures of releases 1.1 and 1.2, and the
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
| Every clock, hold too, on the committed seed and one of three others, all four reported | seed 4 (committed) every clock met, smallest margin +2.9% (pattern 100.0, fast control 124.5, links 106.4 at worst, system 128.7, PHY receive 171.2 MHz); seed 2 every clock met; seeds 1 and 3 miss the system clock (123.0 and 123.2 MHz) | `full-pnr`, `runs/full-pnr/` run 33 |
| Routed crossing delays and hold | on all four seeds: 279 Gray pointer bits, 554 bridge payload bits and 84 LUT RAM data bits within their limits, 14 bridge payloads settled, hold worst slack 0.317 to 0.359 ns | `full-pnr` |
| Bitstream packs, flash image | seed 4's bitstream packs (1,754,940 bytes); the flash image check passes | `full-pnr`, `flash-image` |
| Stated rates in full-length Verilator runs | seed 1: 50.00 kHz of triggers, 49.99 kHz of decisions, SRAM writes 177.31 MB/s and reads 86.72 MB/s at 95.34% bus efficiency, readout 24.95 kHz and 87.64 MB/s, longest decision 49.14 us, no fragment lost; seed 2 passes; the run asked for 50% more fails as it must | `tb-top-rates` |
| Line coverage at least 90% | 94.1%, 4,551 of 4,834 lines in 46 files, over the 46 top-level runs, all passing | `coverage`, `runs/coverage/` |
| No unknown control output after reset | the four-state run passes its checks, BUSY asserted from 0.001 us and released at 49.395 us | `release-xcheck` |
| Every port has its pin and I/O standard | constraint check and I/O ring pass | `constraints-check`, `io-ring` |
| Every external interface budgeted | every budget closes | `budgets-check` |
| Reset copies kept apart | the check passes, and a netlist with two merged fails | `reset-copies-check` |
| Finding efficiency at least 95% | 96.37% of 20,004 tracks | `efficiency` |
| Fit pulls near 1 | largest RMS search pull 1.244 against 1.30 | `fit-quality` |
| Murphi models | decision order 11,169,424 states, replay 11,822,096, SRAM order 5,844,113, no error; every planted variant gives its counterexample | `model` |
| Smoke test on the synthesized netlist, with hits on every sector | as above; decisions and records equal to the RTL's | `release-netlist` |

## Not run or not met

* The goals beyond the release criterion are missed: the committed seed's
  system clock has 2.9% of margin against 5%, and two seeds of four meet
  every clock against three. On every seed the worst system-clock path runs
  through the Ethernet transmit builder's load enable (`runs/full-pnr/`
  run 33).
* `release-smoke-plant` is not part of `make release` and was not run.
* `make link-planted` is outside the release; two of its rows can no
  longer be planted.
* The Murphi model of the SRAM buffer does not contain the Reset message,
  so neither mend is in a model.
* CI is not part of `make release`; it was run on a clean clone after it
  (`runs/ci/`).
