Dundalk-DMA specification
=========================

Dundalk-DMA (``dundalk_dma``) is the multi-stream DMA writer of the
detector-readout PCIe controller. It takes byte-packed event fragments from
the detector aggregator on a 256-bit AXI4-Stream, packs them per stream into
blocks that end in a type/size table and a trailer, and writes the blocks into
host ring buffers as posted writes of at most 256 bytes. After each block it
posts the ring's new write pointer, and since release 1.2 it also closes the
open block of a stream that has gone idle. It is one flat ASAP7 block with
ten SRAM macros and a 1.0 GHz core clock, and it runs in FULL (Gen5 and
25G), HALF (Gen4 and 10G) and SHIFT.

What is seen at the ports and registers is in the interface note, and this
note does not repeat it.

The number of stream contexts is ``NUM_STREAMS`` (S), legal from 6 to 12. It
is set at the first synthesis to the value whose cell count comes nearest to
52,000, and no other size in the design is chosen to reach a cell count. The
record of the first synthesis sets S = 6.

Data flow
---------

Data moves west to east through five units. Every unit runs on the core clock
except the write side of the ingest FIFO (detector clock) and the register
file (APB clock).

=================  ===================  ==================================================
Unit               Instance             Function
=================  ===================  ==================================================
Ingest             ``u_ingest``         West port registers, 64-entry dual-clock FIFO
Block builder      ``u_block``          Admission, block closing, idle timer, table
                                        macro, table and trailer beats
Realigner          ``u_realign``        Byte rotation onto 16-byte boundaries, residues
Stream buffer      ``u_sbuf``           32 slots of 256 bytes, per-stream slot queues
Write engine       ``u_wreng``          Descriptor prefetch, posted writes, pointer posts,
                                        east port registers
Registers          ``u_regs``           APB3 slave, ring setup, rate select, idle time,
                                        interrupts
Clocking           ``u_core_clk``,      Glitch-free rate muxes, scan legs, reset
                   ``u_det_clk``,       synchronizers
                   ``u_apb_clk``
=================  ===================  ==================================================

Every handshake between units moves on valid and ready. A fragment's first
beat is admitted or dropped whole by the block builder, the realigner lays
its bytes into ring positions, and the stream buffer collects them into slots
that each cover one 256-byte window of the stream's ring. The write engine
sends a stream's slots in ring order and posts ``WR_PTR`` after the last slot
of each block. Since admission reserves ring room, the engine does not wait
for the host to free space, and one full ring cannot stop the shared FIFO.

Units
-----

Ingest
~~~~~~

The west port registers feed a FIFO of 64 beats. The data sits in four
two-clock 64x64 register files (written on the detector clock, read on the
core clock), and the per-beat sideband (stream, header, first and last flags,
lowest and highest set lane) sits in flip-flops. The detector side keeps one
"in packet" bit per stream to mark first beats. The pointers cross as Gray
codes through two-flop synchronizers.

The register files return read data one cycle after the read, so the core
side reads ahead into a small output buffer and delivers one beat a cycle from
registers. ``det_tready`` is high only while the FIFO has room, both sides are
out of reset and ``RATE.READY`` has reached the detector domain.

Block builder
~~~~~~~~~~~~~

The front of the block builder takes the FIFO head and applies the admission
and closing rules of the interface note at each first beat. Per stream it
keeps the open block (start position, bytes, fragment count, event, sequence
number), the reserved position P where the next fragment would start, and the
open fragment (declared bytes still to come, drop and length-error flags). It
cuts surplus bytes, and it emits zero beats for missing bytes while it holds
the FIFO. A detector reset closes every open fragment in the same way.

A ``FLUSH`` command enters the front as a pending bit of its stream. The
front injects a flush item for it in place of a FIFO beat, and the item
closes the block at once or arms the close for the end of the open fragment.
Since release 1.2 the idle timer (Idle flush) raises the same pending bit.

The sequence number of the open block steps at each close. A re-arm loads it
from the write engine (Errors and re-arm), so blocks that are closed or lost in
an error take no number.

The type/size entries of the open blocks live in one single-port 256x32 table
macro. Two 16-bit entries share a word, and each stream holds its odd entry in
a 16-bit register, so the front writes the macro once per two fragments. A
second 16-bit register per stream keeps entry 15, which travels with the
closing job, so a full block needs seven reads. Each
stream owns a window of 256/S words rounded down to a multiple of 8 (40 words,
five blocks, at S = 6). An entry's word address is the window base plus
slot x 8 plus entry/2, where the slot is a 3-bit count of the stream's closes
modulo the blocks per window. A re-arm leaves the slot as it is, because the
back still reads the tables of blocks closed before it.

The new block's start position follows from the closing block's length, which
the front knows without reading the table. The next fragment therefore goes
straight into its own slot, and the FIFO head does not wait for the table.

A block may not open in a slot whose table the back has not yet read. A
first beat therefore waits in the front's second stage while its stream's
closed blocks with unread tables, plus one if the beat closes the open block,
reach the blocks per window. The wait is a register, worked out one cycle
ahead for each item that can stand ahead of the beat, so that it stays off
the ingest ready path. A beat that joins the open block never waits, so
one-beat fragments of one stream are taken at the west rate at every S.

The back of the block builder builds the table and trailer beats. It takes a
closing job from the stream buffer, reads the block's entries (at most seven
words) in cycles that the front leaves free on the macro port, and writes the
two beats into the slots that the stream buffer reserved for them. The trailer
goes out as soon as its slot is known, and only the table waits for its
reads. The next job loads and issues its first read in the cycle that the
previous table leaves, so 16-byte fragments, which use 87.5% of the macro
port, keep one fragment a cycle.

The closing path runs through three units in order:

#. The front emits a close command for the stream, with an opaque job word
   (event, fragment count, sequence, length) for the back. A close that a
   fragment's first beat triggers travels with that beat, so it costs no
   pipeline slot of its own.
#. The realigner flushes the stream's residue as a zero-padded beat and then
   passes the close on.
#. The stream buffer reserves the table beat and the trailer beat at the two
   ring positions after the data, raises the pending-write count of their
   slots and hands the job to the back. When the back's two beats arrive, the
   counts fall and the slots can be read.

Realigner
~~~~~~~~~

The realigner places each fragment on a 16-byte boundary of its stream's open
block. Per stream it keeps the write offset (0 to 31 bytes of the current
output beat already filled), the residue (up to 31 bytes) and the position of
the current output beat.

A stream must take back-to-back beats without bubbles, and a beat of one
stream may follow a beat of any other, so two loops close in one cycle:

- The offset loop. The 5-bit offset is rounded up to 16 bytes at a fragment's
  start and advanced by the beat's byte count. The rotate amount is taken from
  this loop, and the rotation itself (five levels of byte muxes) is pipelined
  outside it.
- The residue loop. The residue of the next beat's stream is read from the
  per-stream registers a stage early. When the next beat is of the same
  stream, the new residue is forwarded into that stage register instead. What
  remains in the loop is a byte-merge mux and a register.

A fragment that ends past the middle of a beat is padded to the end of that
beat at once, so the next fragment of its block always starts in a new beat
or joins the residue in the same beat, and a close never has to split a
residue. A fragment's last beat can complete the current beat and a second
one in the same cycle. The realigner then emits two beats of the same stream
at consecutive positions, which fall in consecutive banks of the stream
buffer.

Stream buffer
~~~~~~~~~~~~~

The pool holds 32 slots of 256 bytes in four single-port 64x256 macros. Beat j
of a slot's window (j = position mod 8) is stored in bank j mod 4, at row
2k + j/4 for slot k, so a burst read touches each bank every fourth cycle.

The rules of the slots are these:

- A slot covers one 256-byte-aligned window of one stream's ring, or the part
  of it from a block's start or up to a block's end. A posted write therefore
  never crosses a 256-byte boundary, and never a 4 KB page.
- Data beats go to the stream's open slot while the window matches. A new
  window closes the open slot and takes a free one.
- A new block's data never shares a slot with the previous block's table and
  trailer, although both may fall in one window.
- Reads have priority on a bank, and writes wait in a queue of four beats per
  bank. A slot becomes readable only when it is closed (window complete or
  block end) and its pending-write count is zero. An assertion checks that no
  slot is read with writes pending.
