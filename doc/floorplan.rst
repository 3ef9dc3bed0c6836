Floorplan
=========

The floorplan is the pre-place script ``scripts/floorplan/floorplan.py``, which nextpnr-ecp5
runs after packing in every whole-design run (``FULL_PRE_PLACE``, empty for a run without
regions). It
takes the device grid, the block RAM sites and the pin sites from nextpnr, so no coordinate
is typed in, and it finds its cells by hierarchy prefix and by connectivity, never by leaf
name. It does two things:

- It fixes the 128 page RAMs to block RAM sites, one run of adjacent sites per write queue.
- It constrains the logic of each receiver to a box by its cable pins, and the rest of each
  port to its half of the die.

Everything else is placed freely. The flow's static placer is used unchanged.

Block RAM sites
---------------

The LFE5U-85F has 208 block RAM sites in four rows of 52, at tile rows 22, 46, 70 and 82.
Every row has a gap of four tiles between columns 64 and 69 at the centre clock spine, and
the script splits the die in that gap, after column 66. The left half then has 28 sites per
row and 112 in all, the right half 24 per row and 96, as design review row R11 found.

A port needs 88 block RAMs. R11 counts 78 (64 page RAMs, 4 skid buffer, 4 prior-cycle store,
6 coder state) and leaves out the 10 header RAMs of the port's two lanes (words 0 to 2,
4 and 5 of each page), which the stager added later (R24, R30). The six ring RAMs (two for
each ZBT write FIFO, two for the drain FIFO) are not constrained. The mask copies are
distributed RAM and go to their port's half with the rest of its detectors.

==========  =====  ====  ====  =====  ====  =======  =====  ==========
Half        Pages  Head  Skid  Prior  Code  Port     Sites  Spare
==========  =====  ====  ====  =====  ====  =======  =====  ==========
left, 0     64     10    4     4      6     88       112    24
right, 1    64     10    4     4      6     88       96     8
==========  =====  ====  ====  =====  ====  =======  =====  ==========

Port 1 takes the right half because its cable is in bank 3 on the right side. Its 8 spare
sites hold at most the four ring RAMs kept at the centre of row 22, so the right half must not take a third coder lane
or more FIFOs without moving a ring RAM to the left.

Page RAM groups
---------------

The 8 page RAMs of one write queue share its write address and data lines, and the flush
reader ORs their outputs in its first stage. The script groups the page RAMs
(``page_stager.pages[n]``) by the nets on their address pins, which only RAMs of one queue
share, and fixes each group to 8 adjacent sites in one row of its port's half:

- Rows fill from the top (row 22, nearest the flush reader and the SRAM corners), then rows
  70 and 82, from the centre of the die outward.
- The four centre sites of row 22 in each half are kept for the ring's four ZBT write FIFO
  RAMs and two drain FIFO RAMs, which the placer puts there beside the ring and the bridge.
- Row 46, beside the cable clock pins (rows 47 to 77), is kept for the skid buffers, the
  coder state and prior-cycle stores and the header RAMs, and would take pages only if the
  other rows were full.

=====  =======================  =======================  ==================
Row    Port 0 groups            Port 1 groups            Sites left
=====  =======================  =======================  ==================
22     X4-19, X22-37, X40-55    X78-93, X96-111          4 left, 8 right
46     none                     none                     28 left, 24 right
70     X13-28, X31-46, X49-64   X69-84, X87-102,         4 left, 0 right
                                X105-120
82     X31-46, X49-64           as row 70                12 left, 0 right
=====  =======================  =======================  ==================

Fixed sites are used here instead of small regions because the static placer does not see
regions until it legalises, and then it takes many minutes to move cells into a small box
(see below). With the page RAMs fixed before placement, the placer builds the logic around
them, and the wirelength jump at block RAM legalisation falls from about 245,000 to
44,000 to 51,000.

Regions
-------

===========  ================  =================================================  ==================================
Region       Box (tiles)       Cells                                              Reason
===========  ================  =================================================  ==================================
receiver 0   X0-36, Y35-89     ``gen_rx[0].rx_port.receiver`` except the lane     150 MHz gearing, alignment,
                               figures' staging and holding flops, the flops of   deskew and frame check beside
                               the rx0 reset synchronisers                        bank 6
