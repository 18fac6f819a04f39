==================================
Atsugi-VRX interface specification
==================================

Atsugi-VRX takes ST 2110-20 video frames from two MAC ports, looks up the flow
of each frame, tracks the sequence and row position of each flow, and writes
each row of pixels into the tile of its flow in the frame store through an AXI4
write master. Software sets up flows and tiles and reads counters through APB.
This document specifies everything that is seen at the ports and registers. The
units behind them are specified in the Atsugi-VRX design specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 10 47

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_pll_clk``
     - in
     - 1
     -
     - core PLL, 678 ps
   * - ``serdes_clk``
     - in
     - 1
     -
     - SerDes fabric clock, 1241.2 ps
   * - ``core_clk_sel``
     - in
     - 1
     - async
     - core clock source, 0 PLL (full), 1 SerDes (lite), changed only as
       Modes states
   * - ``mac_clk``
     - in
     - 1
     -
     - MAC clock, 3103 ps
   * - ``fab_clk``
     - in
     - 1
     -
     - compositor clock, 1000 ps
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``rst_core_n``, ``rst_mac_n``, ``rst_fab_n``, ``rst_apb_n``
     - in
     - 1
     - async
     - resets of the four domains, active low, as Resets and modes states
   * - ``rx0_tdata``
     - in
     - 512
     - mac
     - beat data, byte *k* at ``[8k+7:8k]``, byte 0 first on the wire
   * - ``rx0_tkeep``
     - in
     - 64
     - mac
     - valid bytes, contiguous from bit 0, all ones except on the last beat
   * - ``rx0_tlast``
     - in
     - 1
     - mac
     - last beat of the frame
   * - ``rx0_tuser``
     - in
     - 1
     - mac
     - frame error (bad FCS and the like), read on the last beat only
   * - ``rx0_tvalid``, ``rx0_tready``
     - in, out
     - 1
     - mac
     - beat handshake, ``rx0_tready`` from a register and independent of
       ``rx0_tvalid``
   * - ``rx1_*``
     -
     -
     - mac
     - port 1, as port 0
   * - ``axi_awaddr``
     - out
     - 32
     - fab
     - burst address, 32-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - fab
     - beats minus one, at most 15
   * - ``axi_awsize``
     - out
     - 3
     - fab
     - always 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - fab
     - always 1 (INCR)
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - fab
     - address handshake, ``axi_awvalid`` held until ``axi_awready`` except
       in a fab reset
   * - ``axi_wdata``
     - out
     - 256
     - fab
     - beat data, the byte at address offset *j* of the beat on
       ``[8j+7:8j]``, and 0 in every byte whose strobe is 0
   * - ``axi_wstrb``
     - out
     - 32
     - fab
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - fab
     - last beat of the burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - fab
     - data handshake, ``axi_wvalid`` held until ``axi_wready`` except in a
       fab reset
   * - ``axi_bresp``
     - in
     - 2
     - fab
     - write response
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - fab
     - response handshake, ``axi_bready`` is 1 whenever the fab domain is
       out of reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address of a 32-bit register
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     - access end and error, high for one cycle, with ``apb_prdata`` valid
       in that cycle
   * - ``irq``
     - out
     - 1
     - apb
     - interrupt, a level from a register, as Interrupt states (release 1.1
       on)
   * - ``test_mode``
     - in
     - 1
     -
     - 1 sends ``scan_clk`` to every domain and opens every clock gate, 0
       in functional use
   * - ``scan_en``
     - in
     - 1
     -
     - 1 selects the scan input of every scan flop, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan
     - scan chains, chain *i* on bit *i*. The RTL drives ``scan_out`` 0,
       and in the netlist each bit follows the last flop of its chain in
       every mode.

The APB port has no ``PSTRB`` or ``PPROT``, and each write writes the whole
register. The AXI4 master has no ID ports and issues all transactions with one
ID. It has no read channels and no ``AWLOCK``, ``AWCACHE``, ``AWPROT``,
``AWQOS``, ``AWREGION`` or ``AWUSER``. An interconnect that needs them ties
them to 0, which gives normal, non-bufferable, unprivileged, secure data
writes. ``axi_bready`` is 1 outside a fab reset, and the master does not count
outstanding writes, so their number is limited only by the AW handshakes that
the frame store accepts. The ``LANES`` parameter of the block (3 to 6, 3 in ``vrx_top``)
changes no port.

Frames
======

