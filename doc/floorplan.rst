Floorplan
=========

The card is placed by nextpnr-ecp5's static placer with the ``blocks``
floorplan: every block RAM and multiplier of a unit is fixed, before
placement, at the free sites nearest that unit's target tile, and the logic
gathers around its blocks. No region constraint is used, because none held
on this card (see "Floorplan options"). The pins are frozen (see the pin and
bank plan), so the placer starts from fixed I/O cells on all four sides and
arranges the card's 72,144 packed LUT positions (86.3% of the LFE5U-85F)
around them. ``make full-pnr`` uses the plan unless you set ``FLOORPLAN=``
to place the card freely.

Die
---

Columns (x) run from 0 on the left to 126 and rows (y) from 0 at the top to
95, as in nextpnr's bel names (``X<column>/Y<row>``).

==============================  ================================  =========
Resource                        Position                          Sites
==============================  ================================  =========
Logic tiles (8 LUT positions,   columns 2 to 124, rows 2 to 93,   10,455
8 flip-flops, 1 LUT RAM write   except the block rows
port each)
EBR                             rows 22, 46, 70, 82               52 a row
18x18 multipliers               rows 10, 34, 58                   52 a row
==============================  ================================  =========

The block RAMs and multipliers lie in rows across the whole width. The lower
half has only multiplier row 58, so the fitters of two sectors cannot both
find their 31 multipliers in their own quarter.

The interfaces enter as follows:

=========================================  ======================
Interface                                  Pins (column, rows)
=========================================  ======================
Links 0 and 1 (data lanes, clocks)         column 0, rows 20 to 44
Links 2 and 3                              column 126, rows 20 to 44
Fast control, decision link, BUSY          column 126, rows 11 to 20
SRAM data                                  column 0, rows 47 to 92
SRAM address, clock and control            column 126, rows 47 to 92
RGMII and MDIO                             row 0, columns 71 to 85
Flash                                      row 95, columns 9 to 13
=========================================  ======================

Unit sizes
----------

The sizes below are counted by ``scripts/floorplan.py`` on the packed card
(netlist of run 24 of the full place and route). A LUT position is one
packed LUT cell. Carry chains and LUT RAM slices are counted whole with the
unit that owns most of their cells, because the packer names the
feed-through cells of long chains after itself.

=========================  ==============  ===  ====
Unit                       LUT positions   EBR  MULT
=========================  ==============  ===  ====
Sector chain (each of 4):  11,317 to       24   31
pattern unit, fitter,      11,429
candidate hold
Link receivers 0 and 1     3,086           10   0
with their resets
Link receivers 2 and 3     3,119           10   0
with their resets
Event builder and          3,864           3    0
fast-control registers
Fast-control receiver      790             0    0
Stack and MAC              6,731           12   0
SRAM buffer                6,812           29   0
Not assigned               1,839           1    0
Whole card                 71,718          161  124
=========================  ==============  ===  ====

A quarter of the die holds 20,910 LUT positions, so one sector chain with
its link receiver fills about 62% of a quarter, and the shared units take
the rest of the card's 85.7%.

Committed placement
-------------------

The placement of release 1.4 (run 36 of the full place-and-route record,
seed 1) puts each sector in its own quarter: sectors 0 and 1 on the left
with their links, and sectors 2 and 3 likewise on the right. The stack and
MAC sit under the PHY pins in the upper middle, the event builder and
fast-control receiver right of the die centre between sectors 2 and 3, and
the SRAM buffer in the lower middle between the two lower sectors.

.. image:: ../runs/full-pnr/placement-run36.png

The picture shows sectors 0 to 3 in red, orange, green and blue (link
receiver pale, pattern unit full, fitter between), the event builder and
fast-control receiver in purple, the stack and MAC in teal, the SRAM buffer
in brown and the I/O cells in dark grey.

=============  =========  ==========  ===========  =========
Clock (MHz)    Seed 1     Seed 2      Seed 3       Seed 4
=============  =========  ==========  ===========  =========
pattern, 90    100.9      109.9       not routed   102.9
fast control   119.8      120.6       not routed   119.9
links, worst   117.6      103.1       not routed   96.9
system, 125    143.3      134.9       not routed   141.9
PHY receive    179.6      173.9       not routed   172.9
=============  =========  ==========  ===========  =========

Seeds 4, 2 and 1 spent 809, 1,355 and 1,827 s in the router, and the limit
of 3,600 s stopped seed 3 in routing. Seed 4 misses links 2 and 3 on a path from the link's
reset synchronizer, which sits at the left of the die between the receiver
on the right edge and the link's register bridge and raw stream. The worst
pattern, link and fast-control paths of the other seeds also start at reset
synchronizers placed away from the units that they reset, and they pass.
A second synchronizer per link (run 35) left three seeds unrouted, so it
is not used.

Without a floorplan the static placer keeps each sector chain together but
not on its link's side: in seed 1 of run 24, sector 1 sat on the right and
sector 2 at the lower left, each across the die from its link, and the
fitters of all four sectors crowded the multiplier rows in the die centre.

Floorplan options
-----------------

``scripts/floorplan.py`` runs inside nextpnr-ecp5 before placement
(``--pre-place``). The environment variable ``FLOORPLAN`` chooses the plan:

