..  ==========================================================================
..  spec_floorplan.rst    Hakeon-IQC floorplan
..  ==========================================================================

6 Floorplan
===========

The block is one rectangle at 1.6:1 with its wide side horizontal. Eight
capture macros stand in two columns on the south edge, the six statistics and
coefficient macros hang from the north edge, and the logic fills the channels
between them and the middle band. A keep-out for the converter-clock PLL takes
the northeast corner. The floorplan is built by the flow's own scripts from
the synthesized netlist, and the figures below are those of the current
netlist.

6.1 Die size
------------

The block was planned at about 80,000 standard cells, the count of the first
synthesis at four parallel lags. The library has no full-adder cell, so each
partial-product bit of the correlator, aligner and solver multipliers maps to
about three cells, which is 2.5 times the first estimate of 32,000. The size
limit of 160,000 cells is twice the planned count, because synthesis settings
alone move the count by half.

The die was sized once, so that the starting utilization, the synthesized
standard-cell area plus the macro area over the core area less the keep-out,
was 53%, and the outline was then frozen with the RTL. The cell area is
counted after the buffers that ABC inserts are removed and before scan flops
and tie cells are added. The core starts on the first site and row boundary
10 um in from the die edge, and the same margin is kept at the top and east.
With the width fixed at 1.6 times the height, the condition is a quadratic in
the die height, which gave 435 rows of 3.78 um. The floorplan script now
builds the frozen outline of 2,667.17 x 1,666.98 um from the flow settings,
checks it against the site and row grid, and only reports the starting
utilization of each new netlist, so that the supply taps of the sign-off
configuration stay on the die's TopMetal2 straps.

The sizing that froze the outline, from the netlist of run R05 after ABC's
buffers are removed, is given below.

.. table:: Die sizing

   ================================  ===================
   Item                              Value
   ================================  ===================
   Standard cells at synthesis       73,648
   Standard-cell area                1,040,295 um2
   Macro area (14 SRAMs)             1,152,510 um2
   Die                               2,667.17 x 1,666.98 um
   Core                              2,646.72 x 1,644.30 um
   Core origin                       (10.08, 11.34) um
   Rows                              435
   Keep-out                          533.57 x 419.58 um
   Core area less keep-out           4,138,411 um2
   Starting utilization              52.99 %
   ================================  ===================

The cell area is 1.7 times the 600,000 um2 of the first estimate, so the die
is larger than the 2,360 x 1,475 um that the estimate gave. The macro
arrangement below does not depend on the die size.

6.2 Keep-out
------------

The keep-out covers one fifth of the die width and one quarter of its height
at the northeast corner. Its west and south edges are moved outward to the
next site and row boundary, so that no partial row is left beside it. It holds
a hard placement blockage and a routing blockage on every routing and cut
layer. Rows are cut back to its west edge, and every power strap that would
enter it is cut at its edge, so it contains no cell and no metal.

6.3 Macros
----------

Every SRAM has all its signal pins on the bottom edge in R0. An SRAM in MX
therefore has its pins on the top edge. Macros are placed in facing pairs, so
that each pin row faces a logic channel of 100 um between the two macros of a
pair. A halo of 10 um is cut from the rows around each macro, which leaves
80 um of rows in every channel. Back-to-back edges without pins are 20 um
apart. Macro corners lie on the site and row grid of the core, and a macro
stacked from the south edge is rounded up to the next row so that no channel
narrows.

The capture columns are stacked from the south edge of the core. The
transmit column is flush with the west edge of the core, and the loopback
column stands 80 um in from the east die edge, where the loopback input
registers are placed. The statistics and coefficient macros form two rows
under the north edge, west of the keep-out, 40 um apart within a row.

The placement of each macro is listed below with the lower-left corner of its
outline.