The MAC removes preamble and FCS. A frame that the block accepts is laid out
as follows, with multi-byte fields in network order and byte 0 first on the
wire.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Header
     - Bytes
     - Fields and checks
   * - Ethernet
     - 0 to 13
     - destination and source MAC (not checked), EtherType at 12 equal to
       0x0800, no VLAN tag
   * - IPv4
     - 14 to 33
     - version 4 and IHL 5 (byte 14), total length (16), MF 0 and fragment
       offset 0 (20), protocol 17 (23), destination address (30) is the
       flow's group, header checksum not checked
   * - UDP
     - 34 to 41
     - destination port (36) is the second half of the flow key, length
       (38), checksum not checked
   * - RTP
     - 42 to 53
     - version 2, P 0, X 0 and CC 0 (byte 42), marker M (bit 7 of byte
       43), sequence number (44), payload type, timestamp and SSRC not
       checked
   * - ST 2110-20
     - 54 to 55
     - extended sequence number, high half of the 32-bit sequence
       ``{ext_seq, rtp_seq}``
   * - SRD *i*
     - 56 + 6 *i*
     - length in bytes (16 bits), F (1, ignored) and row number (15),
       C (1) and offset in pixels (15). C is 1 when another SRD follows.

A frame has one to three SRDs (*n*), and its header is ``56 + 6n`` bytes long.
The payload of each SRD follows all SRD headers, in SRD order. Each SRD length
is a non-zero multiple of 5 bytes, the size of one 4:2:2 10-bit pixel group,
which holds two pixels (Cb, Y'0, Cr, Y'1). Bytes after ``14 +`` the IP total
length are Ethernet padding and are ignored.

Verdicts
--------

Each frame gets exactly one verdict and is counted in ``RX_FRAMES`` of its
port and in the counter of its verdict.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Verdict
     - Condition
     - Counter
   * - format drop
     - EtherType, IP version, IHL, fragment or protocol, RTP version, P, X
       or CC as not listed above, a frame shorter than 62 bytes, or a third
       SRD with C 1
     - ``FORMAT_DROPS`` of the port
   * - error drop
     - ``tuser`` 1 on the last beat
     - ``ERROR_DROPS`` of the port
   * - length drop
     - IP total length other than 20 + UDP length, UDP length other than
       ``22 + 6n +`` the sum of SRD lengths, an SRD length of 0 or not a
       multiple of 5, or fewer than ``14 +`` IP total length bytes in the
       frame (a cut frame)
     - ``LENGTH_DROPS`` of the port
   * - no-flow drop
     - the key {IP destination, UDP destination port} is in no bucket
     - ``NOFLOW_DROPS``
   * - accepted
     - none of the above
     - ``ACCEPTED`` of the port

The format verdict is decided from the first two beats, and a format drop has
no further verdict. Otherwise the first that applies of error, length and
no-flow is the verdict. A frame of at least 62 bytes that ends inside its SRD
headers is a length drop. A dropped frame leaves all flow contexts unchanged
and writes nothing to the frame store. When the block is idle, the sum over
both ports of ``RX_FRAMES`` equals the sum of ``FORMAT_DROPS``,
``ERROR_DROPS``, ``LENGTH_DROPS`` and ``ACCEPTED`` over both ports plus
``NOFLOW_DROPS``.

Flow table
==========

The flow table has 256 buckets of 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - ``[31:0]``
     - group (IPv4 destination address)
   * - ``[47:32]``
     - UDP destination port
   * - ``[54:48]``
     - flow (0 to 127)
   * - ``[62:55]``
     - stored as written and ignored, written 0 by software
   * - ``[63]``
     - valid

The key bytes are ``b0 = port[7:0]``, ``b1 = port[15:8]``,
``b2 = group[7:0]``, ``b3 = group[15:8]``, ``b4 = group[23:16]`` and
``b5 = group[31:24]``. With ``rotl(x, k)`` an 8-bit rotate left by *k*, the
three bucket numbers are:

* ``h0 = b0 ^ b1 ^ b2 ^ b3 ^ b4 ^ b5``
* ``h1 = rotl(b0,1) ^ rotl(b1,2) ^ rotl(b2,3) ^ rotl(b3,4) ^ rotl(b4,5) ^
  rotl(b5,6)``
* ``h2 = rotl(b0,3) ^ rotl(b1,6) ^ rotl(b2,1) ^ rotl(b3,7) ^ rotl(b4,2) ^
  rotl(b5,5) ^ 0xA5``

For example, group 239.1.2.3 (0xEF010203) and port 5004 give buckets 0x70, 0xB6
and 0xFB. A frame hits when bucket ``h0``, ``h1`` or ``h2`` is valid and holds
its group and port, and the flow is the one in that entry. When several hit,
the first of ``h0``, ``h1`` and ``h2`` wins. Software keeps keys unique, places
each flow in one of its three buckets by cuckoo insertion, and moves an entry
by writing its new bucket before it clears the old one. After a core reset all
buckets are 0.

Flow contexts
=============