===============  ========  ======================================================
Plan             Placer    What it constrains
===============  ========  ======================================================
``blocks``       static    Every EBR and multiplier fixed at the free sites
                           nearest its unit's target tile
``anchors``      static    As ``blocks``, and a share of the small units'
                           flip-flops fixed near their pins
``regions``      heap      Every unit but the free ones in a rectangular region
``pins``         static    Regions for the link receivers and the fast-control
                           receiver only
``blocks_pins``  static    ``blocks`` and the regions of ``pins``
===============  ========  ======================================================

Only the heap placer keeps cells inside their regions during global
placement. The static placer's global placement ignores regions, so its
strict legaliser must carry every stray cell into its region, and on this
card it did not finish in 15 to 20 minutes. A cell that is bound before placement is
fixed for the static placer from the start, which is why the ``blocks`` and
``anchors`` plans use fixed cells and no regions.

The regions of the ``regions`` plan, with the fill that the script checks:

=============  ==================  ============  =====
Region         Bounds              LUT           Fill
               (x0, y0, x1, y1)    positions
=============  ==================  ============  =====
sector0        2, 2, 60, 51        21,712        52.6%
sector1        2, 30, 60, 93       27,848        40.7%
sector2        60, 2, 124, 51      23,920        47.6%
sector3        60, 30, 124, 93     30,680        36.9%
links_left     2, 18, 17, 53       4,224         73.1%
links_right    109, 20, 124, 53    3,968         78.6%
event_builder  86, 2, 124, 23      6,240         74.6%
ethernet       38, 2, 90, 23       8,480         79.4%
sram           36, 62, 88, 93      12,720        53.6%
=============  ==================  ============  =====

The left and right sector regions overlap in rows 30 to 51, so that the lower
fitters reach multiplier row 34. The regions together cover the die and hold
83.5% of it. The heap placer failed to legalise this plan on seeds 2 and 1
(the floorplan run record gives the cell and the cause), and the heap placer
alone gave 4% more wirelength than the static placer, so the plan is kept
only as a trial.

The ``blocks`` plan, which the flow uses, places the sectors in their own quarters: the even
sectors above, the odd sectors below, sectors 0 and 1 on the left with their
links. The lower fitters take multiplier row 58 first and the upper fitters
rows 10 and 34, and the stack and MAC keep EBR row 22 under the PHY pins.
Its targets and the rows and columns that each unit receives are listed in
the floorplan run record. On run 24's netlist and seed 2 it placed with 27% less wirelength than
the free placement (510,444 against 698,567), and router1 routed it in
1,182 s with every clock met: pattern clock 98.6 MHz, fast control
109.2 MHz, system clock 128.1 MHz, PHY receive 161.4 MHz and the links
112.0 MHz at worst. The routed-delay and hold check passes on it.

.. image:: ../runs/floorplan/placement-blocks-seed2.png

The picture shows sectors 0 to 3 in red, orange, green and blue (link
receiver pale, pattern unit full, fitter between), the event builder and
fast-control receiver in purple, the stack and MAC in teal, the SRAM buffer
in brown and the I/O cells in dark grey.

Checks of the script
--------------------

The script stops nextpnr with an error before placement when one of these
holds:

* a unit prefix matches no cell (the hierarchy was renamed),
* a block RAM or multiplier belongs to no unit of a plan that fixes blocks,
* a region lacks the EBR or multiplier sites that its units need, or no
  legal site is left for a block that is being fixed,
* a region, a pair of overlapping regions or a group of overlapping regions
  holds more than 86% of its LUT positions, the fill of the whole card,
* no flip-flop matches an anchor prefix, or no legal site is left for it.

``make floorplan-check-test`` shows each of the first four failing on a
changed copy of the script.

Running a floorplan
-------------------

You can run a plan on two seeds, outside CI:

.. code-block:: sh

   make full-pnr-floorplan FLOORPLAN_TRIAL=blocks BUILD=<folder>

The target uses router1, which finished where router2 did not, one thread
per seed (``FLOORPLAN_ROUTER=router2`` selects router2 with its congestion
heatmaps), and writes ``summary.md`` and ``placement.png`` (regions outlined) to
``<folder>/floorplan``. ``make full-pnr`` places all four seeds with the
``blocks`` plan, and ``make full-pnr FLOORPLAN=`` places them freely. To see only the checks and sizes, set ``FLOORPLAN_CHECK_ONLY=1``,
which stops nextpnr after the script.

Open points
-----------

* Two of the four seeds of release 1.4 meet every clock. Seed 4 misses
  links 2 and 3 by 3.1% and 0.3% on a path that starts at a link reset
  synchronizer, which has no block to hold it near its unit, and seed 3
  does not finish routing in 3,600 s. A second synchronizer per link was
  tried and left three seeds unrouted (run 35). A registered copy of the
  reset next to each unit was not tried.
* router2 did not finish on the ``blocks`` placement of seeds 2 and 1. The
  overuse that it left lies on the SRAM buffer's nets, whose EBRs sit
  between the lower pattern units. The flow uses router1.
* Every figure here comes from runs with one thread a seed on a shared
  machine.
