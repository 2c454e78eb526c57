Routing and placement: row channels, the host port below the banks
====================================================================

The rebuilt flow of commit 4575ac0 ended global routing 128 tracks over the adjusted capacity, 123 after
repair on the global routes, nearly all horizontal, over the first and second columns of count-bank
memories (x 60 to 70 um and 110 to 120 um), where M6 is the only horizontal layer; the memories take M1
to M4. A capacity of 25% is reserved on M2 to M4 and 10% on M5 to M7 (``flow/global_route.tcl``).

Diagnosis
---------

The nets in the crowded gcells were traced to their registers (the netlist is flat; a combinational cell
takes the unit of the first registers its outputs reach, as ``scripts/unit_picture.tcl`` does). Most ran
between the banks and the metadata arbiter and between banks; each bank's pipeline lay far from its
memories. With the channels of 10 um and rows of banks 4 um apart, a bank's 3,200 cells had no room beside
its memories, and 90% of each bank's registers lay within 51 to 207 um of the channel its memories face
(placement of commit 4575ac0). The host requests, entering on the west edge at the height of the banks,
crossed the bank field to the copy table and the forward port in the east.

Changes, judged at global route
-------------------------------

===================================================================  ==============  ==============
Change (each run on the floorplan of the row before)                 Over, repaired  Setup at GR
===================================================================  ==============  ==============
commit 4575ac0                                                       123 tracks      (not read)
bank channels 14 um, row channels 12 um between bank rows, free      12              +69.1 ps
list in the empty bank place of the lowest row
  and each bank's cells held in its channel and row channel          GRT-1285: 4,815 nets across the
  (region of the bank's registers and of logic between them)         west strip; not routable
  and the same with registers only, or the channel alone             not routable (5,328 and 8,304)
copy-table channel 26 um (instead of 20)                             43              +46.7 ps
host port below the bank rows; gates up to ICGx8DC; memory lead      7               +51.2 ps
  and strong tree buffers; row channels at most 60% filled           5               +46.6 ps
  and the copy-table channel at most 60% filled                      30              +58.8 ps
===================================================================  ==============  ==============

The regions pulled each bank's registers to within 17 to 28 um of its channel, but the metadata arbiter and
the update intake, which serve all eight banks, were pushed out to the west strip, and everything then
crossed the first column of memories. The committed flow has the row channels, the host port below the
bank rows and the row channels' density limit, and no regions. The copy-table channel kept 20 um and no
density limit.

Result
------

The flow of commit fa0004c ended global routing 1 track over before repair and 5 after it (all with free
tracks beneath the reserve), at x 126 to 131 um in the south band, which the host path now crosses, and in
the copy-table channel; detailed routing then finished with 0 violations and 0 antenna faults.

The frozen RTL moved it: 68 tracks with the host port below the bank rows, where its 73 pins packed into
4.1 um of the west edge; 5 with the port allowed up to the top of the lowest bank row (commit 3d4c4e3), and
45 when all pins were spread 0.3 um apart instead, which was dropped. On the release layout (grid and
floorplan of commit 34161d3) it is 6 tracks; detailed routing then finishes with 0 violations and 0 antenna
faults, and sign-off's routing check found no marker, open or short. A trial power grid with an M8 mesh
(commit 11fd709, taken out again, ``runs/ir_closure.rst``) reached 20 and 25 tracks. The detailed route
starts only from a global route within ``global_route_overflow_limit`` (30 tracks) of the adjusted capacity;
the aim is none, and the remainder stands in ``signoff/pending``.

Placement by unit
-----------------

``make unit-picture`` draws ``runs/layout_units.png`` from the placed layout: memories grey, the host path
red, count banks green, metadata arbiter yellow, count updates blue, copy table orange, copy sequencer
purple, break unit and free list cyan, configuration magenta. On the committed flow each bank's registers
lie 167 to 320 of 861 inside the bank's channel, and 90% of them within 57 to 202 um of it (bank 5, next to
the copy table, farthest); the banks of the west column spill into the west strip. The copy table's
compare lies in and around its channel (90% of its cells within x 142 to 245 um, the channel being x 228 to
248 um). The empty area east of the lowest bank row holds the free list and, on this placement, few cells.

With the M8/M9 power grid (release 1.1)
---------------------------------------