.. table:: Macro placement

   ======  ================================  ======  ==========  ==========
   Macro   Instance                          Orient  x (um)      y (um)
   ======  ================================  ======  ==========  ==========
   TX0L    u_sram_tx0l/u_macro               MX         10.080      11.340
   TX0H    u_sram_tx0h/u_macro               R0         10.080     249.480
   TX1L    u_sram_tx1l/u_macro               MX         10.080     408.240
   TX1H    u_sram_tx1h/u_macro               R0         10.080     646.380
   LB0L    u_sram_lb0l/u_macro               MX       1884.000      11.340
   LB0H    u_sram_lb0h/u_macro               R0       1884.000     249.480
   LB1L    u_sram_lb1l/u_macro               MX       1884.000     408.240
   LB1H    u_sram_lb1h/u_macro               R0       1884.000     646.380
   STAT0   u_stat_store/g_macro[0].u_sram    R0         10.080    1534.680
   STAT1   u_stat_store/g_macro[1].u_sram    R0        646.560    1534.680
   COEF0   u_sram_coef0/u_macro              R0       1283.040    1534.680
   STAT2   u_stat_store/g_macro[2].u_sram    MX         10.080    1315.440
   STAT3   u_stat_store/g_macro[3].u_sram    MX        646.560    1315.440
   COEF1   u_sram_coef1/u_macro              MX       1283.040    1315.440
   ======  ================================  ======  ==========  ==========

The capture columns end at 783.35 um and the inner north row starts at
1,315.44 um, so the middle band for the pre-correctors, the command block and
the MBIST controller is 532 um high. The centre of the south half, between the
two columns, is 1,171 um wide.

6.4 Pins
--------

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. No pin is placed on the north edge or beside the keep-out. Each
group of ports is held to an interval of its edge, as listed below.

.. table:: Pin edges

   ======  ======================  ==============================================  =====
   Edge    Interval (um)           Ports                                           Count
   ======  ======================  ==============================================  =====
   West    793.35 to 1,305.44      ``bb0_*``, ``bb1_*``, ``cmd_*``, ``rsp_*``,     138
                                   ``clk_core``, ``rst_core_n``
   East    21.34 to 783.35         ``orx_i``, ``orx_q``, ``orx_valid``             25
   East    793.35 to 1,217.40      ``dac0_*``, ``dac1_*``, ``orx_sel``,            60
                                   ``rst_conv_n``
   East    1,232.28                ``clk_conv``                                    1
   South   722.91 to 1,874.00      ``scan_*``, ``test_mode``, ``mbist_*``          21
   ======  ======================  ==============================================  =====

The west interval is the middle band between the transmit column and the
north rows. On the east edge the loopback inputs face the loopback column, and
the DAC outputs leave from the middle band. ``clk_conv`` enters 15 um below
the keep-out, next to the PLL that will occupy it. The south interval lies
between the two capture columns.

6.5 Power grid
--------------

The grid carries ``VDD`` and ``VSS``. Metal1 rails follow the rows and are
joined to vertical TopMetal1 straps by stacked vias. Horizontal TopMetal2
straps cross the TopMetal1 straps. Over each SRAM, horizontal Metal5 straps
cross the macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes on Metal4 and
join the TopMetal1 straps above. Signals route on Metal2 to Metal5, so Metal5
is shared between signals and the SRAM straps.

The straps are listed below. The pitch is that between two straps of one
net, and the straps of the other net lie halfway between them.

.. table:: Power straps

   ==========  ===========  ==========  ==========  ===========  ========
   Layer       Direction    Width (um)  Pitch (um)  Offset (um)  Extent
   ==========  ===========  ==========  ==========  ===========  ========
   Metal1      horizontal   0.44        3.78        rows         core
   Metal5      horizontal   2.0         20.0        4.0          SRAMs
   TopMetal1   vertical     4.0         75.6        20.0         die
   TopMetal2   horizontal   6.0         75.6        20.0         core
   ==========  ===========  ==========  ==========  ===========  ========

