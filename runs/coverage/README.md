# Line coverage of the RTL

`make coverage BUILD=build` was run on commit beb7b47, in a clean copy made with `git archive`, with `mk/coverage.mk`, `scripts/coverage_report.py`, the cases of `tests/cases/coverage` and the coverage write of `tb/top/main_dut.cpp` copied over it. The card was verilated with Verilator 5.046 and `--coverage-line`. The 33 runs of `TB_TOP_CI` and `TB_TOP_LONG` went four at a time and took 17 min 53 s with the build, while place-and-route and other simulations shared the machine. The longest runs were `expiry_12ms` (795 s) and `accept_10ms` (650 s).

An earlier run on commit d0e1090 is kept below for comparison. Between the two, the RTL changed in the Ethernet MAC and stack, the register bus, the crossing FIFO, the SRAM buffer and `card_core`. That run took 31 min 59 s, because `reset_fc_access` waited until 12.7 ms of card time for the readout of its accepted events (932 s), against 0.86 ms (47 s) on beb7b47. Its `mk/coverage.mk` started only `accept_10ms` and `expiry_12ms` ahead of the others and printed the plusargs in its progress lines. The rules were otherwise the same.

## Result

The total is 92.1% (4,352 of 4,722 lines in 44 files), so the 90% of the release is met with 102 lines to spare. 32 of the 33 runs passed. `r14_r23_burst_backlog` failed in both runs as in the known issues (29 segment records dropped at the event builder), so the target ended in FAIL. Its coverage file was written and is part of the merge. Without it the total is still 92.1% (4,351 lines).

```
Total coverage (4484/5080) 88.00%
coverage_report: total line coverage 92.1% (4352 of 4722 lines in 44 files)
coverage_report: PASS at least 90%
coverage: runs failed: r14_r23_burst_backlog
coverage: runs without coverage: none
coverage: FAIL
```

The first line is Verilator's own total, which includes the testbench shell, the primitive models and the pin models. The script counts only `rtl/`.

| Folder | Lines | Hit | d0e1090 | beb7b47 |
|---|---|---|---|---|
| rtl/eth | 968 | 859 | 88.2% | 88.7% |
| rtl/evb | 485 | 460 | 94.8% | 94.8% |
| rtl/fc | 196 | 182 | 92.8% | 92.8% |
| rtl/fitter | 617 | 611 | 99.0% | 99.0% |
| rtl/flash | 213 | 197 | 92.4% | 92.4% |
| rtl/hitmap | 172 | 158 | 91.8% | 91.8% |
| rtl/lib | 163 | 154 | 94.4% | 94.4% |
| rtl/link | 555 | 515 | 92.7% | 92.7% |
| rtl/pattern | 284 | 266 | 93.6% | 93.6% |
| rtl/regs | 210 | 165 | 77.7% | 78.5% |
| rtl/sram | 815 | 741 | 85.4% | 90.9% |
| rtl/top | 44 | 44 | 86.3% | 100.0% |
| Total | 4,722 | 4,352 | 91.0% | 92.1% |

Lines and hits are those of beb7b47. On d0e1090 the total was 4,225 of 4,641 lines. Most of the gain is in `sram_core` (84.6% to 90.4%), and little of it comes from new stimulus. Its register block was rewritten as a table of read sources and one-line writes (`if (write_select[0]) raw_space_busy <= ...`). Those lines run on every cycle or every read, so registers that no test reads or writes no longer show as missed lines, although they are no better tested than on d0e1090. `stream_slice` went from 60.0% to 100%, because the card now has five slices and at least one of them sees its output stalled while a word waits.

| Merged runs on beb7b47 | Lines hit | Covered |
|---|---|---|
| All 33 | 4,352 | 92.1% |
| The 32 that passed | 4,351 | 92.1% |
| `accept_10ms` alone | 3,990 | 84.4% |
| `basic` alone | 3,477 | 73.6% |

Packages, the files that only instantiate and wire (`card_top`, `card_io`, `evb_top`, `sector_pattern`, `link_rx_fifo`) and the unused `dec_8b10b` hold no line coverage point and are not in the figure. Neither is `rtl/io_ring`, which the testbench does not compile.

## Lowest files

