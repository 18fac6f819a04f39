===============================
Atsugi-VRX design specification
===============================

Atsugi-VRX receives up to 128 SMPTE ST 2110-20 video flows from two 100GbE
MACs and writes their video rows into mosaic tiles of the frame store of
the compositor. It is one hardened block on ASAP7 (level ``vrx``, top module
``vrx_top``) with 46 SRAM macros, and its core runs at 1.475 GHz. What is
seen at the ports and registers is specified in the Atsugi-VRX interface
specification.

Data flow
=========

Each MAC port delivers Ethernet frames as a 512-bit AXI4-Stream at
``mac_clk``. An asynchronous FIFO per port carries the beats into the core
clock domain, where the parser of that port checks the Ethernet, IPv4, UDP, RTP
and ST 2110-20 headers. The parser produces one header record per frame,
released with the last beat of the frame, and one payload segment for each
sample row header (SRD) of the frame.

The header path and the payload path run side by side:

* Header records of both ports are merged by the flow lookup, which hashes the
  multicast group and UDP port into three buckets of the flow table and names
  the flow. The context engine then reads the context of the flow, updates it
  once for all rows of the frame, and issues a verdict for each port in frame
  order. The verdict holds the destination address and write length of each
  row.
* Payload slices of both ports pass through a shared lane engine, which
  realigns each segment to byte 0. The writer of each port packs the bytes into
  32-byte page words, takes pages from the allocator, writes the pool and
  records the pages of each segment. The payload is written without waiting
  for the header path.

Each writer joins its segment records with the verdicts of its port (checked
by an 8-bit frame tag) into jobs. The tile writer walks the pages of a job,
repacks the pixel groups into the frame-store format, splits the row into
AXI4 bursts and passes them through a FIFO into ``fab_clk``, where the AXI4
master writes them. Pages are returned to the free list as they are read.
Dropped rows become jobs that only free their pages.

The APB slave at ``apb_clk`` reaches the registers, the flow table and the
contexts through a request and acknowledge crossing into the core domain.

Units
=====

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 42 14 16

   * - Unit (module)
     - Clocks
     - Function
     - Memories
     - Cells (estimate)
   * - ``vrx_ingest`` x2
     - mac, core
     - Input register, 64-deep asynchronous FIFO of 576-bit words, Gray
       pointers, port enable at frame boundaries
     - 9 x 64x64 each
     - 4,000 each
   * - ``vrx_parser`` x2
     - core
     - Two-beat header window, header checks, up to three SRDs, header
       record and payload slices
     - none
     - 4,000 each
   * - ``vrx_flow_lookup``
     - core
     - Round-robin merge of the header records, three hashes and bucket
       reads, key compare, table access slot
     - 1 x 256x64
     - 3,000
   * - ``vrx_context``
     - core
     - Read-modify-write in four-cycle slots, sequence and position checks,
       tile addresses and clipping, geometry and read commands, verdicts
     - 4 x 128x64
     - 6,000
   * - ``vrx_lanes``
     - core
     - ``LANES`` lanes of 64 bits shared by both ports, byte realignment of
       each segment
     - none
     - 3,000 a lane
   * - ``vrx_writer`` x2
     - core
     - Page words, page allocation, next-pointer entries, segment records,
       join with verdicts into jobs
     - none
     - 3,000 each
   * - ``vrx_page_alloc``
     - core
     - Free-page FIFO with a prefetched page for each writer, next-pointer
       table
     - 2 x 64x64
     - 2,000
   * - ``vrx_pool``
     - core
     - Bank arbiter, broadcast write buses, bank registers and clock gates,
       AND-OR read merge
     - 16 x 256x128
     - 12,000
   * - ``vrx_tile_writer``
     - core, fab
     - Job fetch, page walk, pixel repack, destination realignment, burst
       split, tile FIFO, AXI4 master
     - 5 x 64x64
     - 10,000
   * - ``vrx_regs``
     - apb, core
     - APB slave, request and acknowledge crossing, registers, commands,
       counters
     - none
     - 4,000
   * - ``vrx_clocks``
     - all
     - Test muxes, glitch-free core clock mux, reset synchronizers
     - none
     - 200
   * - ``vrx_xing_reset``
     - two
     - Reset handshake of one crossing (one instance per crossing)
     - none
     - small

With four lanes the estimate is 71,200 cells before placement. Hold and
repair buffers add more than planned, and ``LANES`` is set from the routed
count (see Sizing rule).

Conventions
-----------

Every unit has ``clock`` (its domain clock, ungated) and ``reset_root`` (the
synchronized root reset, active high). The unit registers ``reset_root`` once
in a flop without reset and resets all its registers synchronously from that
stage. A unit that gates its clock instantiates a ``vrx_clock_gate`` and takes
``test_mode`` for the test enable of the gate. All handshakes are valid and
ready, and a transfer takes place in a cycle where both are 1. Fields of up to
three rows are packed with row *i* at bits ``[W*i+W-1:W*i]`` for a field of
width *W*. SRAMs, clock gates and synchronizers are used only through their
wrappers (``vrx_ram_2c_64x64``, ``vrx_ram_2c_128x64``,
``vrx_ram_256x64``, ``vrx_ram_256x128``, ``vrx_clock_gate`` and ``vrx_sync``).

Ingest
------

``vrx_ingest`` registers the AXI4-Stream inputs of the port and writes one FIFO
word per beat. The core side reads the words in order and presents them as
beats. The port enable is synchronized into ``mac_clk`` and applied at frame
boundaries.

.. list-table:: ``vrx_ingest #(PORT)``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - MAC stream (``mac_clock``, ``mac_reset_root``)
     - in
     - ``rx_tdata[511:0]``, ``rx_tkeep[63:0]``, ``rx_tlast``, ``rx_tuser``,
       ``rx_tvalid``, ``rx_tready`` (out)
   * - beats (``clock``, ``reset_root``)
     - out
     - ``beat_valid``, ``beat_ready`` (in), ``beat_data[511:0]``,
       ``beat_count[6:0]`` (1 to 64), ``beat_last``, ``beat_error``
   * - control
     - in
     - ``port_enable`` (core register bit), ``core_reset_root_async``,
       ``test_mode``
   * - status
     - out
     - ``idle`` (FIFO empty and no frame held on the core side)

Parser
------

``vrx_parser`` looks at the first two beats of a frame, which hold all
header bytes, and decides the format verdict there. It counts the bytes of the
frame, checks the lengths and releases the header record with the last beat. A
beat that holds parts of several segments gives one slice per segment, in
order. A segment whose payload is missing still gets one slice, flagged empty.
Each frame with a header record has exactly one segment per SRD.

.. list-table:: ``vrx_parser #(PORT)``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - beats
     - in
     - as the beat output of the ingest
   * - header record
     - out
     - ``hdr_valid``, ``hdr_ready`` (in), ``hdr_tag[7:0]`` (frame count of
       the port), ``hdr_verdict[1:0]`` (0 ok, 1 error, 2 length),
       ``hdr_group[31:0]``, ``hdr_udp_port[15:0]``, ``hdr_ext_seq[31:0]``,
       ``hdr_marker``, ``hdr_rows[1:0]`` (1 to 3), ``hdr_row_length[47:0]``,
       ``hdr_row_number[44:0]``, ``hdr_row_offset[44:0]``
   * - payload slices
     - out
     - ``slice_valid``, ``slice_ready`` (in), ``slice_data[511:0]``,
       ``slice_start[5:0]``, ``slice_count[6:0]`` (0 to 64),
       ``slice_first``, ``slice_last``, ``slice_empty``,
       ``slice_row[1:0]``, ``slice_tag[7:0]``
   * - events
     - out
     - one-cycle pulses ``ev_frame``, ``ev_format_drop``,
       ``ev_error_drop``, ``ev_length_drop``
   * - status
     - out
     - ``idle``

Lane engine
-----------