receiver 1   X90-126, Y35-89   as receiver 0, port 1                              as receiver 0, beside bank 3
half 0       X0-66, Y0-95      rest of ``gen_rx[0].rx_port`` (skid buffer, lane   the port's coder lanes and block
                               figures), coder port 0 with its pattern source,    RAMs stay on the side of its
                               link monitor 0 with the logic in front of the rx0  cable and page RAMs
                               reset synchroniser, stager lanes 0 and 1 with
                               their events, headers and half states
half 1       X67-126, Y0-95    as half 0, port 1, stager lanes 2 and 3            as half 0
===========  ================  =================================================  ==================================

The receiver boxes reach 12 rows above and below the cable pins and 36 columns in from the
edge. Until release 1.2 they reached 6 rows and 24 columns; they grew so that the
legaliser always finds a tile for the receive flops whose LSR net is their own (see the
rules below). Without them part of receiver 1's frame check went to column 76 on plain seed 1 and
to column 59 on plain seed 3, 50 and 67 columns from its pins, and plain seed 3 missed
rx1_clk. The stager's blocks are split by index, the
lower half of each index range going to port 0, so the split follows the number of lanes and
banks in the netlist.

The receiver boxes take only the flip-flops of the receive reset synchronisers
(``rxN_reset_sync.chain`` and ``reset``). Yosys names the logic in front of a
synchroniser after its input net, and until the mask release the box also took that logic,
about 100 cells of each port's link monitor, which then sat beside the cable pins and set
core_clk at 107.5 MHz (runs/floorplan-pattern-20261221). That logic now goes to its port's
half.

The pre-place output of the committed seed of release 1.2 (runs/release-1.2, commit
6e7f769) gives the demand against the sites of each region:

=============  ==========  ==========  ==================  ==========
Region         LUT4        FF          EBR                 RAM writes
=============  ==========  ==========  ==================  ==========
receiver 0     1,704 of    1,946 of    none                6 of
               14,280      14,280                          1,785
receiver 1     1,707 of    1,946 of    none                6 of
               14,280      14,280                          1,785
half 0         13,121 of   14,321 of   24 of 112, plus 64  157 of
               44,200      44,200      page RAMs fixed     5,525
half 1         13,108 of   14,279 of   24 of 96, plus 64   157 of
               39,440      39,440      page RAMs fixed     4,930
=============  ==========  ==========  ==================  ==========

The report line ``half 1 EBRs 88 of 96`` counts the receiver, the half and its page RAM
groups together.

The half counts exclude the receiver's own cells, which lie inside the half too. The script
stops nextpnr with a message when a region holds no cell, when a region needs more than
80 % of its logic sites or more block RAMs than it has, or when a half cannot hold its
port's block RAMs.

Bring-up logic
--------------

The bring-up units add about 4,800 LUTs and 4,400 flip-flops and no block RAM of their own.
They are placed as follows.

- Each pattern source is part of its coder port, so it goes to its port's half with the
  admission that it feeds. Its largest clusters are the generator's 64-bit adders, carry
  chains of 32 CCU2C, the longest of the design.
- The lane figures are captured in each receiver, but their staging and holding flops
  (736 a port) are read from reg_clk near the register file. In the receiver box they
  made the box's flip-flops grow from 1,814 to 2,682, and the legaliser had to pull them
  in from where the solver put them, near the top of the die. They now go to the half, and
  the box holds 1,946.
- The SRAM test engines, the clock status, the status synchronisers and the reg_clk copy of
  the lane figures are not constrained. The engines sit beside their ZBT controllers.

The ZBT write FIFOs now read through the block RAM output register and take two block RAMs
each, so the ring has six. On the committed seed of release 1.2 each port's 88 block RAMs
lie in its own half, the ring's split 3 and 3, and the halves hold 91 of 112 and 91 of 96
(``scripts/floorplan/placement_report.py``). The picture
``runs/release-1.2/placement.png`` shows that seed with the regions outlined.

Rules that keep the floorplan legal
-----------------------------------

- Only LUTs, flip-flops, distributed RAM write ports and block RAMs are constrained. I/O
  cells, I/O logic, clock buffers and PLLs keep the sites that the constraints file and the
  packer give them.