Each of the 128 flows has four 64-bit context words. Words 0 and 1 are the
tile geometry, written only by a command. Words 2 and 3 are state, updated
by each accepted frame of the flow.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Word
     - Bits
     - Field
   * - 0
     - ``[31:0]``
     - frame buffer 0 base (byte address)
   * - 0
     - ``[63:32]``
     - frame buffer 1 base (byte address)
   * - 1
     - ``[23:0]``
     - tile offset (bytes)
   * - 1
     - ``[39:24]``
     - line stride (bytes)
   * - 1
     - ``[51:40]``
     - tile width (pixels)
   * - 1
     - ``[63:52]``
     - tile height (rows)
   * - 2
     - ``[31:0]``
     - expected extended sequence number
   * - 2
     - ``[32]``
     - sequence valid
   * - 2
     - ``[33]``
     - current frame buffer
   * - 2
     - ``[48:34]``
     - expected row
   * - 2
     - ``[63:49]``
     - expected offset (pixels)
   * - 3
     - ``[31:0]``
     - frames accepted
   * - 3
     - ``[47:32]``
     - sequence gaps
   * - 3
     - ``[63:48]``
     - position errors

Update rules
------------

An accepted frame reads the context of its flow once and writes it once, for
all its rows. The rules use the state as read, and each field wraps at its
width.

1. If sequence valid is 1 and the extended sequence number of the frame differs
   from the expected one, sequence gaps is incremented. The expected number
   becomes that of the frame plus one, and sequence valid becomes 1.
2. Let (r0, o0) be the row and offset of the first SRD. If sequence valid
   was 1 and (r0, o0) is none of (expected row, expected offset),
   (expected row + 1, 0) and (0, 0), position errors is incremented. The
   expected row and offset become the row of the last SRD and its offset plus
   ``2 * (length / 5)``.
3. Frames accepted is incremented.
4. Each row is written to the frame buffer named by the current frame buffer
   as read.
5. If the marker bit is 1, the current frame buffer toggles and the expected
   row and offset become (0, 0).

Rows and clipping
-----------------

Row *i* of the frame, with row number ``row``, offset ``offset`` and length
``length``, is written at

``address = base[current] + tile_offset + row * stride + (offset / 2) * 5  (mod 2^32)``

where ``/`` is integer division. If ``row`` is at least the tile height or
``offset`` at least the tile width, the row writes nothing. Otherwise the
row writes the first ``min(length, ((width - offset) / 2) * 5)`` bytes of its
payload, and a result of 0 writes nothing. Offsets are even in 4:2:2, and
an odd offset is rounded down by the division. After a core reset all
context words are 0. The tile height is then 0, and no row is written until
the geometry of the flow is set.

Commands
--------

``FLOW_CMD`` with op 1 writes ``GEOM0`` and ``GEOM1`` into words 0 and 1 of
the flow and clears words 2 and 3, all in one operation. Frames of the flow
that were read before the command use the old geometry and state, and later
ones the new, never a mix. ``FLOW_CMD`` with op 2 copies the four words of the
flow into ``CTX0`` to ``CTX7`` in one operation. ``STATUS.cmd_busy`` is 1 from
the write of ``FLOW_CMD`` until the command has been applied.

Frame store
===========

Pixel format
------------

Each 5-byte pixel group B0 to B4 of a row is read as the big-endian value
``V = {B0, B1, B2, B3, B4}`` with ``Cb = V[39:30]``, ``Y0 = V[29:20]``,
``Cr = V[19:10]`` and ``Y1 = V[9:0]``. It is written as the 40-bit
little-endian word ``W = {Y1, Cr, Y0, Cb}``, so output byte *k* of the group
is ``W[8k+7:8k]``. The output has as many bytes as the input, group by
group, from the address of the row, which may have any byte alignment. For
example, input bytes 01 23 45 67 89 give Cb 0x004, Y0 0x234, Cr 0x159 and
Y1 0x389, and they are written as 04 D0 98 55 E2.

Bursts
------

Each burst has ``awsize`` 5 and ``awburst`` INCR, starts at a 32-byte aligned
address and has at most 16 beats. A row is written by bursts in address order,
and each burst ends at the first of 16 beats, the next 4 KiB boundary and the
last byte of the row. No burst crosses a 4 KiB boundary or holds bytes of two
rows. ``wstrb`` marks exactly the bytes of the row, and ``wlast`` marks the
last beat of the burst. Two rows that share a 32-byte word write it in two
bursts, each with the strobes of its bytes.

For example, a row of 1,200 bytes with base 0x80000000, tile offset 0x1000,
stride 9,600, row 10 and offset 480 in a tile of 960 x 540 pixels lies at
0x80018BB0 and is written as four bursts.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - ``awaddr``
     - ``awlen``
     - Bytes
   * - 0x80018BA0
     - 15
     - first beat with ``wstrb`` 0xFFFF0000, 496 bytes in all
   * - 0x80018DA0
     - 15
     - 512 bytes
   * - 0x80018FA0
     - 2
     - 96 bytes, up to the 4 KiB boundary
   * - 0x80019000
     - 2
     - 96 bytes

Order and responses
-------------------

Within one port, rows are written in frame order and in SRD order within a
frame. The tile writer takes jobs of the two ports in turn, and the order of
writes between ports is not defined. Bursts are issued in order, and their W
beats follow in the same order. The first W beat of a burst is offered no
earlier than the cycle after the AW handshake of that burst. The AW of the next
burst may go out while W beats of the current burst are still to come, but at
most one burst has its AW handshake done and none of its W beats offered
(``axi_wvalid`` high). The master has no read channels and does not wait for
write responses. A response with ``bresp`` other than 0 increments
``AXI_ERRORS``, and nothing is retried. ``ROWS_WRITTEN`` counts each row that
writes at least one byte, when its last beat is passed to the fab domain.

