Revelry-SCE integration notes
=============================

Revelry-SCE is placed between the CXL.mem transaction layer, which sits west of it, and the DRAM cache
to the east. The mapping unit and the metadata store are reached through the north ports, and firmware
through AXI4-Lite on the south edge. These notes give what the chip must provide around the block. The
ports themselves are specified in the interface document.

Clocks
------

Both clocks come from the controller's clock generator beside the DDR PHY and enter at the southwest
corner. ``cfg_clk`` is ``core_clk`` divided by two. Every rising edge of ``cfg_clk`` must coincide with a
rising edge of ``core_clk`` at the pins, within 20 ps either way.

The 20 ps comes from the skew limit. The block's constraints time every crossing between the two clocks
as a synchronous path, with the two trees matched within 60 ps at the registers, and the skew limit is
80 ps. An offset between the pins adds directly to that skew, so the remaining 20 ps is all the clock
generator may use. Jitter is covered by the constraints' uncertainty (40 ps setup, 10 ps hold) and must
not exceed it.

``core_rst_n`` and ``cfg_rst_n`` may be asserted at any time and must stay low for at least 8 cycles of
their own clock. Their release needs no alignment.

Power feed points
-----------------

The block has its own M9 straps, upright, at a 10.8 um pitch per net pair. For the static IR analysis
the chip's bumps feed VDD and VSS at the points below, each on the nearest M9 strap of its net. The grid
is 50 um per net in both directions, with VSS offset 25 um east of VDD, over a core of 281.50 x 187.65 um
(commit f46b658). The outline follows the RTL until the RTL is frozen. The IR limit is 3% of each rail inside the block. The
package and the chip's own grid must fit their drop outside it.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 25, 75, 125, 175, 225
     - 25, 75, 125, 175
   * - VSS
     - 50, 100, 150, 200, 250
     - 25, 75, 125, 175

That makes 20 points per net. A point that falls beyond the final core edge moves onto the last strap
inside it.

Firmware
--------

Firmware owns the pool of free pages. It fills the block's free-page list by writing one page per
``FREE_PUSH`` write. ``STATUS[16:8]`` gives the number of pages in the list and ``STATUS[1]`` shows a push
still in progress, during which the next write waits with ``s_axi_wready`` low. A push into a full list
(256 pages) is dropped and captured as error 4, so firmware keeps the list below 256 by reading
``STATUS``. It should refill when the list falls below about 64 pages, which is 64 breaks of headroom.

Every page pushed must be free: its count must be zero in the metadata store, and it must not be the
source or destination of a copy. A page that still has a copy entry is not used and is captured as
error 3.

Firmware takes back pages from the release messages on ``upd_rsp`` (``upd_rsp_release`` = 1). A page may
be pushed again only after its release has been received. A decrement with status 1 (zero) on
``upd_rsp`` does not free the page by itself. Its release follows later, after any copy into that page
has been cancelled and retired. Pages also become free through the block's own decrements (a source
whose last copy retires), and these are reported only as release messages. Every page that reaches zero
is released exactly once.

Mapping unit
------------

The mapping unit translates each host request and each count update to a page and names its mapping
entry (``map``). It must keep the following rules, which the protocol model assumes.

- At most 8 translated requests, host requests and updates together, may be waiting upstream of the
  block (translated and not yet accepted). The block has 16 pending-remap entries, so at least 8 pending
  maps always have no request upstream and their acks can be sent.
- On ``remap`` (map, old, new) the mapping unit updates the entry, translates later requests with the
  new page, and sends ``remap_ack`` for that map once no request translated with the old page for that
  map can still arrive at the block, host requests and updates alike. Acks are independent per map and
  exactly one per remap.
- A clone increment through map m is sent only when every host request of m has been accepted by the
  block, and m sends no host request until the increment's response. The response's ``upd_rsp_page`` is
  the page to give the new clone. After that response m sends no host request until every remap of m
  received so far has been acknowledged.
- A delete of map m is sent only when every host request of m has been accepted.
- A map handle is reused only after its delete's response and the ack of every remap naming it. A
  remap matched by an update always transfers before that update's response, so the mapping unit knows
  of every such remap when the response arrives.

DRAM cache
----------

- Forward requests are executed in the order of the forward port.
- A copy request reads its source only after every forward write that transferred before the copy
  request has been applied. The block makes a copy eligible only after its breaking write has
  transferred, so this rule keeps a copy from reading a source line older than an earlier write.
- ``copy_done`` is sent once per copy request, after the destination line has been written.
- Metadata fills return in request order, and a fill after a write-back of the same count line returns
  the written data.
- Free pages must read as zero counts in the metadata store.

Scan and test
-------------

``scan_in[15:0]`` and ``scan_out[15:0]`` carry 16 chains, 0 to 14 on ``core_clk`` and 15 on
``cfg_clk``. Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high. With
``test_mode`` high the reset ports act directly on the logic.
