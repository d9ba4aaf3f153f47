Armyworm-ME specification
=========================

Armyworm-ME is the integer motion estimator of a broadcast HEVC encoder. For
every 16x16 luma block of a frame it predicts a vector from per-frame affine
global-motion parameters, fetches an 80x48 search window around the
prediction from each of two reference frames, and hands the block to one of
eight identical search partitions. Each partition runs a TZ-style pattern
search over its two windows and returns the best integer vector with its cost
and SAD for each reference. The top returns the results in raster order on a
96-bit link to the mode-decision block, which does the fractional refinement.
The design is built in ASAP7 at 1.188 GHz as a top level, ``armyworm_me``,
that holds eight hardened copies of one partition, ``search_partition``.

Everything seen at the ports and registers, and what a reset of each domain
does, is specified in *Armyworm-ME interface*. The search itself is defined
exactly in *Search program*.

Units
-----

.. list-table:: Top level
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``axil_regs``
     - AXI4-Lite slave on ``axil_clk``. Holds the staged parameter set for
       the next frame, its pending flag, the status bits and the interrupt.
       The set and its flag stay in this domain until the core takes them.
   * - ``gm_predictor``
     - Evaluates each reference's affine model at the block centre in fixed
       point and rounds it to integer samples. One multiplier shared over
       several cycles is enough, since a block has 600 cycles.
   * - ``window_mapper``
     - Places the 80x48 window around the prediction, moves it inside the
       frame without shrinking it, and issues one request per window row.
   * - ``fetch_engine``
     - AXI4 read master. One INCR burst of 3 or 4 beats per row, split at
       4 KB boundaries, in order on one ID. It starts a block's reads only
       when the target partition has a free fill buffer, and rotates and
       packs the returned bytes into 64-bit window words.
   * - ``dispatcher``
     - Assigns block n to partition n mod 8. The window side, in slot 3,
       sends each partition a descriptor and 240 fill beats. The source side
       registers the source pins at the south edge and keeps a queue of four
       beats behind them, which grants ``src_ready`` by credit because the
       pins are a cycle away. It packs two beats into one row of 16 8-bit
       samples, sends the rows up the spine with a valid for each partition,
       and decides when a frame starts.
   * - ``result_collector``
     - Takes the two result words of each block from partition n mod 8 over
       one result chain that passes every partition, so the link stays in
       raster order.
   * - ``clock_gate``, ``reset_sync``, ``sram_256x64``, ``sram_64x256``
     - Wrappers around the kit's ICG, the reset synchronizer and the two
       SRAM macros. No other module instantiates a kit cell.

.. list-table:: Partition
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``fill_port``
     - Writes descriptors and window words into the fill buffer and tracks
       which buffer belongs to the search.
   * - ``source_buffer``
     - Writes source rows into eight block slots of the source SRAM and
       serves the search one row a cycle.
   * - ``row_aligner``
     - Rotates the four bank words into window order and selects the span of
       16 + C - 1 samples that a group row needs.
   * - ``sad_array``
     - C x 16 absolute differences a cycle, adder trees, and a row
       accumulator for each candidate.
   * - ``cost_select``
     - Adds lambda times the bit count of the vector difference, and finds
       the best candidate of the group and the running best of the
       reference.
   * - ``search_sequencer``
     - Runs the search program for both references, interleaved, from a ROM
       of point lists, and takes the stage decisions.

C is the parameter ``CANDIDATES``, the number of horizontally adjacent
candidates evaluated together. Any value from 6 to 10 keeps the search within
its cycle budget. It is 6 as built: the first synthesis gave 29,070 cells a
partition at 8, 27,159 at 7 and 24,457 at 6, and 6 comes nearest the planned
25,000 (``runs/search_partition_place.rst``).

Data flow
---------

Software writes a parameter set and commits it, and the core takes the set at
the first block of the frame. For each block the predictor gives a vector per
reference, and the window mapper turns it into a window origin and 96 row
requests, 48 for each reference. The fetch engine reads these rows as soon as
the block's partition has a free fill buffer. The returned rows are rotated to
the window origin, packed into 64-bit words and sent along the spine as one
descriptor beat and 240 fill beats. Meanwhile the source pixels of the block
arrive at the south edge, 32 beats a block, and travel up the spine to the same
partition as 16 rows.