- Slots are shared without fixed shares. When no slot is free, ``det_tready``
  falls for every stream, which is correct because the pool and the FIFO are
  shared. Since admission reserves ring room, a stream's slots always drain
  unless the east port or a missing descriptor holds them. A stream that can
  fetch no descriptor, because all four of its tags wait for discarded
  completions, is refused at admission, so a missing descriptor holds slots
  only until a read completes or times out.
- A stream's slots form a queue in ring order. The engine sees the head slot
  of each stream and frees it with a pop.

Write engine
~~~~~~~~~~~~

Per stream the engine keeps the published ``WR_PTR``, the error state and
cause, a window of prefetched descriptors and four read tags. Tags are
{stream, k} with k from 0 to 3, so streams never share a tag.

The descriptor window holds DESC_WIN entries per stream in the 128x64
descriptor macro (16 entries in four groups at S up to 8, 8 entries in two
groups above). Entry addresses are s x DESC_WIN plus the entry. One read
request fetches a group of four descriptors (32 bytes), and the window is a
ring of groups from the group of the page being sent onwards. When the head
slot's page moves into the next group, the old group is retired, and it is
fetched again for the pages one window further on. A ring of one or two pages
keeps a single group that is read once. A ring with fewer groups than the
window reads its groups again, in ring order, until the window is full. A
disabled stream keeps its window while it has data waiting to be written and
clears it once none is left. Per group the engine keeps a filled bit, and per
tag a busy, sent, stale, age and lost bit and the group it fills.

The engine picks one request per cycle with a round-robin arbiter over the
streams. A stream in error asks to drain its head slot, otherwise a stream asks
for a descriptor read when a group of its window is free and a tag is free,
and otherwise for a write when its head slot is readable and the head page's
group is filled. Drains come first, then reads, then writes, so that the
window stays ahead. A pick goes into a queue of four requests, and a sender
takes them in order:

- A write sends its slot's beats back to back while ``pcie_rq_tready``
  allows. The first beat carries the 128-bit header, whose address is the
  page's descriptor with the offset within the page.
- After the last beat of a slot that ends a block, the sender turns the same
  request into a pointer post of the new ``WR_PTR``, unless the stream has
  gone into error. The post is therefore the next request beat after the
  block's last write, and PCIe's ordering of posted writes makes the host see
  the data before the pointer.
- A read and a post take one request beat each.
- A write or read of a stream in error that the sender has not started by
  the cycle after the error entry is dropped (the slot is drained, the tag is
  freed). A write that has started finishes (Errors and re-arm).

Request timing. ``pcie_rq_tready`` is registered at the port in cycle 0. In
cycle 1 the sender goes ahead and reads the stream buffer and, for a header,
the descriptor macro. The macros deliver their data in cycle 2, through the
bank select and one OR level (the post value) into the east port registers,
and the beat leaves in cycle 3. Read requests and posts are interleaved
between writes, and there is no idle cycle between writes while data waits.

Skid. A beat leaves three cycles after the ready that allowed it, so after
``pcie_rq_tready`` falls at most three more beats arrive at the controller.
Its skid of four beats takes them and leaves one beat for the controller's
own register on ready.

Completions. The completion port registers take one beat at a time.
``pcie_cpl_tready`` is raised for single cycles only, and not while a beat is
being looked up or held. The beat's tag is looked up in the cycle after it
arrives:

=====================================  =========================================
Tag state                              Action
=====================================  =========================================
Busy, sent, not stale, status 0        Beat loaded into the holding register
Busy, sent, not stale, failed status   Tag freed, stream enters error (cause 1)
Busy, sent, stale                      Beat discarded, tag freed
Not busy or not sent                   Beat discarded, ``ERR_STATUS.CPL`` set
=====================================  =========================================

The holding register writes the four descriptors into the macro in cycles
that no header read uses, since header reads have priority on the port. The
group's filled bit is set at the edge of the fourth write and is first seen by
the pick one cycle later. There is no bypass from the holding register to the
header.

Time-out. A prescaler steps an epoch counter every 16 cycles, and an epoch
ends every ``TIMEOUT`` steps. A sent tag is marked aged at the first epoch end
and expires at the second, so a read times out between ``TIMEOUT`` x 16 and
2 x ``TIMEOUT`` x 16 core cycles after it was sent. A tag whose completion is
accepted in the same cycle does not expire.

Error and re-arm. A failed completion or an expired tag puts the stream in
error. In the same cycle every busy tag of the stream is marked stale, and a
fill of the stream in the holding register is abandoned. Stale tags stay busy
until their completions arrive, or until ``pcie_rst_n``. Busy tags also go
stale at ``CLEAR_ERROR`` and when a disabled stream has no slot and no request
left. A stale tag is marked lost at an epoch end that finds it aged, the one
at which its read would have expired, and a new read clears the mark. A stale
tag whose read is within the time-out is not lost, since its completion will
free it. A stream whose four tags are all lost tells the front, which then
drops its fragments at admission (rule 1). A stream with four stale tags can
still hold slots, for example when it is disabled between two slots of an open
fragment whose later beats then arrive, or when it is enabled again with four
reads on their way and takes fragments. It enters error as for a time-out once
all four tags are aged and an epoch ends, so that its slots are drained. In
error the engine drains the stream's slots without sending them and sends no
post. Per stream the engine also counts the pointer posts it has sent (16
bits, reset by ``pcie_rst_n``), which is the number of the stream's next
block. How a re-arm ends, and what the block builder does meanwhile, is given
under Errors and re-arm below.

Registers
~~~~~~~~~

The register file is an APB3 slave on the APB clock. Configuration
(``RING_LOG2``, ``DESC_BASE``, ``WPTR_ADDR``, ``ENABLE``, ``RATE`` and,
since release 1.2, ``IDLE_FLUSH``) lives in APB flops and reaches the core as
static values. ``IDLE_FLUSH`` serves every stream, so it changes only while
every stream is disabled. ``ENABLE`` and ``RATE`` cross through two-flop
synchronizers. A ring-setup write to a disabled stream crosses to the core as
a request. The core waits for its synchronized enable to fall and answers
whether the stream has drained (the write engine holds nothing of it and has
no close of it on the way, and the front has no block or fragment of it open
and no first beat of it due), or, for a stream in error that is not
re-arming, whether the engine holds nothing of it, no close of it is on the
way and the stream buffer holds no slot of it but its open slot, which waits
for the re-arm's discard. Only then does the APB flop take the write, and otherwise the write
is refused. The core samples ring setup only for an enabled stream or one
that still has data, so it never sees the value change.
Commands and reads of core values (``TIMEOUT``, ``RD_PTR``, ``FLUSH``,
``CLEAR_ERROR``, counter clears, ``WR_PTR``, ``STATUS``, counters)
cross as a four-phase request and acknowledge handshake with the data held
stable, and ``apb_pready`` stays low until the acknowledge returns. The core
part of the register file (``u_regs.u_core``) holds the counters and the
``RD_PTR`` copies. Event pulses from the core cross as toggles to set
``EVT_STATUS`` and ``ERR_STATUS``.

Memories
--------

=====================  =====  ===================  ============  ==============  ============  ====================================
Macro                  Count  Wrapper              Unit          Clocks          Size (um)     Use
=====================  =====  ===================  ============  ==============  ============  ====================================
``fakeregfile_64x64``  4      ``sram_2clk_64x64``  ``u_ingest``  write detector  8.36 x 28.0   FIFO data, 64 bits each
                                                                 read core
``fakeram7_256x32``    1      ``sram_256x32``      ``u_block``   core            8.36 x 42.0   Type/size entries, two per word,
                                                                                               256/S words per stream
``fakeram7_64x256``    4      ``sram_64x256``      ``u_sbuf``    core            33.25 x 46.8  Stream buffer banks
``fakeram7_128x64``    1      ``sram_128x64``      ``u_wreng``   core            16.72 x 21.6  Descriptor windows, DESC_WIN
                                                                                               entries per stream
=====================  =====  ===================  ============  ==============  ============  ====================================

The macros have their pins on the left edge on M4 and block M1 to M4 only.
They have a typical Liberty view only, derated by 10% in sign-off, so every
figure that rests on them is an estimate. The kit's behavioural models are
missing or have other ports, so we keep our own simulation models with the
kit's pin names in ``rtl/models``. Kit cells and macros are named only in the
wrappers in ``rtl/lib``.

Clocks and modes
----------------