| File | Lines | Hit | Covered | Lines missed |
|---|---|---|---|---|
| rtl/eth/mdio_master.sv | 34 | 9 | 26.4% | The whole MDIO frame engine. No test writes `MAC_MDIO_COMMAND`, and only the reset and idle lines run. |
| rtl/regs/fc_regs.sv | 45 | 24 | 53.3% | Read cases 1 to 18 (delay taps, error, trigger, accept and reject counts, queue and decision counters), the counter clear of register 9 and the write of `decision_min_segments` |
| rtl/regs/pattern_regs.sv | 20 | 11 | 55.0% | Read cases of the corrupt, restart, forced-missing and invalid-hit counts |
| rtl/regs/link_regs.sv | 16 | 11 | 68.7% | Read cases of the code-error, structure-error and misplaced-comma counts and the delay taps |
| rtl/link/link_decoder.sv | 87 | 63 | 72.4% | Only the table builders `six_values` and `four_values`. Verilator evaluates them at elaboration, so no run can reach them. |
| rtl/eth/eth_mac.sv | 51 | 38 | 74.5% | The MAC register reads and the close of a received frame cut by a FIFO flush. A PHY receive reset came during a frame once, but with no frame open at the FIFO output. |
| rtl/eth/eth_mac_rx.sv | 110 | 84 | 76.3% | Error branches: preamble without data, FIFO full at a frame start, a bad byte before the delimiter, FIFO overflow inside a frame, an overlong frame, the state default, and the reads of the length, RX_ER and FIFO-drop counters |
| rtl/lib/cdc_bridge.sv | 60 | 51 | 85.0% | The answer error of a far domain reset with a request in flight, the cancel of a request, and the time-out on the system side |
| rtl/sram/sram_raw_input.sv | 8 | 7 | 87.5% | The drop of a raw word refused by a full input, which never happened |
| rtl/regs/reg_bus.sv | 85 | 75 | 88.2% | The decode of link 3 and of the MAC, the default arm, the refusal of an unmapped address or a busy bridge, and the time-out of a system block that never answers |

The largest gap in lines is `sram_core` (73 lines, 90.4%): late and unknown records with their DROP and RETRY answers, forcing the head by age (1 ms), truncation for lack of space or at a cut, the W_DROP state, a record of unknown type and the case defaults. The other large gaps are `event_builder` (23 lines, mainly the restart after an abort and a sector marked missing while its lag buffer is full), `pattern_engine` (18, of which 15 are the elaboration functions `reach` and `window_mask`), `link_rx` and `flash_updater` (16 each, lock time-out, split words and tag-order errors, and the flash status read, size, enable and time-out failures), `fc_rx` and `hitmap_builder` (14 each, retraining and the wait for a free buffer), `eth_stack_rx` (13, the drops of runt, foreign and bad-header frames) and `eth_stack` (11, the address and datagram-limit registers). Every unreached `default` arm of a case counts as one missed line, 22 lines in all. The 39 lines of the four elaboration functions can never be reached. Without them the total would be 92.9%.

## Runs that would close the gaps

No test was added for this record. These runs would cover the largest gaps, with the missed lines counted in the annotated sources:

| Run | Missed lines reached, estimated | What it reaches |
|---|---|---|
| New register sweep | about 60 | Every address of every block read once, the counter clear of `fc_regs`, `decision_min_segments` and the stack's address and datagram-limit registers written and read back, and one unmapped address |
| New SRAM limits test | about 55 | Small space and ring thresholds written first, then a burst, for truncation, W_DROP and BUSY from the SRAM fill, and `r15_late_sector` with the sub-event held past the 1 ms force, for the forced head and the late answers |
| New Ethernet receive faults in the PHY model | about 40 | Overlong, runt, RX_ER and bad-preamble frames, back-to-back jumbo frames into a full FIFO, a PHY receive reset inside a frame and frames with a foreign or bad IP header |
| New MDIO test, with an MDIO responder in the PHY model | about 25 | The frame engine of `mdio_master`, for a read and a write |

The time-outs of `reg_bus` and `cdc_bridge` need a block that never answers, which only a planted stall can give.

## Not checked

This is line coverage as Verilator counts it. Branch, toggle and expression coverage were not measured. A line with several points counts as reached when any of them was hit. The normal top-level build with the changed `tb/top/main_dut.cpp` was checked in the copy of d0e1090 with `make tb-top-build` and the `basic` run, which passed and wrote no coverage file. It took 24 s there against 57 s in the coverage build. `make coverage-report-test` passed in both copies.

## Rerun at 5b404da

`make coverage` was run again on commit 5b404da in a clean copy, after the
timing work on the SRAM buffer, the register bus, the stack, the crossing
FIFO, the fitter and the event builder. All 33 runs passed, and the target
took 19 min 56 s with two place-and-route runs on the machine:

```
coverage_report: total line coverage 92.2% (4378 of 4748 lines in 44 files)
coverage_report: PASS at least 90%
```

The lowest files are the same as above (`mdio_master` 26.4%, `fc_regs`
53.3%, `pattern_regs` 55.0%, `link_regs` 68.7%, `link_decoder` 72.4%,
`eth_mac` 74.5%, `eth_mac_rx` 76.3%).
