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

## Release run

`make coverage` ran as part of the release run of commit ffc2c2a, in a clean clone, with the `mk/coverage.mk` and `scripts/coverage_report.py` of that commit. All 38 runs of `TB_TOP_CI` and `TB_TOP_LONG` passed, four at a time. The target took 1,893 s with the build, and the longest runs were `expiry_12ms` (1,249 s) and `accept_10ms` (1,047 s). The results are in `build/release-logs/coverage.log`, `build/coverage/summary.txt`, `build/coverage/merged.info` and the annotated sources in `build/coverage/annotated`.

```
Total coverage (4757/5273) 90.00%
coverage_report: total line coverage 94.0% (4500 of 4787 lines in 45 files)
coverage_report: PASS at least 90%
coverage: runs failed: none
coverage: runs without coverage: none
coverage: PASS
```

The folders and the files under 90%, as the report prints them:

```
Folder         Lines      Hit   Covered
rtl/eth          970      913     94.1%
rtl/evb          487      462     94.8%
rtl/fc           198      185     93.4%
rtl/fitter       626      620     99.0%
rtl/flash        224      208     92.8%
rtl/hitmap       172      158     91.8%
rtl/lib          164      155     94.5%
rtl/link         554      486     87.7%
rtl/pattern      284      266     93.6%
rtl/regs         216      213     98.6%
rtl/sram         829      771     93.0%
rtl/top           63       63    100.0%

Lowest                          Lines      Hit   Covered
rtl/link/link_decoder.sv           90       37     41.1%
rtl/eth/eth_mac_rx.sv             110       93     84.5%
rtl/lib/cdc_bridge.sv              62       53     85.4%
rtl/sram/sram_raw_input.sv          8        7     87.5%
```

| Commit | Runs | Files | Lines | Hit | Missed | Covered |
|---|---|---|---|---|---|---|
| 5b404da | 33 | 44 | 4,748 | 4,378 | 370 | 92.2% |
| ffc2c2a | 38 | 45 | 4,787 | 4,500 | 287 | 94.0% |

Compared with 5b404da, `mdio_master` and the three register files `fc_regs`, `pattern_regs` and `link_regs` are now at 100%, `eth_mac` went from 74.5% to 92.1% and `eth_mac_rx` from 76.3% to 84.5%. `link_decoder` fell from 72.4% to 41.1% although its logic runs as before. It now builds its code table in the constant function `code_values`, which Verilator evaluates at elaboration like `six_values` and `four_values`, so line coverage never counts it at run time. The 45th file is most likely `rtl/top/link_clock_monitor.sv` (19 lines, all hit), because `rtl/top` counted 44 lines at beb7b47 and counts 63 now. Without the 68 lines of the five elaboration functions the total would be 95.3%.

### Uncovered lines

The 287 missed lines are listed below by block, with the reason found in the RTL around them. Files are under `rtl/`. The 13 unreached `default` arms of case statements are gathered in the last row.