=================  ===========  ======================  ==========================
Clock (port)       Period (ns)  Setup / hold unc. (ns)  Feeds
=================  ===========  ======================  ==========================
``pcie_gen5_clk``  1.000        0.030 / 0.010           Core mux, leg A (FULL)
``pcie_gen4_clk``  2.000        0.060 / 0.010           Core mux, leg B (HALF)
``det_25g_clk``    1.280        0.0384 / 0.010          Detector mux, leg A (FULL)
``det_10g_clk``    3.103        0.0931 / 0.010          Detector mux, leg B (HALF)
``apb_clk``        10.000       0.300 / 0.010           APB mux, functional leg
``scan_clk``       10.000       0.300 / 0.010           Scan leg of all three muxes
=================  ===========  ======================  ==========================

The detector clocks are asynchronous to the core clocks, and the APB clock to
both.

Glitch-free muxes
~~~~~~~~~~~~~~~~~

The core and detector muxes (``dundalk_clk_mux``) are built alike. For each
functional leg X:

#. The leg's request is its select ANDed with the other leg's inverted enable
   and with inverted ``scan_mode``. The select of leg B is ``RATE.HALF`` and
   that of leg A its inverse.
#. The request passes two flops on the leg's clock, the first on the rising
   edge and the second on the falling edge.
#. The enable is the falling-edge flop's output ANDed with inverted
   ``scan_mode``.
#. A kit AND2 gates the leg's clock with its enable.

A third leg ANDs ``scan_clk`` with ``scan_mode``, and one kit OR3 joins the
three legs into the tree root. The clock thus crosses two gates from its pin
to the root. The AND2 and OR3 cells are the combining gates whose clock-gating
setup and hold checks must pass. The APB mux (``dundalk_clk_mux_apb``) has
the functional leg (request ``~scan_mode``) and the scan leg, with the third
OR3 input tied low. All three trees therefore run from ``scan_clk`` in SHIFT.

The AND with inverted ``scan_mode`` after the falling-edge flop matters in
SHIFT. A functional clock parked high gives its chain no edge, so the flop
could keep the enable high and hold the OR3 output high, which would block the
scan clock. Masking after the flop closes the leg at once.

The enable chains have no reset. From any start they settle within two cycles
of a running leg clock, and the select itself is reset through ``RATE``. The
leg-to-leg and register-to-leg paths are synchronizer crossings, bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The mux
flops and the reset synchronizers are not scanned.

Modes
~~~~~

No SDC creates a generated clock. Every clock is created on its port and
propagates through its mux, so both legs, the crossings between them and the
gating checks of both AND2 cells are timed in every mode. A generated clock
at the root would hide those paths. The deselected legs (and in SHIFT both
functional legs) are stopped at the OR3 inputs.

=======  ==================================  ====================================
Mode     Trees run from                      What it times
=======  ==================================  ====================================
FULL     Gen5, 25G, APB                      FULL port budgets, all internal paths,
                                             both legs up to the OR3
HALF     Gen4, 10G, APB                      HALF port budgets, all internal paths,
                                             both legs up to the OR3
SHIFT    ``scan_clk`` (``scan_mode`` and     Scan chains across the three trees,
         ``scan_en`` at 1)                   40% of the scan period at the ports
=======  ==================================  ====================================

The rate changes only with traffic stopped, no block open outside the
streams in error and both clocks of each pair running, as the interface note
requires. The condition on open blocks comes with the idle flush of release
1.2 (Idle flush, Rate changes).

In SHIFT the combining gates have no clock-gating check. Case analysis holds
``scan_mode`` at 1, so every functional enable is a constant 0 and the scan
leg's AND2 sees a constant 1 on its enable. A gating check needs an enable
that can change, and the timer builds none for a constant. The scan leg is
instead covered by the scan shift simulation, which shifts every chain with
the functional clocks parked low and parked high. In FULL and HALF the
gating checks time the AND2 of both functional legs of the core and detector
muxes and of the APB mux's functional leg. The scan leg's AND2 has a constant
enable there too, since ``scan_mode`` is held at 0.

Resets
------

Each interface has its own reset port. A reset is asserted asynchronously and
reaches each domain through a two-flop synchronizer clocked by that domain's
tree root, which synchronizes both assertion and release. Flip-flops use the
synchronized resets, because the kit's scan flops have no asynchronous reset,
and because an asynchronous assertion in the middle of a transfer between
clocks could leave part of an update in state that survives the reset. The raw
ports are used asynchronously only to force port valid and ready outputs low
(``pcie_rq_tvalid`` and ``pcie_cpl_tready`` by ``pcie_rst_n``, ``det_tready``
by ``det_rst_n`` or ``pcie_rst_n``). In SHIFT the synchronized resets are held
inactive.

===================  ================================  ==============
Synchronized reset   Asserted by                       Clock
===================  ================================  ==============
``rst_core``         ``pcie_rst_n``                    core
``rst_det``          ``det_rst_n`` or ``pcie_rst_n``   detector
``rst_apb_bus``      ``apb_rst_n`` or ``pcie_rst_n``   APB
``rst_apb_cfg``      ``pcie_rst_n``                    APB
===================  ================================  ==============

What each reset does alone is stated in the interface note. The other domains
see the following:

- ``pcie_rst_n`` resets everything, including ``RATE``, so both muxes hand
  over to FULL. ``det_tready`` stays low until software writes ``RATE`` and
  ``RATE.READY`` has reached the detector domain, so that a beat sent on the
  aggregator's old clock is not taken.
- ``det_rst_n`` holds the FIFO's detector side. The core side sees it as
  ``ing_det_rst`` and closes every open fragment as a length error. Blocks,
  rings and registers are kept. The idle timer is kept too and goes on
  counting, so a block that the reset leaves open is flushed like that of any
  idle stream.
- ``apb_rst_n`` resets the bus interface and the interrupt state only. Since
  the core crossing is a four-phase handshake, the APB side starts its next
  access only after the acknowledge has fallen, and the core sees a request
  end. The event toggles are followed even in reset, so no false event
  appears afterwards.

The FIFO reset is two-sided. The detector side raises a pending flag in reset,
which the core sees through a synchronizer and answers by holding its read
side empty. The detector side sees the hold through a second synchronizer,
clears its published pointer and drops the flag. The core releases the hold
when the flag has fallen and the pointer has arrived back at zero.

Minimum length
~~~~~~~~~~~~~~

A synchronizer sees a reset within three cycles of its clock (one to capture,
one for a metastable first flop, one for the second flop), and the flops it
resets take it at the fourth edge. We count the slowest clock of each domain
(HALF for core and detector).

=====================================================  =========================  ====
Step                                                   Cycles                     ns
=====================================================  =========================  ====
Core reset in effect                                   4 x 2.0                    8
Detector reset in effect                               4 x 3.103                  12
APB reset in effect                                    4 x 10                     40
Detector mux hand-over to FULL (10G, then 25G chain)   2.5 x 3.103 + 2.5 x 1.28   11
FIFO handshake (detector, core, detector, core)        6 x 3.103 + 6 x 2.0        31
APB access in flight returns to idle (core, APB)       3 x 2.0 + 3 x 10           36
=====================================================  =========================  ====

The longest chains are the APB reset followed by the mux hand-over after
``pcie_rst_n`` (51 ns), the detector reset followed by the FIFO handshake
(43 ns), and the APB reset followed by the return of an access in flight
(76 ns). The minimum length of every reset is 100 ns, ten APB cycles, which
covers the longest chain with a margin of 24 ns. When a reset of 100 ns ends,
each domain that it reaches has been reset and its handshakes are idle, and
after ``pcie_rst_n`` both muxes run the FULL clocks.

Floorplan
---------

The outline is a 1:1.4 rectangle placed upright (width to height), so the
east and west edges are long enough for their pins and port flops, and the
west-to-east data path is short. Its size was set at release 1.0's RTL
freeze at 54% utilization (cells and macros over the core) and is fixed
since: a core of 3,114 sites by 872 rows (168.16 x 235.44 um) in a die of
170.32 x 237.60 um. Later netlists are placed in that outline, so that the
pins and the top's abstract stay as they are, and the scan pins keep their
places on the south edge. The plan's estimate was 8,000 um2 of cells and
7,900 um2 of macros, a core of about 145 x 205 um.

- East strip. About 760 pins on M4 and M6 (395 request, 363 completion), with
  about 700 port flops and their buffers within a few microns of the edge.
  Request pins are in the upper half, completion pins in the lower half, each
  bus in bit order.