Each rail is fed from the chip's TopMetal2 ring at five taps, three on the
south edge and two on the north edge west of the keep-out. A tap is a
TopMetal2 block pin of 6 x 6 um over the end of a TopMetal1 strap of its net,
joined to it by the same via array as a strap crossing. These taps are the
only pins of the supply nets and the only sources in IR analysis. The south
taps sit near one sixth, one half and five sixths of the die width, and the
north taps near one quarter and three quarters of the width west of the
keep-out.

.. table:: Supply taps

   ======  =====  ====================================
   Net     Edge   Tap centres, x (um)
   ======  =====  ====================================
   VDD     south  445.88, 1,353.08, 2,184.68
   VDD     north  521.48, 1,579.88
   VSS     south  408.08, 1,315.28, 2,222.48
   VSS     north  559.28, 1,617.68
   ======  =====  ====================================

6.6 Scan chains
---------------

Every flip-flop except the spares is replaced by its scan twin
(``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``) before the power grid is
built, and its SCE pin is joined to ``scan_en``. After a first placement the
flops of each clock domain are cut into vertical strips of equal count, one a
chain, and each strip is walked in bands of 40 um, alternately west and east.
No chain mixes domains. A chain that would end on the first stage of a
synchronizer ends on the nearest earlier flop instead. The tie cell on each
``scan_out`` bit is replaced by a buffer from the last flop of its chain.

The chains of run R05 are listed below.

.. table:: Scan chains

   =====  ========  =====
   Chain  Clock     Flops
   =====  ========  =====
   0      clk_conv    876
   1      clk_conv    877
   2      clk_core  1,201
   3      clk_core  1,202
   4      clk_core  1,201
   5      clk_core  1,202
   6      clk_core  1,201
   7      clk_core  1,202
   =====  ========  =====

6.7 Placement
-------------

Global placement is timing driven and routability driven, at a target density
of 0.55. Its timing-driven passes keep the gate sizing and buffering that they
find, and the electrical repair after placement then buffers every net beyond
a fanout of 8. After legalization, setup is repaired in the func mode with a
margin of 0.1 ns, and the cells are legalized again. Global routing will reduce the capacity of Metal2 by 65%,
Metal3 by 50%, and Metal4 and Metal5 by 15%. These reductions are kept out of
placement, where they make the placer inflate cells until the core is packed.
Routing tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in
y, which matches the cell pin grid.

6.8 Spare groups
----------------

Spare cells stand in groups on a grid of 14 columns and 8 rows over the die,
190.5 um by 208.4 um apart, so that every cell lies within 150 um of a
group. A grid point inside a macro or the keep-out moves to the nearest
point 12 um outside it. Each group holds the cells listed below, with every
input tied low and every output open. A group has four ``sg13g2_tielo``
cells, because a tie cell drives at most 8 inputs. After legalization, a cell
farther than 140 um from every group, in a channel or at the die edge, gets a
group of its own beside it, until none is left. The
gates are marked dont_touch. The flops are not, because the tree builder
stops on a dont_touch flop, and they stay outside the scan chains.

.. table:: Spare group

   ==================  =====  ===========
   Cell                Count  Area (um2)
   ==================  =====  ===========
   ``sg13g2_nand2_2``  1      10.89
   ``sg13g2_nor2_2``   1      10.89
   ``sg13g2_inv_4``    1      10.89
   ``sg13g2_buf_4``    1      14.52
   ``sg13g2_mux2_1``   1      18.14
   ``sg13g2_a21oi_2``  1      14.52
   ``sg13g2_xor2_1``   1      14.52
   ``sg13g2_and2_2``   1      10.89
   ``sg13g2_o21ai_1``  1      9.07
   ``sg13g2_dfrbp_1``  2      105.24
   ``sg13g2_tielo``    4      29.03
   Group                      248.60
   ==================  =====  ===========

The 112 groups of the grid take 27,843 um2, about 2% of the standard-cell
area.

6.9 Clock trees
---------------

Each clock gets its own tree under the library's fanout limit of 8: leaf
clusters of at most 8 sinks within 60 um, buffers every 200 um along the
trunk, ``sg13g2_buf_4`` to ``sg13g2_buf_16`` and ``sg13g2_buf_16`` at the
root. The clock gates' own trees are built below them.