The grid's M9 straps every 7.2 um a net put a rail stack on every crossing, half as many again as the
release 1.0 grid (10.8 um). On the same cells (release 1.0 after the tree, only the grid replaced) the
global route ended 6 tracks over with the old grid and 7 with the new one. Two variants of the stacks were
tried on those cells and dropped: two columns instead of four (13 tracks) and rail stacks at alternate
straps row by row (39 tracks, and the flow's analysis then read 2.87% on VDD and 3.07% on VSS). The figure
moves by several tracks between runs whose inputs differ little, so a single track is within that spread.
The crowded gcell edges lie where they lay before the grid change: at the copy table's pin columns in its
channel and north of the copy table. The release 1.1 layout (flow of commit b2af180) ends global routing 7
tracks over the adjusted capacity, all with free tracks, and detailed routing with 0 violations; the item
stays in ``signoff/pending``.

Release 1.3: the new grid with the spares placed
------------------------------------------------

Release 1.3 changes what the global route sees in three ways: the RTL with the copy interval, the spare
groups (``flow/spares.tcl``), and the grid whose rows and M8 straps end outside the M9 strap over a widened
memory halo (``runs/ir_closure.rst``). The overflow was judged only on that grid with the spares placed. Each
attempt started from the crowded gcell edges of the one before, listed with the nets that cross them by
``scripts/congestion_nets.tcl`` (each net classed by what it joins, a memory pin, a spare or logic only, and
whether it passes through or ends near the edge). Runs at 8 threads; "before repair" is the first global
route, "after" the route that the stage ends with and that the figure counts.

====================================================================  ==========  ==========  ==========
Flow (release 1.3 RTL, grid and spares)                                before       after      setup at GR
                                                                       repair       repair     (SS)
====================================================================  ==========  ==========  ==========
start: the grid of commit 8fab31f, spares of commit 394f49d            4 edges     7 tracks    +74.6 ps
1. groups narrower than the gap between rail stack columns             8           8           +74.0
2. pin columns at the real halos; the channel holds only its three     1           4           +80.4
   centre-line groups; the grid step judged at the place found
3. the design routed again whole after repair                          1           1           +80.8
====================================================================  ==========  ==========  ==========

Start. Seven edges over: three in the copy-table channel at x 236 to 240 um beside the columns of rail stacks
(vertical, capacity 6 to 7 there against some 30 between columns; the nets mostly the north memories' read
data running south to the compare, and the write data to all four memories), two horizontal edges in the
channel at y 52 to 54 um (write-data nets from the channel to both pin columns), one in the bank row channel
at x 102 um and one in the south band at x 70 um, beside spare group 3 across the stack column at 70.4 um.
Before repair, two of the four edges (x 239.4 um, y 78.7 and 80.4 um) lay directly north of the channel's
middle group, which stood across the VSS stack column at 239.6 um where the two memory rows meet.

Attempt 1: every M9 strap has a column of rail stacks at its centre (0.37 um of four cut columns), and a
group 4.5 um wide stood across one wherever it fell, adding the access to its pins to the crowded column.
The group became four rows of at most 2.7 um (the two flops fill one), and the columns of rail stacks (found
from the supply nets' vias on M2) were kept clear by 0.1 um. The channel's edges cleared but for one (x 232
um), and a new crowded spot appeared in the south band at x 62 um, y 14 to 26 um (seven horizontal edges,
logic that ends near them: the count banks' zero-event registers and their clock gates, 83% of the gcell
column filled).

Attempt 2: the reading of the spare script before the first sign-off run on a routed layout found that the keep-out in front of a
memory's pin edge used the nominal 2 um halo where the grid had widened it, and covered only the pins' span;
that a group placed for a unit (beside the copy sequencer) stood in the copy-table channel beside a pin
column; and that two grid groups stood 1.7 um apart. The keep-out now starts at the rows' real ends beside the
pin edge and covers the whole edge and its halo, the channel takes no group but its three on the centre line,
and the grid step is judged at the place found. Before repair one edge was left, in the channel; after repair
four, all in the channel beside the stack columns at x 232.4, 236.0 and 239.6 um. Three of them came with the
repair.

Attempt 3: the repair's buffers (write data and hold buffers of the memories' inputs, in the channel) were
routed incrementally, and the router then reroutes only the repaired nets and those around the congestion
(GRT-0752: "Rerouting them with the nets around the congestion, in up to 50 passes"). The stage now routes
the design again whole after repair, with the first route's 100 congestion iterations, so that every net may
move. The four edges of attempt 2 cleared. One track is left: a vertical edge at x 217.7 um, y 165.3 um, north
of the copy table, on the VSS stack column at 218.0 um (capacity 3), crossed by three nets that end in it and
by a north port's net that runs 42 um straight down from its pin, which stands over that column. Pins stay
as release 1.2 placed them, so that edge stays; detailed routing ends with 0 violations.

Attempts 1 and 2 were run from the working tree; all three changes are in commit 1592d10, whose flow gave
the figure above on the final stages too (global route 1 track after repair; detailed route and the ECO stage
0 violations).

Pins restored. The start and the three attempts ran with the pins that ``place_pins`` gave the release 1.3
netlist: the same groups, edges and regions as release 1.1, but 728 of the 835 pins' rows moved (the east
edge's order among them), since ``place_pins`` follows the netlist it is given. Release 1.3 keeps release 1.2's
pins, so ``flow/pins.tcl`` now places every pin from ``flow/pins.csv``, written by ``scripts/pin_table.py`` from
release 1.2's hand-off LEF (``make check-pins`` holds the built LEF to it). On those pins, with the three
changes, the first route fits but for one edge and the route after repair ends 3 tracks over (the incremental
route of the repair's buffers alone: 8): a horizontal edge at x 235.4 um, y 104.3 um (the north memories'
read data, ten nets passing through) and two vertical edges on the VSS stack column at x 239.6 um, y 60.4 to
61.6 um (capacity 6). All three lie in the copy-table channel beside the stack columns. Pins stay, so the
pending row stays with 3 tracks, after three attempts; detailed routing and the ECO stage end with 0
violations. The spread between runs whose inputs differ little is several tracks (the pins alone moved the
figure from 1 to 3).