- Stream buffer. The four 64x256 macros form a column west of the east strip,
  two flush with the top edge and two with the bottom, pins facing west (R0).
  The gap at mid-height is the channel for the east strip. Read data crosses
  over the macros on M5 to M7. If the channel comes out under 14 um, the pairs
  go side by side, because shorter rows beside a macro get no taps.
- Write engine and descriptor macro just west of the stream buffer, beside the
  channel.
- Ingest. The four 64x64 register files in a column near the west edge, pins
  facing east (MY), with the west port flops between them and the edge.
- Realigner in the middle band, block builder and table macro between it and
  the stream buffer.
- APB registers and all scan pins along the south edge, ``scan_clk`` at the
  middle of that edge.
- Clock roots. Each mux at the middle of its registers: the core mux near
  the middle of the core, the detector mux near the west edge and the APB
  mux near the south edge. The east branch starts at the core mux (Budgets,
  East port). Each clock gate stands at the middle of the registers that it
  gates, not beside its enable logic.
- Power. M1 and M2 followpins, M8 and M9 straps with via stacks, signals on
  M1 to M7 only.

IR drop is computed with the feed of a flip-chip bump array. Each rail's bumps
are 50 um apart, and each bump is modelled as the strap points under a 16 um
pad, so that the grid's own resistance shows. The macros draw 36 mW (four at
5 mW, four at 3 mW, two at 2 mW), about 1.2 W/mm2 over the estimated core and
3.2 W/mm2 over the stream-buffer column. A bump is placed over that column,
and the strap widths and pitch come from an IR run of the first floorplan
with the macro currents.

Every macro, pin group and region is placed by a script that finds objects by
query. The placement is judged from the congestion map, the worst paths and
the layout picture, and changed where those show a better one.

Spare cells
-----------

Spare cells are placed for metal-only ECOs, so that a late fix changes wires
and vias but no base layer. They are added by the layout after global
placement and before scan stitching and the clock tree, so the synthesized
cell count (70,704 cells at S = 6, record r13) does not include them. The layout adds 768
spare cells: 50 islands on a grid over the standard-cell area and one small
group for each half of the east edge.

Every island of the grid holds the same mix, and the east groups take the
east port's own fast cells:

==================  =============  =============  ===========================
Cell                Grid island    East group     Use
==================  =============  =============  ===========================
``INVx2``           2              1 (SLVT)       Inverters
``BUFx2``           1                             Buffer
``BUFx12f``                        1 (SLVT)       East port buffer
``NAND2x1``         2              1 (SLVT)       NAND2
``NOR2x1``          2                             NOR2
``NOR2x2``                         1 (SLVT)       NOR2 of the east outputs
``AOI21x1``         1              1 (SLVT)       AOI
``OAI21x1``         1                             OAI
``AO22x1``          1                             Mux or AND-OR
``XOR2x1``          1                             XOR2
``TIEHIx1``         1              1              Tie high, for the fix
``TIELOx1``         1              1              Ties the spare inputs low
``SDFHx1``          2                             Scan flops
``SDFHx4``                         2 (SLVT)       Scan flops of the east port
Cells, area         15, 1.9 um2    9, 1.7 um2
==================  =============  =============  ===========================

Cells are LVT unless marked. The kit has no mux cell, so ``AO22x1`` takes
that place.

Grid
~~~~

The core west of the east strip (158.4 x 236.0 um) is cut into 6 x 8 tiles
of 26.4 x 29.5 um, the whole number of tiles nearest a 28 um pitch. Every
tile with at least a quarter of the mean cell count per tile gets one island
at the free point nearest its middle. The tiles with the most cells then get
a second island, a quarter of the tile above and below the middle, until
there are 50. A point is free when the island's box, two rows high and
with at least 1 um of clearance, lies clear of:

- every macro and its 2 um halo,
- a strip 12 um wide west of each stream-buffer bank, along its pins, which
  is the most congested area of global routing,
- the east strip, which has its own groups.

An island is placed as two rows of cells side by side, and detailed
placement legalizes it. With the placement of release 2.0, 35 tiles hold
islands and 15 of them two. The table counts the islands by the unit that
has the most cells in their tile:

=============  =======  ==================================================
Unit           Islands  Where
=============  =======  ==================================================
``u_sbuf``     17       Slot logic west of the banks, and the channel
``u_realign``  12       Middle band
``u_block``    7        Around the table macro
``u_ingest``   7        West band
``u_regs``     5        South edge
``u_wreng``    2        Beside the descriptor macro
=============  =======  ==================================================

The densest tiles lie in the column west of the stream buffer (x of 80 to
107 um), where the slot logic of the stream buffer and the write engine
meet. Four islands stand in the channel between the bank pairs, outside the
pin strips.

East port
~~~~~~~~~

An east group stands at the middle of each half of the east edge (y of 60
and 178 um), one cell a row, in the 2 um gap between the banks' halo and
the port cells (x of 162.5 um). Its flops are on the east branch. A spare
flop on the main core tree would arrive up to 73 ps after the east port
registers and miss the east budget, and the nearest grid island is about
23 um from the edge.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every gate input and every flop's data input is tied to the island's own
TIELO (net ``spare_<island>_low``). The TIEHI is left free. The gates, the
tie cells and the tie net are ``dont_touch``, so that no repair removes or
resizes them. The flops stay free, because the tree builder refuses a
``dont_touch`` sink, and repair may resize them.

The spare flops of each domain are in proportion to its registers:

===========  =========  ============  ===========  =========================
Domain       Registers  Share of 104  Spare flops  Where
===========  =========  ============  ===========  =========================
Core         18,147     83.8          84           80 on the main tree, 4 on
                                                   the east branch
Detector     3,464      16.0          16           Islands 00, 01, 05, 06,
                                                   11, 12, 17, 25
APB          906        4.2           4            Islands 03, 04
===========  =========  ============  ===========  =========================

The detector and APB flops go to the islands whose tiles hold most of that
domain's registers, and the core domain takes the rest. Until the clock tree
stage a spare flop hangs on its domain's root. The tree stage takes the spare
flops off while the trees are built and then puts each on the nearest
ungated leaf of its own tree, or of the east branch, so that the trees are
built as they would be without spares. Given to the tree builder as sinks,
the 104 flops made the main tree's placement estimate 10 ps faster, the east
branch then got no delay buffer, and the routed core skew came to 82 ps.
The scan stage stitches them into the
chains like any other scan flop, and the chains stay within their length
balance (1,461 to 1,510 flops in the recording run of record r13). A fix that
uses a spare flop therefore keeps
the chains and the tree as they are.

Names
~~~~~

A spare cell is named ``spare_<island>_<kind>_<n>``. The grid islands are
numbered 00 to 49 from the south-west tile, row by row and west to east, and
the east groups are ``east_south`` and ``east_north``. The kind is the cell's
function in lower case (``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``,
``oai21``, ``ao22``, ``xor2``, ``tiehi``, ``tielo``, ``sdfh``), and n counts
from 0 within the island, for example ``spare_07_nand2_1`` and
``spare_east_north_sdfh_0``.

Utilization
~~~~~~~~~~~

The spares take 98 um2, 0.25% of the core of 39,591 um2. In the recording
run of record r12 the floorplan and scan check gave:

=========================  =============  ================
Cells and macros           With spares    Without spares
=========================  =============  ================
Clock tree stage           57.6%          57.4%
Final layout               58.6%          58.4%
=========================  =============  ================

The floorplan and scan check counts the spares on the clock tree stage and on
the final layout, by island and kind against the settings: 52 islands and
768 cells, each island within 7 um, the grid islands clear of the bank strips
and the east strip, every input on its island's tie cell, the east groups'
flops on the east branch, and each domain's spare flops within one of its
share. A copy of the final layout with one island taken out must fail it.

Budgets
-------

East port
~~~~~~~~~

The controller sits beside its PHY across the die, takes 65% of the core
period and sees the block at its clock pins. Both directions of the east port
are therefore timed from the edge at the ``pcie_gen5_clk`` pin in FULL and at
the ``pcie_gen4_clk`` pin in HALF, with no credit for the clock's insertion.
The west and south ports keep their budgets from the registers' mean clock
arrival, and in SHIFT every port does.

Outputs. An east output must be valid 350 ps after the edge at the pin in
FULL, less 30 ps of setup uncertainty, and 700 ps less 60 ps in HALF. At the
slow corner, with the 5% late derate on every part:

.. code-block:: text

   insertion + clock-to-output + gate after the register + output buffer and wire
       <= 320 ps (FULL), 640 ps (HALF)

The fastest scan flop's clock-to-output, the inverter behind its QN output and
the port buffer with its wire take about 80 ps. ``pcie_rq_tvalid`` and
``pcie_cpl_tready`` pass the reset-forcing gate after their registers, about
20 ps more. The insertion to the east output registers must therefore stay
under about 240 ps, and each register's own limit is 320 ps less its own
derated output path. The clock report gives every register's insertion
against that limit, and sign-off's output setup from the pin decides.

Inputs. An east input may change at the edge at the pin (minimum delay 0)
and is valid 650 ps after it in FULL (1,300 ps in HALF). Hold at every corner
asks each input path to be longer than the insertion to its register, plus
the register's hold time and 10 ps of uncertainty. At the fast corner, with
the registers at about 140 ps, each input needs about 150 ps of delay; at
the slow corner the delay cells give about twice as much and the tree
about 1.65 times as much. Setup at the slow corner then leaves 1,000 +
insertion - 650 - 30 ps less the setup time for the input path with that
delay in it. The plan expected about +100 ps in FULL; hold repair sizes the
delay at every corner, and the slow corner's own hold requirement leaves
+8.1 ps (record r09), the tightest setup of the block. The delay sits on the input's own path between the port buffer and
its register, a few delay cells an input for the 221 east input registers,
in the east strip, clear of the stream-buffer banks' own pin strip. Both
clock pins give the same hold, since the two legs of the core mux are built
alike.

Early branch. The 616 east port registers (395 behind outputs, 221 behind
inputs) are clocked by a branch of their own and the rest of the core domain
by the main tree:

- The branch starts at a copy of the core mux's OR3, fed by the same three
  leg gates, so both see the same edge in FULL and HALF. A strong buffer
  beside it drives the branch's own tree, which is built alone and not
  balanced against the main tree.
- The branch may lead the main tree's latest register by no more than the
  skew limit (Clock trees). Weaker head buffers, and small buffers ahead of
  the head, delay it when it would lead by more, and every picosecond of
  that delay comes off the output budget. The tree stage judges the lead on
  placement estimates and holds it to 74 ps there, because the routed lead
  has come out up to 3.1 ps longer than the estimate.
- In SHIFT the ports count from the mean clock arrival, so the branch's lead
  would turn into hold delay on every east output, which its FULL budget
  cannot pay. The scan input of the OR3 copy therefore passes delay buffers
  of its own, so that in SHIFT the branch arrives at the core tree's mean.
- Every east output register is the kit's fastest scan flop (SDFHx4, SLVT)
  and every east port buffer a BUFx12f, held against repair, so that the
  output path is about 75 ps at SS (about 90 ps through the reset-forcing
  gate).
- The registers that the branch clocks are found through the netlist (the
  first registers behind the east inputs and the last before the east
  outputs) and listed for sign-off as registers clocked apart for pin
  timing.

The two limits bound the main tree. With P the worst derated output path
and s the branch's own spread, the main tree's latest register may arrive at
most 80 + 320 - P - s ps after the pin edge, about 300 ps. The tree of
release 1.0 reached 320 ps, so the main tree is made faster: each clock gate
stands at the middle of its registers, the core mux's OR3 is the X4 size,
since it drives both the main root and the branch, and the trees use the
BUFx12, BUFx16f and BUFx24 SLVT buffers.

The branch runs ahead of the main tree in FULL and HALF, and that moves
other paths:

- Stream-buffer read. The banks' clocks hang on the main tree two levels
  above its leaves, and the east output registers capture the read data on
  the branch. The capture is earlier than the bank's clock by up to the skew
  limit, which the read budget below already carries as its skew row.
- Paths into the output registers from the write engine's main-tree
  registers lose the same lead, within that row too.
- Paths out of the input registers into the main tree gain it for setup and
  lose it for hold. Short ones get hold delay from the flow's hold repair
  (Hold repair), and the hold-buffer report counts them by class.
- Scan. In SHIFT the branch meets the core tree's mean, so scan links
  leaving or entering the branch see about the main tree's own spread.
  Hold repair in SHIFT buffers those that need it, and the hold-buffer report
  counts them.

West port
~~~~~~~~~

The aggregator takes 45% of the detector period, which leaves 55% inside:
704 ps in FULL and 1,707 ps in HALF, less 38 ps and 93 ps of uncertainty. The
west port flops sit between the ingest macros and the edge, so only their wire
and capture flop use it.

Stream-buffer read
~~~~~~~~~~~~~~~~~~

The path from a bank to the east port register must fit one core cycle:

=====================================  ===========
Part                                   ps (SS)
=====================================  ===========
Macro clock-to-output, 218 + 10%       240
Bank select (4:1) and post OR          45
About 35 um over the macros, buffer    30
Port flop setup                        20
Uncertainty                            30
Skew between macro and flop, at most   80
Total                                  445
=====================================  ===========

This leaves about 550 ps in FULL. The macro figures are estimates from the
typical view.

Clock trees
~~~~~~~~~~~

Insertion from each clock pin through its mux is at most 350 ps in every mode,
and skew at most 80 ps in the core and detector domains. Both are measured
once, in one way, by the clock report and here:

- Arrivals are late arrivals at the slow corner, in each mode, on the
  extracted wires of the routed layout, with the 5% late derate of the
  constraints on every cell and wire of the clock path.
- The sinks of a domain are its register clock pins and its macro clock
  pins. The ingest macros' write clocks belong to the detector domain and
  their read clocks to the core domain.
- Insertion is the latest arrival at a sink of the domain, counted from the
  clock pin, and skew is the spread of the arrivals over the same sinks. The
  macros' clocks hang two tree levels above the leaves, so that they arrive a
  little ahead of most of their registers, and they must still fall within
  the skew limit.
- The difference between an early and a late derate on two branches is
  on-chip variation. Sign-off's slack times it on every path, with the
  common path credited, and the skew figure does not repeat it. Taken that
  way at the latest and the earliest register, the core domain of release
  1.0 read about 81 ps against the report's 67.7 ps.

The core domain has two parts since release 1.1: the main tree and the east
branch. In FULL and HALF its skew is the main tree's latest arrival less the
branch's earliest, and the branch is held within the limit by its head
delay. The main tree is built without a bound on its own skew, because a
bound of 40 ps made the tree builder move the whole tree about 35 ps later
with no narrower spread. The same trees run all three modes: in HALF the Gen4 leg replaces the
Gen5 leg ahead of the OR3s, and in SHIFT the scan leg does. The scan legs of
the other trees and of the east branch are balanced to the core tree's mean,
so that the skew and insertion limits hold in every mode.

We split the 350 ps into about 70 ps from pin to root (the leg buffer and two
SLVT gates) and 280 ps for the tree. A stock LVT tree of this size measured
about 300 ps from its root, so the mux gates and clock buffers are SLVT and
the trees are routed on M5 and above.

Clock slew at every pin of the clock network (port, leg buffers, mux gates,
tree buffers, clock gates, register and macro clock pins) is at most 60 ps
at the typical and fast corners and 75 ps at the slow corner, in every mode.
Sign-off holds register clock pins to 60 ps at the typical corner; the slow
figure is that limit scaled by the cells' slow-to-typical ratio of about
1.25.

Hold repair
~~~~~~~~~~~

Hold is repaired in five rounds of the routing stage. The first two run on
global routes, the last three on the extracted wires of the detailed routes,
since the routed core tree comes out faster than the global routes foretold
and inputs into the smaller trees lose up to 20 ps against the mean arrival.

==========================  ============  ==============================
Round                       Margin (ps)   Reason
==========================  ============  ==============================
FULL, global routes         -0.1          no padding of ends that meet
                                          hold
SHIFT, global routes        0             a SHIFT pad on an east output
                                          costs FULL output setup
SHIFT, extracted wires      8             crossings from the detector
                                          side read up to 6 ps worse in
                                          sign-off
FULL, extracted wires       5             the sign-off timer's few ps
HALF, extracted wires       5             the Gen4 leg reaches the east
                                          registers later than the Gen5
                                          leg, and an east input read
                                          -0.7 ps at FF in HALF after
                                          the FULL round
==========================  ============  ==============================

