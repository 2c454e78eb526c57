Revelry-SCE interface
=====================

Revelry-SCE sits between the CXL.mem transaction layer and the DRAM cache. It keeps reference counts of
shared 4 KB pages, breaks a shared page on its first write, copies the page in the background and
redirects reads of lines that are not yet copied. This document gives what is seen at the ports and
registers, with the outcome wherever two requests can meet on one address or resource. A testbench can
be written from it alone.

All transfers are valid/ready unless a port is marked otherwise. A transfer takes place on a rising
edge of the port's clock when both valid and ready are high. Every valid/ready output comes from a
two-entry skid buffer, so ready may fall in any cycle and the word on the port is held until it is
taken. Every input is registered at the first stage inside, but for ``remap_ack_valid`` and
``remap_ack_map``, which are compared with the pending-remap table in the cycle that they arrive, so that an
entry is marked acknowledged, and its map's younger entries counted down, on the edge that ends that cycle
(section Remap port); this has been so since release 1.0 (commit 9ff905b).

This document describes release 1.7, which runs ``core_clk`` at 850 MHz and ``cfg_clk`` at 425 MHz
(release 1.5: 800 and 400 MHz); what changed at the ports since release 1.6 is in the release notes.

Ports
-----

The parameter ``NUM_COPIERS`` (8 to 24, 8 by default) sets the number of copiers. Copy identifiers are
always 5 bits wide and run from 0 to ``NUM_COPIERS`` - 1.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - 850 MHz core clock (1.176 ns; release 1.5: 800 MHz)
   * - ``cfg_clk``
     - in
     - 1
     - 425 MHz (2.352 ns; release 1.5: 400 MHz), ``core_clk`` divided by two, rising edges on every second
       ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - active low, asserted asynchronously, released synchronously inside
   * - ``cfg_rst_n``
     - in
     - 1
     - active low, asserted asynchronously, released synchronously inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers for the tester
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains 0 to 14 on ``core_clk``, chain 15 on ``cfg_clk``; ``scan_out`` is tied low in the RTL