A partition swaps its two window buffers when its search is idle, the fill
buffer holds a complete block, and the block's source slot is full. It then
searches the block against both references and leaves two result words in its
output buffer. The result chain collects them in block order, and they leave
on the notch edge, reference 0 first.

Search pipeline
---------------

A group is C adjacent candidates on one row, read as 16 window rows, one a
cycle. A group's result is known at most 11 cycles after its last row is read,
and a group that depends on that result can be read from then on. The stages
of this loop are:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Stage
     - Work
   * - 1
     - address
     - The sequencer forms the four bank addresses of the row from x0, the
       row and the reference.
   * - 2
     - SRAM
     - The four banks of the active buffer are read. The source SRAM is read
       on alternate cycles, two rows a word.
   * - 3
     - rotate
     - The four 64-bit words are rotated so that the first word of the span
       comes first.
   * - 4
     - span select
     - The 16 + C - 1 samples of the span are taken from the 32 read.
   * - 5
     - absolute difference
     - C x 16 differences against the source row.
   * - 6
     - tree
     - The first levels of the adder trees.
   * - 7
     - tree with accumulate
     - The last levels, added into each candidate's row accumulator.
   * - 8
     - cost
     - After row 15, lambda times the bit count is added to each SAD.
   * - 9
     - group best
     - The lowest cost of the group, the lowest index on equal costs.
   * - 10
     - running best
     - Compared with the running best of the reference, ``best_distance``
       updated, and the next stage or round chosen.
   * - 11
     - next address
     - The next group's x0 and row, taken from the new centre.

The sequencer alternates the groups of the two references, so while both are
active the other reference's 16-cycle group covers the loop. The rules for
issue and waiting are in *Search program*, section Pipeline and interleave,
and the program is in its section Program.

Search budget
-------------

Following the section Bound of *Search program*, a reference evaluates at
most 2 + 28 + 9K + 24 groups, where K is the number of raster groups per row.
At 16 cycles a group the two references need at most these read cycles:

.. list-table::
   :header-rows: 1

   * - C
     - K
     - Groups per reference
     - Read cycles, two references
   * - 6, 7, 8
     - 9
     - 135
     - 4,320
   * - 9
     - 8
     - 126
     - 4,032
   * - 10
     - 7
     - 117
     - 3,744

A reference can wait on its own result at no more than seven points: after the
start stage, after the expansion, after the raster, between the four
refinement rounds, and at the end. Each wait is at most 11 cycles. Even if the
interleave hid none of them, they would add 2 x 7 x 11 = 154 cycles, so the
reads and waits take at most 4,320 + 154 = 4,474 cycles. The buffer swap adds
5 cycles when the next block is ready: the finished search stops, the buffers
swap, the sequencer starts its program, and the generator takes two cycles to
place the first group. A block therefore takes at most 4,479 cycles, 321
within the 4,800-cycle budget.

Memory maps
-----------

Window memory is eight ``sram_256x64``, four banks by two buffers. A window
row of 80 samples is ten 64-bit words, and linear word L = 10r + w holds
samples 8w to 8w + 7 of row r. Word L of reference f is stored in bank L mod 4
at address 128f + L div 4:

.. list-table::
   :header-rows: 1

   * - Bank address
     - Content
   * - 0 to 119
     - Reference 0, linear words with L mod 4 equal to the bank number
   * - 128 to 247
     - Reference 1, the same
   * - 120 to 127, 248 to 255
     - Unused

A fill beat with address a of reference f carries words 4a to 4a + 3, which
go to banks 0 to 3 at the same address 128f + a, so one beat writes all four
banks. Four consecutive words of a row always lie in four different banks,
and a span of at most 25 samples touches at most four words. Any group row is
therefore one read of all four banks. For example, with C = 8 a group at
x0 = 37 on window row 3 needs samples 37 to 59. These are words 4 to 7 of the
row, linear words 34 to 37, in banks 2, 3, 0 and 1 at addresses 8, 8, 9 and 9
(136, 136, 137 and 137 for reference 1). The aligner rotates by two words and
takes the span from sample 5 of the first word.