``vrx_lanes`` takes slices from both parsers, alternating between the ports
at segment boundaries, and moves a segment whole before it switches port. It
shifts the bytes so that byte 0 of the segment is byte 0 of a chunk and
sends each chunk to the writer of the port of the segment. The lane count
``LANES`` is the sizing parameter of the block (3 to 6, default 4 in the
RTL), and it is set to 3 (see Sizing rule).

.. list-table:: ``vrx_lanes #(LANES)``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - slices of port 0 and 1
     - in
     - ``slice0_*`` and ``slice1_*``, fields as the slice output of the parser
   * - chunks
     - out
     - ``chunk_valid[1:0]`` (one-hot by port), ``chunk_ready[1:0]`` (in),
       ``chunk_data[LANES*64-1:0]``, ``chunk_count[5:0]`` (1 to
       ``LANES*8``, 0 only when empty), ``chunk_first``, ``chunk_last``,
       ``chunk_empty``, ``chunk_row[1:0]``, ``chunk_tag[7:0]``
   * - status
     - out
     - ``idle``

Writer
------

``vrx_writer`` packs chunks into 32-byte page words. It pops a free page at
the start of each segment and after every eight words, writes word *w* of
page *p* to bank *w*, row *p*, and writes one next-pointer entry per page.
Each finished segment leaves a record (tag, row, first page, byte length).
The writer joins the records with the verdicts of its port in frame order
and checks the tags, and a mismatch is a design error caught by an
assertion. A row that is dropped or clipped to zero becomes a job with
``drop`` set.

The writer buffers eight segment records and five verdicts. The verdicts of
both ports share one output of the context engine, and a full verdict buffer
would hold back the verdicts of the other port. Five is one more than the
frames that can stand between a parser and its writer (one each in the slice
output of the parser, the slice register of the lane engine and its two chunk
registers), the fifth being the frame whose segment is in the writer. A
writer stalled for a page therefore never blocks the verdicts of the other
port.

.. list-table:: ``vrx_writer #(PORT)``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - chunks
     - in
     - ``chunk_valid``, ``chunk_ready`` (out), ``chunk_data[383:0]`` (six
       lanes wide, lanes above ``LANES`` tied to zero by the top), other
       fields as the output of the lane engine
   * - page pop
     - in
     - ``alloc_valid``, ``alloc_page[7:0]``, ``alloc_ready`` (out)
   * - next-pointer write
     - out
     - ``next_valid``, ``next_ready`` (in), ``next_page[7:0]``,
       ``next_entry[15:0]`` (next page, byte count minus one)
   * - pool write
     - out
     - ``pool_valid``, ``pool_ready`` (in), ``pool_bank[2:0]``,
       ``pool_row[7:0]``, ``pool_data[255:0]``
   * - verdict
     - in
     - ``verdict_valid``, ``verdict_ready`` (out), ``verdict_tag[7:0]``,
       ``verdict_rows[1:0]``, ``verdict_write_bytes[47:0]``,
       ``verdict_address[95:0]``
   * - job
     - out
     - ``job_valid``, ``job_ready`` (in), ``job_drop``,
       ``job_first_page[7:0]``, ``job_length[15:0]`` (segment bytes in the
       pool, 0 when no page), ``job_address[31:0]``,
       ``job_write_bytes[15:0]``
   * - events
     - out
     - ``ev_pool_stall`` (one pulse per cycle of waiting for a page), ``idle``

Page allocator
--------------

``vrx_page_alloc`` keeps the free list and the next-pointer table. Each
writer has a prefetched page, and both can pop in one cycle. The tile writer
pushes freed pages and reads next-pointer entries. After reset the free list
is filled with pages 0 to 255 and ``init_done`` rises.

.. list-table:: ``vrx_page_alloc``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - pop, writer 0 and 1
     - out
     - ``alloc0_valid``, ``alloc0_page[7:0]``, ``alloc0_ready`` (in), and
       ``alloc1_*``
   * - next write, writer 0 and 1
     - in
     - ``next0_valid``, ``next0_ready`` (out), ``next0_page[7:0]``,
       ``next0_entry[15:0]``, and ``next1_*``
   * - next read
     - in
     - ``next_read_valid``, ``next_read_ready`` (out),
       ``next_read_page[7:0]``, and out ``next_read_data_valid``,
       ``next_read_entry[15:0]`` a fixed number of cycles later, in request
       order
   * - free push
     - in
     - ``free_valid``, ``free_ready`` (out), ``free_page[7:0]``
   * - status
     - out
     - ``init_done``, ``idle`` (all 256 pages free)

Pool
----

``vrx_pool`` holds the 64 KiB page pool in eight banks. Each bank is a pair
of ``vrx_ram_256x128`` macros that together store one 256-bit word a row. The
arbiter in the middle of the strip grants each bank at most one access a cycle,
round robin among the requestors that want it. Each writer drives one write bus
that runs along the strip, and the tile writer drives the read address. The
granted request is registered in the middle and again in the registers of the
bank at the end of the strip. Read data is ANDed with the read select of each
bank, ORed over the four banks of that end, registered there and registered
again in the middle. A read therefore returns five core cycles after its grant,
in request order. The clock gate of a bank opens only for an access and during
reset.

.. list-table:: ``vrx_pool``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - write 0 and 1
     - in
     - ``write0_valid``, ``write0_ready`` (out), ``write0_bank[2:0]``,
       ``write0_row[7:0]``, ``write0_data[255:0]``, and ``write1_*``
   * - read
     - in
     - ``read_valid``, ``read_ready`` (out), ``read_bank[2:0]``,
       ``read_row[7:0]``, and out ``read_data_valid``, ``read_data[255:0]``

Flow lookup
-----------

``vrx_flow_lookup`` takes the header records of both ports in turn. It
works in slots of four core cycles. The first three cycles read buckets
``h0``, ``h1`` and ``h2`` of one record, and the fourth serves one table
access from the registers or, after reset, one step of the table clear. The
key compare names the flow, and the record goes on to the context engine
with its hit flag.

.. list-table:: ``vrx_flow_lookup``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - header records of port 0 and 1
     - in
     - ``hdr0_*`` and ``hdr1_*``, fields as the header output of the parser
   * - lookup result
     - out
     - ``look_valid``, ``look_ready`` (in), ``look_port``, ``look_hit``,
       ``look_flow[6:0]``, ``look_tag[7:0]``, ``look_verdict[1:0]``,
       ``look_ext_seq[31:0]``, ``look_marker``, ``look_rows[1:0]``,
       ``look_row_length[47:0]``, ``look_row_number[44:0]``,
       ``look_row_offset[44:0]``
   * - table access
     - in
     - ``table_req_valid``, ``table_req_ready`` (out), ``table_req_write``,
       ``table_req_bucket[7:0]``, ``table_req_data[63:0]``, and out
       ``table_resp_valid``, ``table_resp_data[63:0]`` (one response for a
       read or a write)
   * - status
     - out
     - ``init_done``

Context engine
--------------

``vrx_context`` owns all write ports of the context macros. It starts one
operation every four cycles, either a lookup result or a command from the
registers, and a pending command goes ahead of waiting lookup results. It
applies the update rules of the interface specification, computes the
destination address and write length of each row, and sends the verdict to
the writer of the port of the frame. The row multiply of the tile address lies
outside the read-modify-write loop.

.. list-table:: ``vrx_context``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - lookup result
     - in
     - ``look_*`` as above
   * - command
     - in
     - ``cmd_valid``, ``cmd_ready`` (out), ``cmd_op[1:0]``,
       ``cmd_flow[6:0]``, ``cmd_geom0[63:0]``, ``cmd_geom1[63:0]``, and out
       ``cmd_done`` (pulse when applied), ``cmd_read_data[255:0]`` (valid with
       ``cmd_done`` of a read)
   * - verdicts
     - out
     - ``verdict_valid[1:0]`` (one-hot by port), ``verdict_ready[1:0]``
       (in), ``verdict_tag[7:0]``, ``verdict_rows[1:0]``,
       ``verdict_write_bytes[47:0]``, ``verdict_address[95:0]``
   * - events
     - out
     - ``ev_accepted[1:0]``, ``ev_noflow``, ``init_done``