- nextpnr places a carry chain, a LUT with its flip-flop, a wide multiplexer and a
  distributed RAM as one cluster, legal only if every cell of it meets its own region.
  Cells are named after their output nets, and yosys merges equal logic across units, so
  the cells of one cluster can carry the names of two units. The script finds the clusters
  from the connections that form them (carry, flip-flop data input, wide multiplexer and
  distributed RAM write lines) and gives every cell of a cluster the region that most of
  its cells have, and it stops with an error if any two linked cells still lie in two
  regions. On the netlist of the mask release that moves 976 cells.
- Until the flush mark was added, the script left the root of each cluster (the cell
  that the union of linked cells ends at) out of the vote and out of the move, and 295
  linked pairs kept two regions. The closed runs placed anyway. The flush mark gave a LUT
  named after port 0's skid buffer that drives the data input of a flip-flop of port 1;
  the LUT was such a root, the pair had no legal site, and the static placer legalised
  for over 28 minutes on every seed until the runs were stopped. The heap placer named
  the cell ("Unable to find legal placement"). The old script with the new check fails
  on that netlist with 295 pairs.
- Every flip-flop of a PLC tile shares one clock net and one LSR net; only the clock
  enable is per slice. The design has 44,890 flip-flops, 4.3 for each of the 10,455 PLC
  tiles, in 179 such control sets, 24 of which hold one flip-flop. A flip-flop whose set
  is its own therefore needs a tile with no other flip-flop, and the static placer's
  legaliser, which can rip up only a lone cell at the site that it tries, searches without
  limit when its region has none. On seed 1 of commit 61f9d51 the 25 by 43 tile box of
  receiver 0 had flip-flops in 875 of its 877 used tiles, 593 of them holding the half's
  coder and skid buffer cells as well, and each receiver has two one-flop sets (the
  ``track_start`` and ``link_reset_request`` LSR nets) plus its reset synchronisers. The
  boxes are now 37 by 55 tiles. With the same netlist, the larger boxes let seed 2's
  legaliser finish, where it had never returned before, and all four seeds meet every
  check (runs/full-20261223-boxes).
- Regions are loose, a half or a box of a few thousand sites. The static placer ignores
  regions in its global placement, so a cell whose region lies far from where the solver
  put it is moved there only at legalisation, by a random search that widens slowly.

Placers
-------

An earlier trial with tight regions (receivers 21 columns wide, ZBT controllers in the
corners, the upload unit, ring and flush reader in a top centre box at 67 % of its LUTs)
did not finish placement in 67 minutes. We found two causes, each enough on its own:

- A carry chain of the first ZBT controller's write FIFO carries a flip-flop named after
  the second controller, because yosys merged their equal logic. The two corner regions
  do not meet, so the cluster has no legal site. The static placer's legaliser retries
  such a cell without limit. A small design with a carry chain in one region and its
  flip-flops in another shows it: the static placer was still legalising after 180 s,
  while with both in one region it finished in 8 s. The heap placer stops after 10,001
  attempts with "Unable to find legal placement for cell".
- With the cluster rule added and the same tight regions, the static placer was still
  legalising the logic after 14 minutes, against under a minute without regions. One
  29 by 21 tile box for port admission and the skid buffer did the same (over 12 minutes).

The heap placer honours regions during placement but does badly on this design without
any: on seed 1 its placed wirelength was 556,000 against 385,000 from the static placer, and
its router still had 120,000 of 153,000 arcs left after 36 minutes. We keep the static
placer.

A flush region for the flush reader and ring writer (X43-83, Y0-30) made the router 4 to 5
times slower per iteration than on a plain seed routed on the same busy machine. Unconstrained, 2,124 of the reader's 2,342 OR tree
cells sit outside that box, next to the page RAMs that they read, and the box pulled them
all to the top centre. We dropped it. The ZBT controllers and the upload unit stay free
too, since their pins already hold them in place.

Results
-------

The runs in the table used one netlist of the working tree (checksum c41255e01028285b), nextpnr-ecp5
0.11.1 with the options of ``flow/full/pnr.sh``, one process per seed, while the machine
ran about 27 jobs on 15 cores. Fmax in MHz after routing, from the run record
``runs/floorplan-20261221``, which also has the trials that led here:

=============  ======  ==========  ======  ======  ======  ======
Clock          Target  Run         Seed 1  Seed 2  Seed 3  Seed 4
=============  ======  ==========  ======  ======  ======  ======
core_clk       100     plain       98.43   94.90   94.35   80.81
                       floorplan   97.01   113.79  101.22  103.95
