# CI time

These runs brought CI under its twenty-minute aim. Each ran on a copy of
commit 2bc5e01 taken with `git archive`, with the changed flow files copied
in, a build folder of its own and an empty `HOME`, on the 15-core machine
while other people's whole-card place-and-route runs and simulations shared
it. The load is the one-minute figure of `uptime`. CI ran as `.ci/run` with
`MUTATION_FLAGS=--archive-copy`, because the copy has no git history.

## Run 1: where the whole-card synthesis spends its time

At 56c28b9 the target `top-pack` took 944 s of a 22 min 55 s CI run, and
packing is only about 30 s of it. One Yosys run of `card_top` on 2bc5e01
(`synth_ecp5 -nowidelut`, as in `mk/top.mk` then) took 962 s, 1,000 s of
processor time and 2.0 GB at a load of about 20. Yosys gave this table
(`yosys -d`):

```
   27%     1 calls  275.082 sec memory_libmap
   13%    47 calls  130.860 sec opt_clean
   11%    79 calls  117.416 sec opt_expr
    6%     1 calls   65.379 sec abc9_exe
    4%    12 calls   47.590 sec techmap
    4%     2 calls   46.232 sec read_slang
```

`memory_libmap` maps the card's memories one after another, and each took 1
to 2 s in the whole card, for example:

```
[00498.136802] mapping memory card_top.u_core.g_sector[0].u_pattern.builder.g_layer[10].drift_memory via $__DP16KD_
```

Its time per memory, like that of `opt_clean` and `opt_expr` per call, grows
with the size of the module, so the whole card costs far more than its units
alone. `sector_pattern` alone took 57 s and `segment_fitter` alone 35 s.

## Run 2: synthesis in parts

The four sector chains instantiate `sector_pattern` and `segment_fitter`
without parameters, so one netlist of each serves all four. `top-synth` now
runs three Yosys processes side by side (`sector_pattern`, `segment_fitter`,
and `card_top` with the two as black boxes through `read_slang
--blackboxed-module`), then reads the three netlists into one design,
flattens it, and runs `opt_clean`, `autoname`, `stat` and `check` as
`synth_ecp5` does at its end. `link_rx_fifo` cannot be shared this way,
because its instances carry its parameters:

```
ERROR: Module `link_rx_fifo' is used with parameters but is not parametric!
```

| Step | Wall | Processor | Peak memory |
|---|---|---|---|
| One run of `card_top` | 962 s | 1,000 s | 2.0 GB |
| `sector_pattern` part | 57 s | 53 s | 0.25 GB |
| `segment_fitter` part | 35 s | 32 s | 0.20 GB |
| `card_top` part, shared modules as black boxes | 244 s | 244 s | 0.76 GB |
| Join | 13 s | 15 s | 0.49 GB |
| Packing, `nextpnr-ecp5 --pack-only` | 30 s | 30 s | |

The parts ran at a load of 20 to 22. The join and packing ran on the parts
of the same commit.

| Cells | One run | In parts |
|---|---|---|
| LUT4 | 50,858 | 51,268 |
| CCU2C | 6,340 | 6,340 |
| TRELLIS_FF | 46,089 | 46,111 |
| TRELLIS_DPR16X4 | 733 | 733 |
| DP16KD | 161 | 161 |
| MULT18X18D | 124 | 124 |
| Packed TRELLIS_COMB | 71,702 (85.7%, at 56c28b9) | 72,112 (86.2%) |

The netlist in parts has 410 more LUT4 (0.8%) and 22 more flip-flops, since
no optimization crosses the boundary of a shared module. The join's
`opt_clean` removed only 36 LUT4 that drive unused outputs of the parts.

The flattened names are those of a single run (`u_core.g_sector[0].u_pattern.`
and so on), no cell has a private `$` name, the five domain reset nets that
`tb/release` forces are present, and `check_constraints.py` passes on the
netlist. Cells named after a Gray pointer number 274 instead of 280, because
`autoname` names the top bit after the pointer or after its Gray copy, which
share one net, in either flow.

## Runs 3 to 6: CI

| Figure | 56c28b9 | Run 3 | Run 4 | Run 5 | Run 6 |
|---|---|---|---|---|---|
| Load at start, peak | 4 to 6 place-and-route runs | 15, 35 | 19, 34 | 9, 33 | 10, 29 |
| Targets | 55 | 58 | 58 | 58 | 58 |
| Result | 55 passed | 57 passed, 1 failed | 58 passed | 58 passed | 58 passed |
| Total | 22 min 55 s | 25 min 2 s | 16 min 45 s | 18 min 16 s | 17 min 32 s |
| Shared prerequisites | | 124 s | 48 s | 59 s | 46 s |
| `top-pack` | 944 s | 1,016 s | 773 s | 844 s | 814 s |
| `mutation` | 685 s, 22 rows | 489 s, 31 rows | 497 s, 31 rows | 495 s, 31 rows | 589 s, 33 rows |
| Top-level testbench | 527 s | 1,030, 971 and 1,077 s | 771, 111 and 154 s | 834, 138 and 202 s | 804, 150 and 182 s |
| Processor time, user and system (`time .ci/run`) | | 117 min | 122 min | 122 min | 130 min |

Run 3 started the three parts of the top-level testbench together, so two
of the six slots waited for the build of the first, and built the shared
prerequisites one at a time. Its one failure was an artefact of the copy:
the table carried row M011 as moved in the work tree for a change of
`rtl/fc/fc_rx.sv` that the commit did not hold, so the row was `line-gone`.
Runs 4 to 6 used the committed M011. Run 4 started the second and third
parts a few targets later and built the prerequisites six at a time.

Run 5 also held the stricter bank rule of the constraint check and its new
bad case `top_pin_other_bank.lpf`. It started at a lower load, but other
people's runs brought the load back to 33 while it ran. Run 6 added the two
rows over the SRAM buffer (M032 and M033), so the table held 33 rows, 32
caught and M023 listed as equivalent.

In run 4 the longest row of the planted-fault table was M020
(`pattern-sim`, 440 s), then M026 (`eth-stack-test`, 406 s). The first
part of the top-level testbench spent 418 s of processor time, most of it in
the Verilator build that the other two parts then found up to date. In runs
4 and 5 the two longest targets, `top-pack` and that first part, each got
about half a core (402 and 418 s of processor time in 773 and 771 s). The
122 to 130 minutes of processor time would take 8 to 9 minutes on 15 idle cores,
and the longest chain, the `card_top` part, the join and the packing, about
5 minutes.

CI was not timed on an idle machine. The place and route of the whole card
and its routed-delay check were not run on a netlist made in parts. The
netlist smoke test (`make release-netlist`) was started on one, and its RTL
run passed, but the Icarus compile of the netlist had not finished after
49 minutes and was stopped.

## Run 7: a clean clone of a3f3385

`.ci/run` on a clean clone of commit a3f3385, which holds the release RTL,
the five new top-level runs (15 in CI) and the synthesis in parts, passed
58 of 58 targets in 932 s (15 min 32 s; the targets themselves 883 s) with
an empty `HOME`. Four whole-card place-and-route runs and other
simulations shared the machine (load 27 at 18:12). The longest targets:

```
PASS tb-top-1 (694 s, processor 446 s)
PASS top-pack (677 s, processor 407 s)
PASS pattern-sim (592 s, processor 214 s)
PASS eth-mac-planted (592 s, processor 1292 s)
PASS mutation (583 s, processor 3802 s)
PASS release-xcheck (575 s, processor 195 s)
```

## Run 8: the release commit

`.ci/run` on a clean clone of the release commit ffc2c2a, with an empty
`HOME`, passed 58 of 58 targets in 791 s (13 min 11 s; the targets
themselves 739 s). Nothing else ran on the machine but the netlist smoke
test of the same commit, whose Verilator build (two compile jobs) and
Icarus compile (one process) took three cores throughout, so the machine was
not wholly idle. The longest targets:

```
PASS mutation (609 s, processor 3917 s)
PASS tb-top-1 (521 s, processor 449 s)
PASS top-pack (491 s, processor 396 s)
PASS pattern-sim (419 s, processor 223 s)
PASS eth-mac-planted (416 s, processor 1338 s)
PASS release-xcheck (400 s, processor 212 s)
```

The planted-fault table is now the longest target, with 3,917 s of processor
time over its six jobs.

## Run 9: the mended RTL with its five new runs

`.ci/run` on a clean clone of a6a8152, with an empty `HOME`, passed 58 of
58 targets in 7 min 16 s. The top-level testbench now runs 20 of its 43
runs in CI. One nextpnr process (seed 2 of run 29 of the full place and
route, still routing) shared the machine. The longest targets:

```
PASS mutation (357 s, processor 2297 s)
PASS tb-top-1 (306 s, processor 286 s)
PASS top-pack (247 s, processor 231 s)
PASS eth-mac-planted (212 s, processor 747 s)
PASS pattern-sim (194 s, processor 115 s)
PASS release-xcheck (173 s, processor 98 s)
```

The targets took about 40% less time than in run 8. The run was on another
machine of the same kind with fewer jobs beside it, so the two figures are
not a like-for-like comparison.

## Run 10: release 1.2 with its two new runs

`.ci/run` on a clean clone of e722d1c, whose RTL and testbench are those of
release 1.2, with an empty `HOME`, passed 58 of 58 targets in 5 min 43 s.
The top-level testbench now runs 22 of its 45 runs in CI. Nothing else ran
on the machine. The longest targets:

```
PASS mutation (299 s, processor 1843 s)
PASS tb-top-1 (247 s, processor 250 s)
PASS top-pack (200 s, processor 192 s)
PASS eth-mac-planted (174 s, processor 683 s)
PASS pattern-sim (161 s, processor 104 s)
PASS release-xcheck (146 s, processor 85 s)
```

## Run 11: release 1.3 with its new top-level run and unit-test section

`.ci/run` on a clean clone of e969485, whose RTL is that of release 1.3 and
whose testbenches add the Reset section of the link receiver's unit
testbench, passed 58 of 58 targets in 5 min 36 s. `HOME` was an empty
folder. The top-level testbench now runs 23 of its 46 runs in CI. Nothing
else ran on the machine. The longest targets:

```
PASS mutation (288 s, processor 1830 s)
PASS tb-top-1 (242 s, processor 241 s)
PASS top-pack (183 s, processor 180 s)
PASS eth-mac-planted (155 s, processor 589 s)
PASS pattern-sim (140 s, processor 91 s)
PASS tb-top-2 (125 s, processor 124 s)
58 passed, 0 failed
```

## Run 12: register reset values in the unit and top-level tests

`.ci/run` on a clean clone of 6ba214e, whose RTL is that of release 1.3,
passed 58 of 58 targets in 6 min 42 s with an empty `HOME`. The top-level
testbench now runs 24 of its 46 runs in CI (`register_map` added to
`tb-top-3`), and `flash-test` judges 11 planted rows. Nothing else ran on
the machine, which had been started about 13 minutes before. Every long target
took 10 to 25% longer than in run 11, `tb-top-3` 161 s. The longest
targets:

```
PASS mutation (332 s, processor 2207 s)
PASS tb-top-1 (292 s, processor 298 s)
PASS top-pack (241 s, processor 225 s)
PASS eth-mac-planted (199 s, processor 792 s)
PASS pattern-sim (190 s, processor 121 s)
PASS release-xcheck (164 s, processor 97 s)
PASS tb-top-3 (161 s, processor 157 s)
58 passed, 0 failed
```

The cause of the slower targets was not looked into. `tb-top-1` and
`mutation` did not change and also took 17 to 21% longer.

## Run 13: release 1.4 with its two new top-level runs

`.ci/run` on a clean clone of 389d3d5, whose RTL is that of release 1.4
(eafacfb), passed 58 of 58 targets in 6 min 29 s with an empty `HOME` and
nothing else running. The top-level testbench now runs 26 of its 48 runs in
CI (`fc_reset_late_skip` in `tb-top-1` and `fc_reset_continued_skip` in
`tb-top-2`), and `link-rx-test` holds seven new Reset cases (28 s). The
planted rows M006 and M012 of `rtl/link/link_rx.sv`, whose lines lie lower
in the file than when they were drawn, were caught. The longest targets:

```
PASS mutation (318 s, processor 2067 s)
PASS tb-top-1 (280 s, processor 275 s)
PASS top-pack (227 s, processor 229 s)
PASS eth-mac-planted (183 s, processor 725 s)
PASS pattern-sim (170 s, processor 109 s)
PASS release-xcheck (153 s, processor 88 s)
PASS tb-top-3 (149 s, processor 147 s)
58 passed, 0 failed
```