Each round on extracted wires runs in a process of its own, which reads the
routed database, extracts it and reads the mode's constraints after the
wires, because the port budgets follow the mean clock arrival. The layout
tool gives a mode that a second ``set_mode`` makes no timing scene, so a
round that followed another mode in the same session would repair nothing.
Only ends under the margin are repaired, and the changed nets are routed
again after each round.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the main flavour for flops and logic. SLVT is used for clock cells and
for critical paths, at most 25% of the cells. RVT may recover leakage.

IR drop
~~~~~~~

Static IR drop is at most 2% on each rail with the bump feed above, and the
macros count 5 mW (64x256), 3 mW (64x64) and 2 mW (the others) each. We aim at
1.5% so that cell power, which the first estimate leaves out, has room.

Cells
~~~~~

The target is about 52,000 cells after scan insertion and before the tree,
reached through ``NUM_STREAMS`` only.

Sustained input rate
~~~~~~~~~~~~~~~~~~~~

The east port sends one beat per core cycle while data waits. Besides the data,
each block costs a table beat, a trailer beat, up to one beat of padding and a
pointer post, and each 16 KB of ring (four pages, one group) costs a
descriptor read. We assume 16 fragments of one event per block, or fewer where
the 4 KB limit closes the block first, and fragments that start at lane 0.
A fragment of F bytes then takes ceil(F/32) west beats and pad16(F) ring
bytes, and the west port takes one beat per detector cycle.

For n fragments per block the east port needs

.. code-block:: text

   E = ceil(n x pad16(F) / 32) + 2 + 1 + (block bytes) / 16384   beats per block

and the east capacity is n / E fragments per core cycle.

=======  =========  ========  ===========  ===========  ===========  ===========  ===========  ===========
F (B)    Frags per  East      FULL east    FULL west    FULL input   HALF east    HALF west    HALF input
         block      beats     (frag/us)    (frag/us)    (GB/s)       (frag/us)    (frag/us)    (GB/s)
=======  =========  ========  ===========  ===========  ===========  ===========  ===========  ===========
16       16         11.02     1452         781          12.5         726          322          5.16
32       16         19.04     840          781          25.0         420          322          10.31
64       16         35.07     456          391          25.0         228          161          10.31
128      16         67.13     238          195          25.0         119          80.6         10.31
256      15         123.24    122          97.7         25.0         60.9         40.3         10.31
512      7          115.22    60.8         48.8         25.0         30.4         20.1         10.31
1024     3          99.19     30.2         24.4         25.0         15.1         10.1         10.31
2048     1          67.13     14.9         12.2         25.0         7.4          5.0          10.31
4032     1          129.25    7.7          6.2          25.0         3.9          2.6          10.31
=======  =========  ========  ===========  ===========  ===========  ===========  ===========  ===========

The west port limits every size in both modes, at one beat per detector
cycle (25.0 GB/s in FULL, 10.31 GB/s in HALF). A 16-byte fragment fills half
a beat, which halves its byte rate. The east port keeps at least 7% of
headroom in FULL and 30% in HALF (both for 32-byte fragments), so the stream
buffer does not fill in steady traffic. A fragment that starts at another lane may
take one more west beat, which lowers its rate on the west side only.

The rates assume that the descriptor window stays ahead of the sender, which
holds while every completion returns within 500 core cycles of its read. The
tightest case is S above 8, with a window of two groups. A group's read is
sent when the head page moves into the next group and must return before the
head has finished that group's four pages, which takes 4 x 126 west beats at
full rate: 645 core cycles in FULL and 782 in HALF. About 15 cycles from the
completion to the filled bit, the pick and the header come off that. With one
stream of 4,032-byte fragments at full rate and S = 12, the west port did not
stall with completions after 630 core cycles in FULL and 770 in HALF, and
stalled 37% of the time after 1,000. At S = 6, 9 and 12 it did not stall at
500 in either mode.

Idle flush
----------

Release 1.2 closes the open block of a stream that has been idle for a set
time, as a ``CTRL.FLUSH`` write would, so that the last data of a quiet
stream is published without software. The time is N ticks of 256 core
cycles, held in ``IDLE_FLUSH``, and N = 0 turns the function off. Release
1.1 has neither the register nor the timer. Its address 0x028 is unmapped
there, reads 0 and takes no write.

Timer
~~~~~

The timer (``dundalk_block_idle``, ``u_block.u_idle``) runs on the core clock
and holds:

- one free-running 8-bit prescaler for all streams, which gives a tick in
  every 256th core cycle,
- per stream, an 8-bit count of ticks since the front last took a beat of
  the stream from the ingest FIFO, saturating at 255,
- per stream, a requested bit.

A beat counts whether it is admitted, dropped, cut or filled afterwards. A
beat in a tick's cycle clears the count, and that tick does not add to it. A
tick raises the stream's request when the count as it stood before the tick
is N or more and all of the following hold:

- N is not 0,
- the stream is enabled and not in error,
- its block is open (``STATUS[3]``),
- its requested bit is clear,
- no beat of the stream is taken in that cycle.

The stream stays in error until its re-arm has discarded the block that the
error lost (Errors and re-arm), so the timer never closes that block.

The request sets the requested bit, and the stream's next beat clears it.
A stream thus gets one request per idle spell. The ticks run whether or not
the front can take a beat, so an east stall or a table-window hold counts as
idle time for every stream, including one whose beats wait in the FIFO. The
interface note gives the effect on block boundaries (Accesses that meet).

The request is ORed with the stream's ``FLUSH`` command ahead of the front
and sets the same pending bit, so from there it is a ``FLUSH``. The block
closes at once, or after the open fragment if one is open, with the padding,
table beat, trailer beat and pointer post of the closing path. A ``FLUSH``
write and a request in the same cycle set the bit once and give one flush.

A request held as a level would keep the pending bit set and the flush item
injected, and the front would take no FIFO beat. While a fragment of the
stream is paused, ``det_tready`` would then fall for every stream. The
requested bit makes the request one cycle long, so it only arms the close
for the fragment's end and the FIFO goes on.

Window
~~~~~~

Let the stream's last beat be taken in cycle b. The first tick after it comes
d cycles later, with d from 1 to 256 depending on the prescaler's phase. It
is 256 when b is itself a tick's cycle, because the beat's clear overrides
that tick. The k-th tick after b leaves the count at k, so the tick that finds
the count at N is the (N + 1)-th, in cycle b + d + 256 N. The request is
therefore raised 256 N + 1 to 256 (N + 1) cycles after the last beat, and the
closing beats follow a few cycles later:

=====  ==================  ==================  ====================
N      Core cycles         FULL (us)           HALF (us)
=====  ==================  ==================  ====================
1      257 to 512          0.257 to 0.512      0.514 to 1.024
8      2,049 to 2,304      2.049 to 2.304      4.098 to 4.608
255    65,281 to 65,536    65.281 to 65.536    130.562 to 131.072
=====  ==================  ==================  ====================

The compare is "at N or more" on the count before the tick for two reasons.
A request at the tick that brings the count to N would come 256 (N - 1) + 1
to 256 N cycles after the beat, which is one cycle at worst for N = 1. And
after a disable, a new N and a re-enable the count may already be past N,
where a compare for equality never fires again (the design review, cases 29
and 30). The count saturates at 255, which is at least every N, so a long
idle spell cannot wrap it below N.

The shared prescaler makes the window 256 cycles wide. A prescaler per stream
would make it exact at the cost of 40 more flops, and an idle flush needs no
such precision.

Register
~~~~~~~~

``IDLE_FLUSH`` (0x028, N in bits 7:0) is held in APB flops reset by
``rst_apb_cfg``, that is by ``pcie_rst_n`` only, like the rest of the
configuration. Its bits reach the timer without a synchronizer. One value
serves every stream, so a write is refused with ``apb_pslverr`` while any
stream is enabled. The timer compares N only for an enabled stream. An
accepted write lands at least two APB cycles after the last enable has
fallen in the APB domain, while the enables reach the core through their
synchronizers within three core cycles, and the next enable follows the
write through the same synchronizers. The compare therefore never sees N
change, and sign-off's crossing check lists the register as a static
crossing.

The prescaler, the counts and the requested bits are reset by ``rst_core``.
``det_rst_n`` alone and ``apb_rst_n`` alone leave the timer and the register
as they are.

Rate changes
~~~~~~~~~~~~