sram_clk       133.33  plain       117.66  118.50  118.88  116.10
                       floorplan   129.18  130.75  120.90  128.14
rx0_clk        150     plain       194.48  171.70  175.53  158.78
                       floorplan   220.26  187.37  205.97  217.91
rx1_clk        150     plain       158.65  202.72  148.90  197.59
                       floorplan   198.85  202.51  196.16  193.05
=============  ======  ==========  ======  ======  ======  ======

The placed wirelength falls by 31 % (378,945 to 390,436 without the floorplan, 263,150 to
269,562 with it), and routing takes 315 to 456 s against 857 to 1,567 s. core_clk
passes on three of the four seeds instead of none, and the receive clocks pass on all of
them, where plain seed 3 misses rx1_clk. sram_clk gains 2 to 12 MHz and still misses on
every seed. Its worst path now lies inside the ring, from the drain reader's descriptor pop
to the drain FIFO's push and Gray count, through 7 LUTs in a row. The worst core_clk path
runs between port admission, the stager's free-half state and the skid buffer's advance
and slot registers, on every seed.

A later netlist of the working tree (checksum 8198072365a5cb23) has the stager RAMs
instantiated with their output registers on. On its seed 1 the floorplan meets every clock
(sram_clk 137.84 MHz, core_clk 121.49 MHz), while the plain run misses sram_clk at
124.33 MHz. Floorplan seeds 2 and 3 meet core_clk (116.86 and 137.08 MHz) and miss
sram_clk at 129.82 and 124.88 MHz.

With the registered ring paths of commit 5c0d651 as well, every seed of 1 to 4 meets
every clock and hold with the floorplan (sram_clk 133.5 to 143.7 MHz, core_clk 119.6 to
135.4 MHz, runs/full-20261221-floorplan), and place and route takes 11 minutes a seed.

With the mask and the narrowed receiver boxes (commit 3cfeb8d, runs/full-mask-20261221)
every seed of 1 to 4 meets every clock: core_clk 139.1 to 143.4 MHz, sram_clk 148.3 to
158.3 MHz, bridge_pll_clk 104.8 to 120.4 MHz, with 88 block RAMs of each port in its own
half, and place and route takes 12 to 13 minutes a seed.

The picture ``runs/floorplan-20261221/placement.png`` shows seed 1 with the
receiver and half boxes and the page RAM groups outlined, drawn by
``scripts/placement_png.py --regions`` from the routed JSON and the floorplan output.
``scripts/floorplan/placement_report.py`` counts the cells placed inside each box and the
block RAMs of each port in each half, which is the floorplan report that R11
and R24 ask for. On all three floorplanned seeds each port's 84 block RAMs lie in its own
half, and the ring RAMs split 3 and 1 or 2 and 2. Without the floorplan 16 to 19 page
RAMs of each port lie in the other half.

Open
----

- The legaliser stall is explained by the tile control-set rule above, but not proven
  cell by cell: nextpnr names no cell when the static placer's legaliser loops, and the
  binary has no symbols. The evidence is indirect. A trial that narrowed each half's
  logic to the columns beside its box (half 1 at 60 % of its flip-flop sites) stalled all
  four seeds; a trial that cut the box out of the half's logic sites let all four
  legalise, but the annealer that refines the placement then spun on seed 4; a trial
  without receiver boxes legalised all four seeds but missed sram_clk on two (127.4 and
  128.6 MHz) and let core_clk fall to 103.5 MHz. On the larger boxes seed 2 was still
  legalising 2.5 minutes after it began, when the other seeds had finished, so the margin
  is not wide. ``flow/full/pnr.sh`` still stops a legaliser that has printed nothing for 20
  minutes.
- The ring, the upload unit and the register file are placed freely. bridge_pll_clk had
  the least margin of the mask design, 4.8 % on seed 2, on the path from the command
  FIFO's count to the tristate control of the bridge data pins, before the bridge's
  restructure.
- The link monitor's receive reset request flop now sits in its port's half, and the
  receive reset crossing of port 1 passes by 0.36 ns on seed 2 (4.64 ns against 5.0 ns).
  Its leaf name is yosys's, so the script does not pick it out by name.