| File | Lines | Count | Reason |
|---|---|---|---|
| link/link_decoder.sv | 22-91 | 53 | Constant functions `six_values`, `four_values` and `code_values`, evaluated at elaboration |
| pattern/pattern_engine.sv | 48-74 | 15 | Constant functions `reach` and `window_mask`, evaluated at elaboration |
| pattern/pattern_engine.sv | 350-352 | 3 | Nearest hit two or three wires from the window centre. Every window in `road_table_pkg` is one to three wires wide and the centre bits are masked to the window, so only the centre and its neighbours can be set |
| sram/sram_core.sv | 352-355 | 4 | Every arm of `index_of`, default included, although the function counts 16,130,071 calls. One arm runs on every call, so the zeros come from the way Verilator counts a `return` inside a branch, not from the stimulus |
| fitter/segment_fitter.sv | 172 | 1 | In-range return of `saturate16`. Probably the same counting as `index_of`, but not confirmed |
| sram/sram_core.sv | 370, 614 | 2 | Fast-control RESET message (K28.6) at the buffer. No top-level run sends one |
| sram/sram_core.sv | 601 | 1 | Trigger while the record ring is full |
| sram/sram_core.sv | 640-652 | 10 | Raw sub-event for a tag already closed as missing or by the 1 ms rule, and for a tag ahead of the ring, which closes the older entry as missing and answers RETRY |
| sram/sram_core.sv | 677-685 | 5 | Segment or result record for an event already passed or with its result closed |
| sram/sram_core.sv | 694-695 | 2 | Segment record dropped because the segment area of the event is full |
| sram/sram_core.sv | 715-718 | 4 | Down step that closes a raw entry still open. Down steps ran 80 times, always on closed entries |
| sram/sram_core.sv | 1084-1088 | 5 | Abort, or a new header, during the second header word |
| sram/sram_core.sv | 1115 | 1 | RETRY answer to the raw writer |
| sram/sram_core.sv | 1122-1152 | 16 | Truncation at a cut or for lack of space (14 lines), and a sub-event that ends on its second header word (2) |
| sram/sram_core.sv | 1164 | 1 | W_DROP left by an abort or a new header rather than by the end word |
| sram/sram_core.sv | 1244-1245 | 2 | Record of unknown type |
| sram/sram_raw_input.sv | 33 | 1 | Raw word refused by a full input |
| evb/event_builder.sv | 500-512 | 13 | Restart after an issue or result abort (a fast-control reset seen by a running pattern side) or a gap in the issued tag sequence. The only fast-control reset is the loss of its PLL lock, which resets the pattern domain as well. The source of a sequence gap was not traced |
| evb/event_builder.sv | 259 | 1 | Sector marked missing while its lag buffer is full (256 tags behind) |
| evb/event_builder.sv | 558-559 | 2 | Close of a sub-event while the result port is busy |
| evb/event_builder.sv | 646-651 | 6 | Waiting item that names the tag being posted as missing |
| evb/dec_sender.sv | 323, 348 | 2 | Second trigger while one is held, and a result that matches no event |
| hitmap/hitmap_builder.sv | 354-372 | 14 | Header parked while the previous sub-event is still open. Whether `link_rx` can deliver that was not established |
| link/link_rx.sv | 288 | 1 | Loss of alignment after the code-error budget runs out |
| link/link_rx.sv | 483-497 | 5 | Lock time-out during alignment, and a split word during verification |
| link/link_rx.sv | 642-644 | 3 | Loss of alignment with a sub-event open at the framer |
| link/link_rx.sv | 655-684 | 6 | Control word in place of a header word, and a corrupt header closed at once |
| fc/fc_rx.sv | 161-227 | 5 | Training retries (too few transitions, no clean phase, lock time-out) and a crossing with only the earlier side known |
| fc/fc_rx.sv | 232-233 | 2 | Loss of lock once locked, which no run causes |
| fc/fc_rx.sv | 284-286, 343-344 | 5 | Code errors on the locked fast-control link, and a control symbol inside a message |
| fc/fc_rx.sv | 375 | 1 | Trigger tag out of order |
| fitter/fit_layers.sv | 311-312, 653-654 | 4 | Saturation of a coordinate outside 18 bits, which no generated track reaches |
| flash/flash_updater.sv | 196-198, 275-277 | 6 | Status read command, which no run issues |
| flash/flash_updater.sv | 214-216 | 3 | Write refused before the identification has given the size |
| flash/flash_updater.sv | 228 | 1 | Reload refused while busy or with a wrong key |
| flash/flash_updater.sv | 253-254, 295-296 | 4 | Write enable not set in the status, and the poll time-out |
| lib/cdc_bridge.sv | 89-94 | 5 | Far domain reset with a request in flight, and the cancel of a request |
| lib/cdc_bridge.sv | 154-157 | 4 | Time-out on the system side |
| regs/reg_bus.sv | 205-207 | 3 | Time-out of a system block that never answers, which no run plants |
| eth/eth_mac.sv | 134-137 | 4 | Close of a received frame cut by a FIFO flush. No run resets the PHY receive domain with a frame open at the FIFO output |
| eth/eth_mac_rx.sv | 131-151 | 8 | Preamble without delimiter, no room or a flush at the delimiter, and a bad byte before it. `mac_rx_errors` reaches none of these |
| eth/eth_mac_rx.sv | 157-164 | 8 | FIFO flush inside a frame |
| eth/eth_mac_tx.sv | 67-83 | 6 | Rewind of a frame over 9,014 bytes. No run offers one, and whether the stack can build one was not checked |
| eth/eth_stack.sv, eth/eth_stack_request.sv | 111-112, 195-196 | 4 | The 1 s tick (`TICK_CYCLES` of 125,000,000) and the ageing of request entries. No run lasts 1 s of card time |
| eth/eth_stack_rx.sv | 274-306 | 12 | Drops of runt, foreign, bad IP header and malformed ICMP or UDP frames |
| eth/eth_stack_tx.sv | 477-490 | 6 | Event whose data runs past its last fragment, and its DRAIN state |
| eth/eth_stack_tx.sv | 516-519 | 4 | Skid register load. The MAC lowers `tx_ready` only when its transmit buffer is nearly full, which never happened |
| Several | | 13 | `default` arms: eth_mac_rx 209, eth_mac_tx 255, eth_stack_request 352, eth_stack_rx 312, eth_stack_tx 493, event_builder 608, fit_layers 96, flash_updater 302 and 429, sram_core 755, 1168, 1271 and 1455 |

