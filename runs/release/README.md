# Release checks: four-state run and netlist smoke test

Both checks are described in the document "Verification", section "Release
checks". The runs below were made on a copy of commit 5350b76 taken with `git
archive`, outside the working tree, with Yosys 0.69, Icarus Verilog 13.0 and
the primitive models of `tb/prim` of that commit. The release files
(`tb/release/`, `mk/release.mk`) were copied in from the working tree, and
the copy got a build folder of its own.

## Run 1: four-state run of commit 5350b76

`make release-xcheck` failed with 14 errors after 43 s (compile and 85 µs of
card time). Six control outputs never became known, three domain resets were
never asserted, BUSY was never asserted, and the decision link sent no
comma after its first:

```
[85.000 us] ERROR dec_data unknown at 85.000 us, after its deadline of 1.335 us
[85.000 us] ERROR busy unknown at 85.000 us, after its deadline of 1.335 us
[85.000 us] ERROR phy_reset_n unknown at 85.000 us, after its deadline of 2.340 us
[85.000 us] ERROR reload_n unknown at 85.000 us, after its deadline of 2.340 us
[85.000 us] ERROR flash_cs_n unknown at 85.000 us, after its deadline of 2.340 us
[85.000 us] ERROR led unknown at 85.000 us, after its deadline of 1.675 us
[85.000 us] ERROR fc_rst never asserted at power-up
[85.000 us] ERROR pattern_rst never asserted at power-up
[85.000 us] ERROR system_rst never asserted at power-up
[85.000 us] ERROR decision link: 1692 code errors, 0 unexpected symbols
```

There are two causes.

The reset synchronizer (`cdc_reset_sync`) sets its two flops on `posedge
rst_in`. Its input is the inverted PLL lock, which is high from time zero, so
no edge ever occurs, and in a four-state simulation the flops stay unknown
until the clock starts after lock and then fall straight to 0. The fast-control,
pattern and system resets are therefore never asserted, and every register
with a synchronous reset in those domains stays unknown (the flash updater,
the MAC's PHY reset counter, the BUSY logic, the decision serializer). The
device is not affected, because configuration sets the flops to their reset
value of 1. The top-level testbench avoids the problem by forcing the three
PLL lock nets low for its first 8 µs, which gives every synchronizer an edge.
The release testbench forces nothing inside the card, so it sees the card as
the RTL starts. The fix is to give both flops an initial value of 1, which is
also their value after configuration.

Icarus reads `K27_7` in the port connection `.data(K27_7)` of
`dec_link_tx.sv` as an undeclared one-bit net instead of the constant from
`card_pkg`, and warns:

```
rtl/evb/dec_link_tx.sv:79: warning: Port 1 (data) of module enc_8b10b expects 8 bit(s), given 1.
```

The start symbol of every decision is then wrong in Icarus (it decodes as
D.31). Yosys and Verilator read the constant correctly. Writing
`card_pkg::K27_7` removes the warning.

## Run 2: the same commit with the two changes

A second copy was made with these two changes, which belong to the owners of
`rtl/lib` and `rtl/evb` and are not in the repository:

```
rtl/lib/cdc_reset_sync.sv:  (* keep *) logic cdc_meta = 1'b1;
                            (* keep *) logic cdc_hold = 1'b1;