The source memory is one ``sram_64x256`` with eight block slots of eight
words. Word k of slot s, at address 8s + k, holds row 2k in bits 127:0 and
row 2k + 1 in bits 255:128, each 16 samples of 8 bits. Row 9 of the block in
slot 5, for example, is the upper half of the word at address 44. The search
reads one word every other cycle, and a pair of rows is written in one of the
cycles between. Slots are used in the order of the partition's blocks. A slot
is marked full on its block's last row and freed when that block's search
ends, so the source port can run up to seven blocks ahead of the search.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Blocks in a 3840x2160 frame
     - 240 x 135 = 32,400
   * - Blocks a second needed at 60 frames a second
     - 1.944 million
   * - Blocks a second supplied, 1.188 GHz / 600 cycles
     - 1.98 million
   * - Cycles a block in one partition, at most
     - 4,800, so eight partitions return a block every 600

An 80-byte window row whose start is spread evenly over the 32 bytes of a
beat takes 3 beats when it starts in the first 17 bytes and 4 otherwise, or
(17 x 3 + 15 x 4) / 32 = 3.47 beats on average. A block needs 2 x 48 rows,
which is 333 beats in 600 cycles, so the fetch port is about 56% busy, and 64%
if every row took 4 beats. The fill bus along the spine carries 241 beats a
block (40%), the source port 32 beats (5%) and the result link 2 words.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle with all its ports on the east edge, placed at R0
in the west column and mirrored (MY) in the southeast column, so that its
ports always face the spine. The eight window SRAMs stand at the west end in
four columns of two. Each column is one bank, buffer A below buffer B. The
kit's SRAM pins lie on one edge, so each SRAM is mirrored to face its pins
east into a routing channel, which also takes the hold buffers on the SRAM
inputs. East of the columns lie the aligner, then the SAD array with the
source SRAM beside it, then cost-select and the sequencer near the port edge.
The partition routes on M1 to M6 and has its supply pins on M6. Over a band
30 um wide along its port edge it leaves M6 to its supply straps, so that the
top can jog from the spine onto its M7 buses anywhere along the partition's
height (``runs/armyworm_me_groute.rst``, section M6 over the port bands).

The outline is sized from the first synthesis and frozen at RTL freeze. Its
first estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells, 25,000 x 0.13 um2
     - 3,250
   * - Times 1.35 for scan (11 to 13%), clock tree, hold buffers and repair
     - 4,388
   * - Window SRAMs, 8 x 16.72 x 42.0 um
     - 5,618
   * - Source SRAM, 33.25 x 46.8 um
     - 1,556
   * - Cells and macros
     - 11,562
   * - Core area at 53% utilization, 11,562 / 0.53
     - 21,814

The height is set by a column of two window SRAMs (84 um) with about 13 um of
rows above and below it, which gives 110 um. The width is then 21,814 / 110,
about 198 um. The utilization counts standard cells with taps plus macros
over the core area, and must be 53% on the frozen outline.

The outline was then set the same way from the first synthesis at
CANDIDATES 6, whose cells take 3,355 um2: 3,355 x 1.35 + 7,174 = 11,703 um2
at 53% is 22,081 um2, a core of 199.0 x 111.0 um and a die of 201.2 x
113.1 um with its 1.08 um margin. ``flow/search_partition/outline.tcl``
holds it.

Top
~~~

The top's bounding box is W x H with its northeast quarter cut out for the
mode-decision block, which leaves an L. A vertical spine, 12 um wide, runs the
full height with its east edge on x = W/2, so in the north half it ends on the
notch edge. The west column holds six slots of partition size and the
southeast column three partitions:

.. list-table::
   :header-rows: 1

   * - Place
     - y (um)
     - Content
   * - West column, slot 5
     - 582 to 692
     - Partition 4, R0
   * - West column, slot 4
     - 468 to 578
     - Partition 3, R0
   * - West column, slot 3
     - 354 to 464
     - Top logic
   * - West column, slot 2
     - 240 to 350
     - Partition 2, R0
   * - West column, slot 1
     - 126 to 236
     - Partition 1, R0
   * - West column, slot 0
     - 12 to 122
     - Partition 0, R0
   * - Southeast column
     - 240 to 350, 126 to 236, 12 to 122
     - Partitions 7, 6 and 5, MY

The main sizes follow from the partition outline:

* W / 2 = 198 (partition) + 12 (spine) = 210 um, so W = 420 um. The west
  column stands on the west edge, because the only pins there are at slot 3,
  which holds the top logic. The southeast column starts at W / 2, and the
  12 um that remain of the east half form the east margin.