A timer flush sends padding, a table beat, a trailer beat and a pointer post
with no software action. Started during a rate change, these beats would
leave during the mux hand-over or the links' retraining, when the east port
registers get no clock edge (the design review, case 33). Before it writes
``RATE``, software therefore stops the detector traffic at fragment ends and
lets the request stream go idle, so that the ingest FIFO is empty. It then
writes ``FLUSH`` to every stream that is not in error and has a block open,
and waits until their ``STATUS[3]`` reads 0 and their pointer posts have
arrived. The FIFO must be empty first, because a flush item goes ahead of
FIFO beats and a fragment left in the FIFO opens a new block after it (the
design review, case 35). A stream in error needs no flush, since its timer is
off until its re-arm has ended. The interface note gives
the procedure (Resets and rate changes).

Its step 2 waits for every pending re-arm, since a re-armed stream sends its
descriptor reads as soon as the re-arm ends. A re-arm ends once its paused
fragment's end has passed the ingest FIFO, and the FIFO can be held behind
other streams' beats that wait for stream-buffer slots. Those slots drain
once their streams' reads complete, or time out and drain them in error.
Every read that is in the way times out within 32 T core cycles, and the
drain of the FIFO (64 beats) and of the slot pool (32 slots of up to 8 beats)
takes under 512 more. A re-arm that ends can send fresh reads that hold the
next one in the same way, so at most S such waits follow each other, and
step 2 bounds the wait at 32 S (T + 16) core cycles. With T = 64 a single
wait took 1,336 core cycles from the stop (90 of them after the time-out) and
two chained waits 2,858, both within the bound.

ECO
~~~

Release 1.2 was a functional ECO on release 1.1's routed database, with its
RTL and testbench changes as patches in ``eco/``, and its figures are in
record r10 (idle flush ECO). Release 2.0 carries the idle flush in the RTL and
builds its layout from scratch. The ECO scripts stay in ``eco/`` for the next
ECO, which we expect to be metal-only on the spare cells (Spare cells).

Errors and re-arm
-----------------

A stream goes into error when one of its descriptor reads fails or times out
(Write engine). The block that is open at that moment is lost. None of its
data is published and no pointer post covers it, and the closed blocks whose
slots are still in the stream buffer are drained with it. A re-arm brings
the stream back at the published ``WR_PTR``. The same re-arm also runs for a
``CLEAR_ERROR`` to a stream that is disabled but not in error.

No beat that reaches the block builder after the error entry is written. A
write that the sender has started by the cycle after the error entry still
completes, because a go on ready wins over the error check in the sender.
Its beats, like those of the slots sent before the error, lie past
``WR_PTR`` and are never published. Checking the error first would put it on
the east request path, the block's tightest.

Re-arm
~~~~~~

``CLEAR_ERROR`` is taken only while the stream is disabled. It reaches the
block builder and the write engine in the same core cycle, and from then on
the stream counts as in error until the engine ends the re-arm. The steps are
these:

#. The front injects a re-arm item once the stream has no fragment open. The
   item discards the open block, sets P to ``WR_PTR`` and loads the block
   number from the engine's post count. An item that finds a fragment open
   waits for its end, which comes with its last beat or with ``det_rst_n``.
   A fragment whose first beat was dropped is not open, and its remaining
   beats are dropped.
#. The discard passes the realigner, which clears the stream's residue, and
   reaches the stream buffer, which closes the stream's open slot.
#. The engine ends the re-arm once the discard has reached the stream buffer,
   the buffer holds no slot of the stream and no request of the stream is in
   flight. ``STATUS.ERROR`` and its cause fall then, the descriptor window is
   cleared and reads start again from the page of ``WR_PTR``.

Every beat, fill beat and close of the lost block enters the pipeline ahead
of the discard, so all of them reach the stream buffer while the stream is
still in error and are drained without a write or a post. Until the re-arm
ends, each fragment of the stream whose first beat reaches the front is
dropped whole, counted in ``DROP_COUNT`` and sets ``ERR_STATUS[s]``, and no
fragment opens a block. The later beats of the lost fragment are drained and
not counted again. A lost fragment that ``det_rst_n`` cuts short counts in
``LENERR_COUNT``, as any other fragment would.

The wait for the discard matters because an empty stream buffer does not show
that the lost block is gone. A block whose data ends on a 256-byte window
boundary leaves no open slot while its next fragment is paused (the design
review, case 34).

Sequence numbers
~~~~~~~~~~~~~~~~

A block's sequence number is one more than that of the stream's last block
whose pointer post was sent, or 0 if no post has been sent since
``pcie_rst_n``. The engine's post count per stream is that number. The front
keeps its own copy, which steps at each close and is loaded from the post
count by the re-arm item, as P is loaded from ``WR_PTR``. Neither the lost
open block, nor closed blocks drained at the error, nor a close that fires
while the stream is in error, keep a number.

A post that is in the sender when the error or ``CLEAR_ERROR`` arrives can
still leave in the next cycle, and it moves ``WR_PTR`` and the count together.
No post of the stream leaves after that cycle, and the re-arm item reads both
values at least two cycles after ``CLEAR_ERROR``, so it loads final values.

For example, a stream enabled at start-up queues blocks 0 and 1 behind its
first descriptor read and holds block 2 open. The read fails, the three blocks
are lost and nothing is posted, so the first block after the re-arm carries 0
and starts at ``WR_PTR`` 0.

Orders of events
~~~~~~~~~~~~~~~~

The events below can come in any order. The table gives the outcome of each
for a stream that is in error or in a re-arm, and no order changes it.

===============================================  ==============================================
Event                                            Outcome
===============================================  ==============================================
``CLEAR_ERROR`` with no fragment of the stream   The discard follows within a few cycles, and
open                                             ``STATUS.ERROR`` falls once the stream's slots
                                                 are drained
``CLEAR_ERROR`` while a fragment is paused       ``STATUS.ERROR`` stays 1 until the fragment
                                                 ends and the discard has reached the stream
                                                 buffer
``ENABLE`` 1 before the re-arm has ended         The stream is enabled but still in error.
                                                 Its fragments are dropped and counted until
                                                 ``STATUS.ERROR`` falls
End of the open fragment, before or after        Its beats are drained. After ``CLEAR_ERROR``
``CLEAR_ERROR``                                  the discard follows at once
The stream's next fragment right behind the      Its first beat finds the stream in error. The
paused fragment's end                            fragment is dropped whole and counted
Close armed before the error (``FLUSH`` or the   It fires at the end of the fragment while the
idle timer)                                      stream is in error. The block gets its table
                                                 and trailer and is drained without a post
``FLUSH`` in error, or while the re-arm waits,   The lost block closes in error and is drained.
with no fragment open                            After the discard a ``FLUSH`` finds no block
                                                 and does nothing
``FLUSH`` in error with a fragment open          The close is armed and fires at the
                                                 fragment's end, as a close armed before the
                                                 error does
Idle tick                                        No request, since the stream is in error
``det_rst_n``                                    The open fragment ends as a length error. Its
                                                 fill beats and an armed close are drained,
                                                 and a waiting discard follows
A second ``CLEAR_ERROR`` before the re-arm ends  The re-arm ends at the first discard that
                                                 reaches the stream buffer after the last
                                                 ``CLEAR_ERROR``, which may be the first
                                                 write's. That is harmless, because the
                                                 pending re-arm item goes ahead of every
                                                 FIFO beat of the stream and loads the same
                                                 ``WR_PTR`` and number again
===============================================  ==============================================

Releases 1.x
~~~~~~~~~~~~

Releases 1.0 to 1.2 ended the re-arm as soon as the stream buffer held no
slot of the stream, before the block builder had discarded the lost block. A
close armed before the error then published the lost block when its data
ended on a window boundary, and the rest of a paused fragment was written past
``WR_PTR``. Release 1.2 kept the idle timer off while a re-arm waited, which
closed the timer's route only. On those releases software waits until the
stream's open fragment has ended, or applies ``det_rst_n``, before it writes
``CLEAR_ERROR``. Their block number steps at every close, so blocks drained or
closed in an error take numbers.

Protocol models
---------------

The ring and descriptor protocol of the write engine was model-checked with
two Murphi models in ``formal/``, run by ``make model`` (about two minutes on
four threads). Both are at the smallest size at which requests collide: two
streams with two tags each.

========================  ==========  =========  ===================================
Model                     States      Time (s)   Checks
========================  ==========  =========  ===================================
``ring_messages.m``       3,414,658   69         Ownership, data, order, progress,
                                                 tag return