rtl/evb/dec_link_tx.sv:     .data(card_pkg::K27_7),
```

`make release-xcheck` passed, 44 checks, in 1 min 33 s (149.6 µs of card
time). `make release-xcheck-plants` passed in 2 min 31 s, each planted fault
failing through its own check:

```
[54.500 us] ERROR mdc unknown at 54.500 us, after its deadline of 2.340 us
[54.500 us] ERROR flash_cs_n unknown at 54.500 us, after its deadline of 2.340 us
[54.500 us] ERROR phy_rx_rst released at -0.001 us, limit 20.000 us
[54.500 us] ERROR decision link framed on K28.5 at -0.001 us
[54.500 us] ERROR decision link sent 0 idle commas
[54.500 us] ERROR reload_n unknown at 54.500 us, after its deadline of 2.340 us
```

| Figure | Run 1 (5350b76) | Run 2 (with the changes) |
|---|---|---|
| Errors | 14 | 0 |
| Outputs known by their deadline | 12 of 18 | 18 of 18 |
| Resets asserted and released | 5 of 8 | 8 of 8 |
| BUSY asserted, released | never, never | 0.355 µs, 49.405 µs |
| Idle commas on the decision link | 1 | 2,977 |
| Decision for tag 0A0B0C | none | 0A 0B 0C 02 F0 00 FF, 96.585 µs after the trigger |
| Wall time | 43 s | 1 min 33 s |

When each output became known in run 2 (µs of card time; PLL_UR locked at
0.335, PLL_LR at 0.675 and PLL_UL at 1.340):

| Output | Known since | Deadline |
|---|---|---|
| dec_clk, dec_data | 0.000 | 1.335 |
| busy | 0.355 | 1.335 |
| led | 0.345 | 1.675 |
| rgmii_txc, sram_clk, SRAM control pins | 0.000 | 2.340 |
| mdc, phy_reset_n, reload_n, flash_cs_n | 1.380 | 2.340 |
| rgmii_tx_ctl, rgmii_txd | 1.388 | 2.340 |

| Reset | Released |
|---|---|
| fc_rst | 0.355 |
| pattern_rst | 0.701 |
| system_rst | 1.388 |
| phy_rx_rst | 9.612 |
| link_rst[0] to [3] | 13.543 |

BUSY is low at the pin until PLL_UR locks, unknown for two fast-control
cycles and then asserted. The ODDRX1F that drives it keeps its
configuration value of 0 while the fast-control clock is stopped, so a card
whose central trigger is off shows BUSY released, although the interface
specification says that BUSY comes up asserted after configuration.

## Run 3: netlist smoke test

The netlist is `build/top/card_top.json` of `top-synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`, 495 s), made afresh in each copy: 55,530 cells, of
which 30,739 LUT4, 21,275 TRELLIS_FF, 2,789 CCU2C, 513 TRELLIS_DPR16X4, 34
DP16KD and no MULT18X18D. The multipliers are removed because nothing reads
the segment stream until the SRAM buffer is built, as in the first full place
and route. Both copies gave the same cell counts.

### First attempts

The first netlist run (Icarus, commit 5350b76, compile 8 min 46 s) showed
`busy`, `dec_data` and `led` unknown at 10 µs and advanced only about 1.1 µs
of card time per minute. Two causes were found and fixed in the flow, not in
the design:

* The Yosys cell library declares DP16KD as a black box, so the 34 block RAMs
  (link decoding tables, hit FIFOs, the decision queue, the fitter program
  ROMs) drove nothing. A model of the settings that `synth_ecp5` writes is now
  in `tb/release/DP16KD.v` and is read in place of the black box. It was
  checked by hand on an initial value, a read-before-write, a full write and a
  byte write of the 18-bit mode. MULT18X18D has no model in the library
  either, so `tb/release/MULT18X18D.v` was written too. No netlist holds a
  multiplier yet, so that model has never run.
* The Yosys model of TRELLIS_IO turns `T` into its enable in an `always @(*)`
  block, which Icarus never runs for an open pin, so every output pad read x.
  `tb/release/tie_output_enables.py` now ties the 81 open `T` pins to 0 (37
  bidirectional pins keep theirs).

With both, the compile takes 5 min 30 s and the run about 12 minutes.

### Results

| Target | Copy | Result | Wall time |
|---|---|---|---|
| `release-netlist` | with the two changes | PASS, the netlist behaves as the RTL | 13 min 47 s, with the RTL run |
| `release-netlist` | 5350b76 | FAIL, the netlist passes all its checks but the RTL run has 14 errors | 13 min 41 s |
| `release-netlist-plant` | with the two changes | PASS, the planted netlist was caught | 12 min 0 s |

The comparison of the passing run (µs of card time):

```
Reset            RTL release (us) Netlist release (us)
fc_rst                     0.355               0.355
link_rst[0]               13.543              13.523
pattern_rst                0.701               0.701
phy_rx_rst                 9.612               9.612
system_rst                 1.388               1.388
busy_asserted              0.355               0.345
busy_release              49.405              49.405
comma_lock                 0.393               0.393
idle_symbols                2977                2977
decision         0a 0b 0c 02 f0 00 ff 0a 0b 0c 02 f0 00 ff
decision_delay            96.585              96.585
compare_runs: PASS, the netlist behaves as the RTL
```

Every output of the netlist is known from time zero, because every
TRELLIS_FF starts at its set or reset value, while in the RTL `mdc`,
`phy_reset_n`, `reload_n`, `flash_cs_n` and the RGMII data pins become known
only when the system clock starts (1.380 and 1.388 µs). The link resets are
released 20 ns earlier in the netlist, and BUSY is asserted 10 ns earlier,
most likely for the same reason, which was not traced further. Neither difference is a fault, and the comparison
allows both because it checks each output against its deadline.

The planted netlist has `dec_data` tied low by `connect -set dec_data 1'b0`
after synthesis. Its run failed three checks, and the comparison failed too:

```
[158.100 us] ERROR decision link framed on K28.5 at -0.001 us
[158.100 us] ERROR decision link sent 0 idle commas
[158.100 us] ERROR 0 decision for one trigger
compare_runs: FAIL too few idle commas in one of the runs
compare_runs: FAIL a decision is missing from one of the runs
```

The first planted run was started together with `release-netlist` in the
same copy, and both remade the RTL run at once, so one of them read a
half-written `rtl.vvp` (`build/release/rtl.vvp:24887: syntax error`). The
planted run was therefore repeated alone, with the same three errors, and
its time is the one in the table.

## Run 4: netlist smoke test after BUSY left its output register

`make release-netlist` was run again on a `git archive` copy of the RTL that
run 19 of `runs/full-pnr/` places and routes, with its own build folder. By
then BUSY left straight from its fabric register, the whole card was built,
and synthesis kept every unit: 50,790 LUT4, 46,056 TRELLIS_FF, 161 DP16KD and
124 MULT18X18D. The compile took 27 minutes and the whole target 55 minutes,
while four place-and-route runs shared the machine. It passed:

```
Reset            RTL release (us) Netlist release (us)
fc_rst                     0.355               0.355
link_rst[0]               13.543              13.523
pattern_rst                0.701               0.701
phy_rx_rst                 9.612               9.612
system_rst                 1.388               1.388
busy_asserted              0.001                 0.0
busy_release              49.395              49.395
comma_lock                 0.393               0.393
idle_symbols                2975                2975
decision         0a 0b 0c 02 f0 00 ff 0a 0b 0c 02 f0 00 ff
decision_delay            96.585              96.585
compare_runs: PASS, the netlist behaves as the RTL
release-netlist: PASS
```

BUSY is now high from the first simulated step in the netlist, from its
flip-flop's initial value, and from 0.001 us in the RTL. The multiplier
model ran inside the netlist for the first time, but the links of this test
carry only idle symbols, so no hit reached a fitter and the products were
not checked. `release-netlist-plant` was not run again.

## Run 5: netlist smoke test of the committed RTL

`make release-netlist` was run on the netlist of run 21 of `runs/full-pnr/`,
whose RTL is commit 56c28b9, in a `git archive` copy with its own build
folder: 50,858 LUT4, 46,089 TRELLIS_FF, 161 DP16KD and 124 MULT18X18D. The
compile took 38 minutes and the whole target 82 minutes, while up to eight
place-and-route runs shared the machine. It passed with the figures of
run 4 (links 1 to 3 release at the same times as link 0):

```
busy_asserted              0.001                 0.0
busy_release              49.395              49.395
decision         0a 0b 0c 02 f0 00 ff 0a 0b 0c 02 f0 00 ff
decision_delay            96.585              96.585
compare_runs: PASS, the netlist behaves as the RTL
release-netlist: PASS
```

The netlist of run 23, a trial that was not adopted, gave the same table.
As in run 4, no hit reached a fitter, so the multipliers' products were not
checked, and `release-netlist-plant` was not run again.

## Not run or not checked

* The netlist smoke test was not run on the working tree, and the four-state
  run on the working tree (which holds the unfinished SRAM buffer files, not
  yet instantiated) gave the same 14 errors as run 1.
* No netlist run has checked a multiplier's product, because the smoke test
  sends no hits (runs 4 and 5 are the netlists with multipliers in them).
* The DP16KD model was not compared with the device or with Lattice's model,
  and its 4-bit and 9-bit modes have only run inside the card.
* Verilator was not tried on the netlist.
