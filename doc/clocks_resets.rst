Clock and reset plan
====================

The card has eight clock domains of five kinds: a link domain for each of
the four sector links, the fast-control domain, the pattern domain, the
system domain and the PHY receive domain. Three PLLs make the fast-control, pattern and
system clocks, the link clocks are divided from the forwarded link clocks
in the edge-clock dividers, and the PHY receive clock comes straight from
its pin. Every domain has its own reset, which is asserted at once by its
source and released on the second edge of the domain's own clock after the
source falls. The domains exchange data only through the four crossing cells
of the specification (section "Link receivers and crossing cells",
subsection "Crossing cells").

This plan describes ``rtl/io/card_io.sv`` and ``rtl/top/card_core.sv`` as
they stand. The pins are in the pin and bank plan, and the registers that
are named here are in the interface specification, section "Registers".

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 9 22 24 30

   * - Clock (net)
     - Frequency
     - Source
     - Path into the fabric
     - Users
   * - ``link_clk[n]``, n = 0 to 3
     - 100 MHz
     - 200 MHz forwarded clock ``linkN_clk`` on a PCLK pair (links 0 and 1
       in bank 7, links 2 and 3 in bank 2)
     - IB, ECLKSYNCB into the bank's edge clock, CLKDIVF with ``DIV`` 2.0
       onto a global net
     - Link receiver n, the write side of its hit FIFO and of its raw FIFO,
       the link n registers (block n + 1) and the far half of their bridge.
       The edge clock itself reaches only the CLKDIVF and the four IDDRX2F
       of the link.
   * - ``fc_clk``
     - 100 MHz
     - Forwarded fast-control clock ``fc_clk`` on the upper-right PLL input
       pair
     - IB, PLL_UR ``CLKOP`` onto a global net
     - Fast-control receiver and its IDDRX1F, decision sender and its
       ODDRX1F, BUSY, block 5, the write side of the message FIFO toward the
       SRAM buffer, the reference of PLL_LR
   * - ``pattern_clk``
     - 90 MHz
     - PLL_LR, reference ``fc_clk``
     - PLL_LR ``CLKOP`` onto a global net
     - Hit-map builders, pattern engines, fitters, event builder, the
       segment stream up to the record FIFO, the link clock monitors,
       block 6
   * - ``system_clk``
     - 125 MHz
     - 25 MHz board oscillator ``osc_25m``, PLL_UL
     - IB, PLL_UL ``CLKOP`` onto a global net
     - SRAM buffer and the I/O-cell registers of every SRAM pin, MAC
       transmit and its ODDRX1F for TXD and TX_CTL, MDIO, UDP stack, register
       bus and the system halves of all bridges, flash updater, the RXC
       monitor
   * - ``system_clk_90``
     - 125 MHz
     - PLL_UL ``CLKOS``, 2.0 ns after ``system_clk``
     - Global net
     - Only the ODDRX1F that forwards ``rgmii_txc``
   * - ``sram_capture_clk``
     - 125 MHz
     - PLL_UL ``CLKOS2``, 3.2 ns after ``system_clk``
     - Global net
     - Only the ODDRX1F that forwards ``sram_clk``, whose rising edge is the
       one at which the SRAM takes its inputs
   * - ``phy_rx_clk``
     - 125 MHz
     - RGMII ``rgmii_rxc`` from the PHY on PCLKT1_0
     - IB onto a global net. Each RGMII data input passes a DELAYG in
       ``SCLK_ALIGNED`` mode, whose fixed delay matches this clock tree.
     - The RGMII IDDRX1F, MAC receive, the write side of the receive FIFO,
       block 10 and the far half of its bridge

Each input clock (``osc_25m``, the fast-control clock, the four link clocks
and ``rgmii_rxc``) may be up to ±100 ppm from its nominal frequency.

Place and route of the whole card uses ten global clock nets (DCCA 10 of 56
in run 21 of the full place-and-route record). The slower clocks that leave
the card are made in the fabric: the flash clock (15.625 MHz on CCLK
through USRMCLK) and MDC (2.23 MHz) are register outputs of the system
domain, and ``dec_clk`` is ``fc_clk`` forwarded by an ODDRX1F.