* H = 12 + 6 x 110 + 5 x 4 + 12 = 704 um, from a 12 um margin on the south
  and north edges, six slots, and 4 um between slots. The inner corner at
  H / 2 = 352 um falls in the middle of the gap between slots 2 and 3, and the
  southeast column ends at 350 um, just below the notch.
* Every channel is at most 12 um wide. The spine is 12 um, the gaps 4 um
  and the margins 12 um.

With the partition's die of 201.15 x 113.13 um the same rules give a top of
426.3 x 722.8 um (``runs/armyworm_me_floorplan.rst``).

Slot 3 is placed at the inner corner on purpose. That corner has bumps on one
side only and so gets the least current, and slot 3 is mostly empty (the top's
16,000 cells need about 2,800 um2 of its 21,780 um2). Fetch pins and ``clk``
sit on the west edge at slot 3, beside the fetch engine, predictor, window
mapper, registers, the window side of the dispatcher and the collector. The
fill bus leaves slot 3 into the spine at the inner corner and turns north and
south, with one pipeline register in each row of partitions, shared by the
row's west and east partitions (rows 0 to 2 hold partitions 0 and 5, 1 and
6, 2 and 7). Source rows go straight up the spine from the south-edge
registers, through the same row stages. The result chain runs along the
spine, one stage a row, to the collector and leaves on the notch edge just above the inner
corner. AXI4-Lite is registered at the south edge and brought up to slot 3.
Horizontal top wiring stays in slot 3 and the margins, apart from the jogs
onto the bands, which run on M6 over each partition's port band.

Vertical top wiring uses M3, M5 and M7 in the spine, and M7 over a band about
30 um wide along each partition's port edge, where the partitions stop at M6.
Just south of the inner corner the vertical wires are:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - Fill bus with the valids and ``fill_free`` returns
     - about 283
   * - Source rows to the two northern partitions
     - 132
   * - Result chain
     - 98
   * - AXI4-Lite
     - about 98
   * - Scan chains north of the corner, ``scan_en``, ``test_mode``
     - 24
   * - Clocks and resets
     - 4
   * - Total
     - about 640

The spine gives 333 tracks on M3, 250 on M5 and 187 on M7 (pitches of 36, 48
and 64 nm over 12 um), 770 in all, and the two M7 bands give 2 x 468, about
930. The section is therefore about 37% full before power straps. The first
top placement and global route measure this section by section, in the run
record of the top's global route.

Clocking
--------

``clk`` runs at 1.188 GHz (841.7 ps). ``axil_clk`` at 594 MHz (1683.4 ps) is
divided from ``clk`` outside the design, so its rising edges fall on every
other rising edge of ``clk``. The two clocks are timed together as related
clocks. All their crossings lie between ``axil_regs`` and the core registers
beside it in slot 3, and they are synchronous, with no synchronizers. A core event that the
register domain must see is held for two ``clk`` cycles, so exactly one
``axil_clk`` edge samples it.

``clk`` enters on the west edge at slot 3. Its trunk runs east to the inner
corner and turns into the spine, so the north branch to slot 5 and the south
branch to slot 0 and partition 7 are equally long (about 285 um each). Every
partition is tapped where its port edge meets the spine. Inside a partition
its own tree adds an insertion delay I. The top's own registers (slot 3, the
spine pipeline registers and the edge registers) are clocked with I added, so
that every ``clk`` register of both levels sees one insertion delay, the
top's delay to the partition clock pins plus I. ``axil_clk`` enters on the
south edge, and its tree must reach the crossing registers in slot 3 at the
same insertion delay as ``clk`` does there.

The core clock skew must be at most 100 ps through the hierarchy: the latest
rising ``clk`` arrival at any register or SRAM clock pin of either level
against the earliest, at SS, as the flat skew check reads it. The budget
below puts the top's own registers inside the span of the partitions'
registers, so that the skew through the hierarchy is the partitions' span
alone. The figures measured are the flat check's on the layout of
``e9df361`` (runs/armyworm_me_route6.rst).

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Measured (ps)
   * - Inside a partition (its own tree, latest against earliest register)
     - 65
     - 64.3
   * - Between the clock pins of the eight partitions (late arrivals)
     - 25
     - 20.0 (484.2 to 504.2)
   * - The partitions' registers together
     - 90
     - 85.7 (698.7 to 784.4)
   * - The top's own registers beyond the partitions' span
     - 0
     - 39.4 (741.1 to 823.8, the latest under ``clk_row_3``)
   * - Margin
     - 10
     -