Of the missed lines, 89 are elaboration functions, `return` counts, centre bits that the road table cannot set and `default` arms. Most of the others need a fault in the link, fast-control, PHY or flash traffic, or a reset of one domain during an open transfer, that no run gives.

### Not checked

The reasons were taken from the RTL around each block and were not confirmed by new runs. The per-run logs in `build/coverage/runs` were not read, and the annotated sources were read only at the missed lines. The counting of `return` lines was not checked against Verilator's sources. As before, only line coverage was measured.

## Release 1.1 run

`make coverage` ran as part of the release run of commit 44e457a, in a clean
clone. All 43 runs of `TB_TOP_CI` and `TB_TOP_LONG` passed, the five runs of
the mended faults among them, four at a time. The target took 1,194 s with
the build, and the longest runs were `expiry_12ms` (773 s) and
`accept_10ms` (626 s).

```
Total coverage (4796/5308) 90.00%
coverage_report: total line coverage 94.1% (4539 of 4822 lines in 45 files)
coverage_report: PASS at least 90%
coverage: runs failed: none
coverage: runs without coverage: none
coverage: PASS
```

`rtl/lib/cdc_fifo.sv` and `rtl/top/stream_slice.sv` stay at 100%,
`rtl/link/link_rx.sv` is at 95.1% and `rtl/sram/sram_core.sv` at 94.0%. The
table of missed lines above belongs to ffc2c2a and was not read again for
this run.

## Release 1.2 run

`make coverage` ran as part of the release run of commit f136d6e, in a clean
clone. All 45 runs of `TB_TOP_CI` and `TB_TOP_LONG` passed, among them
`fc_reset_tag_order` and `fc_reset_tag_order_silent`. The target took
1,048 s with the build, and the longest runs were `expiry_12ms` (653 s) and
`accept_10ms` (538 s).

```
Total coverage (4803/5315) 90.00%
coverage_report: total line coverage 94.1% (4546 of 4829 lines in 46 files)
coverage_report: PASS at least 90%
coverage: runs failed: none
coverage: runs without coverage: none
coverage: PASS
```

The seven new lines are all hit: `rtl/link/link_rx_fifo.sv` (3 lines) and
`rtl/top/card_core.sv` (29 lines) are at 100%, and `rtl/link/link_rx.sv`
stays at 95.1%. The 46th file is `link_rx_fifo.sv`, which first holds a
line coverage point now. The table of missed lines above belongs to
ffc2c2a and was not read again.

## Release 1.3 run

`make coverage` ran as part of the release run of commit 4630fae, in a clean
clone. All 46 runs of `TB_TOP_CI` and `TB_TOP_LONG` passed, among them the
new `fc_reset_late_subevent`. The target took 1,263 s with the build, and
the longest runs were `expiry_12ms` (794 s) and `accept_10ms` (646 s).

```
Total coverage (4808/5320) 90.00%
coverage_report: total line coverage 94.1% (4551 of 4834 lines in 46 files)
coverage_report: PASS at least 90%
coverage: runs failed: none
coverage: runs without coverage: none
coverage: PASS
```

The new lines are all hit. In `rtl/link/link_rx.sv` (95.2%, 418 of 439
lines) the header that starts a new sequence was taken 184 times and
`tag_order` was set 3 times, and the line of the SRAM buffer's decision pop
in `rtl/sram/sram_core.sv` (94.0%) is hit. The table of missed lines above
belongs to ffc2c2a and was not read again.

## Release 1.4 run

`make coverage` ran as part of the release run of commit eafacfb, in a clean
clone. All 48 runs of `TB_TOP_CI` and `TB_TOP_LONG` passed, among them the
new `fc_reset_late_skip` and `fc_reset_continued_skip`. The target took
1,102 s with the build, and the longest runs were `expiry_12ms` (675 s)
and `accept_10ms` (552 s).

```
Total coverage (4825/5337) 90.00%
coverage_report: total line coverage 94.1% (4563 of 4846 lines in 47 files)
coverage_report: PASS at least 90%
coverage: runs failed: none
coverage: runs without coverage: none
coverage: PASS
```

The new lines are all hit. In `rtl/link/link_rx.sv` (95.2%, 422 of 443
lines) `tag_order` was set 5 times, the line that marks a header as the
start of a new sequence ran 198 times (it runs for every header that is
not old, with or without a restart open), and both branches of the old-tag
comparison ran. The 8 lines of
`rtl/fc/fc_sequence.sv` are hit. The table of missed lines above belongs to
ffc2c2a and was not read again.