Latency
-------

The latency of a frame runs from the ``mac_clk`` edge at which its last beat
is taken at ``rx0`` or ``rx1`` to the ``fab_clk`` edge of the W handshake
that carries the last byte that the frame writes, which is the last byte of
its last written row. At the loads in the table, with every clock at its
nominal frequency and ``axi_awready`` and ``axi_wready`` held at 1, every
accepted frame that writes at least one byte must meet the bound of its mode.
At line rate a frame of *L* bytes, counted with the 4-byte FCS that the MAC
removes, takes ``(L + 20) * 8 / 100`` ns of its port.

.. list-table::
   :header-rows: 1
   :widths: 10 58 12 20

   * - Mode
     - Load
     - Bound
     - Worst measured
   * - full
     - Both ports at line rate. Each port sends 88 frames: 72 ST 2110-20
       frames of six flows with one to three rows and 5 to 400 bytes of
       payload a frame, 16 of them the smallest frame with one row of 5
       bytes, and 16 frames of 64 bytes that are dropped.
     - 70 ns
     - 53.5 ns (rx0), 51.7 ns (rx1)
   * - lite
     - Port 0 at line rate and port 1 disabled. Port 0 sends 24 frames: 22
       ST 2110-20 frames of four flows with one to three rows and 5 to 300
       bytes of payload a frame, 4 of them the smallest frame, and 2 frames
       of 64 bytes that are dropped.
     - 95 ns
     - 73.0 ns (rx0)

The worst figures were measured by the testbench's ``workload`` and ``lite``
runs on the frozen RTL, which carry exactly these loads. The bounds leave
about 30% over them, 16.5 ns in full and 22.0 ns in lite.

Under back-pressure from the frame store the latency grows with the stall,
and the block does not bound it. With ``axi_awready`` low in about 55% of
cycles and ``axi_wready`` in about 23% (``axi_stress`` run), the worst was
1,578.8 ns on rx0 and 507.0 ns on rx1, and with both held low for about 3 us
(``pool_exhaust`` run) it was 3,307.0 ns. Above line rate the bound does not
apply either. Frames sent back to back on both ports bring header records
faster than the header path takes them, ``rx0_tready`` and ``rx1_tready``
then hold the ports back, and the latency rose to 280.2 ns in the saturating
burst of the ``workload`` run.

Registers
=========