A port on a divided clock gets that clock at the boundary. Each link
receiver port runs on its own ``link_clk[n]``, and nothing outside the link
receiver sees the edge clock.

PLL settings
~~~~~~~~~~~~

Each PLL takes its feedback from its own ``CLKOP`` through the clock tree
(``FEEDBK_PATH`` ``CLKOP``), so ``CLKOP`` = reference x ``CLKFB_DIV`` /
``CLKI_DIV`` and the VCO runs at ``CLKOP`` x ``CLKOP_DIV``. Each is placed
by a ``LOC`` attribute. The PLL reset, standby and dynamic phase inputs are
not used, so a PLL relocks by itself when its reference returns.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 22 14 18

   * - PLL
     - Reference
     - ``CLKI_DIV``
     - ``CLKFB_DIV``
     - Outputs (``DIV``, ``CPHASE``, ``FPHASE``)
     - VCO
     - Output frequency
   * - PLL_UR (``EHXPLL_UR``)
     - 100 MHz, pin
     - 1
     - 1
     - ``CLKOP`` (6, 5, 0)
     - 100 x 6 = 600 MHz
     - 100 x 1 / 1 = 100 MHz
   * - PLL_LR (``EHXPLL_LR``)
     - 100 MHz, ``fc_clk``
     - 10
     - 9
     - ``CLKOP`` (8, 7, 0)
     - 90 x 8 = 720 MHz
     - 100 x 9 / 10 = 90 MHz
   * - PLL_UL (``EHXPLL_UL``)
     - 25 MHz, pin
     - 1
     - 5
     - ``CLKOP`` (5, 4, 0), ``CLKOS`` (5, 5, 2), ``CLKOS2`` (5, 6, 0)
     - 125 x 5 = 625 MHz
     - 25 x 5 / 1 = 125 MHz on all three

The phase detectors of PLL_UR, PLL_LR and PLL_UL run at 100, 10 and 25 MHz.
All three PLLs carry the same loop attributes (``ICP_CURRENT`` 12,
``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2).
PLL_LL is not used.

An output phase is counted in VCO cycles. ``CPHASE`` = ``DIV`` - 1 is zero
phase, each further ``CPHASE`` step adds one VCO cycle (1.6 ns at 625 MHz)
and each ``FPHASE`` step an eighth of one (0.2 ns).

============================  ===========================  ==========  ==========
Output of PLL_UL              VCO cycles after ``CLKOP``   Delay       Phase
============================  ===========================  ==========  ==========
``CLKOS``, ``system_clk_90``  (5 - 4) + 2/8 = 1.25         2.0 ns      90 degrees
``CLKOS2``,                   (6 - 4) + 0/8 = 2.0          3.2 ns      144 degrees
``sram_capture_clk``
============================  ===========================  ==========  ==========

The pattern clock is derived from the fast-control clock, but no path is
timed between the two, and every signal between them passes a crossing
cell. The three outputs of PLL_UL are related. ``system_clk_90`` and
``sram_capture_clk`` each clock only one forwarding ODDRX1F with constant
data, so no fabric path runs between the phases. Every other SRAM pin is
registered in its I/O cell on ``system_clk``, the read data included.

The system clock does not depend on the central trigger, so you can reach
the registers and update the flash while the fast-control clock is off.
Both the fast-control and the pattern domain depend on the fast-control
clock, and both are held in reset while PLL_UR is unlocked.

Resets
------

The card has no reset pin. Every reset is made inside the card from a PLL
lock, a clock monitor or a register, and each passes a reset synchronizer
(``cdc_reset_sync``) of the domain that it resets. The synchronizer asserts
its output as soon as its source is high and releases it on the second edge
of its clock after the source falls. Its two flops start asserted after
configuration and are kept through synthesis.

A domain whose units lie far apart on the die has several synchronizers of
the same source, one next to each unit, and a few units add a registered
copy of their reset. Copies of one source can leave reset one or two cycles
apart. No unit sends anything to another in the first cycles after a reset,
so the spread has no effect.

Start-up
~~~~~~~~

After configuration every register holds its initial or reset value, every
reset synchronizer is asserted and no PLL is locked. The I/O-cell registers
of the active-low SRAM controls and of the SRAM data enables start high, so
the SRAM is deselected and its data pins are released. BUSY is set from
configuration, because its register starts set and is set asynchronously
while the system domain is in reset. Each domain then leaves reset as soon
as its sources allow:

#. The fast-control domain, two edges after PLL_UR locks. The fast-control
   receiver then trains on the idle commas for about 49 us, and BUSY stays
   asserted until it is aligned.
#. The pattern domain, two edges after both PLL_UR and PLL_LR are locked.
#. The system domain, two edges after PLL_UL locks. ``phy_reset_n`` stays
   low for a further 10 ms.
#. Each link domain, once its link clock has toggled for 1,024 pattern
   cycles (11.4 us) in a row.
#. The PHY receive domain, once RXC has toggled for 1,024 system cycles
   (8.2 us) in a row.

The order of the first three depends only on when each PLL locks. BUSY
falls once the system domain is out of reset, the fast-control receiver is
aligned and the SRAM buffer reports its levels below their low-water marks.

Reset sources
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Source
     - Domains reset
     - Asserted
     - Released
   * - Configuration (power-on or a reload)
     - All
     - By configuration, with every synchronizer asserted
     - As in "Start-up"
   * - PLL_UR unlocked (``pll_fc_locked`` low), which includes a stopped
       fast-control clock
     - Fast control and pattern
     - At once, by ``!pll_fc_locked`` into ``u_fc_reset``,
       ``u_evb_fc_reset``, ``u_pattern_reset``, ``u_evb_pattern_reset``
       and the four ``g_sector[n].u_sector_reset``
     - Two edges of each clock after PLL_UR locks again, and for the pattern
       domain also PLL_LR
   * - PLL_LR unlocked (``pll_pattern_locked`` low)
     - Pattern
     - At once, into the six pattern synchronizers
     - Two pattern-clock edges after the lock returns
   * - PLL_UL unlocked (``pll_system_locked`` low)
     - System, and BUSY
     - At once, into ``u_system_reset``, ``u_sram_reset``, ``u_mac_reset``,
       ``u_stack_reset`` and ``u_bus_reset``. ``u_system_reset`` sets BUSY
       asynchronously.
     - Two system-clock edges after the lock returns. BUSY is released
       later, as in "Start-up".
   * - Link n clock stopped (``link_down[n]``)
     - Link n
     - When the pattern-domain monitor has seen no toggle of the link clock
       for 32 pattern cycles (356 ns)
     - After 1,024 pattern cycles of toggles, then two link-clock edges
   * - RXC stopped (``phy_rx_down``)
     - PHY receive
     - When the system-domain monitor has seen no toggle of RXC for 32
       system cycles (256 ns)
     - After 1,024 system cycles of toggles, then two RXC edges
   * - ``DOMAIN_RESET`` bit n (0 to 3) of block 0
     - Link n
     - By a write of one. Block 0 drives ``link_reset[n]`` from a flop for
       16 system cycles (128 ns).
     - Two link-clock edges after the 16 cycles
   * - ``DOMAIN_RESET`` bit 4 of block 0
     - Pattern
     - As above, into the six pattern synchronizers
     - Two pattern-clock edges after the 16 cycles

The link clock monitors and the RXC monitor are never reset themselves, so
a pattern or system reset does not reset a link or the PHY receive domain.
The fast-control domain and the system domain have no register reset,
because the decision sender owns the tag order and the register bus is in
the system domain.