The top's registers spread over 82.7 ps on that layout, which alone fits
inside the partitions' 85.7 ps only if it is aimed exactly. The top's tree is
therefore aimed by the ECO round's clock step (``clock_eco.tcl``) on the
extracted wires, in late arrivals at SS, the skew check's own measure: the
latest top register no later than the latest partition register where the
feeds allow (a row feed with no padding stage left may take its input one
trunk stage earlier), and every register group whose earliest register lies
below the partitions' earliest padded up to it. The partitions' span is taken
from their clock pins plus their model's clock tree (``min_clock_tree_path``
to ``max_clock_tree_path``); the model's earliest register lies 12.5 ps below
the flat timing's, which is kept as margin. The spread inside the top's feeds
comes mostly from the clock gates: on the routed database of
runs/armyworm_me_route6.rst the registers behind a gate arrived about 40 ps
after the ungated leaves of the same feed. If the budget cannot close with
the partition's present tree (65 ps of its own), that tree is rebuilt for
less skew and the partition signed off again.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay itself costs no budget. The partition's own port budgets
(about half the period on each side) are ours to choose, because a top
register stands beside every partition pin group. Setup uncertainty is 25 ps,
hold uncertainty 8 ps, with 5% OCV derates. Setup is judged at SS (0.63 V,
100 C) and hold at SS and FF. The SRAMs have a typical view only, which is
used at every corner with a 10% derate.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - IR budget at the virus power
   * - Partition
     - M1 and M2 rails, M5 and M6 straps, M5 twice as dense from the SRAM
       columns to 20 um past the source SRAM, and an M5 pair at each row end
       beside a macro. Supply pins on M6.
     - 0.4%, from its M6 pins to the cells
   * - Top
     - M7 straps, M8 and M9 straps fed by VDD and VSS bumps. The partitions'
       M6 pins are joined from M7.
     - 2.0%, from the bumps to the partition pins

The specification's limit is 3% static drop per rail at 1.25 times the
virus power. Static drop scales with current, so at the virus power itself the
budget is 3% / 1.25 = 2.4%. The drops of the two levels add, and we give the
top 2.0% because its long M9 and M8 paths dominate, leaving 0.4% for the
partition. At the 0.7 V of the typical corner, at which power is computed,
that is 14 mV for the top and 2.8 mV for the partition.

Bumps stand on a 50 um pitch over the L only, none over the notch, with VDD
and VSS in a checkerboard, so a rail's nearest bumps are 70.7 um apart on the
diagonal. Each bump is modelled as its pad footprint on the M9 straps. The
bump grid is centred on the inner corner, so the notch edges fall midway
between bump columns and rows. On the die of 426.3 x 722.78 um the sites
stand at x = 38.15 + 50i um (i = 0 to 7) and y = 36.39 + 50j um (j = 0 to
13), except over the notch, where i is 4 or more and j is 7 or more. A site
is VDD where i + j is even and VSS where it is odd. The L holds 84 sites
whose 16 um pads lie wholly over it, 42 for each rail. SRAM power for IR is
3 mW for each ``sram_256x64`` and 5 mW for the ``sram_64x256``. A partition
therefore draws about 29 mW in SRAMs and perhaps 10 to 15 mW in logic at the
virus load, about 2 W/mm2 or up to 63 mA at 0.7 V. The top grid is run early
with each partition drawing this estimated current.

The M7 band along each partition's port edge carries signals, and the
partition's M6 straps under it are fed only where the top's M7 vias land. To
keep that drop in the budget, M7 power straps run through the band between
signal groups, and the partition's own IR run is fed only at the points where
the top's M7 vias land on its M6 pins. The lateral drop along M6 under the
band is then counted in the partition's 0.4%.

Test
----

The design has full scan. After synthesis every flop is swapped for an ASAP7
scan flop, and the chains are stitched by location. Each partition has four
chains on ``clk``. The top adds two chains of its own ``clk`` registers and
one of its ``axil_clk`` registers, and brings every chain to its own pair of
top ports, 35 in all, as listed in *Armyworm-ME interface*, section Top ports.
Shift runs at 100 MHz on both clocks.