The tree builder balances the trees with Metal4's wire resistance and
capacitance, and global routing keeps clock nets on Metal3 to Metal5.

Metal4 is blocked over an SRAM and Metal5 runs east to west, so a clock wire
cannot cross a row of SRAMs. It detours through a gap between macros, which
the tree builder's estimate does not see. In run R06 the 433 registers of the
north channel, between the statistics and coefficient rows, were clocked
1 ns after the rest. Before the tree is built, every channel between two
stacked rows (at most 150 um apart) is therefore given entries: the middle
of each gap in the row nearer the die centre, and each end of the channel
that opens onto free core. For every clock net, the sinks inside a channel
are moved behind an ``sg13g2_buf_16`` at the nearest entry, and the tree
builder makes a tree inside the channel below it. Tree points inside a
channel are only used for sinks in the same channel.

The tree builder balances gated trees against the free tree only coarsely.
After the tree, each clock gate's clock pin is moved to the tree buffer whose
arrival brings the mean arrival of the gate's registers to that of the free
registers, in three rounds. Gates within 0.08 ns are left in place, and a
buffer that already drives 8 pins takes no more.

Every SRAM clock pin is clocked about 0.7 ns ahead of its neighbouring
registers, because the SRAM inputs need up to 0.85 ns of hold against their
clock. The SRAMs' ``A_CLK`` and ``B_CLK`` pins are taken off their nets
before the tree is built. Each is then driven by its own ``sg13g2_buf_8``,
beside the macro or at the channel's nearest entry where the pin faces a
channel. The buffer is fed from the tree buffer whose arrival comes nearest
the mean late arrival of the 32 or more registers within 250 um of the pin,
less 0.7 ns. The choice is repeated up to four times with the measured miss.
The BIST clock pins hang on the trees of the BIST clock gates, whose own
clock pins are moved up the core tree by the time that their pins stand
behind the same target.

After the tree the SDC is read again with the tree built, so that the port
budgets count from the registers' mean clock arrival, and setup and hold
are repaired at the slow and fast corners together.

6.10 Routing, decap and fill
----------------------------

Signals route on Metal2 to Metal5. Global routing reduces the capacity of
Metal2 by 65%, Metal3 by 50%, and Metal4 and Metal5 by 15%. After global
routing the design is repaired again against the routed wires, and antenna
violations are repaired with diodes at a ratio margin of 15%.

Decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``) is placed before detailed
routing. The gaps of every row are filled with decap, and cells are then
removed evenly in row order until 5% of the standard-cell area is left. The
detailed router then runs up to 64 passes, followed by up to three rounds of
antenna repair and rerouting.

An ECO stage extracts the routed block with the platform's rules, in an
OpenROAD session of its own because extraction drops the router's patches
from the database it reads. The cut layers get the technology LEF's via
resistances back before extraction, since the platform's RC settings leave a
tenth of them in the database. The rules are nominal, so the capacitance is
scaled by 1.12 for the slow corner and by 0.88 for the fast corner, and each
corner reads its own SPEF. Where a path misses, the design rules and then
setup and hold are repaired, the legalizer places new and resized cells and
may move their neighbours, and the nets on every changed or moved cell are
routed again. Changed nets are estimated from placement, and every other net
keeps its extracted parasitics. Filler cells then close the rows, and metal
fill is added by the platform's rules and taken out of the keep-out again
before the GDS is streamed with the kit's cell and SRAM layouts.

6.11 Fill
---------

Activ and Metal1 to Metal5 fill is added to the streamed GDS by
``scripts/fill_gds.py`` after the router's own fill. It uses the filler datatype of each
layer and is built from rectangular tiles. Each pass places one tile size,
and every polygon of the free area chooses its own tile origin. Tiles of two
neighbouring polygons can then come closer than the fill spacing, so both
tiles of such a pair are dropped. The next pass fills what is left, with the
kept tiles grown by the fill spacing removed from it. Passes run from
5 x 5 um tiles down to 1 x 1 um. The narrow side of a tile steps with the
free strips between routing tracks, which are 4 to 11 tracks wide (1.35 um
and up by 0.48 um between vertical wires, 1.05 um and up by 0.42 um between
horizontal ones), and the long side is 5, 3.5, 2.5 or 1.5 um.