What each domain reset does
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset, and a
crossing FIFO holds both its sides until both are out of reset. A FIFO
reset is a flush, which the side that keeps running sees as an abort. The
flush request of a FIFO and the aligned flags of the receivers are set by
the reset itself, so a reset whose clock has stopped (a link, RXC or the
fast-control clock) reaches the running side without an edge of that clock. The
full rules for each unit are in the specification, sections "Resets" and
the "Resets" subsections of each unit. The table gives what you see.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Domain
     - Units
     - Ports and registers
   * - Link n
     - The receiver loses alignment and realigns after the release, within
       1 ms of a clean idle pattern. The hit FIFO and the raw FIFO are
       flushed. The sub-event being received is closed as INCOMPLETE in the
       event builder and its raw record as truncated in the SRAM buffer.
       When the reset comes from a stopped clock, the sector is MISSING for
       every issued tag, so that tag may also be reported MISSING. The other
       sectors are not touched.
     - Block n + 1 answers with an error and its counters restart at 0.
       Bit n of ``STATUS`` in block 0 (link n aligned) clears and ``led[2]``
       goes off at once, also with the link clock stopped.
   * - Pattern
     - Hit-map builders, engines, fitters and the event builder restart
       empty. The hit FIFOs, the tag and result FIFOs and the record FIFO
       are flushed, and every link receiver drops hit words until its next
       header. The decision sender keeps its queue, so every queued tag
       still gets exactly one decision, timed out where no sector answered.
     - Block 6 answers with an error and its counters restart at 0.
       ``led[0]`` goes off. Decisions continue on the decision link.
   * - Fast control
     - Every reset of this domain comes with a pattern reset (see the first
       table). The tag queue, its counters and the decision waiting in the
       serializer are cleared, so tags queued at the reset get no decision.
       The message FIFO toward the SRAM buffer is flushed, so events lose
       their trigger or decision and expire.
     - While the clock is stopped BUSY keeps its level. It is asserted once
       the clock returns, until the receiver has trained again (about 49 us),
       and a trigger sent in that time is lost. The
       decision link finishes the decision on the line and then sends K28.5
       with its running disparity kept. Block 5 answers with an error,
       its counters restart at 0 and ``DECISION_MIN_SEGMENTS`` returns to 1.
   * - System
     - The SRAM buffer empties its ring and flushes the raw, record and
       message FIFOs, and restarts at the first trigger after the release.
       The MAC cuts the frame on the line and flushes its receive FIFO. The
       stack forgets its session word and reply entries. The flash updater
       raises chip select at once and cancels a pending reload. The register
       bus and block 0 clear, which also ends a ``DOMAIN_RESET`` in progress.
     - BUSY is asserted at once. The SRAM pins return to idle (chip enable,
       write enable, output enable and clock enable high, byte writes high,
       data pins released) one cycle after the SRAM port, through their
       I/O-cell registers. ``phy_reset_n`` is low until 10 ms after the
       release, MDC stays low and MDIO is released. Blocks 0, 7, 8, 9 and 11
       return to their reset values. No request is answered during the
       reset.
   * - PHY receive
     - The frame being received is dropped and the receive FIFO is flushed.
     - Block 10 answers with an error and its counters restart at 0.

``sram_clk``, ``rgmii_txc`` and ``dec_clk`` are forwarded from a PLL output
by an ODDRX1F with constant data, so they toggle whenever their PLL runs,
also during a reset. The decision link's serializer is never reset. It
takes its values at configuration and sends K28.5 whenever no decision is
waiting.

Fast-control Reset message and reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Reset message (K28.6) on the fast-control link resets no domain. The
fast-control receiver forgets the previous trigger tag, so the next trigger
is not counted in ``TAG_ORDER_COUNT``, and tags already queued keep their
decisions. The message reaches each link receiver with the last tag
triggered before it. The receiver checks a sub-event of an old tag that
arrives after the message as before, and takes the first sub-event with any
other tag as the start of the new sequence, which it does not check for tag
order. The message also goes to the
SRAM buffer with the triggers, accepts and rejects, and the buffer takes
every later tag as newer than the events that it still holds (interface
specification, section "Where requests meet on one resource").

A write of the reload key to ``RELOAD`` of block 11 pulls ``reload_n``
(PROGRAMN) low 1 ms later. The device then configures again from the flash,
and the card starts as after power-on. A system reset in that millisecond
cancels the reload.

Clock crossings
---------------

Nextpnr times no path between two unrelated clocks, so every crossing is
bounded after routing by the routed-delay check
(``scripts/check_routed_delays.py``), which reads the SDF and the routed
netlist of each seed. It classifies every path that ends in another domain
by the registers at its two ends and fails on a path that fits no class.
The limits are:

=============================  ===================================================
Path                           Limit on the routed delay plus setup
=============================  ===================================================
Gray pointer bit of a FIFO     The shorter period of its two clocks
Bridge payload (address,       One period of the receiving clock
write flag, write data, read
data, error flag) and the
Reset message's tag
FIFO data read from LUT RAM    One period of the receiving clock
Between two outputs of one     The time from the launching edge to the next
PLL                            capturing edge
Bit and reset synchronizers    None. Each bit passes two flops.
=============================  ===================================================