Tile writer
-----------

``vrx_tile_writer`` takes jobs from both writers in turn. For each job it
reads the next-pointer entries and pool words of the segment, repacks each
5-byte pixel group, shifts the bytes to the alignment of the destination,
splits the row into bursts and pushes the W beats into the tile FIFO, the
first beat of each burst carrying its AW. It
pushes each page to the free list once the page has been read. A job with
``drop`` set only walks and frees its pages. The fab side pops the FIFO and
drives the AXI4 write channels.

.. list-table:: ``vrx_tile_writer``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - jobs of writer 0 and 1
     - in
     - ``job0_*`` and ``job1_*``, fields as the job output of the writer
   * - next read, pool read
     - out
     - ``next_read_*`` and ``read_*``, the requesting side of the
       allocator and pool ports
   * - free push
     - out
     - ``free_valid``, ``free_ready`` (in), ``free_page[7:0]``
   * - events
     - out
     - ``ev_row_written`` (pulse), ``ev_axi_errors[3:0]`` (error responses
       to add this cycle), ``idle``
   * - core control
     - in
     - ``clock``, ``reset_root``, ``test_mode``, ``core_reset_root_async``
   * - fab side (``fab_clock``, ``fab_reset_root``)
     - both
     - all ``axi_*`` ports of the block

Registers
---------

``vrx_regs`` holds the APB slave in ``apb_clk`` and all registers in the
core domain. Each access crosses as a request and returns as an
acknowledgement, both through two-flop synchronizers.

.. list-table:: ``vrx_regs``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - APB (``apb_clock``, ``apb_reset_root``)
     - both
     - all ``apb_*`` ports of the block
   * - control
     - out
     - ``port_enable[1:0]``, ``table_req_*``, ``cmd_*`` (requesting side)
   * - status and events
     - in
     - ``table_resp_*``, ``cmd_done``, ``cmd_read_data``, ``init_done`` and
       ``idle`` (AND of the units'), ``core_clk_sel`` (pin, synchronized
       here), ``ev_frame[1:0]``, ``ev_format_drop[1:0]``,
       ``ev_error_drop[1:0]``, ``ev_length_drop[1:0]``,
       ``ev_accepted[1:0]``, ``ev_noflow``, ``ev_row_written``,
       ``ev_axi_errors[3:0]``, ``ev_pool_stall[1:0]``
   * - core control
     - in
     - ``clock``, ``reset_root``, ``test_mode``, ``core_reset_root_async``
   * - interrupt (release 1.1 on)
     - out
     - ``irq`` (``apb_clock``), as Engineering change of release 1.1
       states

Clocks, reset synchronizers and crossing resets
-----------------------------------------------