Host request port (core_clk, west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1
     - handshake
   * - ``host_req_op``
     - in
     - 1
     - 0 read, 1 write of a full 64-byte line
   * - ``host_req_page``
     - in
     - 28
     - physical page as translated by the mapping unit
   * - ``host_req_line``
     - in
     - 6
     - line within the page
   * - ``host_req_tag``
     - in
     - 12
     - any value, repeats allowed; returned on ``fwd_tag``
   * - ``host_req_map``
     - in
     - 24
     - handle of the mapping entry that translated the request

Forward port (core_clk, east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``fwd_valid``, ``fwd_ready``
     - out, in
     - 1
     - handshake
   * - ``fwd_op``
     - out
     - 1
     - as ``host_req_op``
   * - ``fwd_page``
     - out
     - 28
     - page after redirection (new page of a break, or source page of an uncopied line)
   * - ``fwd_line``, ``fwd_tag``
     - out
     - 6, 12
     - as accepted

Every accepted host request leaves on the forward port exactly once, in acceptance order. With no bank
conflict or miss and ``fwd_ready`` high, a request transfers at the sixth ``core_clk`` edge after the edge
that accepts it.

Copy port (core_clk, east)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``copy_req_valid``, ``copy_req_ready``
     - out, in
     - 1
     - handshake
   * - ``copy_req_src_page``, ``copy_req_dst_page``
     - out
     - 28
     - source and destination page of one line copy
   * - ``copy_req_line``
     - out
     - 6
     - line to copy
   * - ``copy_req_id``
     - out
     - 5
     - copier number
   * - ``copy_done_valid``, ``copy_done_id``
     - in
     - 1, 5
     - no ready, always taken: the DRAM cache has written the destination line of that copier's request

Each copier has at most one line outstanding, and over all copiers at most one ``copy_req`` transfer
takes place every two cycles. With a copy interval N in ``CONTROL[7:4]`` (release 1.2), two transfers are
at least 2 x (N + 1) cycles apart, and with N above 0 exactly that far apart while a line is waiting and
``copy_req_ready`` is high (section Copy interval). In release 1.4, with urgent exempt (``CONTROL[2]``) set,
a line issued in a cycle of the exempt window takes N as 0 (section Urgent exempt); with the bit clear the
port is as in release 1.3. The DRAM cache must send exactly one
``copy_done`` per transferred copy request. A ``copy_done`` for a copier with no outstanding line is
outside the protocol and its effect is not specified.

Count-update port (core_clk, north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``upd_req_valid``, ``upd_req_ready``
     - in, out
     - 1
     - handshake
   * - ``upd_req_op``
     - in
     - 1
     - 0 increment (clone create), 1 decrement (delete)
   * - ``upd_req_page``
     - in
     - 28
     - page as translated
   * - ``upd_req_map``
     - in
     - 24
     - mapping entry whose page is counted
   * - ``upd_rsp_valid``, ``upd_rsp_ready``
     - out, in
     - 1
     - handshake
   * - ``upd_rsp_release``
     - out
     - 1
     - 0 response to an update, 1 release message
   * - ``upd_rsp_page``
     - out
     - 28
     - page the update was applied to (after the remap match), or the released page
   * - ``upd_rsp_count``
     - out
     - 14
     - new count; 0 in a release
   * - ``upd_rsp_status``
     - out
     - 2
     - 0 ok, 1 zero (a release follows later), 2 saturated, 3 underflow; 0 in a release

Responses return one per update, in update order. Release messages are interleaved with them. A count
saturates at 16383: an increment there returns status 2 with the count unchanged. A decrement at 0
returns status 3 with the count unchanged. Both errors are also captured in ``ERROR``.

Metadata port (core_clk, north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``meta_req_valid``, ``meta_req_ready``
     - out, in
     - 1
     - handshake
   * - ``meta_req_write``
     - out
     - 1
     - 0 fill read, 1 write-back
   * - ``meta_req_addr``
     - out
     - 25
     - count-line number, ``page[27:3]``
   * - ``meta_req_wdata``
     - out
     - 128
     - count of page ``{addr, i}`` at bits ``14*i+13 : 14*i``; bits 127:112 zero
   * - ``meta_rsp_valid``, ``meta_rsp_rdata``
     - in
     - 1, 128
     - no ready: read data, in read-request order, same layout as ``wdata``

The metadata store must start with every count at zero for pages that are free. Bits 127:112 of read
data are ignored.

Remap port (core_clk, north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``remap_valid``, ``remap_ready``
     - out, in
     - 1
     - handshake
   * - ``remap_map``, ``remap_old_page``, ``remap_new_page``
     - out
     - 24, 28, 28
     - the mapping entry now points to the new page
   * - ``remap_ack_valid``, ``remap_ack_map``
     - in
     - 1, 24
     - no ready: no request translated with the old page for that map can still arrive

The mapping unit must send exactly one ``remap_ack`` per transferred remap. An ack for a map with no
remap waiting is outside the protocol and its effect is not specified.

AXI4-Lite (cfg_clk, south)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*`` and ``s_axi_r*`` form a standard AXI4-Lite
slave with a 12-bit address and 32-bit data, without ``prot``. Every mapped access answers OKAY and
every unmapped one SLVERR (reads of an unmapped address return 0). Address bits 1:0 are ignored.

Registers
---------

Addresses are byte offsets. Bits not listed read as 0 and ignore writes. Writes to ``CONTROL`` and
``ERROR`` take effect only with ``s_axi_wstrb[0]`` set. A write to ``FREE_PUSH`` takes bits 27:0
whatever the strobes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x5CE0_0100, releases 1.2 to 1.6 as release 1.1
   * - 0x004
     - ``CONFIG``
     - RO
     - [4:0] ``NUM_COPIERS``, [15:8] pending-remap entries (16), [24:16] free-list depth (256)
   * - 0x008
     - ``STATUS``
     - RO
     - [0] sweep busy, [1] push busy, [2] core in reset, from the third ``core_clk`` edge after
       ``core_rst_n`` falls to the fifth after it rises, [16:8] free-list entries (0 to 256)
   * - 0x00C
     - ``FREE_PUSH``
     - WO
     - [27:0] page appended to the free-page list; ``s_axi_wready`` stays low while a push is busy;
       reads 0
   * - 0x010
     - ``CONTROL``
     - RW
     - [0] counters clear, reads 0 (0), [1] copy pause: copiers issue no new line (0), [2] urgent exempt
       (release 1.4): N is taken as 0 in the exempt window (0); write 0 unless it is meant; see Urgent
       exempt, [7:4] copy interval N: two ``copy_req`` transfers at least 2 x (N + 1) ``core_clk`` cycles
       apart, 0 gates nothing (0); write 0 unless an interval is meant; see Copy interval
   * - 0x014
     - ``ERROR``
     - RW1C
     - [0] valid (0), [3:1] code (0); the first error is kept until a 1 is written to bit 0, which clears
       ``ERROR`` and ``ERROR_PAGE`` to 0
   * - 0x018
     - ``ERROR_PAGE``
     - RO
     - [27:0] page of the captured error (0)
   * - 0x020
     - ``HOST_OPS``
     - RO
     - host requests accepted (0, 32-bit, wraps)
   * - 0x024
     - ``UPD_OPS``
     - RO
     - updates accepted (0)
   * - 0x028
     - ``BREAKS``
     - RO
     - breaks (0)
   * - 0x02C
     - ``COPIES_DONE``
     - RO
     - copies retired, cancelled ones included (0)
   * - 0x030
     - ``COPY_LINES``
     - RO
     - ``copy_done`` messages taken (0)
   * - 0x034
     - ``RELEASES``
     - RO
     - release messages transferred (0)
   * - 0x038
     - ``HOST_STALLS``
     - RO
     - cycles with ``host_req_valid`` high and ``host_req_ready`` low, outside a core reset, the sweep after
       a core reset included (0)

The counters live in the core domain and are read through the bridge. A cfg reset does not clear them.
A read returns the value at the ``cfg_clk`` edge at which ``s_axi_rvalid`` rises, which counts events up
to two ``core_clk`` edges before it. A counters clear counts the events from the first ``core_clk`` edge
after the one at which ``s_axi_bvalid`` rises and clears the earlier ones.

.. list-table:: Error codes
   :header-rows: 1
   :widths: 10 90

   * - code
     - error
   * - 1
     - count saturation (increment at 16383)
   * - 2
     - count underflow (decrement at 0)
   * - 3
     - a free page popped for a break already has a copy entry; the page is dropped from the list and not
       used
   * - 4
     - free-list overflow: a push to a full list (256 entries) is dropped

Copy interval
-------------

``CONTROL[7:4]`` holds the copy interval N, 0 to 15 (release 1.2). It slows the background copies without
stopping them; copy pause (``CONTROL[1]``) stops them. With N above 0 a copier issues a line, that is puts
it into the copy port's output register, only once 2N + 1 ``core_clk`` cycles have passed since the last
``copy_req`` transfer, that transfer's own cycle counting as 0. The copiers offer a line for issue every
other cycle, whatever N is. With N above 0, an offered line that would issue but for the interval stays
offered and is checked again in every cycle, so that it issues in the cycle in which the interval ends. A
line transfers at the earliest in the cycle after its issue. So:

- Two ``copy_req`` transfers are always at least 2 x (N + 1) ``core_clk`` cycles apart, N being the value
  the core side holds in the cycle in which the second line issues. Over a long run that is at most
  50 / (N + 1) lines per 100 cycles; in the 1,000 cycles that start with a transfer (that one counted) at
  most 125 transfers at N = 3.
- With N above 0, two transfers are exactly 2 x (N + 1) cycles apart whenever a line is waiting and
  ``copy_req_ready`` is high through the gap, after back-pressure too. A line is waiting when, in the
  cycle before the interval ends, a copier has its copy loaded, no line outstanding (a ``copy_done``
  clears it at the ``core_clk`` edge after the one that samples it) and a line neither copied, issued nor
  written. The exception is a line held for the interval that can no longer issue when the interval ends:
  a host write wrote or excludes its line, or its copy is cancelled. It is then dropped, and the next line
  is offered two cycles later, which adds two cycles to the gap. Copy pause drops a held line at once.
- N = 0 gates and holds nothing, and the block is then release 1.1 exactly: for the same inputs every port
  shows the same sequence as release 1.1, with transfers 2 cycles apart in steady state and 2 or 3 after
  back-pressure.

Software must write 0 to ``CONTROL[7:4]`` unless it means an interval. Release 1.1 ignored writes to those
bits, so software written for it that writes ``CONTROL`` with bits 7:4 other than 0, an all-ones mask for
instance, sets an interval on release 1.2 and slows every copy.

The field is written with the rest of byte 0 of ``CONTROL``, only with ``s_axi_wstrb[0]`` set, and reads
back. A write of ``CONTROL`` applies in the register file at the second ``cfg_clk`` edge after the write's
data transfer on the AXI4-Lite port, the edge at which ``s_axi_bvalid`` rises, and ``CONTROL`` reads the new
value from that edge on. The core side registers the register file's copy pause and copy interval on every
``core_clk`` edge. The ``cfg_clk`` edge that applies the write is also a ``core_clk`` edge, at which the core
side still takes the old values; it holds the new ones from the next ``core_clk`` edge, one ``core_clk``
cycle (1.176 ns) later. The issue decided in the cycle that starts there, whose line enters the port
register at the edge after, is the first to use them. The write response transfers no earlier than the
next ``cfg_clk`` edge, so once it has transferred every later issue uses the new N and the new copy pause.
A copy pause and an N written together act in the same ``core_clk`` cycle. A line already in the port
register is not held back by a larger N.

``ID`` reads 0x5CE0_0100 in release 1.2 as in release 1.1, so that with N = 0 the block is release 1.1
exactly, reads included: a changed ``ID`` or a new feature bit would make reads differ. The field is
detected by a write and a read-back. Firmware that must know whether it exists writes ``CONTROL`` with a
value other than 0 in bits 7:4 and reads it back: release 1.1 reads bits 7:4 as 0, release 1.2 returns the
value written. The same write sets copy pause from bit 1 and clears the
counters if bit 0 is 1, so the probe carries the copy pause that firmware wants and 0 in bit 0; firmware
then writes the N it wants, 0 for the rate of release 1.1.

.. list-table:: Where the copy interval meets other events
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - steady state: a line waiting, ``copy_req_ready`` high
     - With N above 0, each ``copy_req`` transfers exactly 2 x (N + 1) cycles after the previous one:
       every 8 cycles at N = 3, so 125 transfers in the 1,000 cycles from a transfer. A gap is lengthened
       when no copier has a line to offer, when a host write marks or excludes the offered line, or when
       its copy is cancelled; nothing shortens one. With N = 0, 2 cycles as in release 1.1.
   * - back-pressure: ``copy_req_ready`` held low across an interval
     - The interval counts from transfers, not from issues. A line in the port register waits there and
       no other line issues; it transfers when ``copy_req_ready`` is high. With N above 0 and a line
       waiting, the next line issues 2N + 1 cycles after that transfer and, with ``copy_req_ready`` high,
       transfers exactly 2 x (N + 1) cycles after it, whatever the parity of the every-other-cycle offer:
       the offered line is held until the interval ends. With N = 0 the next transfer comes 2 or 3 cycles
       after it, as in release 1.1. A wait at the port longer than the interval gives the next line no
       credit.
   * - a write of N while the copiers wait out an interval
     - From the ``core_clk`` cycle in which the core side holds the new N (above), the cycles since the
       last transfer are compared with 2N + 1 of the new N: a larger N lengthens the wait in progress, a
       smaller one shortens it, and if 2N + 1 cycles of the new N have already passed, a line held for the
       interval issues in that cycle, or else the line of the next offer. Writing 0 ends the wait in the
       same way. The transfer that started the wait still counts; the write restarts nothing.
   * - N and copy pause
     - Copy pause wins: while it is set no line is offered or issued, whatever N is, as in release 1.1.
       A line that was in the port register when the pause was set still transfers, and the interval
       counts from that transfer. A line held for the interval is dropped when the pause is set. The count
       keeps running during the pause. When the pause is cleared the first line issues at the first
       offer; the first offer is in the cycle after the one in which the core side holds the pause
       cleared. The line issues then if 2N + 1 cycles have passed since the last transfer, else it is held
       and issues in the cycle in which they have.
   * - ``core_rst_n`` alone, in mid-copy
     - The copiers, the port register and the interval count are reset: the line in the port register is
       lost, and no interval is pending. ``CONTROL`` keeps N and copy pause. The core side holds them
       again from the first ``core_clk`` edge after the core's synchronous reset ends, long before a copy
       can start (the sweep takes 256 cycles, and a copy needs a break). The first ``copy_req`` after the
       reset issues at its first offer without waiting; the later ones are spaced by N.
   * - ``cfg_rst_n`` alone, in mid-interval
     - ``CONTROL`` returns to 0 (copy pause off, N = 0) at the third ``cfg_clk`` edge after ``cfg_rst_n``
       falls, when the register file's synchronous reset reaches it, and the core side holds N = 0 one
       ``core_clk`` cycle later. From then nothing is gated: a line held for the interval issues in that
       cycle, or else the line of the next offer, before the interval would have ended. The copiers, the
       port and the lines in flight are not touched.
   * - both resets
     - Everything at its reset value: N = 0, copy pause off, no interval pending. The first ``copy_req``
       issues at its first offer without waiting.
   * - first ``copy_req`` after a reset
     - After ``core_rst_n``, alone or with ``cfg_rst_n``: issued at its first offer without waiting, the
       next one spaced by the N that ``CONTROL`` holds. After ``cfg_rst_n`` alone: no interval applies,
       so it may transfer 2 or 3 cycles after the previous transfer, and copies go on at the rate of
       release 1.1 until firmware writes N again.
   * - N = 0
     - Release 1.1 exactly: no issue is gated.
   * - host writes and the copy of one line
     - As in release 1.1: an issued line that a write meets is waited for until its ``copy_done``, which
       N does not delay, and a line not yet issued is marked by the write and never copied. A write that
       would break an active destination waits until that copy retires, and every later host request with
       it. That copy's copier issues ahead of the others, but its lines are spaced by the interval, so the
       wait is at least 2 x (N + 1) x (L - 1) cycles with L lines of the copy still to issue: 2,016 cycles
       for 64 lines at N = 15. With ``CONTROL[2]`` clear (release 1.3, and release 1.4 with the bit clear)
       these lines are not exempt, since the bound on ``copy_req`` transfers holds for all copies. Firmware
       should keep N small when host writes to cloned pages are frequent, or raise it only while host
       traffic is heavy, or, in release 1.4, set ``CONTROL[2]`` (section Urgent exempt).

Urgent exempt (release 1.4)
---------------------------

Release 1.4 is release 1.3 with one bit added: ``CONTROL[2]``, urgent exempt. With the bit clear,
release 1.4 is release 1.3 exactly: for the same inputs every port shows the same sequence as release
1.3, and every register reads as in release 1.3, ``CONTROL[2]`` reading 0 as release 1.3 reads it.
``ID`` is unchanged (0x5CE0_0100). With the bit set, the copy sequencer takes N as 0 in every cycle of
the exempt window, the cycles in which a host write waits for a copy to retire, so that the wait lasts
as long as the copies take at the rate of N = 0 instead of 2 x (N + 1) cycles per line.

The bit
~~~~~~~

``CONTROL[2]`` is RW, reset 0, cleared by ``cfg_rst_n`` alone (``core_rst_n`` keeps it, as it keeps N
and copy pause). It is written with the rest of byte 0 of ``CONTROL``, only with ``s_axi_wstrb[0]``
set, and reads back. It crosses to ``core_clk`` as N and copy pause do: a write applies in the register
file at the ``cfg_clk`` edge at which ``s_axi_bvalid`` rises, the core side registers the bit on every
``core_clk`` edge beside copy pause and N and holds the new value from the next ``core_clk`` edge, one
``core_clk`` cycle (1.176 ns) later, and the issue decided in the cycle that starts there is the first to
use it. Once the write response has transferred, every later issue uses the new value. A bit, an N and a
copy pause written together act in the same ``core_clk`` cycle. ``core_rst_n`` clears the core side's
copy as it clears those of N and copy pause, and the core side takes the bit again from the first
``core_clk`` edge after the core's synchronous reset ends.

Firmware detects the bit by a write and a read-back, as for N: release 1.3 reads bit 2 as 0, release
1.4 returns the value written. Software written for release 1.3 that writes ``CONTROL`` with bit 2 set,
an all-ones mask for instance, sets urgent exempt on release 1.4; it must write 0 there unless it means
it.

The exempt window
~~~~~~~~~~~~~~~~~

The window is defined cycle by cycle from three registered signals of the core side:

- X, the core side's copy of ``CONTROL[2]`` (above);
- H, the urgent hint: high in cycle c when, in cycle c - 1, a host write was held in stage E3 because
  it would break the destination of an active copy (its page is a copy's destination and its count is
  above one; the write waits until that copy retires, and the copy's copier issues ahead of the others);
- T, tries spent: high in cycle c when the free list holds its try count at 4 at the start of c. The
  free list checks its head against the copy table; a head whose copy-table set has no free way goes to
  the tail and counts a try, and after four such tries it pops no head until a retirement, a
  ``FREE_PUSH`` or a head taken for a break sets the count to 0 again. A breaking write that finds no
  usable head waits for one.

Cycle c is in the window when X and (H or T) hold in c. Both causes are registered, so the window opens
one cycle after its cause and closes one cycle after it ends: in the cycle after a retirement ends a
write's wait, H is still high, so that cycle is in the window, and a line of another copier can issue
in it at the rate of N = 0. T does not depend on a write: it also holds when no break waits, since the
free list checks its heads as soon as it holds pages, and the window is then open until a retirement or
a push. A ``core_rst_n`` clears H, T and X; a ``cfg_rst_n`` clears X from one ``core_clk`` cycle after
the register file's reset takes ``CONTROL``.

In a cycle of the window N is taken as 0: no line is gated or held for the interval, a line held for the
interval issues in that cycle, and every copy runs at the rate of N = 0 until the window ends. Host
requests behind the waiting write stay stalled behind it. Outside the window the interval counts from
the last ``copy_req`` transfer as before, whether that transfer came inside the window or not.

The spacing bound on ``copy_req`` (release 1.4) now reads: two ``copy_req`` transfers are at least
2 x (N + 1) ``core_clk`` cycles apart, N being the value the core side holds in the cycle in which the
second line issues, for every line issued in a cycle outside the exempt window. A line issued in a cycle
of the window is spaced as at N = 0: at least two cycles after the last transfer. With the bit clear the
window is empty and the bound is that of release 1.3. A check that takes the window as the cycles in
which a write waits (the unregistered condition) instead of the cycles above fails on the correct
design, in the cycle after a retirement. A bench that sees the ports alone cannot see X, H or T, and the
project's bench judges a superset of the window from the port traffic and its model of the block: a cycle
may be in the window when the core side may hold the bit set (with a write or a ``cfg_rst_n`` of
``CONTROL`` crossing, either value until one cycle after the edge of its ``s_axi_bvalid`` or ten cycles
after the reset) and either a host write accepted on the host port and not yet transferred on the forward
port names, or is redirected to, the destination of an active copy whose count may be above one (H rises
5 cycles after such a write's acceptance at the earliest and falls 2 cycles before its forward transfer),
or a page on the free list falls in a copy-table set that may hold four copies (T needs such a head),
widened by 2 cycles after the condition ends; the bench checks the spacing bound on every line issued
outside that superset, and with the bit clear the superset is empty and the check is release 1.3's.

Wait bounds with the bit set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the window the copies run at the rate of N = 0, so a wait is set by the copies' own round trips. Let
K be the largest number of ``core_clk`` edges from the ``copy_req`` transfer of a line of the copy to the
edge that samples its ``copy_done`` (the DRAM cache's latency as the block sees it). With the bit set,
``copy_req_ready`` high, no copy pause and a usable page at the head of the free list:

- **Active destination.** From the first cycle of H to the write's transfer on the forward port, the
  wait is at most K + L x (K + 5) + R cycles, L being the lines of the copy neither copied, issued nor
  written when H rises. A copier has one line outstanding: the line in flight when H rises takes at most
  K more edges; its ``copy_done`` is registered at the port, then clears the outstanding state, the next
  candidate is picked in the next cycle or, if another copier's candidate is checked in that cycle, two
  cycles later (the urgent copier is picked ahead of the round robin), and it enters the port register
  and transfers in the cycle after: at most 5 edges from a ``copy_done`` to the next transfer of that
  copier. R covers the retirement and the write's way to the forward port: 9 cycles on an idle copy
  table (bitmap full, retire state, retirement request, the copy table's three-cycle operation, then E3
  to the forward port), and at most 2 cycles for a copy-table operation in progress, 3 for each of the
  two marks that may be queued ahead of it, and 4 for each other copier's retirement taken ahead of it:
  R = 17 + 4 x (``NUM_COPIERS`` - 1), 45 with 8 copiers. For a copy of 64 lines with K = 9 (the bench's
  DRAM cache answers 4 to 8 cycles after the transfer) the bound is 9 + 63 x 14 + 45 = 936 cycles.
  Measured at the ports, from the cycle in which the host port accepts the write to its transfer on the
  forward port, the wait is at most 5 + K + L x (K + 5) + R cycles, L counted at the acceptance: with no
  request or update ahead of the write and its count check granted at E1 and hitting, H rises 5 cycles
  after the acceptance (the input register, E1, E2, E3 with the count, then the hint's register), so the
  copy above gives 941 cycles. The bench's figure ``exempt_urgent_wait_cycles`` measures this port wait at
  N = 15.
- **Set full.** From the first cycle in which the breaking write has been accepted and T holds, to the
  write's transfer on the forward port, the wait is at most K + L x (K + 5 + 2 x (C - 1)) + R + 11
  cycles, L being the fewest lines to issue among the four copies of the full set and C the copies
  active: each line of a copy without the urgent priority waits at most for one line of each other
  copier in the round robin, 2 cycles each at N = 0. The 11 cycles more are the free list's restart
  after the retirement: the try count cleared, the pop, the read, the head check's three-cycle operation
  behind at most one other, and the break. This holds while the retirement that frees the way is the
  first one: a retirement of a copy in another set clears T too, the free list tries its heads again,
  and the window is closed for the at most four head checks (about 30 cycles) until T holds again.
  The bench measures this wait from the write's acceptance on the host port, no later than the start
  above, against the same bound.

With the bit clear at N = 15, for comparison, the active-destination wait is at least 2 x (N + 1) per
line still to issue (about 2,016 cycles for 64 lines), and twice that when other copiers hold lines for
the interval (a candidate held for the interval is not displaced by the urgent copier, so their lines
alternate); the set-full wait lasts until a copy of the set retires at one transfer every 32 cycles
over all copies.

.. list-table:: Where urgent exempt meets other events (release 1.4)
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - the bit written during a window
     - From the ``core_clk`` cycle in which the core side holds the new value (section The bit). Written
       1 while a cause holds: the window opens in that cycle, a line held for the interval issues in it,
       and the rest of the wait obeys the bound above from that cycle. Written 0: from that cycle N
       applies again, counted from the last transfer, which may have come two cycles before; a line
       picked then is held until 2N + 1 cycles have passed. The write restarts nothing. The crossing is
       timed as a synchronous path, so the edge is fixed: the register file applies the write at the
       ``cfg_clk`` edge at which ``s_axi_bvalid`` rises and the bridge registers the bit at the next
       ``core_clk`` edge, so that written 1 with a line held for the interval ``copy_req_valid`` rises at the
       second ``core_clk`` edge after the rise of ``s_axi_bvalid``, and written 0 a line issued at the first
       edge after it is still in the window.
   * - the window opens with a line held for the interval
     - The held line issues in the first cycle of the window (it is checked in every cycle), and
       transfers in the cycle after with ``copy_req_ready`` high, as little as two cycles after the last
       transfer. If it can no longer issue (its line written, its copy cancelled), the line of the next
       offer issues two cycles later.
   * - the window closes with a line held
     - In the last cycle of the window (the cycle after the retirement, H still high) a line may issue
       at the rate of N = 0; that issue is in the window. From the first cycle after it, a line picked
       is held until 2N + 1 cycles have passed since the last transfer, as in release 1.3.
   * - copy pause
     - Copy pause wins, as over N: while it is held no line is offered or issued, in the window or not,
       and a line held for the interval is dropped. The wait lasts as long as the pause, and the bounds
       above count from the cycle in which the core side holds the pause cleared.
   * - ``core_rst_n`` alone
     - As in the Resets table: the copies, the waiting write and every request in flight are lost, and
       H, T and the core side's X are cleared; no window is open after the reset until a new cause.
       ``CONTROL`` keeps the bit, and the core side holds it again from the first ``core_clk`` edge after
       the core's synchronous reset ends, long before a copy can start.
   * - ``cfg_rst_n`` alone
     - ``CONTROL`` returns to 0 at the third ``cfg_clk`` edge after ``cfg_rst_n`` falls, the bit with N
       and copy pause, and the core side holds them one ``core_clk`` cycle later. A window in progress
       closes then, but N is 0 from the same cycle, so nothing is gated: a waiting write's copies go on
       at the rate of N = 0 either way. Copies, waiting writes and the lines in flight are not touched.
   * - both resets
     - Everything at its reset value: the bit 0, N = 0, copy pause off, no window and no interval
       pending.
   * - an access in the first cycle after a reset
     - After ``core_rst_n``: a host request offered before the readies rise is accepted in their first
       cycle (260 to 264 edges after the release) and meets no window; a ``CONTROL`` read returns the
       bit kept; a ``CONTROL`` write during or after the sweep applies as any write. After ``cfg_rst_n``
       (alone or with ``core_rst_n``): a write of ``CONTROL`` offered in the first cycle of the AXI4-Lite
       readies applies as any write, at the edge of its ``s_axi_bvalid``, and reads back; a read before it
       returns 0. Host requests go on through a ``cfg_rst_n`` alone.
   * - N = 0
     - The bit changes nothing: N is already 0, nothing is gated, and every port shows what it shows
       with the bit clear.

Normal operation
----------------

A host read goes to the page that it names, unless that page is the destination of a copy in flight and
its line is not yet copied, in which case it goes to the source page. A host write first checks the count
of its page. At a count of one or zero it goes to the page. Above one it breaks the page. The break takes
a page N from the free-page list, installs a copy entry from the old page S to N with the written line
already marked, sets the count of N to 1, forwards the write to N and sends ``remap`` (map, S, N). The
count of S is not decremented at the break. It is decremented when the copy of S into N retires; its
place among updates of S in flight then is free. As the count is held until then, no source is reused
while it is being copied, and a zero that this decrement reaches gives a release.

Until ``remap_ack`` arrives for that map, every host request and every update with that map and the old
page S is redirected to N as if it had named N, with no second break. A write to a line of N that is not
yet copied marks the line and goes to N. The copier never copies a line that a host write has marked.

A copy retires when all 64 lines are copied. Copies in flight always finish, because their
decrements and table writes take bank slots ahead of host requests and updates.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two host requests
     - In acceptance order on the forward port. A request whose map and page equal those of an
       older write whose break is not yet decided waits at E1, then takes the older write's result.
   * - host write and an update on one page
     - A write accepted in an earlier cycle is decided first: its count check sees the count before
       the update. Pages are compared before and after the pending-remap match of both. For a write
       and an update accepted in the same cycle the order is free. An update accepted in an earlier
       cycle than the write: order free until the update's response has transferred.
   * - host request and an update of one map
     - The update waits until every host request of that map (read or write, any page) accepted in an
       earlier cycle has been decided. Same cycle: order free.
   * - host read and an update of other maps and pages
     - Order free. A read is never changed by an update, because a page stays mapped until its map's
       delete.
   * - update and a remap
     - An update whose map and page match a pending remap is applied to the new page, and
       ``upd_rsp_page`` gives that page. Its response transfers only after the remap has transferred on
       ``remap_*``. It waits while the break is in progress (count of N not yet set).
   * - increment of a just-broken page
     - The new page's count is set to 1 before the remap is sent, so a clone of it gives 2 and the next
       write breaks again.
   * - ``remap_ack`` and a request of that map
     - A request accepted in the same cycle as the ack, or earlier, is still redirected. The entry is
       freed at the end of the first cycle after the ack in which no request of that map waits in the host
       or update input register.
   * - a second break of one map before its ack
     - Never produced by a mapping unit that keeps its obligations (integration notes). The block makes
       the write wait until the ack.
   * - read and the copy of one line
     - A read forwarded before ``copy_done`` for that line (issued or not) goes to the source page, and
       one accepted from the cycle after ``copy_done`` goes to the destination. A read accepted before
       ``copy_done`` and forwarded after it may go to either page. Both hold the same data.
   * - write and the copy of one line
     - Line not issued: the write marks it and goes to the destination, and the line is never copied.
       Line issued and not done: the write waits for ``copy_done`` and then goes to the destination.
   * - write that would break an active destination
     - A write to a destination whose count is above one waits until that copy retires. The sequencer
       takes that entry next.
   * - two breaks of one source
     - Each gets its own destination and copy. The source keeps its count until both retire, and the
       decrement that reaches zero gives exactly one release.
   * - delete of a destination during its copy
     - The count reaching zero cancels the copy when its zero event reaches the copy sequencer, which
       may be some cycles after the zero response; lines issued until then are copied. Then no new line
       is issued, the outstanding one completes, the entry retires, the source's decrement is issued,
       and the destination is released (after the zero response of the delete). The decrement may be
       applied after an update of the source accepted after the release. If it takes the source to zero,
       the two releases come in either order.
   * - delete of a map with requests in flight
     - Reads of that map accepted before the delete leave on the forward port ahead of any reuse of its
       page. They may target a page that is released afterwards.
   * - push and pop of the free-page list
     - A push appends at the tail and a break pops the head. Every pushed page is popped at most once.
       A push and a pop in one cycle both complete. A push to a list that holds 256 pages is dropped,
       even in a cycle in which a break pops the head. A page pushed into an empty list becomes usable
       after its pre-check against the copy table; that delay is not specified, and a testbench waits for
       the break.
   * - free list empty, or four heads in a row unusable
     - The breaking write waits and every later host request waits behind it. Updates and copies go on.
       A retirement or a ``FREE_PUSH`` starts the four tries again, since the pushed page may be usable.
   * - fill and write-back of one count line
     - The metadata store must return, for a fill, the data of the latest write-back of that line.
   * - two updates of one page
     - In update order; each response gives the count after its own update.
   * - release and the response of an earlier update
     - A release never overtakes the response of an update applied to that page before the zero was
       reached, also when the zero comes from the block's own deferred decrement: the release waits
       until every response queued before the zero has transferred. No response names the page after
       its release until the page is pushed and used again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - behaviour
   * - ``core_rst_n``
     - Minimum assertion 8 ``core_clk`` cycles. From the cycle it falls, ``host_req_ready`` and
       ``upd_req_ready`` are low. Lost: the count cache (dirty counts not written back), copy entries and
       copies in flight, the free-page list, pending remaps, queued forward, copy, remap and update
       responses, counters, the copy interval's count (no interval is pending afterwards), and in release
       1.4 the causes of the exempt window. Kept: ``CONTROL``, copy pause, copy interval and urgent exempt
       included. ``copy_done``, ``meta_rsp`` and ``remap_ack`` that arrive during the reset or the sweep
       are ignored. After release the count banks (256 cycles)
       and the copy table (64 cycles, in parallel) are swept clear with both readies low.
   * - ``cfg_rst_n``
     - Minimum assertion 8 ``cfg_clk`` cycles. The AXI4-Lite readies are low from the cycle it falls.
       Lost: ``CONTROL`` (copy pause, copy interval N and, in release 1.4, urgent exempt return to 0),
       the captured error and a ``FREE_PUSH`` not yet taken by the core. The core goes on with its
       traffic, keeps the free-page list, the counters, its copies and the interval count, and treats
       copy pause as off, N as 0 and, in release 1.4, urgent exempt as clear from one ``core_clk`` cycle
       after the register file's reset takes ``CONTROL``.
   * - both
     - Each behaves as above; the order of release is free.

After ``core_rst_n`` rises, ``host_req_ready`` and ``upd_req_ready`` rise in the same cycle, no earlier
than 260 and no later than 264 ``core_clk`` rising edges later, and ``STATUS[0]`` reads 0 from then on.
The first request may be offered in that cycle. Every count then reads 0 until the metadata store
returns a fill. After ``cfg_rst_n`` rises, ``s_axi_awready`` and ``s_axi_arready`` rise at the fifth
``cfg_clk`` edge, and ``s_axi_wready`` at the ``cfg_clk`` edge after a write address is taken. With
``test_mode`` high both resets act directly on the logic, without the synchronizer delay: the core readies
rise 256 to 260 ``core_clk`` edges, and ``s_axi_awready`` and ``s_axi_arready`` at the first ``cfg_clk``
edge, after release.
