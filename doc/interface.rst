Dundalk-DMA interface
=====================

This note gives everything that is seen at the ports and in the registers of
``dundalk_dma``. The testbench and the reference model are written from it.
The block's internals are in the specification.

``NUM_STREAMS`` (S below) is the number of stream contexts. It is a parameter
of the RTL with a legal range of 6 to 12, and the delivered block has S = 6.

The note describes release 2.0. Release 1.2 has the same ports and registers
and differs only in its error handling (Error state). Release 1.1 also lacks
the idle flush (Idle flush). The sections below say where a release differs.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

================  ====  ==================================================
Port              Dir   Description
================  ====  ==================================================
pcie_gen5_clk     in    Core clock in FULL, 1.0 GHz
pcie_gen4_clk     in    Core clock in HALF, 500 MHz
pcie_rst_n        in    Main reset, active low, asynchronous assertion
det_25g_clk       in    Detector clock in FULL, 781.25 MHz
det_10g_clk       in    Detector clock in HALF, 322.27 MHz
det_rst_n         in    Detector interface reset, active low
apb_clk           in    Register bus clock, 100 MHz
apb_rst_n         in    Register bus reset, active low
scan_clk          in    Scan shift clock, 100 MHz
scan_mode         in    Selects ``scan_clk`` on every clock tree
scan_en           in    Scan shift enable
scan_in[15:0]     in    Scan chain inputs
scan_out[15:0]    out   Scan chain outputs (low until the chains are stitched)
================  ====  ==================================================

Both rate clocks of a pair run whenever the block runs. The core logic is
clocked by ``pcie_gen5_clk`` in FULL and by ``pcie_gen4_clk`` in HALF, the
detector side by ``det_25g_clk`` or ``det_10g_clk``. "Core cycle" and
"detector cycle" below mean a cycle of the selected clock.