Clock gates are ICGs behind ``clock_gate``, with ``test_mode`` on their test
enable, so they are open during test. Every register has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The registers of the two
reset synchronizers are bypassed by ``test_mode`` and stay off the chains, so
no chain begins or ends on a synchronizer. The SRAMs are not on the chains.

Resets
------

Each reset clears only its own domain, and *Armyworm-ME interface*, section
Clocks and resets, gives what each does alone. A reset pin asserts
asynchronously. Its synchronizer has a gate output that falls with the pin and
only blocks the port handshakes, and a logic output, synchronized on both
edges, that drives the synchronous resets of the domain, so a domain enters
and leaves reset at one clock edge. The partitions get the core's synchronized
reset along the spine and hold it for at least as long as the pin was low
plus the two synchronizer cycles. The staged set and its pending flag live in
the register domain, so a pending commit survives ``rst_n`` and is cleared by
``axil_rst_n``.

Verification
------------

A Python reference model comes before the RTL. ``model/search.py`` follows
*Search program* bit for bit and lists the groups it evaluates.
``model/predictor.py`` and ``model/frame.py`` model the top at the block
level, with the expected read requests, descriptors and result words. Their
own tests run with ``python3 -m pytest model``. Generators in ``model/`` write
the bench inputs and expected words into ``tests/cases/``.

Each level has a self-checking SystemVerilog testbench with an AXI4 memory
model and stimulus drivers. The testbenches are written from the specification
alone, independently of the RTL. The runs are chosen by ``+test=NAME``:

.. list-table:: Partition testbench, ``search_partition_tb``
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``normal``
     - Ordinary traffic over several blocks against the model, a block whose
       best only the raster pass finds, and a block with a copy of the
       source just beside the expansion's groups
   * - ``backpressure``
     - ``res_ready`` stalls and gaps in source and fill
   * - ``edges``
     - Clipped windows on every frame edge and corner, a predictor far
       outside the frame, predictors so far off that a vector difference
       reaches 128, a large pan with the zero vector outside, groups
       clamped at x0 = 65 - C, and a block whose costs all exceed 65,535
   * - ``reset``
     - ``rst_n`` in mid-block and mid-traffic, the following blocks, and a
       transfer in the first cycle after the reset ends
   * - ``source_stall``
     - Source held back while fill runs ahead, so the buffers must not swap
       early
   * - ``virus``
     - Noise-textured blocks back to back, prints ``FIGURE search_cycles N``,
       which must be at most 4,800

.. list-table:: Top testbench, ``armyworm_me_tb``
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``normal``
     - Five frames back to back from a fast source, the frame size, stride
       and parameter set changing between them
   * - ``backpressure``
     - ``res_ready``, source and ``m_axi_arready`` stalls
   * - ``edges``
     - Frame edges and corners, a large pan, a predictor far outside, and
       small frames whose window is the whole plane, for the refinement
       rounds, the expansion's first point, the raster's last column and a
       zero vector just right of the range
   * - ``core_reset``
     - ``rst_n`` alone in mid-block, realignment at the next ``src_sof``, a
       pending set that survives, a beat in the first cycle after the reset
   * - ``axil_reset``
     - ``axil_rst_n`` alone in mid-traffic, the core finishing its frame,
       register defaults, an access in the first cycle after the reset
   * - ``source_stall``
     - Source held back while fetch runs ahead
   * - ``commit_timing``
     - A late commit stalls the frame start, an early one is taken at it
   * - ``short_frame``
     - A short frame zero-filled and a long frame's extra beats dropped,
       both with ``SOURCE_ERROR``
   * - ``register_race``
     - A read and a write of one register in one cycle, a clear meeting a
       take, writes refused while ``PENDING``
   * - ``virus``
     - Noise-textured frames back to back, fetch without stalls, prints
       ``FIGURE cycles_per_block N``, which must be at most 600
   * - ``reset_take``
     - ``axil_rst_n`` falling from 4 cycles before to 12 after the
       ``src_sof`` beat, at both phases against ``axil_clk``. The frame runs
       on the whole set taken before the reset, or waits for the set
       committed again
   * - ``search_time``
     - A 5x3 frame whose two references are one plane, so that each search
       reads its groups back to back, with every expansion but block 0's
       centred on window x 64. The result words of blocks n and n + 8, which
       share a partition, must lie eight fetches apart plus 16 cycles for
       each group that the model gives block n + 8 over block n