The check also requires every bridge payload, and the Reset message's tag,
to arrive within one receiving period of the earliest arrival of its toggle
(bridge settling).

The figures below come from run 21 of the full place-and-route record, at
commit 56c28b9, on seeds 1 to 4. Release 1.4 (run 36) passes the same check
on its three routed seeds, with worst slacks of 5.159 ns on the Gray pointer
bits, 2.493 ns on the bridge payloads and 7.560 ns on the LUT RAM data, and
its per-path figures were listed only for the Reset message's tag. The worst figure of each crossing below is the largest routed delay plus setup
of any of its bits on any of the four seeds. The check was run again on the
routed files of run 21 with ``--list 100000``, which lists every bounded
path. Its summary lines matched the record on all four seeds.

.. list-table::
   :header-rows: 1
   :widths: 11 11 22 22 12 22

   * - From
     - To
     - Content
     - Cell (instance)
     - Limit
     - Worst in run 21
   * - link n
     - pattern
     - Hit words, 34 bits
     - ``cdc_fifo``, 2,048 words in block RAM (``g_sector[n].u_link.hit_fifo``)
     - Gray 10.0 ns
     - 1.425 ns toward the pattern domain (link 0, seed 3), 2.641 ns back
       (link 2, seed 4)
   * - link n
     - system
     - Raw sub-event words, 34 bits
     - ``cdc_fifo``, 2,048 words in block RAM
       (``u_sram.g_raw[n].raw_input.fifo``)
     - Gray 8.0 ns
     - 1.709 ns toward the system domain (link 0, seed 3), 2.886 ns back
       (link 2, seed 4)
   * - fast control
     - pattern
     - Issued tags with sequence number
     - ``cdc_fifo``, 32 words in LUT RAM (``u_evb.issue_fifo``)
     - Gray 10.0 ns, data 11.1 ns
     - Gray 1.251 ns (seed 1), data 3.088 ns (seed 4)
   * - pattern
     - fast control
     - Per-sector results
     - ``cdc_fifo``, 32 words in LUT RAM (``u_evb.result_fifo``)
     - Gray 10.0 ns, data 10.0 ns
     - Gray 1.176 ns (seed 4), data 3.333 ns (seed 4)
   * - pattern
     - system
     - Segment and result records, 33 bits
     - ``cdc_fifo``, 2,048 words in block RAM (``u_sram.record_fifo``)
     - Gray 8.0 ns
     - 2.139 ns (seed 3)
   * - fast control
     - system
     - Trigger, accept, reject and Reset messages
     - ``cdc_fifo``, 256 words in block RAM (``u_sram.message_fifo``)
     - Gray 8.0 ns
     - 2.057 ns (seed 4)
   * - PHY receive
     - system
     - Received frame bytes with flags, 10 bits
     - ``cdc_fifo``, 4,096 words in block RAM (``u_mac.rx_fifo``)
     - Gray 8.0 ns
     - 1.689 ns (seed 2)
   * - system
     - link n, fast control, pattern, PHY receive
     - Register accesses
     - ``cdc_bridge``, one access (``u_reg_bus.g_bridge[0]`` to ``[6]``)
     - Receiving period (10.0, 10.0, 11.1 and 8.0 ns)
     - 5.666 ns to link 3 (seed 4), 6.344 ns to fast control (seed 4),
       5.502 ns to pattern (seed 3), 5.446 ns to PHY receive (seed 4)
   * - link n, fast control, pattern, PHY receive
     - system
     - Register answers
     - The same bridges
     - 8.0 ns
     - 2.641 ns (link 2, seed 2)
   * - system
     - fast control
     - High-water and low-water levels of the SRAM buffer
     - ``cdc_bit_sync``, 4 bits (``u_evb.water_crossing``)
     - None
     - Not bounded
   * - system
     - fast control
     - System reset, for BUSY and block 5
     - ``cdc_reset_sync`` (``u_evb.busy.system_sync``), asynchronous set of
       the BUSY register, ``cdc_bit_sync`` of 3 bits in block 5
     - None
     - Not bounded
   * - fast control
     - link n
     - Reset message, as a toggle that restarts the tag-order check
     - ``cdc_bit_sync`` (``g_sector[n].u_link.sequence_crossing``)
     - None
     - Not bounded
   * - fast control
     - link n
     - Last tag triggered before the Reset message, 24 bits
     - Held word qualified by the toggle above, as a bridge request without
       an answer (``u_sequence.cdc_payload_tag``, taken into
       ``g_sector[n].u_link.restart_tag`` on the toggle's edge). Reset
       messages are at least 0.5 µs apart, so no answer is needed.
     - 10.0 ns, and bridge settling
     - 4.105 ns (link 2, seed 1, run 36)
   * - link n, pattern
     - system
     - Link aligned and link down, for the pending count
     - ``cdc_bit_sync`` (``u_sram.g_aligned[n]``, ``u_sram.down_sync_cell``)
     - None
     - Not bounded
   * - link n, pattern, fast control, async
     - system
     - Status summary of block 0 (13 bits)
     - ``cdc_bit_sync`` (``u_reg_bus.card.status_sync``)
     - None
     - Not bounded
   * - link n, PHY receive
     - pattern, system
     - Clock toggles for the link and RXC monitors
     - ``cdc_bit_sync`` in ``link_clock_monitor``
     - None
     - Not bounded
   * - pattern, system, async
     - every domain
     - Reset sources
     - ``cdc_reset_sync``, one per unit as in "Reset sources"
     - None
     - Not bounded

The bridge settling margin was 3.501 ns at worst (seed 4), and hold within
every clock 0.317 ns at worst (seeds 1 and 4). Run 21 also timed the SRAM
read data from a capture register on the 4.4 ns phase of that commit into
``system_clk`` (3.050 ns against 3.6 ns on seed 1). The present RTL has no
such path, because the read data is taken in the I/O cells on
``system_clk``.

A Gray pointer bit is held to the shorter of the two periods, because a
pointer that changes faster than it is sampled can otherwise be caught with
bits of two different values. The MDIO input and ``phy_int_n`` pass a
two-flop synchronizer too, but they come from pins, not from a clock of the
card.

Points where the specification and the RTL differ
-------------------------------------------------

These differences were found while this plan was written. The plan follows
the RTL wherever it describes the card, and the specification has not been
changed.

* The crossing table of the specification (section "Clock crossings") gives
  the hit FIFO as 1,024 words, the tag FIFO as 256, the result FIFO as 64 and
  the record FIFO as 512. The RTL has 2,048, 32, 32 and 2,048, and the
  specification's own sections "Derived sizes" and "Sizes and margins" give
  2,048 for the hit FIFO and 32 for the two event-builder FIFOs. The same
  section still calls the PHY receive FIFO and the register bridges units
  that are not built yet.
* The specification (section "Resets") lists a stopped fast-control clock
  as a reset source of the fast-control domain and describes a reset of
  that domain alone. The RTL takes the fast-control reset from the lock of
  PLL_UR only and resets the pattern domain with it. A stopped clock
  therefore resets the domain only if PLL_UR drops its lock when its
  reference stops, which the PLL model of the testbench does and which was
  not checked on the device.
* The specification (section "BUSY") drives BUSY through an ODDRX1F. The
  RTL drives it from its fabric register through a plain output buffer, so
  that it is asserted from configuration.
* The specification (section "Clock crossings") bounds every Gray pointer
  bit by one period of the receiving clock. The routed-delay check holds it
  to the shorter period of its two clocks, which is the stricter bound.

What was not checked
--------------------

The routed-delay check sees no delay on the global clock networks, because
nextpnr-ecp5 models none, so clock skew is missing from its hold figures.
It does not check the paths into ``system_clk_90``. The bit and reset
synchronizers have no routed bound. The link and RXC monitors sample a
toggle that changes every 10 ns (link) or 8 ns (RXC) with a clock of
11.1 ns or 8 ns, faster than the rule of ``cdc_bit_sync`` allows. The
monitors only look for changes, and a stopped clock still shows none, but
the margin against a false "down" was not analysed. The PLL lock
behaviour when a reference stops, and the lock times, were taken from the
testbench model, not from the device. The RTL has changed since commit
56c28b9 (the I/O-cell registers and clock phase of the SRAM, and the reset
copies of the raw FIFOs among others), so the figures of run 21 are those
of that commit, and no whole-card run has checked the present RTL.