West port (detector aggregator, AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ====  ==================================================
Port              Dir   Description
================  ====  ==================================================
det_tdata[255:0]  in    Data, byte lane k in bits 8k+7 to 8k
det_tkeep[31:0]   in    Byte enables, one per lane
det_tid[3:0]      in    Stream number
det_tuser[31:0]   in    Fragment header, read on the first beat only
det_tlast         in    Last beat of a fragment
det_tvalid        in    Beat valid
det_tready        out   Beat accepted when high together with ``det_tvalid``
================  ====  ==================================================

A fragment is one packet of one stream. Packets of different streams may
interleave beat by beat, and a beat of any stream may follow a beat of any
other. A stream has at most one fragment open at a time. Lower lanes carry
earlier bytes. The set lanes of a beat are contiguous: the first beat may
start at any lane and runs to lane 31 unless it is also the last, middle
beats have all lanes set, and the last beat runs from lane 0 to any lane. A
beat with no lane set carries no byte, is legal anywhere in a fragment and
does not count for the lane rules, so after an empty first beat the next beat
may start at any lane. For a beat whose lanes are not contiguous, the bytes
from the lowest to the highest set lane are taken.

The first beat of a fragment carries its header in ``det_tuser``:

=========  =============  ==============================================
Bits       Field          Meaning
=========  =============  ==============================================
11:0       length         Fragment length in bytes, 1 to 4032
14:12      type           Fragment type, copied to the table entry
15         (reserved)     Ignored
31:16      event          Event number
=========  =============  ==============================================

``det_tready`` is low while the detector side or the core side is in reset,
from ``pcie_rst_n`` until software has written ``RATE`` and both clock muxes
have finished their hand-over (``RATE.READY``), and while the ingest FIFO is
full. ``det_tready`` may fall with ``det_tvalid`` high, as AXI4-Stream allows.

East port (PCIe controller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ====  ==============================================
Port                    Dir   Description
======================  ====  ==============================================
pcie_rq_tdata[255:0]    out   Request data
pcie_rq_thdr[127:0]     out   Request header, valid on the first beat
pcie_rq_tkeep[7:0]      out   Dword enables
pcie_rq_tlast           out   Last beat of a request
pcie_rq_tvalid          out   A beat is sent in every cycle with this high
pcie_rq_tready          in    Flow control with a ready latency (below)
pcie_cpl_tdata[255:0]   in    Completion data
pcie_cpl_thdr[95:0]     in    Completion header
pcie_cpl_tkeep[7:0]     in    Dword enables
pcie_cpl_tlast          in    Last beat of a completion
pcie_cpl_tvalid         in    Completion beat valid
pcie_cpl_tready         out   Completion beat accepted when high with valid
======================  ====  ==============================================

The request stream has no per-beat handshake. The controller takes every
beat with ``pcie_rq_tvalid`` high into a skid buffer of four beats. The
block registers ``pcie_rq_tready`` at the port, and a beat leaves the block
three cycles after the cycle in which ``pcie_rq_tready`` allowed it, so at
most three beats follow a fall of ``pcie_rq_tready``. A beat is never sent
unless ``pcie_rq_tready`` was high three cycles earlier. The beats of one
request are sent in consecutive cycles only while ``pcie_rq_tready`` stays
high; a request may pause between beats.

Request header, on the first beat of each request:

==========  =========  ======================================================
Bits        Field      Meaning
==========  =========  ======================================================
63:0        address    Byte address
73:64       length     Length in dwords, 1 to 64
75:74       kind       0: memory write, 1: memory read
83:76       tag        Read tag (reads only, otherwise 0)
87:84       stream     Stream that made the request
127:88      (zero)
==========  =========  ======================================================

The block sends three kinds of request:

===============  =======================================================  ======
Request          Content                                                  Beats
===============  =======================================================  ======
Data write       A slot of ring data, 32 to 256 bytes, 32-byte aligned    1 to 8
                 and never across a 256-byte boundary. ``tkeep`` is
                 all ones.
Pointer post     Memory write of one dword, the stream's new ``WR_PTR``,  1
                 to ``WPTR_ADDR``. ``tkeep`` is 0x01, and data bits
                 255:32 are 0.
Descriptor read  Memory read of 32 bytes (length 8) from the stream's     1
                 descriptor table, ``tkeep`` 0, data 0.
===============  =======================================================  ======

The completion stream has a normal valid and ready handshake. Each read is
answered by one completion of one beat:

==========  ===========  ====================================================
Bits        Field        Meaning
==========  ===========  ====================================================
7:0         tag          Tag of the read
10:8        status       0: successful, any other value: failed
15:11       (ignored)
27:16       byte count   32 for a successful completion
95:28       (ignored)
==========  ===========  ====================================================

A successful completion carries four descriptors in its beat, descriptor i in
bits 64i+63 to 64i. Completions of different tags may return in any order.
A completion whose tag has no read outstanding is discarded and sets
``ERR_STATUS.CPL``.

South port (APB3 and interrupts)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ====  ==================================================
Port              Dir   Description
================  ====  ==================================================
apb_paddr[11:0]   in    Byte address, bits 1:0 ignored
apb_psel          in    Select
apb_penable       in    Access phase
apb_pwrite        in    Write
apb_pwdata[31:0]  in    Write data
apb_prdata[31:0]  out   Read data
apb_pready        out   Ready, may add wait states
apb_pslverr       out   Error response; the access has no effect
irq[1:0]          out   Interrupts, active high levels
================  ====  ==================================================

``irq[0]`` is the OR of ``EVT_STATUS & EVT_ENABLE`` and ``irq[1]`` the OR of
``ERR_STATUS & ERR_ENABLE``. Accesses to an address that is not in the map
read 0 and write nothing, with ``apb_pslverr`` low. Some registers live in
the core clock domain. An access to them holds ``apb_pready`` low for the
crossing, at most 16 APB cycles in HALF.

Rings
-----

Each stream writes into its own ring buffer in host memory. A ring has
2^n pages of 4 KB (n from 0 to 12, ``RING_LOG2``). Page i of the ring is at
the 64-bit address held in entry i of the stream's descriptor table, eight
bytes an entry, little-endian, with bits 11:0 ignored. The table starts at
``DESC_BASE``, 32-byte aligned, and holds at least four entries even for
rings of one or two pages. The engine reads the table in groups of four
entries and keeps up to 16 entries of each stream (8 with more than 8
streams). A ring of one or two pages keeps a single group that is read once.
A ring with fewer groups than the window reads its groups again, in ring
order, until the window is full, so a ring of four pages reads its one group
four times at S up to 8 and twice above. A disabled stream keeps its window
while it has data waiting to be written and drops it once none is left, so it
reads its groups again for data that it writes later, for example after a
``FLUSH``.

Ring positions are free-running 32-bit byte counts. Byte p of the stream's
data lies at ring offset p mod (4096 x 2^n). The block publishes
``WR_PTR`` and software owns ``RD_PTR``. The ring holds
``WR_PTR - RD_PTR`` bytes of unread data (modulo 2^32), and software must
keep ``RD_PTR`` between its old value and ``WR_PTR``.

Blocks
~~~~~~

A stream's data is a sequence of blocks. A block holds up to 16 fragments of
one event, then a table beat and a trailer beat, and is at most 4,096 bytes
long.

- Each fragment starts on a 16-byte boundary relative to the ring, and its
  padding to the next 16-byte boundary is zero.
- After the last fragment, zero padding reaches the next 32-byte boundary.
- The table is one 32-byte beat. Entry i (bytes 2i and 2i+1, little-endian)
  describes fragment i: bits 11:0 its declared length, bits 14:12 its type,
  bit 15 a length error. Entries past the fragment count are zero.
- The trailer is one 32-byte beat:

  ======  ===========================================================
  Bytes   Content (little-endian)
  ======  ===========================================================
  3:0     0x4B4C4244
  5:4     Block length in bytes, table and trailer included
  6       Fragment count, 1 to 16
  7       Stream number
  9:8     Event number
  11:10   Block sequence number of the stream, from 0 after reset
  31:12   Zero
  ======  ===========================================================

A block's length is a multiple of 32 bytes, and the next block starts right
after it. ``WR_PTR`` moves to the end of a block only after every byte of it
has been written, and the pointer post is sent after the block's last data
write.

Admission and block closing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the first beat of a fragment of stream s, in this order:

1. The fragment is dropped whole if s is not below S (``ERR_STATUS.BADTID``
   and ``BADTID_COUNT``), or if the stream is not enabled, is in error or
   has lost all four read tags (``DROP_COUNT``, ``ERR_STATUS[s]``; Error
   state).
2. The open block of stream s is closed if the fragment's event differs from
   the block's, if the block holds 16 fragments, or if the block's length
   with this fragment would pass 4,096 bytes. That length is the open
   fragments' bytes plus the fragment's length padded to 16, padded to 32,
   plus 64.
3. The fragment is admitted if the ring has room for it:
   ``P + pad16(length) + 96 - RD_PTR <= ring size``, where P is the ring
   position at which it would start. Otherwise it is dropped whole and
   counted (``DROP_COUNT``, ``ERR_STATUS[s]``), and the open block is
   closed even if rule 2 did not close it, so that the data already
   admitted is published.

A fragment whose length field is 0 or above 4,032 is dropped whole at its
first beat, after rule 1 and before the closing rules, and counted in
``LENERR_COUNT`` and ``ERR_STATUS[s]``, so it closes no block. A fragment that
rule 1 drops is counted in ``DROP_COUNT`` only, whatever its length field.

A fragment whose bytes disagree with its declared length is cut at the
declared length (surplus bytes are discarded) or filled with zero bytes up
to it, its entry gets the length-error bit, ``LENERR_COUNT`` counts it and
``ERR_STATUS[s]`` is set. A detector reset closes every open fragment in the
same way.

A block is also closed by ``CTRL.FLUSH``, at the end of the stream's open
fragment if one is open, and by the idle timer below.
Flushing a stream with no open block does nothing.

Idle flush
~~~~~~~~~~

The idle timer closes the open block of a stream once N ticks have passed
since the block builder last took a beat of the stream from the ingest FIFO.
N is ``IDLE_FLUSH[7:0]``, and N = 0 turns the timer off. One free-running
prescaler, reset by ``pcie_rst_n``, gives a tick every 256 core cycles for
all streams. Each stream counts its ticks whatever happens to the beat
afterwards, and the count saturates at 255. A beat of the stream in a tick's
cycle clears the count, and that tick does not count. A beat is taken from
the FIFO a few core cycles after its handshake at the west port, or later
while the FIFO holds a backlog. The ticks also run while the block builder
takes no beat at all, during an east stall or a table-window hold (a first
beat waiting until the tables of its stream's earlier blocks have been read),
even for a stream whose beats wait in the FIFO.

A tick raises the stream's request when the count as it stood before the tick
is N or more, and

- N is not 0,
- the stream is enabled and ``STATUS.ERROR`` reads 0, so no re-arm of the
  stream is waiting (Error state),
- its block is open (``STATUS[3]`` reads 1),
- no beat of the stream is taken in that cycle,
- the stream's requested bit is clear.

The request sets the requested bit. The stream's next beat clears it, and so
does ``pcie_rst_n``. The request has the effect of a ``FLUSH`` write. The
block closes at once, or at the end of the open fragment if one is open, with
its padding, table beat, trailer beat and pointer post.

The request is therefore raised 256 N + 1 to 256 (N + 1) core cycles after
the cycle of the stream's last beat, once per idle spell. With
``pcie_rq_tready`` high and no data of any stream waiting, the pointer post
leaves at most 30 core cycles after the request, and 10 core cycles later for
each other stream whose request was raised in the same tick. With a fragment
open, the same holds from the cycle in which the block builder takes its last
beat. In HALF the core clock runs at
500 MHz, so the window is twice as long in time as in FULL. A fragment that
pauses for longer than the window does not hold the FIFO. The request only
arms the close for the fragment's end, and beats of every stream go on being
taken.

Release 1.1 has no idle timer. Its blocks close by the rules above and by
``FLUSH`` only.

Sustained rates
~~~~~~~~~~~~~~~

The east port sends one beat a core cycle while data is waiting. Besides
the data, each block costs a table beat, a trailer beat, up to one beat of
padding and a pointer post, and each group of four descriptors a read
request. The specification tabulates the resulting sustained detector input
rate for each fragment size in FULL and HALF. A fragment of any size is
taken at up to one beat a detector cycle while the FIFO has room. The rates
hold while every completion returns within 500 core cycles of its read.

Registers
---------

Global registers:

=======  ============  =====  ======================================================
Offset   Name          Type   Fields
=======  ============  =====  ======================================================
0x000    ID            RO     0x44444D41
0x004    CONFIG        RO     [3:0] number of streams S
0x008    RATE          RW     [0] HALF (1: Gen4 and 10G clocks, 0: Gen5 and 25G);
                              [16] READY (RO): written since ``pcie_rst_n`` and
                              both muxes run the selected clocks
0x00C    TIMEOUT       RW     [15:0] descriptor read time-out T in units of 16 core
                              cycles, reset value 256; 0 means 65,536. A read
                              times out between 16 T and 32 T core cycles after
                              it is sent. It may be written at any time and
                              applies at once: a read sent before the write
                              times out between 16 (T - 1) and
                              16 (T + max(T, T')) core cycles after it was sent,
                              with T the new and T' the old value
0x010    EVT_STATUS    W1C    [s] stream s published a block
0x014    EVT_ENABLE    RW     [s] enables ``EVT_STATUS[s]`` onto ``irq[0]``
0x018    ERR_STATUS    W1C    [s] stream s dropped a fragment, saw a length error
                              or entered error; [16] BADTID, a fragment with a
                              stream number of S or more; [17] CPL, an unexpected
                              completion
0x01C    ERR_ENABLE    RW     enables ``ERR_STATUS`` bits onto ``irq[1]``
0x020    BADTID_COUNT  RO     [15:0] dropped fragments with a bad stream number,
                              saturating; any write clears it
0x028    IDLE_FLUSH    RW     [7:0] N, idle time in ticks of 256 core cycles, reset
                              value 0; 0 turns the idle flush off. Written only
                              while every stream is disabled.
                              Not in release 1.1
=======  ============  =====  ======================================================

Stream registers, at 0x100 + 0x40 x s:

=======  ============  =====  ======================================================
Offset   Name          Type   Fields
=======  ============  =====  ======================================================
0x00     CTRL          RW     [0] ENABLE; [1] FLUSH (write 1, reads 0);
                              [2] CLEAR_ERROR (write 1, reads 0)
0x04     RING_LOG2     RW     [3:0] n, ring of 2^n pages (values above 12 read 12)
0x08     DESC_BASE_LO  RW     [31:5] descriptor table address
0x0C     DESC_BASE_HI  RW     [31:0]
0x10     WPTR_ADDR_LO  RW     [31:2] pointer post address
0x14     WPTR_ADDR_HI  RW     [31:0]
0x18     RD_PTR        RW     [31:5] software's read position
0x1C     WR_PTR        RO     [31:0] published write position
0x20     STATUS        RO     [0] ERROR; [2:1] cause (1: failed completion,
                              2: time-out); [3] a block is open
0x24     DROP_COUNT    RO     [15:0] dropped fragments, saturating; a write clears it
0x28     LENERR_COUNT  RO     [15:0] fragments with a length error, saturating;
                              a write clears it
=======  ============  =====  ======================================================

Bits that no field names read 0, and writes to them are ignored. All
registers are reset by ``pcie_rst_n``. ``apb_rst_n`` alone resets only the
APB interface, ``EVT_STATUS``, ``EVT_ENABLE``, ``ERR_STATUS`` and
``ERR_ENABLE``.

In release 1.1 offset 0x028 is not in the map, so it reads 0 and takes no
write. Software can tell the releases apart by writing a non-zero N with
every stream disabled and reading it back.

Accesses that meet
~~~~~~~~~~~~~~~~~~

=================================================  =========================================
Case                                               Outcome
=================================================  =========================================
Write to RING_LOG2, DESC_BASE or WPTR_ADDR while   Refused with ``apb_pslverr``, no effect
ENABLE is 1
Write to RING_LOG2, DESC_BASE or WPTR_ADDR after   Refused with ``apb_pslverr``, no effect,
ENABLE 0                                           until the stream has drained: none of its
                                                   admitted data waits to be written, no
                                                   block or fragment of it is open and its
                                                   last pointer post has left. A stream in
                                                   error has drained once its buffered data
                                                   is discarded, which does not wait for the
                                                   east port. Data of its open block is
                                                   discarded by the re-arm, so the stream
                                                   takes a new ring before ``CLEAR_ERROR``,
                                                   with a block open or not. A write that is
                                                   taken holds ``apb_pready`` low for the
                                                   crossing and applies to the stream's
                                                   next data. Positions go on from
                                                   ``WR_PTR``, also in a new ring
Write of CLEAR_ERROR while ENABLE is 1             Refused with ``apb_pslverr``, no effect
Write of ENABLE 0 with fragments in flight         Fragments whose first beat was admitted
                                                   complete; later ones are dropped
FLUSH while a fragment of the stream is open       The block closes after that fragment
FLUSH in the same cycle as a first beat of the     Order is free: the fragment ends up in
stream                                             the closed block or opens the next one
RD_PTR write against an admission                  Order is free: the admission sees the
                                                   old or the new value, both safe
RD_PTR write while the stream is in error          Taken
Completion for a tag that timed out                Discarded without setting
                                                   ``ERR_STATUS.CPL``; the tag stays unused
                                                   until its completion has arrived or
                                                   ``pcie_rst_n`` is asserted
Completion for a stream that is in error, for a    Discarded without setting
read sent before the stream was re-armed, or for   ``ERR_STATUS.CPL``. While a disabled
a read of a disabled stream that has no data left  stream still has data to write, its
to write                                           completions are taken as for an enabled
                                                   stream, and a failed one puts it in
                                                   error
Write to a read-only register                      No effect, no ``apb_pslverr``
Write of CTRL with CLEAR_ERROR and ENABLE both 1   Refused with ``apb_pslverr`` when ENABLE
                                                   was 1 before. Otherwise the stream is
                                                   enabled and re-armed, and
                                                   ``STATUS.ERROR`` reads 1 until the re-arm
                                                   ends (Error state)
Write of ENABLE 0 with a block open                The block stays open until FLUSH or a
                                                   closing rule. The idle timer does not
                                                   close it while the stream is disabled
W1C write in the same cycle as a new event         The new event stays set
Any write to a counter in the same cycle as an     The counter reads 0 afterwards
increment
Write of IDLE_FLUSH while any stream's ENABLE is   Refused with ``apb_pslverr``, no effect.
1                                                  Reads are always taken
FLUSH write and an idle request of the stream in   One flush
the same cycle
Idle request while a fragment of the stream is     The block closes after that fragment.
open                                               The FIFO goes on taking beats meanwhile
Beat of the stream in a tick's cycle               The count is cleared, that tick does not
                                                   count and it raises no request
Disable, new N and re-enable with the stream's     The next tick raises the request, under
count already at N or more                         the conditions of Idle flush
Idle request due between CLEAR_ERROR and the end   No request. The re-arm discards the
of the stream's open fragment                      block at the fragment's end
East stall or table-window hold longer than the    Each stream with an open block is flushed
window                                             when the block builder moves again, ahead
                                                   of its fragments still in the FIFO.
                                                   Software that needs block boundaries
                                                   independent of stalls keeps
                                                   ``IDLE_FLUSH`` at 0 or large
=================================================  =========================================

The last seven cases come with the idle flush. In release 1.1 a write to
0x028 is a write to an unmapped address, and the other six do not apply.

Error state
~~~~~~~~~~~

A descriptor read that completes with a non-zero status, or has no completion
within the time-out, puts the stream in error (``STATUS.ERROR`` and its
cause, ``ERR_STATUS[s]``). In error, the stream's buffered data is discarded,
its fragments are dropped and counted, and ``WR_PTR`` stays where the last
post left it. A read that is never answered keeps its tag until
``pcie_rst_n``. Each stream has four tags, so a stream that has lost all four
fetches no descriptor until one of those completions arrives or the next
``pcie_rst_n``. Meanwhile admission rule 1 drops its fragments, with
``STATUS`` unchanged, so they never hold the stream buffer. A disable, or a
``CLEAR_ERROR``, while the stream's reads are outstanding makes their
completions stale. A stale read frees its tag when its completion arrives and
counts as lost only once it is past the time-out, so a stream that is enabled
again with reads on their way takes its fragments and writes them once a
completion frees a tag. A stream that still has data to write, and whose four
tags are all stale and past the time-out, enters error with cause 2.

No beat that reaches the block builder after the error entry is written into
the ring. The error entry of a failed completion is the core cycle after the
one in which its beat is taken at the port, and that of a time-out is the
cycle of the expiry. A data write or pointer post of the stream whose first
beat leaves the block at most three core cycles after the error entry still
completes, and no later one is sent until the re-arm has ended. The write
lies past ``WR_PTR`` and is never published, like the slots sent before the
error, and the post publishes its own block, which was closed before the
error.

Software re-arms the stream by clearing ``ENABLE``, writing ``CLEAR_ERROR``
and setting ``ENABLE`` again, and it can write ``ENABLE`` right after
``CLEAR_ERROR`` with no wait. Every ``CLEAR_ERROR`` starts a re-arm, also on
a stream that is not in error. From the write until the re-arm ends,
``STATUS.ERROR`` reads 1, with the error's cause, or with cause 0 on a stream
that was not in error. The re-arm ends once the stream's open block has been
discarded. If a fragment of the stream is open, that happens at its end (its
last beat, or ``det_rst_n``), and otherwise within a few core cycles. A
fragment whose first beat was dropped does not hold the re-arm, and its
remaining beats are dropped. A
fragment that the aggregator never ends therefore holds ``STATUS.ERROR`` at 1
until ``det_rst_n``. Until the re-arm ends the stream behaves as in error,
whatever the order of ``CLEAR_ERROR``, ``ENABLE``, ``FLUSH``, the idle timer,
``det_rst_n``, the end of the open fragment and the stream's next fragment:

- each fragment whose first beat arrives is dropped whole and counted in
  ``DROP_COUNT``, and it opens no block,
- the rest of the open fragment is discarded and not written into the ring,
- a close armed before the error, by ``FLUSH`` or by the idle timer, and a
  ``FLUSH`` written meanwhile close the lost block without publishing it.

No data of the lost block is published, and no pointer post covers it. The
first fragment taken after ``STATUS.ERROR`` has fallen starts at ``WR_PTR``,
and the stream fetches a fresh descriptor window from there.

A block's sequence number (trailer bytes 11:10) is one more than that of the
stream's last block whose pointer post was sent, or 0 if no post has been sent
since ``pcie_rst_n``, modulo 2^16. Blocks lost or drained in an error
therefore take no number, and the numbers that the host sees have no gap.

Releases 1.0 to 1.2 need a software wait. Before ``CLEAR_ERROR``, software
waits until the aggregator has ended the stream's open fragment, or applies
``det_rst_n``. On those releases blocks closed or drained in an error still
take sequence numbers.

``EVT_STATUS`` and ``ERR_STATUS`` bits are set at most 8 APB cycles after the
event (the pointer post, the drop, the length error or the error entry).

Resets and rate changes
-----------------------

Each reset is asserted asynchronously and may be applied alone or with the
others. Its minimum length is 100 ns, which covers ten APB cycles and the
synchronizers and hand-shakes of every domain that it reaches.

=============  ==============================================================
Reset          Effect when applied alone
=============  ==============================================================
pcie_rst_n     Resets every register and all core state, the clock muxes to
               FULL, and the ingest FIFO. ``pcie_rq_tvalid`` and
               ``pcie_cpl_tready`` are low while it is asserted.
               ``det_tready`` stays low until software writes ``RATE`` and the
               muxes are ready, so traffic on the wrong detector clock is
               never taken. It resets ``IDLE_FLUSH`` to 0, the prescaler,
               the idle counts and the requested bits.
det_rst_n      Empties the ingest FIFO and closes each stream's open fragment
               as a length error. ``det_tready`` is low while it is asserted.
               Blocks, rings and registers are kept. ``IDLE_FLUSH``, the
               prescaler, the counts and the requested bits are kept, and the
               counts go on counting, so the timer may then flush a block left
               open as for any idle stream.
apb_rst_n      Resets the APB interface and the interrupt state only. The
               rate, the rings and the traffic are not affected, nor are
               ``IDLE_FLUSH``, the prescaler, the counts and the requested
               bits.
=============  ==============================================================

The parts on ``IDLE_FLUSH`` and the idle timer do not apply to release 1.1.

A port accepts no transfer while the logic behind it is in reset. An APB
access that is in flight when ``pcie_rst_n`` or ``apb_rst_n`` is asserted,
or that starts while either is asserted, is held with ``apb_pready`` low and
completes after the reset, and a write then takes effect. After a reset
ends, the first access (a detector beat, an APB access or a completion) is
taken normally.

The rate is changed by writing ``RATE.HALF`` with detector traffic stopped,
the request stream idle, no block open in a stream that is not in error, and
both clocks of each pair running. ``RATE.READY`` is low during the hand-over
and rises when both muxes run the new clocks. No clock phase at a mux output
is shorter than half the period of the faster source.

A timer flush sends padding, a table beat, a trailer beat and a pointer post
on its own, so it must not start during a rate change. Before it writes
``RATE``, software therefore:

#. stops the detector traffic at fragment ends,
#. waits until every stream that it has re-armed has read ``STATUS.ERROR``
   0 since its last ``CLEAR_ERROR`` or, for a stream that still reads 1,
   until 32 S (T + 16) core cycles have passed since step 1 with
   ``pcie_rq_tready`` high, T being the ``TIMEOUT`` value, after which every
   pending re-arm has ended. It then lets the request stream go idle, after
   which the ingest FIFO is empty,
#. writes ``FLUSH`` to every stream whose ``STATUS[0]`` reads 0 and
   ``STATUS[3]`` reads 1,
#. waits until ``STATUS[3]`` reads 0 and the pointer post has arrived for
   each of those streams.

From step 1 until ``RATE.READY`` reads 1, software writes no ``ENABLE`` and
no ``CLEAR_ERROR``. A re-arm that waits for a paused fragment ends when step 1
ends that fragment, and a re-armed stream that is enabled then sends up to
four descriptor reads at once. The wait in step 2 keeps those reads ahead of
the idle request stream, and a later ``ENABLE`` or ``CLEAR_ERROR`` would send
them during the hand-over.

A flush goes ahead of the beats in the FIFO, so it closes the block of the
fragment that the block builder is taking, and a fragment left in the FIFO
would open a new block after it. ``STATUS[3]`` falls only after the stream's
open fragment has ended, which is why the traffic stops at fragment ends. A
stream in error is not flushed. Its timer is off while it is in error and
while its re-arm waits, and a flush would close its block in error with no
pointer post to wait for. Once the steps are done, no stream has a block the
timer could close. Release 1.1 has no timer and does not need the flush. The
steps are harmless there as well, once the FIFO is empty.