Both benches also assert that no handshake completes while its reset pin is
low, and the partition asserts that no window read leaves the window. The
``virus`` runs give the activity for power and IR at each level.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured for each level in
``signoff/``. The partition is run first, since the top's ``levels`` check
needs a passing run of the partition on the same GDS and RTL, and then the
top. The targets stand in ``signoff/search_partition.limits.toml`` and
``signoff/armyworm_me.limits.toml``. The command checks the benches on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
both modes at the slow and fast corners, electrical rules, placement, routing,
the power grid, static IR at the virus power, DRC and LVS.

The project's own scripts cover the rest:

* a scan shift simulation through every chain,
* a short four-state simulation in Icarus in which no control output is
  unknown after reset,
* flat timing across both levels, which also gives the core clock skew
  through the hierarchy,
* the SLVT share at each level (at most 28% of cells), the channel widths (at
  most 12 um) and the partition utilization (53%, in
  ``scripts/check_floorplan.tcl``).

CI runs the lock, design and bench checks, mutants, the flow through the
partition's global placement, the early check of each level, and a script
that holds the placed design to the floorplan and scan targets. ``make
signoff`` rebuilds every level from a clean checkout to GDS and runs the
command and these scripts. Until one such run passes at every level, each miss
stands in ``signoff/pending`` with its figure.

The partition bench has a known weakness. Its mutants check passes, but two
of its mutants survive, ``u_sequencer.generate_toggle`` stuck at 1 and inverted
(``rtl/search_sequencer.sv``), in ``signoff run signoff/search_partition.toml
--only bench,mutants`` with the bench's search-length check, as they did
without it at commit ``6a97241``. Both change only which reference the
generator serves first when both need a group at once, which happens only at
the start of a search. Every result word stays the same, because a
reference's result depends on its own groups alone (*Search program*, section
Pipeline and interleave), and only the end of some searches moves. The bench
times every search of its ``normal``, ``edges``, ``source_stall`` and
``virus`` runs, from the swap to its first result word, against the span of
window reads that those rules give for the model's stages, once with each
reference first, and every block of the design takes 14 cycles over one of
its two spans. On copies of the RTL with each mutant applied, the moved
searches (blocks 9, 11 and 14 of ``edges`` and block 5 of ``source_stall``,
by 10 cycles each) fall exactly on the other span. That section leaves the
first reference free, and a bench may not reach inside the design, so no
check of specified behaviour can catch them. They are left as survivors.

The top bench had four survivors in the top's first whole sign-off run
(``runs/armyworm_me_route2.rst``). The ``search_time`` run kills one of them,
bit 6 of ``fold_x`` stuck at 0 in the sum of the expansion point (4, 4)
(``rtl/search_sequencer.sv``, line 132, in partition 0). When the expansion is
centred on window x 64, that point lies outside the range and is skipped, but
the mutant reads it as inside and evaluates the clamped group at x0 = 65 - C.
The point (0, 4) has read the same group before it, and the running best only
moves to a lower cost, so every result stays the same and the search only
reads 16 more cycles for each reference. No earlier run centred an expansion
on x 64 in partition 0, and none timed a search more closely than the
4,800-cycle bound. In ``signoff run signoff/armyworm_me.toml --only
bench,mutants`` at commit ``6a97241`` the mutant fails in ``search_time``,
and the other three survive. Each of them changes no port for any input that
*Armyworm-ME interface* allows:

* ``u_fill_port.holding`` stuck at 1 after it is set (``rtl/fill_port.sv``,
  line 138, in partition 2) sets ``holding`` in every cycle but a swap. It
  differs from the design only between a swap or a reset and the next
  descriptor. There ``free`` rises as in the design, and a swap would need
  240 window beats without a descriptor, which the dispatcher never sends.
* ``u_cost_select.step_busy`` inverted (``rtl/cost_select.sv``, line 141, in
  partition 3) acts on the enable of ``difference_y`` alone. That register is
  read only in the cycle after a busy cycle, and there the mutant holds the
  value that it loaded in the cycle before the busy ones. That value equals
  what the design loads, because ``step_y`` and ``step_predictor_y`` change
  only when a group is issued, at most once in 16 cycles.