.. list-table:: ``vrx_clocks`` and ``vrx_xing_reset``
   :header-rows: 1
   :widths: 22 10 68

   * - Interface
     - Direction
     - Fields
   * - ``vrx_clocks`` pins
     - in
     - ``core_pll_clk``, ``serdes_clk``, ``core_clk_sel``, ``mac_clk``,
       ``fab_clk``, ``apb_clk``, ``scan_clk``, ``test_mode``,
       ``rst_core_n``, ``rst_mac_n``, ``rst_fab_n``, ``rst_apb_n``
   * - ``vrx_clocks`` outputs
     - out
     - ``core_clock``, ``mac_clock``, ``fab_clock``, ``apb_clock``,
       ``core_reset_root`` (asserted at once, released on ``core_clock``),
       ``mac_reset_root``, ``fab_reset_root``, ``apb_reset_root``
   * - ``vrx_xing_reset`` side A (writer's domain)
     - both
     - in ``a_clock``, ``a_reset``, ``a_partner_reset`` (B's root reset),
       ``a_stopped``, out ``a_hold``, ``a_clear``
   * - ``vrx_xing_reset`` side B (reader's domain)
     - both
     - in ``b_clock``, ``b_reset``, ``b_partner_reset`` (A's root reset),
       ``b_stopped``, out ``b_hold``, ``b_clear``

Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 34 22 8 16 20

   * - Function
     - Kit macro
     - Count
     - Size (um)
     - Wrapper
   * - ingest FIFOs, 2 x 64 words of 576 bits
     - ``fakeregfile_64x64``
     - 18
     - 8.36 x 28.0
     - ``vrx_ram_2c_64x64``
   * - flow table, 256 buckets
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - ``vrx_ram_256x64``
   * - flow contexts, 128 x 4 words
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - ``vrx_ram_2c_128x64``
   * - page pool, 8 banks of 2
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - ``vrx_ram_256x128``
   * - next pointers and free list
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - ``vrx_ram_2c_64x64``
   * - tile FIFO, 64 words of 320 bits
     - ``fakeregfile_64x64``
     - 5
     - 8.36 x 28.0
     - ``vrx_ram_2c_64x64``

The macros cover 30,150 um2. Their pins lie on the west edge in M4, and they
block M1 to M4. Read data is registered in the macro and appears one cycle
after the read. A register-file macro that is read on the edge of a write to
the same word returns the old word. The Liberty views of the kit are typical
only (218 ps clock to output, 50 ps setup and hold), and the timing here uses
them derated by 10%, 240 ps and 55 ps. Each figure that rests on them is an
estimate. Simulation models of the four macro types, written for this design,
stand beside the RTL.

Every memory is cleared or filled by hardware after a core reset: the flow
table (all buckets written to 0), the contexts (all words 0) and the free
list. The next-pointer table needs no clear, since each entry is written
before it is read. Simulation therefore passes from any memory contents.

Word layouts
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Organization
   * - ingest FIFO
     - Bits ``[511:0]`` data (byte *k* at ``[8k+7:8k]``), ``[518:512]`` byte
       count (1 to 64), ``[519]`` last, ``[520]`` error, ``[575:521]``
       written 0. Macro *m* (0 to 8) holds bits ``[64m+63:64m]``.
   * - flow table
     - Bucket *b* at address *b*. Bits ``[31:0]`` group, ``[47:32]`` UDP
       port, ``[54:48]`` flow, ``[62:55]`` zero, ``[63]`` valid.
   * - contexts
     - Word *w* of flow *f* at address *f* of context macro *w*. Words 0 and
       1 hold the geometry and words 2 and 3 the state and counters, as the
       interface specification lays out.
   * - page pool
     - Page *p* word *w* (bytes ``32w`` to ``32w+31`` of the page) lies in bank
       *w*, row *p*, and the words of a page visit the banks in turn. Byte *k*
       of a word is at bits ``[8k+7:8k]``. The MY macro of a bank holds bits
       ``[127:0]`` and its R0 macro bits ``[255:128]``. A segment starts on
       a new page.
   * - next pointers
     - The entry of page *p* is at word ``p/4``, bits
       ``[16(p%4)+15:16(p%4)]``, written with the bit mask. Bits ``[15:8]``
       hold the next page of the segment and bits ``[7:0]`` the byte count
       of the page minus one. The next field of the last page of a segment is
       unused.
   * - free list
     - A FIFO of 256 page numbers, eight a word in words 0 to 31. FIFO
       position *i* is word ``i/8``, bits ``[8(i%8)+7:8(i%8)]``. After reset
       position *i* holds page *i*.
   * - tile FIFO
     - One W beat a word, in macros 0 to 4 (bits ``[64m+63:64m]``). Bits
       ``[255:0]`` hold ``wdata`` and ``[287:256]`` ``wstrb``. Bit ``[288]``
       marks the first beat of a burst, which also carries the AW of the
       burst, ``awaddr[31:5]`` in ``[315:289]`` and ``awlen`` in
       ``[319:316]``. The master counts the beats and drives ``wlast``.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 34 12 16 22

   * - Clock
     - Source
     - Period (ns)
     - Modes
     - Sinks
   * - ``core_pll_clk``
     - core PLL, pin
     - 0.678
     - full, lite, shift
     - PLL side of the core clock mux
   * - ``serdes_clk``
     - SerDes fabric clock, pin
     - 1.2412
     - full, lite, shift
     - SerDes side of the core clock mux
   * - ``core_clk``
     - generated at the mux output
     - 0.678 (full), 1.2412 (lite)
     - full, lite
     - all core-domain registers
   * - ``mac_clk``
     - MAC, pin
     - 3.103
     - full, lite
     - ingest input registers and FIFO write sides
   * - ``fab_clk``
     - compositor, pin (mid-south)
     - 1.0
     - full, lite
     - tile FIFO read side and AXI4 master
   * - ``apb_clk``
     - control hub, pin
     - 10.0
     - full, lite
     - APB slave
   * - ``scan_clk``
     - test, pin
     - 10.0
     - shift
     - all scan flops

The functional clocks are asynchronous to each other. Setup uncertainty is
3% of each period and hold uncertainty 8 ps. The modes are ``full`` (both
ports, core on the PLL), ``lite`` (port 0, core on the SerDes clock, PLL
off) and ``shift`` (scan shift, ``test_mode`` and ``scan_en`` at 1).

Core clock mux
--------------

The core clock mux is built from library cells in ``vrx_clocks`` at
mid-north, beside the clock pins. Each side (PLL and SerDes) has two
``DFFASRHQNx1`` flops. The first samples, on the rising edge of that side,
whether ``core_clk_sel`` selects this side and the enable of the other side
is 0. The second passes that value on the falling edge and is the enable of
the side. ``rst_core_n`` clears all four flops asynchronously, so a reset
leaves both enables off even with the PLL stopped. After reset the selected
side enables itself within about three cycles of its clock.

One ``AO222x2`` cell forms the output:

``core_clk = core_pll_clk & en_pll_gated | serdes_clk & en_serdes_gated | scan_clk & test_mode``

Each gated enable is the enable of the side ANDed with the inverse of
``test_mode``, off the clock path. Shift therefore bypasses the handshake and
costs no extra stage. Each enable changes after the falling edge of its
source and must reach the ``AO222`` while that source is low, within half a
period (339 ps on the PLL side, 620.6 ps on the SerDes side). A late enable
cuts a short pulse into the core tree during a switch.

``core_clk_sel`` is asynchronous (0 selects the PLL). It may change only
while ingest is paused and the block is idle, and a switch to ``lite``
completes before the PLL stops.

Test muxes and clock gates
--------------------------

``mac_clk``, ``fab_clk`` and ``apb_clk`` each pass a test mux at their pin,
which selects ``scan_clk`` when ``test_mode`` is 1. In ``shift`` all scan
flops run on ``scan_clk``.

Clock gates (``vrx_clock_gate``, one ``ICGx1``, test enable on ``test_mode``)
sit on each pool bank and on each pipeline: both parsers, the lane engine,
both writers, the lookup, the context engine, the core side of the tile
writer and the register file. The enable of each gate is ORed with the reset
stage of its unit, which clocks the gated registers while reset is asserted.
The pointer and handshake registers of the crossings, and any other
register that the reset of a partner domain clears, run on the ungated
domain clock.

Clock trees
-----------

One core tree is built for both functional modes. Its buffers and clock
gates, and those of the fab tree, are SLVT cells, and the core trunk runs on
M7. A clock gate whose registers cover more than 100 um of the strip gets a
copy, with the same enable, test enable and clock, for each further 100 um,
and each gate and copy stands amid its registers, so that the tree carries
the clock along the strip before the gates and not behind them. The leaves
hold at most 32 registers within 25 um. The insertion delay of ``core_clk``
is budgeted by stage from the pin.

.. list-table:: Core insertion budget
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Budget (ps)
   * - pin to mux output, through the ``AO222``
     - 60
   * - trunk along the strip
     - 170
   * - clock gate and leaf levels
     - 150
   * - total, the limit for ``core_clk`` and ``fab_clk``
     - 380

The skew limit of ``core_clk`` and ``fab_clk`` is 60 ps in each functional
mode.

Constraints by mode
-------------------

Both core sources are created at their pins in all modes, and the four
select flops are timed on both. In ``full`` and ``lite``, ``core_clk`` is a
generated clock at the ``AO222`` output whose master is the selected source,
and propagation of the other source is stopped at that output. No constant is
set on the enable pins. Both ``AO222`` enable pins get explicit setup and hold
checks against the clock pin of their side (setup to the next rising edge,
hold to the falling edge that launches the enable). The half-period path from
each enable flop through the ``test_mode`` gate is therefore timed in both
functional modes. In ``shift`` the constraints hold ``test_mode`` at 1, which
forces both gated enables to 0, and only ``scan_clk`` reaches the core tree.

Crossings and asynchronous inputs are bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.678 ns, with their hold
checks removed, because each ends in a synchronizer or a Gray-coded pointer
whose skew must stay under one core cycle. Port delays count from the mean
clock arrival, with a minimum of 0 on both sides, and each port has a
driving cell and a load.

Resets
======

Each domain has an active-low asynchronous reset pin. Each is
synchronized at the root of its clock tree, then registered once in each
unit, and all registers reset synchronously from that unit stage, because
the ASAP7 scan flops have no asynchronous reset.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 14 48 18

   * - Reset
     - Synchronizer
     - Location
   * - ``rst_core_n``
     - four ``DFFASRHQNx1`` flops, cleared at once by the pin, released on
       the fourth ``core_clk`` edge after the pin rises and the clock runs
     - mid-north
   * - ``rst_mac_n``
     - ``vrx_sync``, two scan flops on ``mac_clk``
     - mid-north
   * - ``rst_fab_n``
     - ``vrx_sync``, two scan flops on ``fab_clk``
     - mid-south
   * - ``rst_apb_n``
     - ``vrx_sync``, two scan flops on ``apb_clk``
     - west end

The core reset stops ``core_clk``, because it clears both mux enables. The
core synchronizer is therefore asynchronously cleared, and its output
(``core_reset_root``) stays asserted until four edges after the clock has
restarted. With the unit stage, each core register is clocked at least
three times with reset asserted. The partner sides of the core
crossings use this stretched output (``core_reset_root_async``), not the pin.

Crossing reset handshake
------------------------

Both ingest FIFOs, the tile FIFO and the APB request and acknowledge are each
reset as a unit by one ``vrx_xing_reset``. Side A is the domain of the writer
and side B that of the reader. Each side holds (no push, no pop, ready or valid
of its port low at a legal point) while its reset is asserted, while the root
reset of the partner, synchronized by two flops, is asserted, and until the
handshake has run. Each request and acknowledge crosses through two flops.

.. list-table:: Handshake
   :header-rows: 1
   :widths: 10 45 45

   * - Side
     - Entering reset
     - Leaving reset
   * - A
     - ``a_reset`` raises ``a_req`` whatever its earlier value and puts A in
       CLEARED when ``b_ack`` is already seen, since the reset clears the
       pointer, and in STOP otherwise. From RUN, a synchronized ``b_req`` or
       root reset of B takes A to STOP and raises ``a_req``. In STOP, once
       ``b_ack`` is seen and A has stopped, A clears its pointer with a
       one-cycle pulse and goes to CLEARED.
     - In CLEARED, A drops ``a_req`` once ``a_reset`` is low, ``b_req`` is
       seen low, ``b_ack`` is seen high and the root reset of B has been
       seen released for one cycle more. This is at least one cycle after
       its pointer has cleared. When ``b_ack`` is seen low, A returns to
       RUN, or to STOP with ``a_req`` raised if ``b_req`` or the reset of B
       is seen again.
   * - B
     - ``b_reset`` puts B in STOP. From RUN, a synchronized ``a_req`` or
       root reset of A takes B to STOP. ``b_req`` is high whenever B is in
       STOP, and B drops ``b_ack`` there. Once ``a_req`` is seen and B has
       stopped, B clears its pointer with a one-cycle pulse, drops ``b_req``,
       goes to CLEARED and raises ``b_ack`` as the pointer clears.
     - In CLEARED, once ``a_req`` is seen low and the root reset of A has
       been seen released for one cycle more, B drops ``b_ack`` and runs.

Two hazards set these rules. From an unknown start, A could keep an unknown
request, which the reset of A overrides. An acknowledge left from an
earlier round could complete a round of A while B runs, which the high
``b_req`` and the extra cycle of partner reset prevent. When A ends a round on
such an acknowledge, the high ``b_req`` starts the round that B still needs.
The extra cycle lets the request of the partner, raised in the second cycle of
its reset, be seen first even when its synchronizer resolves one cycle after
that of the reset. During ``b_reset``, ``b_ack`` falls one cycle after
``b_req`` rises, so A sees the request no later than the falling acknowledge.

The core root reset is asserted at once, so the partner sides see a core reset
even while ``core_clk`` is stopped. A side reports stopped only at a legal
point of its port. The fab side stops after it has completed every burst whose
AW was issued, sending the beats not yet sent with ``wstrb`` of 0. Only
``rst_fab_n`` abandons a burst.

Reset of one domain
-------------------

A reset of one domain returns the registers of that domain to their reset
values. The other side of each crossing that it touches drops what the
crossing held and resumes after the handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect inside the block
   * - ``rst_core_n``
     - Clears all core state. The flow table and contexts are cleared
       again, the counters and registers return to their reset values and
       the pool is freed. Both ingest FIFOs and the tile FIFO are emptied.
       The fab side finishes its issued bursts first.
   * - ``rst_mac_n``
     - Clears the mac side of both ingest FIFOs. Beats still in the FIFOs
       are dropped. A frame that a parser has begun is ended and judged on
       the bytes it received.
   * - ``rst_fab_n``
     - Clears the AXI4 master and the fab side of the tile FIFO. Entries in
       the tile FIFO are dropped. The tile writer drops the rest of the job
       it is sending, frees its pages and continues with the next job.
   * - ``rst_apb_n``
     - Clears the APB slave. An access in progress is abandoned. Core
       registers keep their values, and a command already taken completes.

Minimum reset lengths
---------------------

A reset must be seen by its synchronizer and, through the handshake, by the
synchronizer of each partner. A two-flop synchronizer captures a pulse cleanly
when the pulse is longer than one period of the sampling clock plus the setup
and hold window of the flop. The first edge inside the pulse may be lost to
metastability, and one more period of the clock of the reset is added. With *T*
the period of that clock and *P* the longest partner period, a reset of *k*
cycles is long enough when ``(k - 1) T > P`` plus the window.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Reset
     - Slowest partner
     - Minimum
     - Derivation
   * - ``rst_mac_n``
     - core in lite, 1.24 ns
     - 4 ``mac_clk`` cycles
     - ``k = 2`` suffices (3.1 ns > 1.24 ns), 4 keeps a margin of two cycles
   * - ``rst_fab_n``
     - core in lite, 1.24 ns
     - 4 ``fab_clk`` cycles
     - ``k = 3`` is needed (2.0 ns > 1.24 ns), 4 adds one cycle
   * - ``rst_apb_n``
     - core in lite, 1.24 ns
     - 4 ``apb_clk`` cycles
     - ``k = 2`` suffices, 4 keeps a margin of two cycles
   * - ``rst_core_n``
     - APB, 10 ns
     - 10 ns
     - The stretched copy lasts the length at the pin plus the clock restart
       plus four core edges (2.7 ns in full, 5.0 ns in lite), at least 12.7 ns,
       which exceeds one APB period by more than the window

The core reset needs no length for its synchronizer, which is cleared
asynchronously. All clocks must run while a crossing leaves reset, since
the handshake passes through both domains.

Frame-store writes
==================

The frame-store format, clipping and burst rules are specified in full in
the interface specification, sections Flow contexts and Frame store. The
context engine computes the destination address and write length of a row
from the geometry words and the SRD fields:

``address = base[current] + tile_offset + row * stride + (offset / 2) * 5``

``write_bytes = min(length, ((width - offset) / 2) * 5)``

A row whose number or offset lies outside the tile writes no bytes. The row
multiply (15 by 16 bits) is done after the read-modify-write loop, from the
geometry words read with the state. The tile writer reads the bytes of
the segment in order, repacks each 5-byte group, and shifts the stream by the
destination address modulo 32 so that every beat is a whole 32-byte word
with strobes for the bytes of the row. The burst splitter ends a burst at 16
beats, at a 4 KiB boundary or at the end of the row, whichever comes first, and
puts the AW of the burst on its first beat.

Floorplan
=========

The die is a strip of aspect ratio 5:1 between the MAC subsystem on its
north edge and the compositor on its south edge. Its area is the
synthesized cell area plus the 30,150 um2 of macros, over a utilization of
62%. The outline is fixed at RTL freeze. Signals use M1 to M7, and M8 and M9
carry only power.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - west end, about 177 um
     - pool banks 0 to 3 against the south edge, with the APB slave, its
       reset synchronizer and the scan I/O logic in the band above them
   * - east end, about 177 um
     - pool banks 4 to 7 against the south edge, with the end registers of
       the crossbar in the band above them
   * - centre, north
     - the ingest FIFO macros of port 0 west of the middle and of port 1
       east of it, with the clock pins, the core clock mux and the core and
       mac reset synchronizers between them
   * - centre, middle
     - each parser below its FIFOs, the lanes and writers between them, the
       allocator macros beside the writers, and the flow table, context
       macros, header merge and pool arbiter together in the middle
   * - centre, south
     - the tile writer, its five FIFO macros in a row at mid-south, the
       fab reset synchronizer and the AXI4 master at the pins

Macros are placed only in R0 (pins on the west edge) or MY (pins on the
east edge), because their pins lie on one side edge in M4, and each macro
faces its pins towards the logic that uses it. Each pool bank is a mirrored
pair, MY then R0, whose pins face a 10 um channel that holds the registers
and clock gate of the bank. Neighbouring banks abut back to back. A bank pair
is 43.4 um wide, and four banks fill about 174 um of each end. The placement
and pin scripts find macros and ports by query.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - north
     - ``rx0_*`` above the port 0 FIFOs and ``rx1_*`` above the port 1
       FIFOs (580 pins each), with ``core_pll_clk``, ``serdes_clk``,
       ``mac_clk`` and ``core_clk_sel`` at the middle
   * - south
     - ``axi_*`` across about 100 um at the middle (342 pins), with
       ``fab_clk`` at the middle
   * - west
     - ``apb_*``, ``apb_clk``, ``rst_*``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_in*`` and ``scan_out*`` (121 pins)

Power grid
----------

The standard-cell rails run on M1 and M2. Straps on M5, M6 and M7 feed the
rails, and straps on M8 and M9 carry power only. The M9 straps are the
block's supply pins. Each SRAM gets a grid of M5 straps over the
macro, tied to its M4 supply pins.

.. list-table:: Straps of each supply
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Width (um)
     - Pitch of a pair (um)
     - Connects to
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - each other, and M5 through M3 and M4
   * - M5
     - 0.216
     - 5.4
     - M6; over the SRAMs, 0.12 at 2.7 to their M4 pins
   * - M6
     - 0.288
     - 5.4
     - M7
   * - M7
     - 0.544
     - 5.4
     - M8
   * - M8, M9
     - 1.6
     - 10.8
     - each other; M9 straps are the pins

M8 and M9 run at the pitch that leaves their taps 10.8 um apart, since
they carry no signal. The straps take about a tenth of M5 and a quarter of
M7. Global routing of run 28 then used 20% of the signal tracks left on M5
and 22% on M7.

Static IR drop is held to 2% of the supply on each rail (14 mV at the
typical 0.7 V at which the drop is read, and 12.6 mV at 0.63 V), with the
macros estimated at 3 mW
for each ``256x128`` and 1.5 mW for each other macro (93 mW for all 46).
The cell power comes from the activity of the sustained workload run.

Scan
====

Full scan uses 16 chains stitched by location after global placement: 13 in
the core domain and one each in the mac, fab and apb domains, and no chain
crosses between clock trees. Eight flops are not scan flops: the four select
flops of the core clock mux and the four flops of the core reset
synchronizer. All eight are asynchronously cleared ``DFFASRHQNx1`` cells,
which have no scan version in the library, and they stay out of the chains.
No chain ends on the first stage of a synchronizer. The scan ports stand in
the RTL with outputs tied low until the chains are inserted, and all clock
gates are open in ``shift``.

Derived sizes and margins
=========================

Flop and SRAM figures below are estimates. The flop figures are read from
the SS library of the LVT scan flop at 40 ps clock slew and a light load
(clock to output about 90 ps, setup about 30 ps). The SRAM figures come from
the typical-only views, derated.

Cycle budget
------------

A cycle of 678 ps leaves for logic and wire, with 20 ps of uncertainty and
the 5% derate on the data path:

``(678 - 20 - 1.05 x 90 - 30) / 1.05 = 508 ps`` between LVT flops

``(678 - 20 - 60 - 32 - 1.05 x 90 - 30) / 1.05 = 420 ps`` between distant
branches of the tree, where up to 60 ps of skew and 32 ps of derate on the
unshared 320 ps of each clock path are lost.

SLVT cells are kept for the logic of the context loop and the clock trees,
within the limit of 28% of cells.

Context loop
------------

A header record of a flow may follow one of the same flow after four
cycles, and the read-modify-write closes in four cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Cycle
     - Work
     - Budget (ps)
   * - 0
     - The flow register drives the read address of the four context
       macros, which register it at the end of the cycle.
     - 484 to the macro (55 ps setup)
   * - 1
     - The macros return the four words 240 ps after the edge, and they are
       registered in the engine.
     - 370 of wire
   * - 2
     - The sequence, row and offset compares and the counter increments form
       the new state.
     - 508
   * - 3
     - The new state drives the write port of the four macros, which store it
       at the end of the cycle.
     - 484 to the macro

The next operation starts four cycles later at the earliest, and its read
address is registered one edge after the write, so it reads the updated
words from the macros. A read on the edge of a write would return the old
word, and the four-cycle slot keeps the two edges apart, which takes the
place of a bypass register. The next expected sequence number, row and
offset depend only on the header and are computed beside the read in cycle
1, which leaves equality compares and increments in cycle 2. The lookup, the
context macros and the header merge are placed together in the middle of the
strip to keep cycles 0 and 1 short.

Crossbar
--------

Each crossing from the arbiter in the middle to a bank at either end is
about 290 um (half the strip) with a register at both ends and one whole
cycle, and it must fit the 420 ps budget between distant tree branches.
A conflict on one bank costs the requestor that loses it one cycle.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Path
     - Capacity
     - Demand
   * - payload lanes, full
     - 3 x 64 bit x 1.475 GHz = 283.2 Gb/s
     - 200 Gb/s, both ports
   * - payload lanes, lite
     - 3 x 64 bit x 805.7 MHz = 154.7 Gb/s
     - 100 Gb/s, port 0
   * - header records, full
     - 1.475 GHz / 4 = 368.75 M/s
     - 297.6 M/s for 64-byte frames on both ports, 274.7 M/s for the
       smallest ST 2110-20 frames
   * - header records, lite
     - 805.7 MHz / 4 = 201.4 M/s
     - 148.8 M/s for 64-byte frames on port 0
   * - AXI4 output
     - 32 byte x 1.0 GHz = 32 GB/s
     - about 25 GB/s of pixel data at most

A 64-byte frame (84 bytes with preamble and gap) arrives at 148.8 M/s on a
100 Gb/s port. The smallest ST 2110-20 frame with one row is 62 header
bytes, 5 payload bytes and the FCS (71 bytes, 91 on the wire), which arrives
at 137.4 M/s. Two lanes carry only 188.8 Gb/s, less than both ports, so
``LANES`` is at least 3. The AXI4 margin of 28% covers partial
beats at row ends and short bursts at 4 KiB boundaries.

Once the MAC has removed the FCS, a 64-byte frame is 60 bytes, shorter than
the headers, so the parser drops it on format and it takes no header slot.
The header rate covers that frame rate nevertheless. Each port needs
12.5 GB/s of pool writes and the tile writer 25 GB/s of reads, against
47.2 GB/s for one 32-byte access a cycle.

I/O budgets
-----------

Port delays are counted from the mean clock arrival at the registers of
the block, and the insertion delay therefore takes nothing from the share
inside.

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 42

   * - Interface
     - Period (ns)
     - External (ns)
     - Left inside the block (ns)
   * - MAC ingest
     - 3.103
     - 1.24
     - 3.103 - 1.24 - 0.093 = 1.77
   * - fabric (AXI4)
     - 1.0
     - 0.4
     - 1.0 - 0.4 - 0.03 = 0.57
   * - APB
     - 10.0
     - 5.5
     - 10.0 - 5.5 - 0.3 = 4.2

The fabric budget leaves room for a register and one or two gates. The AXI4
master therefore registers every output and takes each ready into a register.

Die size
--------

The die area is ``(cells + 30,150 um2) / 0.62``. With about 12,700 um2 of
cells this is 69,110 um2, which at 5:1 gives about 588 x 118 um. The outline
is fixed from the synthesized cell area at RTL freeze (commit c9d167e): a die
of 575.1 x 115.02 um (66,148 um2) with 418 rows of core (64,662 um2), which
the frozen netlist fills to 61.75% at the floorplan.

Sizing rule
-----------

``LANES`` lies between 3 and 6. After the first synthesis and the first
trial placement it is set to the value whose placed cell count, hold and
repair buffers included, comes nearest 80,000. Each lane adds about 3,000
cells, and from a trial at four lanes with *N* placed cells the choice is
``4 + (80,000 - N) / 3,000`` rounded and held within 3 to 6.

``LANES`` is set to 3. The routed layout of run 15, at four lanes, holds
102,156 standard cells (taps and fill excluded, repair and hold buffers
included), well above the aim of 80,000. The rule then gives the smallest
accepted value, and three lanes still carry both ports at line rate (see
Throughput). The workload run of the testbench measures 100% of line rate and
4.00 core cycles a header record at both three and four lanes (run 23 and
the runs before it).

Engineering change of release 1.1
=================================

Release 1.1 adds the interrupt that the interface specification states in
its section Interrupt: the output ``irq`` and the registers ``IRQ_STATUS``
(0x00C) and ``IRQ_ENABLE`` (0x034). Release 1.0 (commit b92a5f8) stays as
released, and its RTL, constraints and scripts are not changed, so that
make rebuilds its database. Release 1.1 is a functional change on that
routed database. The changes to the RTL, the constraints and the testbench
are patches in ``eco/``, which make applies to a copy. A scripted ECO stage
works on the released database, and the ECO has a sign-off configuration of
its own.

Interrupt logic
---------------

The interrupt lives in ``vrx_regs``, which already takes every event, and
``vrx_top`` passes ``irq`` to its new port. It adds 20 flops on the core
clock and two on ``apb_clk``.

.. list-table:: New registers of ``vrx_regs``
   :header-rows: 1
   :widths: 24 7 19 50

   * - Register
     - Flops
     - Clock
     - Next state
   * - ``interrupt_status[8:0]``
     - 9
     - ``clock``, ungated
     - bit *i* is 1 when event *i* comes in the cycle, else 0 when an
       ``IRQ_STATUS`` write executes with bit *i* of its data 1, else
       unchanged
   * - ``interrupt_enable[8:0]``
     - 9
     - the register bank's gated clock
     - loaded by an ``IRQ_ENABLE`` write, like the other written registers
   * - ``init_done_previous``
     - 1
     - ``clock``, ungated
     - ``init_done``
   * - ``interrupt_level``
     - 1
     - ``clock``, ungated
     - OR over the bits of ``interrupt_status & interrupt_enable``
   * - ``u_interrupt_sync`` (``vrx_sync``)
     - 2
     - ``apb_clock``
     - ``interrupt_level`` through two stages, the second driving ``irq``,
       with ``apb_hold`` as its reset

Events 0 to 8 are, in bit order, ``ev_format_drop[0]``,
``ev_error_drop[0]``, ``ev_length_drop[0]``, ``ev_format_drop[1]``,
``ev_error_drop[1]``, ``ev_length_drop[1]``, ``ev_noflow``,
``ev_axi_errors`` other than 0, and ``init_done`` while
``init_done_previous`` is 0. The first eight are the strobes that
increment the counters in the same cycle, so each bit is set at the edge at
which its counter takes the new value. ``interrupt_status``,
``init_done_previous`` and ``interrupt_level`` run on the ungated core
clock, because events come in any cycle while the clock gate of the
register bank opens only around an access. An ``IRQ_STATUS`` or
``IRQ_ENABLE`` write executes in the cycle in which its access loads the
response and toggles the acknowledge. The read data multiplexer returns
``interrupt_status`` at 0x00C and ``interrupt_enable`` at 0x034, with bits
``[31:9]`` 0. Every core flop of the interrupt is cleared from the unit's
reset stage, like every register of the unit.

The synchronizer is reset by ``apb_hold``, the hold of the APB side of the
register crossing, and not by the APB reset stage alone. The core reset
stops the core clock, so ``interrupt_level`` keeps its value, or its unknown
value after power-up, until the clock restarts. The hold rises two or three
``apb_clk`` edges after the core reset is asserted, through the synchronized
partner reset, and also covers the APB reset, so ``irq`` is low whenever the
registers cannot be reached and ``apb_clk`` runs. The synchronizer changes
only at ``apb_clk`` edges, so ``irq`` is unknown at power-up and keeps its
value while ``apb_clk`` is stopped, until ``apb_clk`` has run the edges that
the interface specification gives in its section Resets and irq.

Netlist
-------

The RTL frozen at commit c9d167e is copied, the patches in ``eco/`` are
applied to the copy, and the copy is synthesized with the release's
synthesis script and settings. The patched mode constraints give ``irq``
the output budget of the APB pins in full and lite and the tester's 5.0 ns
on ``scan_clk`` in shift, because the released constraints select the APB
ports by the name ``apb_p*``. The crossing from ``interrupt_level`` into
its synchronizer falls under the released bound between ``core_clk`` and
``apb_clk``.

ECO stage
---------

The ECO stage starts from release 1.0's final database and removes its
fillers. The router's netlist update then decides which logic changes.
Registers, macros and ports are paired by name. At every register input,
macro input and output port of the released layout, the update compares the
signal with the signal at the same input in the new netlist, and a solver
proves the equal ones. Only the inputs whose signal differs get new gates,
and logic that is unchanged keeps its cells and their places. Gates left
without loads are removed. The new netlist is given the released layout's
scan chains and its copies of the clock gates first (``flow/eco_netlist.py``),
so that the update sees no difference in either. In run 33 the update
brought 195 cells, 22 of them registers, changed the pins of 434 nets and
removed the cells that the changed signals no longer used.

Release 1.1 also mends release 1.0's reset crossing, whose side A took its
state after a reset from an acknowledge synchronizer that has no reset (see
the verification plan). The patched handshake takes the acknowledge only
while the partner is out of reset, which changes the next-state logic of
``a_state``, ``a_request`` and ``a_clear_pulse`` in each of the four
crossings, and the update brings those cones too.

Only the new and resized cells are placed, in free sites near the register
block at the west end, and every other cell is locked. Each new flop is then
connected to an existing leaf net of its own clock, and its scan enable pin
to an existing leaf net of the scan enable tree. Before the netlist update
the stage times the released leaves, each by the latest arrival among its
flops. For each new flop, placed, it takes among the leaves of its clock
with a sink within 10 um the one that costs least: its latest arrival, plus
1 ps for each 2 um from the flop to the leaf's nearest sink and 1.5 ps for
each new flop that the leaf already took, at most three. Where no leaf
within 10 um has room, the flop goes on the nearest leaf with room, and the
stage's log names every leaf, its arrival and its distance.
``interrupt_status``, ``init_done_previous`` and ``interrupt_level`` go on
leaves of the ungated core clock, the enable flops on leaves of the register
bank's clock gate, and the synchronizer on leaves of ``apb_clk``. The stage
never builds or rebalances a tree.

Each new sink still adds load to its leaf and can make the leaf later, and
``core_clk`` insertion has only 2.8 ps left against the specification's
380 ps with the sign-off parasitics (timing report of run 31). The clock
report of the ECO's layout, on the sign-off parasitics, therefore judges
``core_clk`` and ``fab_clk`` insertion and skew against the specification's
380 and 60 ps, and a miss stands in ``signoff/pending`` with its figure.

The new flops are scan flops, each stitched at the end of an existing chain
of its own domain. The 20 core flops go at the end of chain 2, whose
released last flop lies in the register block (x 138 um in the release
layout), and the chain then holds 1,467 flops. The two synchronizer flops go at
the end of chain 15 (apb), first stage before second, so that the chain
does not end on a first stage, and chain 15 then holds 101 flops. The scan
shift simulation of the ECO's routed netlist shifts through them.

The pin ``irq`` is placed on a free track on the west edge among the APB
pins, on M4 or M6 like the other pins of that edge, and is driven through an
output buffer like every other output.

Timing repair runs after the update, with every mode's constraints at the
slow and fast corners. Design-rule repair and setup repair find violations
only on the changed nets, since the released layout met every limit. Where
the new logic loads a released net and a released path then misses setup,
the cells on the worst path to each failing endpoint are unlocked so that
repair can resize them, those that keep their size are locked again before
the legalizer runs, and a resized cell moves only where its new size needs
room. The stage reports a released cell that moves without a new size, and
the frozen check's exceptions then name it. In run 33 this resized 21
released cells, 6 of which moved, and no other released cell moved. Global
routing runs incrementally, and the wires of every net whose pins changed
are removed. The fillers are placed back before the last detailed routing,
as in the release's change stage, so that the router draws its wires clear
of the decap cells' metal. Incremental detailed routing then routes the
changed nets again. The stage writes the ECO's own final database, DEF and
GDS. No placement, clock tree or routing of the whole design is run again.

The testbench patch of the ECO adds ``irq`` to the control outputs that the
four-state reset simulation requires to be known after reset.

Sign-off configuration
----------------------

The sign-off configuration of the ECO includes the same locked limits and
judges the ECO's layout against the patched RTL and the new netlist.
Its ``[frozen]`` table starts from release 1.0's final DEF and freezes the
outline, the pins and their order, the placement of every released cell and
the clock tree. Its exceptions name each released cell that the stage
removed or moved, each new flop and the new pin with the pin that it
shifts in the order. ``flow/eco_frozen.py`` writes them from the two DEF
files (``make eco-frozen``), so the list changes only with the patches or
the stage, and the check then holds the layout to exactly that list. Fillers
are not judged, because the stage removes them and places them again. New
cells, resized cells and rerouted nets are counted in the check's figures.

.. list-table:: Exceptions of the ``[frozen]`` table
   :header-rows: 1
   :widths: 40 60

   * - Difference from release 1.0
     - Reason
   * - the port ``irq`` and the pin after it on the west edge
     - the new output, which takes a free track among the APB pins
   * - removed cells
     - logic that the netlist update replaces or leaves without loads
   * - moved cells
     - released cells resized on a path that the new logic slowed
   * - new flops, as new sinks of the clock trees
     - the interrupt's registers, on the leaves that the stage chose

``irq`` gets a port budget of its own with the APB figures, 5.5 ns out on
``apb_clk`` in full and lite, because the locked budget names the APB
ports ``apb_p*``, and 5.0 ns out on ``scan_clk`` in shift like the other
data ports. ``interrupt_level`` is listed as a crossing into its
synchronizer.

Reset order of the crossings
============================

Releases 1.2 and 2.1 change the reset order at two crossings, as an
engineering change on the routed databases of release 1.1 and of the speed
grade, with the scripts, stage and sign-off rules of release 1.1's change.

The register response, ``response_data``, leaves the core reset. The APB
side takes it on the synchronized acknowledge and sees a core reset only
through two ``apb_clk`` flops, while the core reset acts once the core clock
runs again, about 13 ns after ``rst_core_n`` falls. The response is written
only in the core cycle that toggles the acknowledge, so a read that the APB
side answers before its hold returns the value read, and one that it
answers later ends with ``PSLVERR``. The request registers need no such
change, because they clear two ``apb_clk`` cycles after the APB reset's
root, which the core side sees in two core cycles. The FIFO pointers and
the error count clear at least one partner cycle after the partner holds.

In the crossing reset handshake, B in STOP takes ``a_req`` only once the
root reset of A has been seen released for one cycle more, as it already
did in CLEARED. In the tile writer A is the core, whose request has no
value until the core clock has run A's reset, and a fabric reset that ends
first would otherwise take B's state from that request.

The netlist update brings the changed cones alone: in release 1.2, 16
cells and 48 nets with other pins, in release 2.1, 13 cells and 36 nets,
with no register added, resized or moved (run 54). The ``[frozen]`` table
of each starts from the final DEF of the layout that it changes, and its
exceptions are the removed cells (``make eco2-frozen``).

Speed grade 1600
================

Speed grade 1600 (level ``vrx1600``) is release 1.1's block with
``core_pll_clk`` and ``core_clk`` at 1.6 GHz (0.625 ns) in ``full``, placed
and routed anew. It has release 1.1's function and release 1.1's outline,
pins, ports, clocks, modes and resets, so that it takes release 1.1's place
on the chip. ``lite`` runs at the SerDes clock as before, and ``mac_clk``,
``fab_clk``, ``apb_clk``, ``scan_clk`` and every port budget are unchanged.
The frame latency bounds of the interface specification, section Latency,
hold for the grade.
Releases 1.0 and 1.1 stay as released and still rebuild bit for bit.

.. list-table:: What the grade changes
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.x
     - Grade 1600
   * - ``core_pll_clk`` and ``core_clk`` period in ``full``
     - 0.678 ns
     - 0.625 ns
   * - setup uncertainty of the core clocks in ``full``
     - 20.4 ps
     - 18.75 ps
   * - bound of every crossing and asynchronous input, every mode
     - 0.678 ns
     - 0.625 ns
   * - least pulse at the core clock mux output
     - 339 ps
     - 312.5 ps
   * - header records, one per 4 cycles
     - 368.75 M/s
     - 400 M/s
   * - payload lanes, ``LANES`` 3
     - 283.2 Gb/s
     - 307.2 Gb/s
   * - macro power estimate, 256x128 and others
     - 3.0 and 1.5 mW
     - 3.26 and 1.63 mW
   * - static IR drop, read at 0.7 V
     - 2%
     - 1.8% (12.6 mV, 2% of 0.63 V)

The SerDes clock and ``core_clk`` in ``lite`` keep their period and their
uncertainty of 37.3 ps, which lies above the locked 37.24 ps (3% of
1241.2 ps is 37.236 ps). Every other limit is the specification's as before: setup and hold in all
three modes, insertion delay 380 ps and skew 60 ps for ``core_clk`` and
``fab_clk`` in each functional mode, and at most 28% SLVT cells. The
mode-switch simulation at the grade's period shows no pulse under 312.5 ps
at the mux output (judged at 312.0 ps, half a step of the time grid less).

Sources
-------

The grade is built like release 1.1, from a copy of the frozen sources. Make
copies ``rtl/``, ``tb/``, ``constraints/``, ``model/`` and the bench vectors
into ``build/vrx1600/source``, applies release 1.1's patches in ``eco/`` and
then the grade's in ``vrx1600/``, and writes the vectors again. The grade's
patches change only its constraints, and an RTL change of the grade would
be one more patch there, with the path that needed it. The grade's flow
settings are ``flow/vrx1600.mk``, which takes the released settings and
changes those named below, and its sign-off configuration is
``signoff/vrx1600.toml``. ``make GRADE=1600`` builds every stage of the
grade in ``build/vrx1600``. Nothing of release 1.0 or 1.1 changes.

The grade's constraints keep the released arrangement by clock and
interface. The core period, its uncertainty, the SerDes figures and the one
crossing bound stand together in the file of the core sources, and the other
files use them. Each file sources its neighbours from its own folder, so
that the copy reads its own files wherever it lies.

Cycle budget
------------

A cycle of 625 ps leaves for logic and wire, with the same flop figures as
above:

``(625 - 18.75 - 1.05 x 90 - 30) / 1.05 = 459 ps`` between LVT flops

``(625 - 18.75 - 60 - 32 - 1.05 x 90 - 30) / 1.05 = 371 ps`` between
distant branches of the tree

Only the uncertainty scales with the period, so each path loses about 49 ps
against release 1.x. A crossing of the pool crossbar between the arbiter and
a bank at the end of the strip is held to 360 ps, 11 ps under the figure
above, for the step from estimated to extracted wires. A path that release
1.1 met with less than about 50 ps of slack fails at 0.625 ns until it is
shortened. An SRAM read (240 ps derated) leaves ``(625 - 18.75 - 240 - 30)
/ 1.05 = 320 ps`` for wire and setup in its cycle, so the registers behind
the macros stay next to them. The half-cycle paths of the mux enables lose
26.5 ps against about 135 ps of slack at 0.678 ns.

The crossing bound does not scale with the core uncertainty, so each bounded
path loses 53 ps. Release 1.1's worst, ``u_regs.request_address[3]`` to
``u_regs.port_enable[1]``, had 31.6 ps in ``full`` and ``lite`` and is
placed again with the rest, and its slack is read in the layout's runs.

Clock trees
-----------

The limits of 380 and 60 ps do not scale with the period, and release 1.1
reads 377.1 ps of ``core_clk`` insertion on the sign-off parasitics. The
grade's core tree aims at 360 ps or less in ``full`` and ``lite``, with
skew within 60 ps. The fab tree keeps the same limits.

The tree builder delays every branch to meet the deepest, and the deepest
branches lie behind the clock gates with the most registers. The grade
therefore copies each clock gate for each further 50 um of the strip that
its registers cover, and again, halving a group across its longer side,
until no copy leads more than 128 registers. Each copy has the gate's
enable, test enable and clock and stands amid its registers. This gives
198 copies, one or two buffer levels below each, where copies of up to
1,282 registers had led three.

Order of work
-------------

Release 1.1's function is synthesized at the grade's period and placed on
the released floorplan, with its tree built and its nets routed at
0.625 ns. SLVT cells (15.6% in release 1.1, at most 28%) are the first
reserve of speed. The worst paths are read at placement and after the tree
and grouped by cause: the unit, the strip crossings of the crossbar, SRAM
outputs, fan-out and the bounded crossings. Each group is fixed at its
cause. The macro placement changes only where a report shows that it binds,
and the RTL only for a path that the placed or routed timing report shows
cannot close in layout.

Change stage
------------

The grade's change stage on the routed database, which repairs every mode
at both corners as in the releases, has two steps of its own before and
after its repair:

- A clock gate copy that clocks a macro takes its enable from its gate's
  cell through buffers alone. Setup repair after the tree may rebuild the
  enable net that a gate and its copies share as inverter pairs; the copies
  then compute the gate's enable through other cells, and a comparison with
  the RTL, which proves a register's gate as an enable but compares a
  macro's clock pin with the RTL's gate, finds no partner for them. Where
  every pin under such an enable's tree sees its root's value, the tree's
  inverters become buffers of the nearest drive, and its nets are kept
  from later repairs.
- The registers that launch a path still short of the setup margin after
  the repair take their clock through a weak buffer of their own above
  their leaf buffer, about 15 ps earlier, where their inputs keep 50 ps of
  setup and the paths that they launch 25 ps of hold. The grade's last
  late paths run about 300 um along the strip, from ``u_writer1``'s
  segment read pointer to its job registers, on branches of the tree that
  share little. An earlier launch keeps the core clock's insertion delay,
  where a later capture at those registers would raise it over 380 ps, and
  a weak buffer keeps its skew, where the net above the leaf would bring
  the registers 38 ps earlier and the skew over 60 ps.