Registers are 32 bits wide at byte addresses on ``apb_paddr``. All
registers live in the core domain, apart from the APB slave itself, and each
access crosses into the core and back and takes several ``apb_clk`` cycles.
The slave takes an access in its first cycle with ``PSEL`` and ``PENABLE``
high and holds ``PREADY`` low until the access ends. ``PSLVERR`` is 0
except as stated in Resets and modes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x56525801
   * - 0x004
     - ``CTRL``
     - RW
     - ``[0]`` port 0 enable, ``[1]`` port 1 enable
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` init_done, ``[1]`` idle, ``[2]`` cmd_busy, ``[3]``
       table_busy, ``[4]`` core_clk_sel as sampled in the core
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - ``[8:0]`` events, each bit set by hardware and cleared by a write
       of 1, as Interrupt states (release 1.1 on)
   * - 0x010
     - ``TABLE_ADDR``
     - RW
     - ``[7:0]`` bucket
   * - 0x014
     - ``TABLE_LO``
     - RW
     - bucket entry ``[31:0]``, also loaded by a table read
   * - 0x018
     - ``TABLE_HI``
     - RW
     - bucket entry ``[63:32]``, also loaded by a table read
   * - 0x01C
     - ``TABLE_CMD``
     - WO
     - ``[0]`` write ``TABLE_LO`` and ``TABLE_HI`` to the bucket, ``[1]``
       read the bucket into ``TABLE_LO`` and ``TABLE_HI``
   * - 0x020
     - ``GEOM0_LO``
     - RW
     - staged context word 0 ``[31:0]``
   * - 0x024
     - ``GEOM0_HI``
     - RW
     - staged context word 0 ``[63:32]``
   * - 0x028
     - ``GEOM1_LO``
     - RW
     - staged context word 1 ``[31:0]``
   * - 0x02C
     - ``GEOM1_HI``
     - RW
     - staged context word 1 ``[63:32]``
   * - 0x030
     - ``FLOW_CMD``
     - WO
     - ``[6:0]`` flow, ``[9:8]`` op (1 write geometry and clear state, 2
       read context)
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - ``[8:0]`` enable of the ``IRQ_STATUS`` bit of the same number
       (release 1.1 on)
   * - 0x040 to 0x05C
     - ``CTX0`` to ``CTX7``
     - RO
     - context words of the last read, ``CTX(2w)`` holding word *w*
       ``[31:0]`` and ``CTX(2w+1)`` word *w* ``[63:32]``
   * - 0x100 + 0x20 *p*
     - ``RX_FRAMES``
     - RO
     - frames seen by the parser of port *p*
   * - 0x104 + 0x20 *p*
     - ``FORMAT_DROPS``
     - RO
     - format drops of port *p*
   * - 0x108 + 0x20 *p*
     - ``ERROR_DROPS``
     - RO
     - error drops of port *p*
   * - 0x10C + 0x20 *p*
     - ``LENGTH_DROPS``
     - RO
     - length drops of port *p*
   * - 0x110 + 0x20 *p*
     - ``ACCEPTED``
     - RO
     - accepted frames of port *p*
   * - 0x140
     - ``NOFLOW_DROPS``
     - RO
     - no-flow drops of both ports
   * - 0x144
     - ``ROWS_WRITTEN``
     - RO
     - rows that wrote at least one byte
   * - 0x148
     - ``AXI_ERRORS``
     - RO
     - error responses
   * - 0x14C
     - ``POOL_STALLS``
     - RO
     - core cycles in which a writer waited for a free page, counted once
       for each waiting writer

All registers reset to 0 on a core reset, except ``ID`` and ``STATUS``. A
reset of the APB domain alone changes no register, except that a write of an
access that it abandons may or may not take effect. Counters are 32 bits,
wrap, and are not cleared by a read. An address with bits ``[1:0]`` other
than 0 counts as not listed. A read of an address not listed, of an undefined
bit or of a write-only register returns 0. A write to an address not listed
or to a read-only register is ignored, and so are the undefined bits of a
write. ``TABLE_CMD`` with both bits set writes the bucket and does not read
it. ``TABLE_CMD`` with neither bit set does nothing, as ``FLOW_CMD`` with op
0 or 3 does.

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Field
     - Value
   * - 0
     - ``init_done``
     - 1 once the flow table, the contexts and the free page list have been
       initialized after a core reset
   * - 1
     - ``idle``
     - 1 when both ingest FIFOs, both parsers, the lane engine, both writers
       and the tile writer are empty, all 256 pages are free and the AXI4
       master has taken every entry of the tile FIFO. Beats and addresses
       that the master has taken may still wait for ``axi_awready`` and
       ``axi_wready``.
   * - 2
     - ``cmd_busy``
     - 1 from the write of ``FLOW_CMD`` until the command has been applied
   * - 3
     - ``table_busy``
     - 1 from the write of ``TABLE_CMD`` until the bucket has been written or
       read
   * - 4
     - ``core_clk_sel``
     - the ``core_clk_sel`` pin through a two-flop synchronizer on the core
       clock

A port enable that is cleared takes effect at the next frame boundary. No frame
begins after ``PREADY`` of the write that clears the enable. The frame in
progress is taken whole, and later frames are held off by ``rx*_tready`` low,
not dropped. A read of ``STATUS`` that starts after ``core_clk_sel`` has
changed returns the new value, and a read that returns it completes after the
core clock has switched, because the switch ends within 3.5 ns and the response
of the read takes at least one ``apb_clk`` period to cross.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - APB table access and lookups
     - The table serves three bucket reads for one frame, then one APB access,
       in every four core cycles. No table write falls between the three reads
       of a frame, and a lookup sees the table before or after each write. A
       moved entry, written to its new bucket before the old one is cleared, is
       found by all lookups.
   * - Two header records in one cycle
     - The lookup takes the ports in turn. When both ports offer a record,
       the port that was not served last goes first.
   * - Geometry command and a frame of the same flow
     - The command and the read-modify-write of the frame are separate
       operations in one order. The frame uses wholly the old or wholly the
       new geometry and state. A pending command goes ahead of waiting
       frames.
   * - Two frames of one flow in consecutive operations
     - The second sees the update of the first.
   * - Frames of one flow on both ports
     - The context engine updates the flow once for each frame, in an order
       that keeps the frame order of each port and is otherwise free, and each
       frame sees the update of the one before. The sequence and position
       checks judge the frames in that order, whichever port they came from.
       Their rows reach the frame store in an order between ports that is free.
   * - Context read command and frames
     - ``CTX0`` to ``CTX7`` hold the four words between two operations and
       are loaded together when the command completes. A read of them while
       a context read is busy returns, register by register, the words of
       the earlier read or of the new one.
   * - Two writers, or a writer and the tile writer, on one pool bank
     - One access a bank a cycle, granted in turn. The others wait and
       none is lost. The writers do not share a page, and a job reaches the
       tile writer only after the pool has taken all writes of its segment,
       so the tile writer reads the written data.
   * - Page allocation by both writers, and pages freed meanwhile
     - Each writer takes pages from a slot of its own, which the allocator
       keeps filled from the free list with up to two pages, or with one
       while fewer than four pages remain in the list. Both slots can be
       filled in one cycle. When one page is ready and both slots want it,
       the writers take it in turn. No page goes to both writers. A page
       that the tile writer frees joins the end of the free list and is
       handed out after the pages ahead of it, never in the cycle of its
       return.
   * - Next-pointer writes by both writers in one cycle
     - One waits, and both are written.
   * - A full ingest FIFO
     - ``rx*_tready`` is low until a word is free. No beat is dropped.
   * - An exhausted pool
     - A writer without a free page waits and counts ``POOL_STALLS``. The
       lanes, the parser and the ingest FIFO fill behind it and
       ``rx*_tready`` falls. Nothing is dropped, and ingest resumes as the
       tile writer frees pages.
   * - A slow frame store (``axi_awready`` or ``axi_wready`` low)
     - The tile FIFO and the jobs fill, and so does the pool when the
       waiting rows are long. Ingest then back-pressures. ``POOL_STALLS``
       counts only once the pool is exhausted. Nothing is dropped.
   * - Writes of two rows to overlapping bytes
     - The block does not detect the overlap. Within one port the later row
       is issued later, and a frame store that keeps the order of writes of
       one ID keeps its bytes. Between ports the order is free.
   * - Writes of the block and reads of the frame store by other masters
     - The block issues no reads and signals no completion of a row, so a
       read may return old or new bytes of a row in flight. A marker frame
       toggles the current frame buffer (word 2 bit 33 of its context) when
       its context is updated, before its own rows are written, and those
       rows go to the buffer named before the toggle.
   * - ``TABLE_CMD`` or ``FLOW_CMD`` written while its previous command is
       busy
     - The write waits with ``PREADY`` low until the previous command has
       been applied and the new one taken.
   * - A command and writes to its staged registers
     - A table command copies ``TABLE_ADDR``, ``TABLE_LO`` and ``TABLE_HI``
       when it is taken, and ``FLOW_CMD`` copies ``GEOM0`` and ``GEOM1``, so
       they may be rewritten at once. A table read loads ``TABLE_LO`` and
       ``TABLE_HI`` when it completes, over any value written meanwhile. A
       write to one of them that lands in the same core cycle as the result
       keeps its own value in that register, and the other takes the
       result. A context read loads ``CTX0`` to ``CTX7``. Software reads a
       result once table_busy or cmd_busy is 0.
   * - A write to a register that only the hardware sets (``ID``,
       ``STATUS``, ``CTX0`` to ``CTX7``, the counters)
     - The write completes normally and is ignored.
   * - An APB access during a core clock switch
     - The access waits with ``PREADY`` low while the core clock is stopped
       and then completes normally.
   * - A command before ``STATUS.init_done``
     - It is taken and applied after the initialization.
   * - Two counter events in one cycle, or a read during an increment
     - All events are counted. A read returns one counter as it stands in
       one core cycle, before or after the increment of that cycle.
       Counters read one after the other are taken in different cycles, so
       the sum rule of Verdicts holds only for counters read while
       ``STATUS.idle`` is 1. ``RX_FRAMES`` and ``FORMAT_DROPS`` count a
       frame from its first beats, and the other verdict counters once the
       frame has ended.
   * - A port enable cleared in mid-frame
     - The frame completes and the next is held off.
   * - An event and a write of ``IRQ_STATUS`` in one core cycle
     - A bit written 1 is cleared unless its event comes in that cycle, and
       then the event wins and the bit stays set. A bit written 0 keeps its
       value.
   * - An event and a read of ``IRQ_STATUS`` in one core cycle
     - As for a counter, the read returns the bits as they stand in the core
       cycle in which the access executes. A bit that the event sets at the
       end of that cycle reads 1 from the next read on. A read clears
       nothing.

The block is used with frames of at most 30 KiB of payload. Pages are held
only by frames still arriving (at most one a port) and by jobs, which the
tile writer completes independently of ingest. Within this limit the frames
still arriving cannot fill the 256 pages of the pool, and the pool always
drains. Ethernet jumbo frames lie well within it.

Resets and modes
================

Each domain has a reset pin, active low and asynchronous. At power-up all
four are asserted together. After that the resets may be asserted and
released in any order, alone or together. Each must be held at least as long
as the table gives. ``rst_mac_n``, ``rst_fab_n`` and ``rst_apb_n`` need
their own clock running for that time. ``rst_core_n`` needs none, because
the core clock is stopped while it is low and restarts on release on the
source that ``core_clk_sel`` selects, which must then run, together with
``mac_clk``, ``fab_clk`` and ``apb_clk``. ``rst_core_n``
acts at once, even with the core clock stopped. ``rst_mac_n``, ``rst_fab_n``
and ``rst_apb_n`` act after a two-flop synchronizer on their own clock and
one registered stage in each unit.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - 10 ns
     - All core state is cleared: registers, counters, the flow table and
       contexts (cleared again by hardware), and the pool. After the third
       ``mac_clk`` edge that follows the fall of ``rst_core_n`` (the fourth
       where its synchronizer resolves late), the ports take no beat until
       the crossings run again, and a frame begun before then is in
       flight. Frames in flight are dropped uncounted. Once the crossings
       run again, the mac side takes and discards the rest of a frame in
       progress and then holds ``rx*_tready`` low, because both port
       enables are 0. The AXI4 master completes each burst whose AW was
       issued, sending the beats not yet sent with ``wstrb`` 0, and then
       discards the rest of the tile FIFO. The APB crossing holds from the
       third ``apb_clk`` edge after the fall (the fourth where its
       synchronizer resolves late). An APB access that the slave takes
       before then and whose ``PREADY`` rises before then completes
       normally, a read with the value read before the reset. Any other
       access taken before then is in progress and ends with ``PSLVERR`` 1
       once the crossing runs again. A write in it may or may not have
       taken effect, and a read returns 0.
   * - ``rst_mac_n``
     - 4 ``mac_clk`` cycles
     - Frames in flight on both ports are cut. Beats still in an ingest FIFO
       are discarded uncounted. These can be whole frames whose last beat was
       taken before the reset. Which ones is not defined, and while
       ``rx*_tready`` holds a port back they include frames that ended long
       before the reset. A frame that a parser has begun ends there and is
       judged and counted on the bytes it received, as a length drop when bytes
       are missing.
   * - ``rst_fab_n``
     - 4 ``fab_clk`` cycles
     - The AXI4 master abandons its bursts, and writes not yet sent are
       lost, including the rest of the row being sent. Later rows are
       written normally, each starting with a new burst. Rows lost this way
       may already be counted in ``ROWS_WRITTEN``.
   * - ``rst_apb_n``
     - 4 ``apb_clk`` cycles
     - An APB access in progress is abandoned. A write in that access may
       or may not have taken effect. The registers keep their values, and a
       command already taken completes.

No port accepts a transfer while the logic behind it is in reset or while its
crossing is being reset. ``rx*_tready`` is low while an ingest crossing holds.
``axi_awvalid`` and ``axi_wvalid`` are low in a fab reset, and during a core
reset they are raised only to complete issued bursts. ``axi_bready`` is low in
a fab reset, and responses taken while the core is in reset are not counted.
``apb_pready`` is low in an APB reset, and an access that starts while the APB
crossing holds waits with ``PREADY`` low, then completes normally. An access in
the first cycle after a reset therefore waits until the crossing runs.

After a core reset the block is ready when ``STATUS.init_done`` reads 1.
Lookups wait until then, and ingest back-pressures meanwhile.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Pins
     - Use
   * - full
     - ``core_clk_sel`` 0, ``test_mode`` 0, ``scan_en`` 0
     - both ports, core at 1.475 GHz
   * - lite
     - ``core_clk_sel`` 1, ``test_mode`` 0, ``scan_en`` 0, PLL may stop
     - port 0 only, core at 805.664 MHz
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1, ``scan_clk`` running
     - scan shift of all 16 chains

``core_clk_sel`` may change only while both port enables are 0 and
``STATUS.idle`` is 1, and the PLL must run before the block switches to it.
After a change, ``core_clk_sel`` must hold, and both core sources must keep
running, until ``STATUS.core_clk_sel`` reads the new value. After
``rst_core_n`` rises, ``core_clk_sel`` must hold until a read of ``STATUS``
returns it. A change before the previous one has completed can enable both
core sources at once, and a PLL stopped too early leaves the core clock
stopped until the PLL runs again or ``rst_core_n`` is asserted. The switch
takes no reset and loses no frame. In lite, port 1 is left disabled, since
the core cannot carry both ports at that clock. The block reaches functional
use from shift only through a reset of all domains.

Interrupt
=========

The port ``irq`` and the registers ``IRQ_STATUS`` and ``IRQ_ENABLE`` exist
from release 1.1 on, and in release 1.0 their offsets read 0 like any
address not listed.

Each bit of ``IRQ_STATUS`` records one kind of event and stays set until
software writes 1 to it. ``irq`` is high while any bit is 1 in both
``IRQ_STATUS`` and ``IRQ_ENABLE``. Events set their bits whatever
``IRQ_ENABLE`` holds, so enabling a bit that is already set raises ``irq``.
Both registers have the layout below and reset to 0 on a core reset.

.. list-table:: ``IRQ_STATUS`` and ``IRQ_ENABLE`` fields
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Field
     - Set at the end of each core cycle in which
   * - 0
     - ``format_drop0``
     - ``FORMAT_DROPS`` of port 0 increments
   * - 1
     - ``error_drop0``
     - ``ERROR_DROPS`` of port 0 increments
   * - 2
     - ``length_drop0``
     - ``LENGTH_DROPS`` of port 0 increments
   * - 3
     - ``format_drop1``
     - ``FORMAT_DROPS`` of port 1 increments
   * - 4
     - ``error_drop1``
     - ``ERROR_DROPS`` of port 1 increments
   * - 5
     - ``length_drop1``
     - ``LENGTH_DROPS`` of port 1 increments
   * - 6
     - ``noflow_drop``
     - ``NOFLOW_DROPS`` increments
   * - 7
     - ``axi_error``
     - ``AXI_ERRORS`` increments, by one or more error responses
   * - 8
     - ``init_done``
     - ``STATUS.init_done`` is 1 for the first time after a core reset

The bits follow the order of their counters in the register map. Bits 0 to
7 are set at the core clock edge at which their counter takes the new value,
so each is set whenever its counter counts, also around resets, and at no
other time. Bit 8 is set once after each core reset.

Latency of irq
--------------

``irq`` is synchronous to ``apb_clk``. A core register holds the level, the
OR over the bits that are 1 in both registers, and a two-flop synchronizer
on ``apb_clk`` carries it to ``irq``, which is the output of the second
flop. The level follows the registers at the next core clock edge, and
``irq`` follows the level at the second or third ``apb_clk`` edge after
that edge. Counted from the core clock edge at which an event sets its bit,
``irq`` therefore rises after more than one core clock period plus 10 ns
and at most one period plus 30 ns, which is 30.68 ns in full and 31.25 ns
in lite. The same latency holds from the core clock edge at which a write
to ``IRQ_ENABLE`` enables a bit that is set, and, for the fall of ``irq``,
from the edge at which a write to either register leaves no bit set in
both. A write takes effect in the core cycle in which the access executes.

An error response sets ``axi_error`` at the fifth or sixth core clock edge
after the ``fab_clk`` edge of its B handshake, because its count crosses
into the core through a Gray-coded synchronizer. ``irq`` then rises at most
seven core clock periods plus 30 ns after that edge, which is 34.75 ns in
full and 38.69 ns in lite.

A write that leaves no bit set in both registers completes after ``irq``
has fallen. ``irq`` is low by the ``apb_clk`` cycle in which ``PREADY`` of
that write is high, unless an event has set an enabled bit again meanwhile,
because the acknowledge of the write crosses back through a synchronizer of
its own and a further register, and the level falls one core clock period
after the write. An interrupt handler that clears its bits and returns
therefore does not see the interrupt it has served.

An enabled bit that is set and cleared again within one ``apb_clk`` period
gives ``irq`` either a pulse of one ``apb_clk`` period or none, depending on
where the ``apb_clk`` edges fall. An interrupt controller that takes ``irq``
as a level can then see an interrupt while no enabled bit is set, and a
handler that finds none set returns. ``irq`` also falls and rises again
around a reset of the APB domain while an enabled bit stays set, as Resets
and irq states.

The figures count clock edges at the registers, as a simulation without
cell delays gives them. They leave out the insertion delay of the clock
trees, wire delay, and the output delay from the second flop of the
synchronizer to the pin, which the port budget of ``irq`` bounds at 4.2 ns
in full and lite. They hold with ``apb_clk`` at its nominal period and the
core clock running. During a core clock switch the level waits for the next
core clock edge.

Resets and irq
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect on ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``
   * - ``rst_core_n``
     - Both registers and the level are cleared, as all registers are.
       ``irq`` is low from the third or fourth ``apb_clk`` edge after
       ``rst_core_n`` falls, and it stays low after the reset because
       ``IRQ_ENABLE`` is 0. Frames dropped uncounted and responses taken
       during the reset set no bit. When the initialization ends,
       ``init_done`` sets its bit, and ``irq`` rises once software enables
       that bit.
   * - ``rst_apb_n``
     - Neither register is cleared, and events go on setting their bits. A
       write of an access that the reset abandons may or may not take
       effect, as Resets and modes states. ``irq`` is low from the fourth or
       fifth ``apb_clk`` edge after ``rst_apb_n`` falls until the APB
       crossing runs again after the reset, and then follows the level, so
       a pending interrupt falls and rises again around the reset.
   * - ``rst_mac_n``
     - Neither register is cleared, and ``irq`` follows the level. A frame
       that a parser has begun is counted under its verdict, as Resets and
       modes states, and sets the bit of that counter. Beats discarded from
       an ingest FIFO set none.
   * - ``rst_fab_n``
     - Neither register is cleared, and ``irq`` follows the level.
       ``axi_bready`` falls on the third or fourth ``fab_clk`` edge after
       ``rst_fab_n`` falls. A response sets ``axi_error`` when
       ``AXI_ERRORS`` counts it, around a fab reset as at any other time.

``irq`` is low while the APB crossing holds, which is during a reset of the
APB or core domain and until the crossing runs again after it, from the
``apb_clk`` edge that the table gives. It then shows the level two
``apb_clk`` edges after the hold ends, before the first access after the
reset completes.

``irq`` changes only at ``apb_clk`` edges. It is unknown at power-up, and it
keeps its value while ``apb_clk`` is stopped, during a reset too. At
power-up, with all resets asserted, and in a core reset, ``irq`` is low from
the fourth ``apb_clk`` edge that the block receives in the reset at the
latest, also where ``apb_clk`` starts only during the reset. In shift,
``irq`` follows the second flop of its synchronizer, which is a scan flop,
and is not constant.