* ``u_dispatcher.window_rst_n`` stuck at 1 (``rtl/dispatcher.sv``, line 213)
  takes the reset from ``frame_start`` alone, which then copies
  ``frame_taken`` during the reset. The two differ only at the first edge of
  a reset that follows a take, and the one cycle of ``frame_start`` that this
  leaves reaches ``gm_predictor`` while its own reset, a register copy of the
  core reset like the dispatcher's, still holds it. This is so whenever
  ``rst_n`` stays low for two cycles, as *Armyworm-ME interface*, section
  Clocks and resets, requires.

On copies of the RTL with each of these three applied, every output port
matched the design's in every cycle of all twelve runs of the top bench. They
are left as survivors.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``0eb1729``. By then both benches, coverage and
mutants passed at both levels, and both levels placed within 5% of the clock
period at SS with their scan flops. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and its run record names
that reason. Coverage of 90% of lines and branches at both levels is part of
every CI run.

Two RTL changes have been made since the freeze, each for a failing test.
The search sequencer's window checks (``rtl/search_sequencer.sv``) start at
the first reset. The top's gate-level simulation in sign-off, which starts
every register of the top's netlist at a random value, had the partitions'
reset high over random state at the first clock edge, and the check fired at
time 0 in all 22 runs (``runs/armyworm_me_route2.rst``). That change drives
no logic, and it took the partition's synthesis from 24,457 to 24,427 cells
(``runs/search_partition_route4.rst``).

The dispatcher decides a take on a ``clk`` register, ``set_offered``, that
samples ``PENDING`` together with the register domain's own reset
(``rtl/dispatcher.sv``), and copies the set one edge after the take. The
register domain clears ``PENDING`` and the staged set only at the
``axil_clk`` edge after its reset goes low, two ``clk`` edges later, so both
the take and the copy come before any such clear. The top bench's
``reset_take`` run failed on the RTL of the freeze, which took ``PENDING``
into the take directly: with ``axil_rst_n`` falling three cycles before the
``src_sof`` beat, the register domain cleared ``PENDING`` and the staged set
at the take's edge, the core copied the cleared set, and its first read went
to address 0 instead of the reference base (``runs/armyworm_me_route9.rst``).
No register-domain signal reaches the take logic or a clock gate's enable:
``PENDING`` goes only into ``set_offered`` and ``start_open``, each through
one AND gate, and the staged set straight into the core's copy.

Planned figures
---------------

These figures were planned before any layout. The measured values so far are
in the table of runs (``runs/README.rst``) and in the records named here:
24,457 partition cells at CANDIDATES 6, a partition core of 199.0 x 111.0 um
at 50.2% utilization when placed, 25,417 top cells, a top of 426.3 x 722.8 um,
800 vertical wires at partition 1's south edge after the latest global route,
0.49% top IR drop in the early run, 417 to 423 ps from ``clk`` to the
partition clock pins at SS, and a longest search of 4,335 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured in
   * - Partition cells
     - 25,000
     - first partition synthesis
   * - Partition outline
     - 198 x 110 um
     - ``runs/search_partition_place.rst``
   * - Partition utilization
     - 53%
     - ``runs/search_partition_place.rst``
   * - Top's own cells
     - 16,000
     - first top synthesis
   * - Top bounding box
     - 420 x 704 um
     - ``runs/armyworm_me_groute.rst``
   * - Spine section south of the inner corner
     - 640 wires, 37% of tracks
     - ``runs/armyworm_me_groute.rst``
   * - Partition current at the virus load
     - 29 mW SRAM, 10 to 15 mW logic
     - partition power check
   * - Top IR drop at the virus power
     - at most 2.0%
     - ``runs/armyworm_me_ir_early.rst``
   * - Longest search of one block
     - 4,474 cycles plus the swap
     - partition ``virus`` run
   * - Partition clock insertion delay I at SS
     - about 250 ps
     - partition clock tree
   * - Top delay from ``clk`` to a partition clock pin at SS
     - about 150 ps
     - top clock tree
   * - Core clock skew through the hierarchy
     - at most 100 ps
     - flat timing