The spacings used are listed below. Each spacing to a drawn layer carries a
margin over the kit's rule, so that no tile lands exactly on the limit.

.. table:: Fill spacings

   ==================================  ==========  ===========
   Rule                                Kit (um)    Used (um)
   ==================================  ==========  ===========
   Fill to fill, every layer           0.42        0.42
   Metal fill to same metal            0.42        0.425
   Metal fill to TRANS                 1.0         1.01
   Activ fill to Activ                 0.42        0.43
   Activ fill to GatPoly and Cont      1.1         1.11
   Activ fill to NWell and nBuLay      1.0         1.01
   Activ fill to PWell:block           1.5         1.51
   Metal fill width                    1 to 5      1 to 5
   Activ fill width                    1 to 5      1 to 4.9
   ==================================  ==========  ===========

Fill is kept out of the areas below.

.. table:: Fill exclusions

   =====================  ==========================================
   Area                   Layers
   =====================  ==========================================
   Keep-out plus 1 um     every layer, router's fill there removed
   SRAMs plus 2 um        Activ, Metal1 to Metal4
   Die edge, 1 um         every layer
   Cell outlines          Activ
   =====================  ==========================================

The keep-out is taken as the floorplan places it (533.57 x 419.58 um, see
section 6.2). The box given by the keep-out fractions is moved out to the
site and row grid of the cells, and the run stops if any cell lies inside.
The SRAM layouts hold no Metal5, and the SRAM abstracts block Metal1 to Metal4
only, so Metal5 fill covers the SRAMs between the Metal5 straps.

The layers are filled in four processes, and the script prints the global
density and the worst 800 um window per layer from an area count on the grid
that the window edges make. It runs in 4.7 minutes.

The densities of the filled GDS of run R06, as given by the kit's density
deck, are listed below. The worst window is from the fill script's count,
which agrees with the deck's global figures to 0.05%.

.. table:: Fill density, run R06

   ========  ==========  ============  ==============
   Layer     Global (%)  Worst window  Worst window
                         (%)           origin (um)
   ========  ==========  ============  ==============
   Activ     36.75       23.49         1867.17, 866.98
   Metal1    44.37       32.6          1867.17, 866.98
   Metal2    39.35       27.1          1867.17, 866.98
   Metal3    38.60       25.3          1867.17, 866.98
   Metal4    46.16       34.0          1867.17, 866.98
   Metal5    51.15       33.9          1867.17, 866.98
   ========  ==========  ============  ==============

The specification's limits are 35% global and 25% in every window. Activ
misses the window limit in the northeast window, which holds the whole
keep-out. That window is 640,000 um2, of which the keep-out takes 223,875 um2
(35.0%) and cell outlines 407,181 um2. The cells hold 145,169 um2 of Activ,
and the 8,944 um2 outside both take 5,056 um2 of fill, which gives
150,343 um2 (23.49%) against the 160,000 um2 required. Even with the whole
free area covered, Activ would reach only 24.1%, so the miss is a property of
the floorplan and not of the fill.

The fill was checked with the kit's decks, with the results below.

.. table:: Fill checks, run R06

   ==============================================  ==========  ========
   Check                                           Markers     Result
   ==============================================  ==========  ========
   Fill tables (activfiller, metalnfiller)         0           pass
   Maximal deck with filler rules, filler layers   0           pass
   Density deck                                    1 (AFil.g2) fail
   Keep-out search, fraction box                   0           pass
   Keep-out search, floorplan box                  0           pass
   ==============================================  ==========  ========

The maximal deck runs on a copy that holds only the filler layers with TRANS
and PWell:block, so its spacing rules to drawn shapes are covered by the fill
tables instead.
