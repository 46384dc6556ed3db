# Flash updater out of context, and the flash image of the card

These runs were made on the working tree after 0426235, with Yosys read_slang,
nextpnr-ecp5 and the Trellis tools installed here (ecpmulti, ecppack and
ecpunpack 1.4-12-ge821bcb).

## Updater timing

`make flash-ooc` synthesizes `flash_updater` alone and places it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
--out-of-context --freq 125`, seed 1. The first run missed the system clock:

```
Info:   clk-to-q  4.26  4.26 Source page.0.0.DOB11
...
Info:      setup  0.00  8.22 Source shift_out_TRELLIS_FF_Q_5.DI
ERROR: Max frequency for clock 'clk': 121.62 MHz (FAIL at 125.00 MHz)
```

The page buffer is one DP16KD without its output register, and its 4.26 ns
clock-to-output time fed the byte select and the shift register of the SPI
link directly. Registering the next byte after the select (second run) was
not enough, because the select itself still followed the block RAM output.
The third run registers the block RAM word once in the fabric and takes the
byte from that copy. The SPI link holds each byte for 64 system cycles, so
the two added cycles cost nothing there. A host read of the page buffer now
answers two cycles after `reg_valid` instead of one.

```
Info: Max frequency for clock 'clk': 160.90 MHz (PASS at 125.00 MHz)
```

| Run | Change | Fmax of `clk` | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | none | 121.62 MHz | 478 | 53 | 390 | 1 |
| 2 | next byte registered | 123.62 MHz | not kept | | | |
| 3 | block RAM word registered | 160.90 MHz | 479 | 53 | 431 | 1 |
| 4 | size check added | 165.26 MHz | 485 | 53 | 433 | 1 |

After these runs the updater also learned to refuse a program or erase
until the flash has identified itself as a 128-Mbit part. The fourth run is
of that version, which is the one in the tree. `make flash-test` passes on
it, with both board delays, the 66 ns case failing as it must, and nine of
nine planted faults caught.

## Reset values of the updater's registers

A reset of `COMMAND` to all ones (`command <= '1;` in place of `'0`) passed
every CI target at 8d2698c, because every test wrote `ADDRESS` and `COMMAND`
before it read them. The wrong value changes no transfer, only what
`COMMAND` reads until the first command is accepted. `tb_flash_updater` now
reads `COMMAND`, `ADDRESS`, `STATUS`, `IDENTIFICATION` and `RELOAD` after
the first reset and again after the reset in the middle of a program, when
`COMMAND` had read 4 and `ADDRESS` 0x050000. Each must read zero, the reset
value of the interface specification. Two planted rows set `COMMAND` and
`ADDRESS` to all ones at reset.

| Testbench | `command_reset_ones` | `address_reset_ones` | Planted rows caught |
|---|---|---|---|
| 8d2698c | missed | missed | 9 of 9 |
| with the reset-value reads | caught | caught | 11 of 11 |

```
plant: command_reset_ones: caught (FAIL 100000: COMMAND reads 00000007 after the first reset, reset value 0)
plant: address_reset_ones: caught (FAIL 124000: ADDRESS reads 00ffffff after the first reset, reset value 0)
plant: 11 caught, 0 missed
flash-test: PASS
```

Each row fails twice, after the first reset and after the reset during the
program. `make flash-test flash-lint` took 48 s. The RTL was not changed.
Registers that no register reads (`command_page`, `polls` and the transfer
fields) have no reset, and no test looks at them.

## Flash image of the card

`make flash-image` assembled `build/regs/flash/image/card_flash.bin` from the
`build/top/card_top.bit` that was in the build folder (packed at 16:02 from an
earlier commit, not rebuilt for this run), as both the primary and the
golden image, and checked it:

```
flash_image: primary 1953479 bytes at 0x000000, golden 1953479 bytes at 0x800000, jump page at 0xffff00
flash_image: jump page at 0xffff00 jumps to 0x800000
flash_image: primary image: next address 0
flash_image: golden image: next address 0
flash_image: check: PASS
```

`make flash-image-test` assembled two empty LFE5U-85F bitstreams and
checked four bad images, which all failed. The image made with ecpmulti
alone failed on its size, its missing jump page and the primary image's next
address (0x800000). The one made with `ecpmulti --golden` failed on its size
and on both next addresses (0x800000 and 0xc00000).

## Not checked

No image was loaded into a device, so the dual-boot behaviour (fallback
through the jump page, reload from the next address) rests on the Lattice
technical note and the Trellis bitstream format only. The check reads the
next addresses with ecpunpack, so it depends on the Trellis database for
the tile and word names. The updater was placed alone, not in the card.
