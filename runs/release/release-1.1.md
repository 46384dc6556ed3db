# Release 1.1

Release 1.1 is commit 44e457a. Its image identifier reads 0x48540101. It
mends three faults of release 1.0 that lost or held data at the card's pins
(a K27.7 word with one corrupt lane, a stopped link clock, the Reset
message), adds their five top-level runs, and moves the committed seed to 1
(`runs/tb-top/`, `runs/full-pnr/` runs 28 to 30).

`make release` ran on a clean clone of that commit on the 15-core machine,
from 20:52 to 22:02 UTC. `scripts/run_release.sh` built the shared
prerequisites and the synthesis in parts first (144 s) and then ran seven
groups of targets side by side. Every target passed:

```
commit 44e457a64ac3bad7e61d036e46025622428c6a68
started 2026-12-22 20:52:26 UTC on 15 cores
PASS efficiency (2 s)
PASS fit-quality (1 s)
PASS constraints-check (1 s)
PASS io-ring (12 s)
PASS budgets-check (6 s)
PASS reset-copies-check (15 s)
PASS release-xcheck (110 s)
PASS tb-top-rates (738 s)
PASS model (755 s)
PASS coverage (1194 s)
PASS full-pnr (3688 s)
PASS flash-image (11 s)
PASS release-netlist (3959 s)
finished after 4213 s: 13 passed, 0 failed
```

`release-netlist` ran the netlist smoke test with hits and then the Icarus
idle run of the netlist. The netlist of the release commit aligned its links
at 371.431 us as the RTL does, answered all 20 triggers and read out the 12
accepted events bit for bit, and the idle run gave the RTL's BUSY release:

```
[   880.169 us] triggers 20, decisions 20, segments at the tap 141
[   880.169 us]   events read out bit for bit      12
[   880.169 us]   raw words compared               9683
[   880.169 us]   segments compared                141
Segment records read out per sector: RTL 20 32 11 23, netlist 20 32 11 23
compare_smoke: PASS, the netlist's decisions and event records equal the RTL's
busy_release              49.395              49.395
compare_runs: PASS, the netlist behaves as the RTL
```

## Figures

| Release check | Figure | Target |
|---|---|---|
| Every clock, hold too, on the committed seed and one of three others, all four reported | seed 1 (committed) every clock met, smallest margin +12.1% (pattern 100.9, fast control 115.9, links 120.8 at worst, system 143.4, PHY receive 177.5 MHz); seeds 3 and 4 every clock met; seed 2 not routed within its hour | `full-pnr`, `runs/full-pnr/` run 30 |
| Routed crossing delays and hold | on seeds 1, 3 and 4: 278 Gray pointer bits, 554 bridge payload bits and 84 LUT RAM data bits within their limits, 14 bridge payloads settled, hold worst slack 0.263 to 0.317 ns; seed 2 has no routed result | `full-pnr` |
| Bitstream packs, flash image | seed 1's bitstream packs (1,754,283 bytes); the flash image check passes | `full-pnr`, `flash-image` |
| Stated rates in full-length Verilator runs | seed 1: 50.00 kHz of triggers, 49.99 kHz of decisions, SRAM writes 177.31 MB/s and reads 86.72 MB/s at 95.34% bus efficiency, readout 24.95 kHz and 87.64 MB/s, longest decision 49.14 us, no fragment lost; seed 2 passes (readout 24.85 kHz, 87.29 MB/s); the run asked for 50% more fails as it must | `tb-top-rates` |
| Line coverage at least 90% | 94.1%, 4,539 of 4,822 lines in 45 files, over the 43 top-level runs, all passing | `coverage`, `runs/coverage/` |
| No unknown control output after reset | the four-state run passes its checks, BUSY asserted from 0.001 us and released at 49.395 us | `release-xcheck` |
| Every port has its pin and I/O standard | constraint check and I/O ring pass | `constraints-check`, `io-ring` |
| Every external interface budgeted | every budget closes, SRAM hand-over gap +2.872 ns | `budgets-check` |
| Reset copies kept apart | 28 reset registers on nets of their own, and a netlist with two merged fails | `reset-copies-check` |
| Finding efficiency at least 95% | 96.37% of 20,004 tracks | `efficiency` |
| Fit pulls near 1 | largest RMS search pull 1.244 against 1.30 | `fit-quality` |
| Murphi models | decision order 11,169,424 states, replay 11,822,096, SRAM order 5,844,113, no error; every planted variant gives its counterexample | `model` |
| Smoke test on the synthesized netlist, with hits on every sector | as above; decisions and records equal to the RTL's | `release-netlist` |

## Not run or not met

* Seed 2 did not finish routing within the hour that `make full-pnr` now
  gives a seed. The same seed, run 80 minutes on the same netlist in run 29,
  still had about 150 to 200 arcs left with ten-minute iterations.
* `release-smoke-plant`, the planted multiplier fault of the netlist smoke
  test, is not part of `make release` and was not run for this release.
* The Murphi model of the SRAM buffer does not contain the Reset message
  and its new tag sequence; the rule is covered by two top-level runs only.
* CI is not part of `make release`; it was timed on a6a8152, whose RTL and
  testbench are those of the release (`runs/ci/`, run 9).
