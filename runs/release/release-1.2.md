# Release 1.2

Release 1.2 is commit f136d6e. Its image identifier reads 0x48540102. It
mends one fault of release 1.1 at the card's pins: after a Reset message the
link receivers compared the first sub-event of the new tag sequence with the
last tag of the old one, flagged it `tag_order` and reported its sector
INCOMPLETE. The fast-control domain now toggles a bit on each Reset, and a
bit synchronizer carries it to each link receiver, which forgets its previous
tag (`runs/tb-top/`). The committed seed moves to 4 (`runs/full-pnr/` runs 31
and 32).

`make release` ran on a clean clone of that commit on the 15-core machine,
from 00:47 to 01:51 UTC. `scripts/run_release.sh` built the shared
prerequisites and the synthesis in parts first (100 s) and then ran the
groups of targets side by side. Every target passed:

```
commit f136d6e86934632fed173b62c3fa2f767d34d34f
started 2026-12-23 00:47:29 UTC on 15 cores
PASS efficiency (3 s)
PASS fit-quality (0 s)
PASS constraints-check (1 s)
PASS io-ring (9 s)
PASS budgets-check (6 s)
PASS reset-copies-check (14 s)
PASS release-xcheck (84 s)
PASS tb-top-rates (605 s)
PASS model (680 s)
PASS coverage (1048 s)
PASS full-pnr (3115 s)
PASS flash-image (13 s)
PASS release-netlist (3631 s)
finished after 3815 s: 13 passed, 0 failed
```

The netlist smoke test gave the figures of release 1.1, and the idle run the
RTL's BUSY release:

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
| Every clock, hold too, on the committed seed and one of three others, all four reported | seed 4 (committed) every clock met, smallest margin +4.9% (pattern 94.5, fast control 121.5, links 109.8 at worst, system 136.1, PHY receive 187.5 MHz); seed 2 every clock met; seed 1 misses link 2 (98.1 MHz), seed 3 link 2 (90.6 MHz) and the pattern clock (80.1 MHz) | `full-pnr`, `runs/full-pnr/` run 32 |
| Routed crossing delays and hold | on all four seeds: 277 Gray pointer bits, 554 bridge payload bits and 84 LUT RAM data bits within their limits, 14 bridge payloads settled, hold worst slack 0.317 to 0.359 ns | `full-pnr` |
| Bitstream packs, flash image | seed 4's bitstream packs (1,753,409 bytes); the flash image check passes | `full-pnr`, `flash-image` |
| Stated rates in full-length Verilator runs | seed 1: 50.00 kHz of triggers, 49.99 kHz of decisions, SRAM writes 177.31 MB/s and reads 86.72 MB/s at 95.34% bus efficiency, readout 24.95 kHz and 87.64 MB/s, longest decision 49.14 us, no fragment lost; seed 2 passes; the run asked for 50% more fails as it must | `tb-top-rates` |
| Line coverage at least 90% | 94.1%, 4,546 of 4,829 lines in 46 files, over the 45 top-level runs, all passing | `coverage`, `runs/coverage/` |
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
  pattern clock has 4.9% of margin against 5%, and two seeds of four meet
  every clock against three. The failing paths start at reset
  synchronizers away from their units.
* The same `make release` on a clean clone of 40dd45f, the same RTL with
  seed 1 committed, passed 12 of 13 targets and failed `full-pnr` because
  seed 1 missed link 2 (run 31). Its other figures equal the ones above.
* `release-smoke-plant` is not part of `make release` and was not run.
* `make link-planted` is outside the release; two of its rows can no
  longer be planted.
* The Murphi model of the SRAM buffer does not contain the Reset message.
* CI is not part of `make release`; it was run on a clean clone after it
  (`runs/ci/`).