``engine_pipeline.m``     388,914     37         Ownership, order, progress, tag
                                                 return, table invariants
========================  ==========  =========  ===================================

The message model has the engine, the controller and the host exchange
descriptor reads, completions in any order (good or failed), data writes,
pointer posts and ``RD_PTR`` updates over one in-order request channel. A
ring has four pages of one slot each, the window two descriptors, and a read
fetches one descriptor. A message that a state does not expect is an error,
such as a completion for a free tag or a second read on a busy tag. It checks:

- Ownership. A write uses the descriptor of its own stream and page, and a
  completion of a quarantined tag never fills a window entry (a ghost bit
  follows each quarantined read).
- Data. The host reads only what a pointer post published, and it finds the
  bytes of the current lap there.
- Order. A pointer post arrives after every write of its block.
- Progress. From every state each stream can publish and read all admitted
  data and get all its tags back, both without faults and after a fault and
  a re-arm.

The pipeline model steps the engine one core cycle per rule: the pick with
its window lookup and header read, the east port register, the completion port
register, the tag lookup, the holding register writing a group of two
descriptors over two free macro cycles, the time-out, the drain and the
re-arm. It has the filled bits, the tag table with quarantine and the holding
register, and only the stalls and bypasses stated above: header reads before
fills, ``pcie_cpl_tready`` low while a beat is looked up or held, the filled
bit seen one cycle after the last write. Besides the same properties it
checks that a filled group holds its own descriptors, that a header is never
read from a half-written group, and that a stream in error has no filled
group, no post and no fill.

Decisions that the models settled:

- Entering error marks every busy tag of the stream stale, not only the one
  that failed. Otherwise a good completion of the other tag, arriving after
  the error or after the re-arm, fills the fresh window with another page.
- Error entry abandons a fill of the stream that is in the holding register.
- A tag whose completion is accepted in the cycle of its time-out does not
  expire. The model shows that letting the time-out win is also safe, since
  error entry frees the held tag, but then a timely completion would count as
  a time-out.
- The filled bit is set only after the last descriptor of a group is written.
- Re-arm restarts from the published ``WR_PTR``. Drained slots count as
  passed ring space until then.
- A post that has not started when the stream goes into error is dropped.
- A refused fragment closes its stream's open block (the interface note's
  admission rule 3). In a one-page ring, where the ring room and the block
  size limit nearly meet, the open block otherwise stays unpublished and the
  stream stops.
- The models assume that the controller answers every read in the end, good or
  failed. A read that is never answered keeps its tag until ``pcie_rst_n``. A
  stream that loses all four tags this way fetches no descriptor after
  re-arm, and admission drops its fragments, so the other streams go on.

What the models leave out:

- Data inside a slot, partial windows, table and trailer contents, the
  realigner and the block builder. The message model has blocks of up to two
  data slots and one closing slot, the pipeline model one slot per block.
- Back-pressure in the message model, ``FLUSH``, the idle flush and event
  changes (blocks close by size or for lack of room only, so progress does
  not rest on them).
- The pick queue and stage 2, which only delay a request, and the exact
  time-out count (a time-out may fire at any cycle while a read is open).
- The pipeline model is a little freer than the RTL in two places. A post may
  wait behind the other stream's requests, and a group is retired at the
  header read of its last page.
- Faults are limited to one per run, which covers a late completion meeting a
  fresh read on a re-armed stream.
- In the pipeline model ring positions are pages and slot counts without laps,
  since laps are checked in the message model.

Verification
------------

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench is written from the interface note by another
author than the RTL's. It has twelve runs, selected with ``+test=NAME`` and
under 40 s together.

================  ==============================================================
Run               Covers
================  ==============================================================
``workload``      FULL, every stream, ``FIGURE rq_beats_per_kcycle`` of 1000,
                  data beats and detector beats per 1000 cycles, power activity
``half``          HALF traffic and ring sizes
``short``         Back-to-back one-beat fragments from a full FIFO, starts at
                  lanes 17 to 31, the rate of the table above
``switch``        FULL to HALF to FULL by the rate-change procedure,
                  byte-exact rings
``reset_mid``     Each reset alone in mid-traffic, an access in the first cycle
                  after it
``reset_min``     Resets of 100 ns, alone and together, at offsets across a
                  transfer between clocks
``ring``          Ring wrap, page crossing, refused fragments, a full ring while
                  the other streams go on
``errors``        Length errors, bad stream numbers, failed, late and unexpected
                  completions, time-out and re-arm, blocks lost to an error in
                  each order of re-arm, ``FLUSH``, timer, ``det_rst_n`` and
                  fragment ends, sequence numbers after a re-arm
``closing``       Every block-closing rule, ``FLUSH``, the idle flush
``backpressure``  East stalls against the skid, bank hot spots, every context
                  interleaved
``regs``          Register access, refused writes, counters, interrupts
``soak``          Random traffic, ring sizes, back-pressure and completion delays
================  ==============================================================

Each counterexample of the protocol models is a case of a run:

===============  ===============================================================
Run              Case
===============  ===============================================================
``errors``       A time-out on one tag, re-arm, and a fresh read on the next tag
                 before the late completion returns. The late completion must
                 be discarded and the writes must use the new descriptors.
``errors``       A failed completion on one tag while a second read of the same
                 stream is open, whose good completion returns after the error
                 and again after the re-arm. Neither may fill the window.
``errors``       A time-out of one read while the stream's other completion is
                 being written into the descriptor macro. No group of the stream
                 may be used after the error.
``errors``       A failed completion with slots queued and drained. After the
                 re-arm the first write lands at ``WR_PTR``.
``errors``       All four reads of one stream withheld. After the time-out and
                 re-arm the stream fetches nothing, the other streams go on,
                 and ``pcie_rst_n`` recovers it.
``errors``       Four completions back to back in reverse tag order, so that one
                 arrives while the holding register is busy.
``ring``         A ring of 32 pages, larger than the window, wrapping twice, so
                 that refetched groups hold other table entries than the last
                 time.
``ring``         A one-page ring whose open block meets a refused fragment.
``ring``         A stream waiting on its first group when the completion comes,
                 so that the first header read follows the fill at once.
===============  ===============================================================

Own scripts and flow runs
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off checks the bench on RTL and netlists, equivalence, crossings, timing
in every mode and corner, the layout and IR drop. Our own scripts cover the
rest:

- Scan shift simulation through every chain on the stitched netlist, with the
  functional clocks parked low in one run and high in the other.
- A short four-state simulation after each reset, in which no control output
  is unknown.
- The switch simulation on the routed netlist with zero-delay cells and 50%
  sources. No phase at either mux output is shorter than half the faster
  source's period, and the rings are byte-exact after the return to FULL.
- The clock report script. Insertion from the clock pin and skew per domain
  and mode (Clock trees), each east output register's insertion against its
  own limit (Budgets, East port), and clock slew at every pin of the clock
  network at each corner and mode. A copy of the tree stage with one leaf
  delayed, one with the east branch delayed and one with a weak leaf buffer
  must each fail it.
- The hold-buffer report (``make hold-buffers``). Every buffer and delay
  cell that the flow adds after synthesis outside the clock network is
  counted by class, that is by the path that its chain of buffers serves:
  from an east input port, into an SRAM input, on a scan path (into a scan
  input, a lockup latch or a scan output), register to register, or another
  port. The spare buffers, tied at their inputs and without a load, serve no
  path and form a class of their own. A cell is added when its name is not
  in the synthesized netlist, so the netlist must match the synthesis cell
  count and hold every register and macro of the layout. A netlist copy
  without its first buffer must fail it (``hold-buffers-bad``), and so does a
  cell that fits no class.
- Utilization, the SLVT share and the floorplan rules (macro places and
  orientation, keep-outs, pin sides, port flops, chains, routing layers), the
  last in CI on the placed design.
- The spare count (``make check-spares``). The floorplan and scan check
  counts the spares on the final layout by island and kind (Spare cells,
  Utilization). Its failing copy (``check-spares-bad``) is the final layout
  with one island taken out, and the check must fail it on the spare count.
- The IR run of the first floorplan and the trial clock tree, both before RTL
  freeze.
- The protocol models above, with ``make model``, outside CI.

Release 1.2, as an ECO, also ran the release 1.1 testbench on its changed
design and the floorplan and scan check on the ECO's own database (record
r10).
