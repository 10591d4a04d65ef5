Kano-ED specification
=====================

Kano-ED is the entropy decoder of the gateway SoC's JPEG XS receive path.
It takes up to four interleaved JPEG XS streams from a 128-bit AXI4-Stream
ingress on the Ethernet receive clock and delivers 16-bit sign-magnitude
wavelet coefficients on a 512-bit valid/ready bus to the dequantizer in the
east neighbor. The design is built in ASAP7 at 1.06 GHz as ``NUM_LANES``
hardened lane partitions (``kano_lane``) and a top level (``kano_ed``).

The entropy coding follows ISO/IEC 21122-1, *JPEG XS low-latency lightweight
image coding system, Part 1: Core coding system*, Annex C (entropy decoding):
code groups of four coefficients, bitplane counts with vertical prediction and
unary residuals, significance groups, raw data bitplanes and sign bits. The
framing around it (units, headers, descriptors and configuration packets) is
the project's own and is defined completely below. Where the two differ, this
document governs.

Normal operation
----------------

Every stream slot carries one image stream. A frame is cut into precincts of
two image lines, and each precinct is cut into columns of 512 pixels. One
precinct column of one slot is the unit of work: the top parses it, picks a
lane for it and sends it over the dispatch bus. The lane stores the whole
column in one half of its precinct buffer, then decodes it at one code group
(four coefficients) per cycle while the other half is filled with its next
column. The decoded coefficients leave the lane on its own 64-bit slice of the
coefficient bus.

The main figures are:

============================== ================================================
item                           value
============================== ================================================
core_clk                       943 ps (1.06 GHz)
rx_clk                         1280 ps (781.25 MHz), asynchronous to core_clk
lanes (``NUM_LANES``)          6 (6 to 8 accepted)
peak decode rate               4 coefficients per lane per cycle, 24 in all
demand                         24 Gcoeff/s, 22.64 coefficients per core cycle
ingress rate                   128 bits at 781.25 MHz, 94.3 bits per core cycle
precinct buffer per lane       2 halves of 256 words of 64 bits (2 KiB each)
count store per lane           256 words of 128 bits
============================== ================================================

Stream format
-------------

Units and beats
~~~~~~~~~~~~~~~

The ingress carries units. Each AXI4-Stream packet (up to ``tlast``) holds one
or more whole units, and every unit is a whole number of 16-byte beats, so a
unit always starts on a beat. ``tkeep`` must be all ones on every beat. The
first beat of every unit is its header, and bits [127:124] of ``tdata`` give
the unit type:

==== ======================== ======================================
type unit                     length
==== ======================== ======================================
1    precinct column          header, then its packets
2    configuration            one beat
3    packet header            only inside a precinct column
==== ======================== ======================================

Header fields below are given as bit ranges of ``tdata``. Reserved bits are
sent as zero and ignored.

Precinct column unit
~~~~~~~~~~~~~~~~~~~~

A precinct column holds one precinct line of one 512-pixel column of one slot,
all three components, as one to eight packets.

Column header beat:

=========== ================ ===================================================
bits        field            meaning
=========== ================ ===================================================
[127:124]   type             1
[123:122]   slot             stream slot, 0 to 3
[121:118]   column           column within the slot's line, 0 to 14
[117]       slice_start      1 on the first precinct of a slice; counts are then
                             coded without vertical prediction
[116:113]   packet_count     1 to 8
[111:100]   line             precinct line index, passed to the output
=========== ================ ===================================================

Each packet is a packet header beat followed by its body.

Packet header beat:

=========== ================ ===================================================
bits        field            meaning
=========== ================ ===================================================
[127:124]   type             3
[121:117]   first_band       first band of the packet, 0 to 23
[116:112]   band_count       number of bands, 1 to 24
[111:104]   sig_words        significance sub-packet length, 64-bit words
[103:96]    count_words      bitplane-count sub-packet length, words
[95:88]     data_words       data sub-packet length, words
[87:80]     sign_words       sign sub-packet length, words
=========== ================ ===================================================

The body holds the four sub-packets in the order significance, bitplane count,
data and sign, each padded with zero bits to a whole 64-bit word. Their sum
``S`` is padded with one zero word when odd, so the body is ``ceil(S/2)``
beats. Word ``2i`` of the body is ``tdata[63:0]`` of body beat ``i`` and word
``2i+1`` is ``tdata[127:64]``. Inside a word, the first bit of the bitstream
is bit 63.

The packets of a column must cover bands 0 to 23 in order: the first packet
starts at band 0, each next one starts where the previous one ended, and the
last one ends at band 24. The bodies of one column add up to at most 256 words
(2 KiB) including padding words.

A JPEG XS stream sets no such bound on one column, because rate control spends
bits where the picture needs them. A noisy column at 8 bits per coefficient has
3,072 bytes of bodies while its precinct averages 2.5 bits, and it is legal in
the stream. It does not fit a buffer half. The parser aborts it at the packet
header that passes 256 words and skips the rest of the column by its packet
lengths. The lane emits it as zeros, and its index stays stale until the
slot's next slice start. Other columns and slots, also those that follow in
the same AXI4-Stream packet, are not affected. The design therefore does not decode every legal stream, and this is
listed as a known miss under Verification.

Bands and code groups
~~~~~~~~~~~~~~~~~~~~~

The supported decomposition is one vertical and five horizontal levels, so
every band has exactly one line in a two-line precinct. Band ``b`` of a column
is band ``k = b mod 8`` of component ``c = b div 8``:

=== ====== ============ =========== ==================== =======================
k   band   coefficients code groups significance groups  first group in component
=== ====== ============ =========== ==================== =======================
0   LL5    16           4           1                    0
1   H5     16           4           1                    4
2   H4     32           8           1                    8
3   H3     64           16          2                    16
4   H2     128          32          4                    32
5   HL1    256          64          8                    64
6   LH1    256          64          8                    128
7   HH1    256          64          8                    192
=== ====== ============ =========== ==================== =======================

One component line of a column is 1024 coefficients in 256 code groups, twice
the column width, and a column is 768 code groups. Code group ``g`` of a
column (0 to 767) is group ``g mod 256`` of component ``g div 256`` in the
order of the table. A significance group is eight consecutive code groups of
one band. LL5 and H5 have a single significance group of four code groups.

Each band ``b`` has a truncation point ``T[b]`` (0 to 15) from the slot's
active configuration. A code group with coefficients ``x0`` to ``x3`` has the
bitplane count ``M``, the number of bits of its largest magnitude. The decoder
only sees and stores ``N = max(M, T)``.

Significance sub-packet
~~~~~~~~~~~~~~~~~~~~~~~

One bit for every significance group of the packet's bands, in band and group
order. A 1 marks a group whose residuals are all zero. Its count codewords are
then left out of the bitplane-count sub-packet.

Bitplane-count sub-packet
~~~~~~~~~~~~~~~~~~~~~~~~~

Each code group has a predictor ``p``. Without prediction (``slice_start`` is
1) ``p = T``. With vertical prediction ``p = max(S, T)``, where ``S`` is the
count stored for the same group of the same column in the previous precinct
line. With ``theta = p - T``, the residual ``delta = N - p`` is mapped to

============================== ====================
residual                       ``phi``
============================== ====================
``delta = 0``                  0
``0 < delta <= theta``         ``2 * delta``
``-theta <= delta < 0``        ``2 * (-delta) - 1``
``delta > theta``              ``theta + delta``
============================== ====================

and ``phi`` is coded as ``phi`` one bits followed by a zero bit. Codewords
appear in group order for the groups that are not in a skipped significance
group. A skipped group has ``N = p``.

The longest legal codeword is 30 bits (``T = 0``, ``p = 15``, ``N = 0``). The
decoder resolves every codeword of up to 32 bits in one cycle. A count above
15 is taken as 15. A codeword that does
not end within 32 bits is malformed. The decoder then takes 32 bits and goes
on, and the coefficients of the column are undefined. So are its stored
counts, and the column stays undefined in later lines until the slot's next
slice start.

Data sub-packet
~~~~~~~~~~~~~~~

For each code group in order, ``N - T`` bitplanes of four bits, the most
significant bitplane (``N - 1``) first. A bitplane holds one bit of
coefficients 0, 1, 2 and 3 in that order. With ``k = N - T`` and data bits
``d[0]`` to ``d[4k-1]`` of the group, the magnitude of coefficient ``i`` is::

    m[i] = sum over j = 0 .. k-1 of d[4j + i] * 2^(N - 1 - j)

so the magnitude keeps its bits at their bitplane positions and the ``T``
bits below the truncation point are zero. A group with ``N = T`` has no data
bits and four zero magnitudes.

Sign sub-packet
~~~~~~~~~~~~~~~

One bit for every coefficient whose magnitude is not zero, in group and
coefficient order. A 1 means negative. The coefficient is sent as
``{sign, m[14:0]}``. A zero magnitude always has sign 0.

Configuration unit
~~~~~~~~~~~~~~~~~~

=========== ================= ===================================================
bits        field             meaning
=========== ================= ===================================================
[127:124]   type              2
[123:122]   slot              stream slot, 0 to 3
[121]       enable            1 to enable the slot, 0 to disable it
[120:117]   columns           columns in a line, 1 to 15
[116:115]   vertical_levels   must be 1
[114:112]   horizontal_levels must be 5
[111:108]   components        must be 3
[95:0]      truncation        ``T[b]`` in bits [4b+3:4b], band b = 0 to 23
=========== ================= ===================================================

A configuration with ``enable = 1`` and any other geometry (columns 0, levels
other than one vertical and five horizontal, components other than 3) is
rejected and changes nothing. A configuration with ``enable = 0`` is always
accepted. An image width must be a whole number of 512-pixel columns, so a
7,680-pixel line is 15 columns.

Top level
---------

Ingress FIFO
~~~~~~~~~~~~

Beats are registered at the west pins and written into an asynchronous FIFO of
eight entries of 145 bits (``tdata``, ``tkeep``, ``tlast``) in flip-flops. The
pointers cross as Gray codes through two-stage synchronizers. ``tready`` is
high when the FIFO has room, the write side is out of reset and the read
side's release has been seen on ``rx_clk``. It is formed from ``rx_clk``
registers alone, so it changes only on ``rx_clk`` edges. The one exception is
``rx_rst_n``, the sender's own reset, which drops it at once.

The FIFO belongs to the ingress reset alone. ``rx_rst_n`` resets the write
side through the ``rx_clk`` reset synchronizer. For the read side it clears a
reset synchronizer on ``core_clk`` (``u_read_capture``) at once, which holds
the reset until two ``core_clk`` edges after the release, also while
``core_clk`` is stopped. The read side takes it from a two-stage synchronizer
behind it (``u_read_reset``), so the read pointer and the parser see the
reset assert on a ``core_clk`` edge. A core reset does not reach the FIFO, so
no beat that the write side has accepted is lost in it.
While the core is in reset the parser takes no beat, the FIFO fills, and
``tready`` falls by flow control when the FIFO is full.

These registers carry the ingress resets:

========================== ========== ======================================= =======================================
register                   clock      set (released)                          cleared (asserted)
========================== ========== ======================================= =======================================
``rx_reset_n``             rx_clk     second ``rx_clk`` edge after            at once by ``rx_rst_n``
(``u_rx_reset``)                      ``rx_rst_n`` rises
``read_capture_n``         core_clk   second ``core_clk`` edge after          at once by ``rx_rst_n``
(``u_read_capture``)                  ``rx_rst_n`` rises
``rx_reset_seen_n``        core_clk   second ``core_clk`` edge after          second ``core_clk`` edge after
(``u_read_reset``)                    ``read_capture_n`` rises                ``read_capture_n`` falls
``read_running``           core_clk   first ``core_clk`` edge with            at once by ``read_capture_n``
                                      ``rx_reset_seen_n`` high
``read_released``          rx_clk     second ``rx_clk`` edge after            second ``rx_clk`` edge after
(``u_read_release_sync``)             ``read_running`` rises                  ``read_running`` falls, and at once
                                                                              by ``rx_rst_n``
``core_reset_n``           core_clk   second ``core_clk`` edge after          at once by ``core_rst_n``
(``u_core_reset``)                    ``core_rst_n`` rises
``take_enable``            core_clk   second ``core_clk`` edge after          second ``core_clk`` edge after
(``u_take_sync``)                     ``core_reset_n`` rises                  ``core_reset_n`` falls
``packet_open``            core_clk   a beat without ``tlast`` taken by the   a beat with ``tlast`` taken by the
                                      parser                                  parser, and the read side's reset
========================== ========== ======================================= =======================================

A synchronizer takes one edge more when its first stage samples a change at
the edge, so a "second edge" in the table may be the third. This cannot
happen in ``u_read_reset`` and ``u_take_sync``, whose inputs are ``core_clk``
registers.

- The write side (ingress register flags, write pointer, room flag) takes
  ``rx_reset_n`` at every ``rx_clk`` edge while it is low.
- The read side (read pointer, output register flag and ``packet_open``)
  takes ``rx_reset_seen_n`` at every ``core_clk`` edge while it is low. The
  write pointer's synchronizer on ``core_clk`` is cleared by the same signal,
  so the read side sees the write pointer's return to zero only after its own
  reset. The assertion lands on a ``core_clk`` edge, because the parser
  samples the read side's outputs in the same cycle.
- ``read_running`` feeds only the release synchronizer on ``rx_clk``, so it
  clears between edges, and it rises only after ``u_read_reset`` has passed
  the reset on. ``tready`` therefore stays low from the assertion of
  ``rx_rst_n`` until the read side has taken that reset and left it, also
  when ``core_clk`` is stopped during the reset.
- ``tready`` is ``rx_reset_n``, the room flag and ``read_released`` together.
- The parser takes a beat only while ``take_enable`` is high. It is the one
  signal that a core reset sends to the read side, and it crosses from the
  asynchronously asserted ``core_reset_n`` through a synchronizer, so that the
  read pointer, which the core reset does not clear, changes only on clean
  ``core_clk`` edges.

Release latencies are counted in rising edges after the reset pin rises, with
``r1`` the first ``rx_clk`` edge and ``c1`` the first ``core_clk`` edge. The
figures in parentheses hold when every synchronizer on the path takes its
third edge.

- After ``rx_rst_n``, the write side runs from ``r2`` (``r3``), and
  ``room_register`` is set from ``r3`` (``r4``). ``read_capture_n`` rises on
  ``c2`` (``c3``), ``rx_reset_seen_n`` on ``c4`` (``c5``) and
  ``read_running`` on ``c5`` (``c6``), which is 3.77 to 4.72 ns after the
  release (5.66 ns). ``read_released`` follows on the second ``rx_clk`` edge
  after that (third), and ``tready`` rises with it on ``r4``, ``r5`` or
  ``r6`` (``r8`` at the latest).
- After ``core_rst_n``, the core domain runs from ``c2`` (``c3``) and
  ``take_enable`` rises on ``c4`` (``c5``), so the parser takes its first beat
  on ``c5`` (``c6``). ``tready`` does not depend on the core reset.

When ``core_rst_n`` falls, the core domain takes the reset on the next
``core_clk`` edge and ``take_enable`` falls on the second one (the third at
the latest). The parser can take beats on the first two (or three) edges,
and they are discarded with the parser's state, like every beat already past
the FIFO. ``packet_open`` records whether the last beat taken had no
``tlast``, and the parser starts after the core reset by dropping the beats
up to and including the next ``tlast`` when it is set. Only the read side's
reset clears it, because after an rx reset the sender starts a new packet.

Header parser
~~~~~~~~~~~~~

The parser reads one beat per cycle from the FIFO. It handles units in order:

- A configuration unit goes to the configuration decoder.
- A column header is checked and mapped to a lane. If the slot is disabled,
  the column is not below the slot's column count, or the packet count is 0
  or above 8, the unit is rejected.
- Each packet header is checked for its type, band order and the 256-word
  limit, and is sent on as a packet descriptor. Body beats are sent on as
  payload.
- A failed packet check, a ``tlast`` before the column ends, a beat with
  ``tkeep`` not all ones inside a column, or a reset of the ingress side during
  a column aborts the column: the lane receives an abort beat.

After a rejected unit or an aborted column the parser finds the next unit in
one of two ways:

- It skips the rest of the unit by its packet lengths, as it skips a zero
  column, when those lengths are known and framed. This is the case for a
  column header rejected for its slot or column (a disabled slot, a column
  not below the slot's column count) that has a packet count of 1 to 8, full
  ``tkeep`` and no ``tlast``, and for a column aborted at a packet header that
  fails the 256-word limit alone. The skip checks every packet header it
  reads for its type, band order and band range, and a ``tlast`` ends it
  early. Units after the skipped column in the same AXI4-Stream packet are
  parsed as usual.
- It drops beats up to and including the next ``tlast`` after a framing
  error: an unknown unit type, a packet count of 0 or above 8, a packet
  header with a wrong type or band range (also one met in a skip, which sets
  ``column_aborted``), a ``tlast`` or partial ``tkeep`` where the column does
  not allow it, or a column header that carried one.

When the beat that fails carries ``tlast`` itself, the drop ends on that beat,
and the next AXI4-Stream packet is parsed as usual. This holds for a column
header alone with ``tlast``, an unknown unit with ``tlast``, a packet header
that fails with ``tlast``, and a column cut short by ``tlast`` on a body
beat.

A rejected configuration unit sets ``config_rejected`` and changes no table,
and the parser goes on with the next unit, with or without ``tlast`` on the
rejected beat. A configuration is one beat, so its rejection leaves no doubt
about where the next unit starts, unlike an unknown unit type or a broken
column. A sender expects the units after it in the same AXI4-Stream packet to
be parsed, and a drop to ``tlast`` would lose correct columns and
configurations. The model behaves the same way, and the ``config`` run sends a
rejected configuration followed in its packet by a column and a valid
configuration.

A ``tlast`` on the last beat of a unit is normal, and a unit that ends without
``tlast`` is followed by the next unit in the same packet. A reset of the
ingress returns the parser to expecting a unit header, also in the middle of
a drop or a skip, because the sender restarts with a new packet. After a core
reset the parser starts with a drop when ``packet_open`` is set (see the
ingress FIFO).

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

Each slot has a shadow and an active configuration. An accepted configuration
unit is written into its slot's shadow and marks it pending. A later one
before the boundary replaces it. When a column header with ``column = 0``
arrives for a slot with a pending shadow, the shadow is copied to the active
table before that column is mapped. Truncation points therefore change only at
precinct boundaries of their own slot.

Slot ``s`` takes the 15 global column indices from the fixed base
``base[s] = 15s``, 60 indices in all. When an activation changes a slot's enable
or column count, the dispatcher marks that slot's indices ``15s`` to
``15s + 14`` stale. The slot then sends zero columns until its next slice
start, so a geometry change should come with a slice start of its slot. No
other slot's index, lane or stale bit changes, and the other slots go on
decoding their predicted lines.

Lane dispatcher
~~~~~~~~~~~~~~~

Column ``c`` of slot ``s`` has the global index ``g = 15s + c`` and goes to
lane ``g mod NUM_LANES``, where it is column ``g div NUM_LANES`` of that lane.
So at 8 lanes a lane holds at most 8 columns and at 6 lanes 10.

The dispatcher keeps one stale bit and the last line sent for each global
index. All stale bits are set by reset. A bit is set when its column is
aborted or its slot's geometry changes, or when a column with
``slice_start = 0`` arrives whose line is not the last line sent plus one
(modulo 4096), because a column of the line before it was lost upstream or
dropped by the parser. A bit is cleared when a column with ``slice_start = 1``
is sent completely. A column whose bit is set and whose ``slice_start`` is 0
has counts that cannot be predicted from. It is sent as its column header
alone with the zero flag, the parser drops the rest of the unit, and the lane
emits it as zeros. The last line is updated by every column that is sent,
zero columns included.

The line check also covers columns that never arrived. After an ingress reset
the sender goes on with its next line, so the columns of the cut line that
were not sent are two lines behind when their next line arrives, and they are
sent as zeros. This holds whether the reset cut a column, which is then
aborted, or fell between two columns.

The dispatcher sends one column at a time on the shared dispatch bus, one
beat per cycle, with a valid for the chosen lane. It holds eight credits for
each lane's input FIFO and sends a beat only with a credit, so a lane that has
no free buffer half stops the bus until it frees one. The rate therefore
depends on how the sender orders the columns of its slots, and the interface
requires each slot's line as one run of its columns.

Merger and skid stage
~~~~~~~~~~~~~~~~~~~~~

Each lane has a six-entry elastic buffer in the merger, and the lane holds one
credit for each entry. Each cycle in which the skid stage has room, the head
of every non-empty buffer moves into its slice of one bus beat. The skid stage
is a two-entry FIFO. Each entry holds one bus beat (64 data and three user
bits for each of the six slices) behind a clock gate of its own, which opens
only for a push into that entry. Registered write and read pointers select the
entries, and ``room`` is a register, so a push always finds its entry free.
``coef_valid`` is the valid flag of the head entry. ``coef_ready`` reaches only
the read pointer and the flags, and never a clock gate or a data flip-flop.
Each quarter of a slice selects its entry with its own copy of the read
pointer, placed beside the quarter's pins, so that no register drives more
than 19 multiplexers. The stage holds 804 entry flip-flops, the write and read
pointers, two valid flags, the ``room`` register and 24 copies of the read
pointer. Both clock gates open during reset, so that the user flags are
cleared. The credit loop is five cycles (merger credit register, lane credit
flop, lane output flop, merger port register, buffer entry), so six entries
carry one beat per cycle per lane with one to spare.

Lane
----

A lane decodes one column at a time in data-flow order through these units:

=============================== ===============================================
unit                            function
=============================== ===============================================
input FIFO                      8 x 131 bits from the dispatch bus, one credit
                                returned for each beat read
buffer writer                   writes payload into the fill half, two words
                                per beat, and descriptors into the queue
descriptor queue                column header and up to 8 packet descriptors
                                for each half
read arbiter                    one read per bank per cycle for four readers
bitstream readers (4)           significance, bitplane count, data and sign,
                                each a window of its next unconsumed bits
bitplane-count decoder          prediction, unary residuals, significance skip
count store                     previous-line counts in the 256x128 SRAM
magnitude unpacker              ``N - T`` bitplanes into four magnitudes
sign unpacker                   one sign bit for each nonzero coefficient
assembler and output stage      header and coefficient beats, credits to the
                                merger
=============================== ===============================================

Precinct buffer
~~~~~~~~~~~~~~~

Each half holds one column of up to 256 words and is two ``sram_128x64``
banks interleaved by word address bit 0. Half ``h`` uses banks ``2h`` (even
words) and ``2h+1`` (odd words). A payload beat writes both banks of the fill
half in one cycle. A half is filled while the other is decoded. A full half
waits until decoding of the other half ends, so at most one column waits in a
lane. A half is handed back to the writer only after every read issued to it
has returned, so a write never meets a late read on a bank. Words that a
reader still owes at the end of the column, for a sub-packet length longer
than its bits, are cancelled, so the hand-back never waits for them.

The reader of a sub-packet starts at the body's base word plus the lengths of
the sub-packets before it, and reads the following words in order. Word
addresses wrap inside the half. The read pipeline is three cycles:

===== ============================ ==========================
cycle from                         to
===== ============================ ==========================
0     arbiter's address register   SRAM address pins
1     SRAM output, bank select     read-data register
2     read-data register           reader window
===== ============================ ==========================

Count store
~~~~~~~~~~~

The store holds ``N`` of every code group of every column that the lane
serves, 32 four-bit counts in a 128-bit word. Column ``j`` of the lane uses
words ``24j`` to ``24j + 23``, and group ``g`` sits in word ``24j + g div 32``
at bits ``[4(g mod 32)+3 : 4(g mod 32)]``. A decoded column covers all 768
groups, so each of its 24 words is read once ahead of use and written back
whole. Reads and writes are served in the order they are issued. The store
holds ``max(M, T)``, so a truncation change between precincts keeps the
predictor.

The word being assembled stays in its register across the packets of a
column and is written once, after its 32nd count. Short packets that share a
word (bands 0 and 1, then band 2, then band 3, all in word 0) therefore never
write part of a word, and a later packet cannot bring back the counts of the
previous line.

Decoding a column
~~~~~~~~~~~~~~~~~

For each packet in order the lane emits one header beat and then one beat for
each code group of the packet's bands. A column with the zero flag, or one
that was aborted, is emitted as one packet of bands 0 to 23 with the zero
flag set and 768 beats of zero coefficients, and the count store is not
touched.

Each bitstream reader is handed the next packet's sub-packet as soon as it
has started the current one, and it fetches the first words of the next one
ahead of the packet's header. The count reader keeps two such early words in
a buffer of its own, and the significance and sign readers one each. They
request an early word in any cycle in which they have no running word to
request, because their window is full or every running word has been
requested. The data reader's up to four early words land in its landing
queue, and it requests them once no running word is left to request (see
below). When the packet's header reaches the reader, the landed early words
become its window, and words still in flight land there as ordinary refills.

Words land in the order of their grants. Each grant leaves a tag in a list
of four, which marks the word as running, early or to be dropped. A restart
drops the running words still in flight and turns the early ones into
running words. A word that lands in the restart cycle itself is taken by its
old tag.
The first group of a packet therefore follows its header in the next cycle,
and a packet costs its header beat and nothing else, with two exceptions. The sequencer issues a header only once every
reader holds the packet's sub-packet, and the sign reader frees its slot five
cycles after the previous header, so a packet that follows a packet of one
four-group band can wait up to two cycles while the pipeline runs. The first
packet of a column waits up to five cycles (3.3 on average in the
``geometry`` run) for its first word of previous-line counts, because the
count store starts that read with the column's first header, after the
previous column's last write-back.

The data reader's window holds 256 bits and is ready for the next group with
64 bits in it, or once no running word is left to request, in flight or
queued. Every
word lands in one of four queue entries. Two order lists name the entries
that hold the running sub-packet's words and the next sub-packet's early
words, so either list can lose its tail without moving data. Words in flight
and queued words share four credits, and the reader requests a word while a
credit is free.
Each cycle in which the window holds 192 bits or fewer it takes one word of
the running sub-packet, the queue's head or, with the queue empty, the word
landing in that cycle. A credit therefore comes back four cycles after its
request, and four credits carry one word a cycle. A group takes at most 60
bits, so a window that takes a word whenever it has room never falls below
64 bits while words keep coming. At the header the first early word enters
the emptied window and the others follow one a cycle, so the fetch runs on
across the packet boundary.

Sub-packet lengths are given in words and can be longer than the bits, so a
sub-packet can end in whole padding words. A group takes at most 15 nibbles,
so the data reader bounds what the running packet can still take: the
bitplanes of the group in stage 3, which are known, and 15 nibbles for every
group still to come. The data reader restarts as the packet's header enters
stage 3, so a header in the count decoder's input buffer or its stages 1 and
2 always belongs to a later packet. The groups still to come are the count
decoder's groups ahead of its first header, oldest first (stage 2, stage 1,
then the input buffer), plus the header distance (below). While the distance
reads 7 there is no bound and the reader requests on. Once the pending
packet's header has left the sequencer, the distance is taken as 0, so the
bound then counts only groups of the running packet. At the last packet of a
column the distance counts the packet's remaining groups, whether or not
another column follows.

Once the window, the queued running words and the running words in flight
hold the bound, the reader stops requesting running words, and its
sub-packet counts as fully requested. The number of words that the window
lacks of the bound is registered. In any later cycle in which the queued
running words cover it, the queued running words beyond it are dropped from
the tail of their list, and the running word that lands and the running
words in flight are dropped as well, by their tags. A queued word that the
window takes in that cycle counts as kept, and a running word that lands
into an empty queue while the window takes a word goes into the window and
is kept. A dropped word gives back its credit in the cycle of the drop, and
its tag stays in the list until it lands. The credits go to the early words,
so padding never holds the next packet back, however short the packet and
however many padding words land one a cycle. Nothing is stopped or dropped
in the restart cycle or the cycle after it. The window then steps with fewer
than 64 bits once nothing is left to come, which the bound covers. The bound
relies on the header distance never reading below the groups left when it
reads less than 7, unlike the slack, which only orders requests. The grant
monitor checks the distance against a model of the packet in the
``planes``, ``grants`` and ``padding`` runs.

Each bank serves one read a cycle. Every request carries its slack, the
cycles that the word can wait before its reader runs dry, from -8 to 7. A
word granted in cycle ``t`` lands at the end of ``t + 3`` and is used from
``t + 4``, so a running word's slack is the time that the reader's held
words last at its fastest use, less four. Held words are the window, the
queue and the words in flight of the running sub-packet.

=============== ================== ============== =========================================
reader          fastest use        restart after  slack of a running word
                                   the header
=============== ================== ============== =========================================
significance    1 bit in 4 cycles  0 cycles       4 x bits held, less 4
count           30 bits a cycle    0 cycles       -4, -2, 0, 2, 4, 6 for 0 to 5 words held
data            60 bits a cycle    2 cycles       words held, less 4
sign            4 bits a cycle     4 cycles       bits held divided by 4, less 4
=============== ================== ============== =========================================

An early word waits for the next header, then for the reader's restart, and
then for the early words already requested to be used. The sequencer counts
the groups left before its next header (``header_distance``, at most 7), and
an early word's slack is that count plus the restart delay plus the time
that the earlier early words last, less six: four for the read and two
because the count is a register behind the sequencer and the slack a
register behind the count. From the cycle after
the header of the early word's own packet has left the sequencer until the
reader restarts, the count is taken as 0, because the sequencer then counts
towards the packet after it. In the cycle after a restart it is taken as 7,
because the register can still describe the gap before the restarted
packet. The significance reader takes 7 as well from an early restart to the
cycle after the header. A zero column's header restarts no reader. The count reads 7 in
the last groups of a component's last band when the packet goes on into the
next component's first band, where 5 to 7 groups are left, so early words
rank up to two cycles late there. Each bank grants the
request with the least slack. At equal slack a word of the running
sub-packet goes before an early word, then the data reader goes first and
the other readers take turns. The significance reader restarts one cycle
before the header when the packet is ready by then.

While the header distance reads 7, the first early word of a packet
therefore carries a slack of 1 at the significance and count readers, 3 at
the data reader and 5 at the sign reader, and each later early word of the
same packet carries more, up to 7. Such words lose to every running word
with as much slack or less. At a packet start the significance
and count readers, which restart first, get their first words ahead of the
data and sign readers' early words. The data reader asks for
consecutive words, which alternate banks, so inside a sub-packet it leaves
each bank free at least every other cycle. A group of 15 bitplanes beside a
30-bit codeword and four signs loads each bank with about 0.74 reads a
cycle. Slack only orders the requests, so an estimate that is off costs
cycles, never data.

The count decoder's window holds 128 bits and is ready for the next codeword
with 32 bits in it. A word that lands while the window holds more than 64
bits waits in a landing queue of two words, and the window and the queue
together take 256 bits. Up to three words are then in flight, which refills
about 48 bits a cycle over the three-cycle read, so a run of 30-bit
codewords decodes at one a cycle.

The refill shift takes its select from registers of its own: four copies of
the fill level's low seven bits and four of the queue pop, one of each for a
32-bit quarter of the window. They load from the same next values as
``window_bits`` and ``queue_count`` and reset with them, so they equal
``window_bits[6:0]`` and the pop in every cycle. A refill is only used with 64
bits or fewer in the window, so seven bits cover the shift.

Coefficient bus
---------------

Slice ``s`` of ``coef_data`` (bits ``[64s+63:64s]``) carries the beats of lane
``s``, and ``coef_user[3s+2:3s]`` carries its flags: bit 0 slice valid, bit 1
end of packet, bit 2 header. ``coef_valid`` is high when any slice is valid.
A beat moves when ``coef_valid`` and ``coef_ready`` are both high. The beats
of one slice keep their order, and different slices are independent.

A coefficient beat holds coefficients 0 to 3 of one code group, coefficient
``i`` in bits ``[16i+15:16i]`` of the slice, as ``{sign, magnitude[14:0]}``.
The last beat of a packet has the end-of-packet flag.

Header beat, bits of the slice:

=========== ================ ===================================================
bits        field            meaning
=========== ================ ===================================================
[1:0]       slot             stream slot
[5:2]       column           column within the slot's line
[17:6]      line             precinct line index from the column header
[22:18]     first_band       first band of the packet
[27:23]     band_count       bands in the packet
[28]        zero             coefficients are zeros (aborted or stale column)
[29]        slice_start      from the column header
[63:30]     reserved         0
=========== ================ ===================================================

Clocks, resets and test
-----------------------

- ``core_clk`` (943 ps) clocks everything but the ingress register and the
  FIFO's write side, which run on ``rx_clk`` (1280 ps).
- The only crossings are the FIFO's Gray pointers, the rx reset pin into
  ``core_clk`` (``u_read_capture``) and the read side's release into
  ``rx_clk``. Each goes through the ``synchronizer`` or ``reset_sync``
  wrapper. Within ``core_clk`` the
  core reset reaches the FIFO's read side only as ``take_enable``, through a
  ``synchronizer`` as well.
- Each domain's reset asserts asynchronously and is released through a reset
  synchronizer. All other flip-flops have a synchronous reset. The FIFO and
  ``packet_open`` take the rx reset alone. Each lane and the merger with the
  skid stage get a registered copy of the core reset, one cycle after the
  rest of the core domain.
- ``core_rst_n`` must stay asserted until ``core_clk`` has given two rising
  edges. The
  dispatcher leaves reset two cycles before the lanes' own reset registers,
  so after a shorter pulse a lane's last ``in_credit`` can reach the
  dispatcher after its credit counters have been reset.
- ``rx_rst_n`` must stay asserted until ``rx_clk`` has given two rising
  edges, so that both reset synchronizers that it clears take it. Released
  before ``rx_clk`` runs, it leaves the FIFO's write side unreset, and the
  read side then reads undefined entries. ``read_running``
  clears with it and rises only after the read side has taken it, so the
  read side's reset latency (up to four ``core_clk`` cycles, 3.77 ns) does not
  limit the width.

What a reset of one domain does:

================= ==============================================================
reset             effect
================= ==============================================================
``rx_rst_n``      Resets the ingress register, both sides of the FIFO and
                  ``packet_open``. ``tready`` is low at once and rises on the
                  fourth to sixth ``rx_clk`` edge after the release (eighth at
                  the latest). The
                  parser aborts a column that is being received and expects a
                  unit header next. The core domain keeps its tables, stale
                  bits, lanes and output. The sender is taken to restart with
                  a new AXI4-Stream packet.
``core_rst_n``    Resets the core domain and the lanes. ``coef_valid`` falls
                  with ``core_rst_n`` itself, before the next ``core_clk``
                  edge, because ``u_output_reset`` clears at once and gates it
                  at the pin. The skid stage takes its registered copy of the
                  reset on ``c1`` and empties its entries on ``c2``, counted
                  from the assertion, and ``coef_valid`` stays low until the
                  skid stage's first push after the release. The FIFO keeps
                  its contents and ``tready`` keeps following its room, so it
                  falls only when the FIFO is full and never between
                  ``rx_clk`` edges. Configuration tables are cleared (all
                  slots disabled) and every column is stale until its slot's
                  next slice start. The sender must then send the
                  configuration of every enabled slot again, as the interface
                  requires. The sender was not reset and may be inside a
                  packet, so when ``packet_open`` is set the parser drops the
                  beats after the reset up to and including the next
                  ``tlast``.
================= ==============================================================

When both resets overlap, in either order, the rx reset clears
``packet_open`` and the FIFO, and nothing is dropped after the core reset.
An rx reset that arrives after the core reset's release, while the parser is
dropping, ends the drop.

Scan covers every flip-flop except the synchronizers and the spare flip-flops
(Spare cells). Chains never mix clocks.
A lane has four chains, and the top brings them to its own ports beside four
chains of its own on ``core_clk`` and one on ``rx_clk``. Clock gates sit
behind the ``clock_gate`` wrapper with the test enable on ``scan_en``, and
``test_mode`` forces every reset synchronizer released, and with it both FIFO
sides and ``take_enable``. Rising during an rx reset, it leaves both pointers
at zero when ``rx_rst_n`` has been asserted for at least five ``core_clk``
cycles. The read side takes the reset on the third ``core_clk`` edge after
the assertion, or the fourth when ``u_read_reset`` takes a third edge, which
is at most four cycles (3.77 ns), and the fifth cycle keeps ``test_mode`` clear
of that edge. Rising during a core reset, ``test_mode`` releases
``core_reset_n`` and ``take_enable`` between ``core_clk`` edges, so the core
domain and the FIFO's read pointer are undefined until the scan chains are
loaded. The testbenches that raise ``test_mode`` in a core reset run without
delays and show only that the forced release resets nothing.

Floorplan and clocking
----------------------

Lane
~~~~

The lane's outline is a rectangle at 52% starting utilization, with each
flip-flop counted at the area of its scan twin. Its width is the one that 52%
gave for the release 1.1 netlist (275 steps of 0.432 um). The height is 424
rows of 0.27 um, which holds the present netlist, 4,235.1 um2 of cells with the spares and 2,849.1 um2 of SRAMs at 52.1%
in a core of 118.80 x 114.48 um and a die of 120.96 x 116.64 um,
14,108.8 um2 (``lane-grants-1``). The outline is frozen in
``LANE_CORE_ROWS`` and ``LANE_CORE_STEPS`` for chip integration, and ``make
lane-check-floorplan`` holds the starting utilization to 52% within one
point.

The aspect ratio (``CORE_ASPECT_RATIO`` 0.94) keeps the width of release 1.1
and puts the whole growth into the height. The top's tightest paths run
along the spine, from the dispatcher in the west region past three lanes to
the merger in the east region, and its setup slack after detailed routing was
-11.4 ps before the useful skew ECO. Lanes of the same width keep the spine at
386.86 um, and the 213 pins of the north and south edges (68 and 145) keep
their 0.144 um pitch and their offsets in the pin order file. The cost is a
taller lane and top, which thins the west and east regions.

- The four 128x64 banks stand in a column against the west edge, mirrored so
  that their pins on M4 face east. The 256x128 count store stands against the
  east edge with its pins facing west. Each macro has a keep-out of 2.16 um
  beside and 1.08 um above and below, so rows stop short of it.
- ``in_*``, ``rst_n``, ``core_clk`` and the scan and test pins sit in the
  middle of the south edge, ``out_*`` in the middle of the north edge.
- Signals are routed on M2 to M6. The grid runs on M1 to M3 and M5 to M6, with
  M5 straps across the macros to reach their M4 supply pins, and the lane's
  supply pins are on M6.
- Flip-flops are swapped to SDFH after the floorplan, and four chains of
  1,302 or 1,303 flip-flops are stitched by location after global placement,
  with both ends near the south edge.

The SRAMs need 50 ps of hold on every input from a typical-only view. Their
clock pins are taken off ``core_clk`` before the tree is built and hung on a
branch of their own that leaves the clock port ahead of the register tree.
Delay stages at the root of the register tree are added until the SRAMs lead
the mean flip-flop arrival by at least 60 ps at the fast corner, which took
three stages and gave 66.3 ps fast and 153.3 ps slow in the 1.2 outline
(63.3 and 147.5 ps in release 1.0). The SRAM input paths
pay for the lead in setup, and they are single hops from a flip-flop.

Top
~~~

The six lanes stand in two rows of three between the west region (ingress,
FIFO, parser, configuration decoder, dispatcher) and the east region (merger,
skid stage). The north row is placed R0 and the south row MX, so both rows
face the spine with their ``in_*`` pins. The channels hold only repeaters and
a cluster of spare cells at each crossing.
The dispatch bus is shared by the six lanes, so the spine carries 199 nets
west of lane 0, and each outer channel carries the 204 output nets of its
three lanes, both under a third of the 696 horizontal tracks of an 11.88 um
channel on M2, M4 and M6.
Between lanes in a row they are 222 sites (11.988 um) wide, so the rows are
3 x 120.96 + 2 x 11.988 = 386.86 um long. The spine and the north and south
outer channels are 44 rows (11.88 um) high, so the die is
2 x 116.64 + 3 x 11.88 = 268.92 um high. The west region holds 1,941.3 um2 of
cells and the east region 1,771.1 um2 at synthesis. Each takes its cells at
37% over the core's height, plus the core margin and the lanes' halo, in
steps of 0.432 um, which makes them 21.60 and 19.87 um wide and the die
428.33 um wide, 115,186.5 um2 (``top-grants-1``). At 40% the west region was
19.87 um wide, and its via stack columns and rail end fill left too little
room for detailed placement. Release 1.1 had lanes 105.30 um high and a
die of 428.76 x 246.24 um. ``core_clk`` enters at the middle of the
north edge. Signals use M1 to M7, and the supply runs on M8 and M9 with via
stacks to the lanes' M6 pins.

- M9 straps are 1.6 um wide in VSS and VDD pairs, 0.416 um apart, every
  10.8 um. The pattern and the narrow pairs below keep their places against
  the lanes: the pattern starts 18.998 um west of the first lane's west edge,
  less whole pitches (1.52 um into the core). The lanes move with the west
  region's width in steps of 0.432 um, three times 144 nm. That puts each M2 to M9 stack's centre
  1 nm past an M3 track, so the free M3 tracks beside a stack clear its pads
  by 21 and 23 nm (spacing 18 nm). The M5 tracks beside a stack stand 43 and
  47 nm from its pad, under the 72 nm that M5 asks beside a shape over 25 nm
  wide, so each column takes 11 M5 tracks (design review E4).
- Narrow straps add stacks near the rail ends that the pattern leaves long,
  on the same 144 nm step. VSS and VDD pairs of 0.8 um straps, 0.64 um apart
  (M9 asks 0.5 um beside a strap over 0.5 um wide), stand at the west
  region's inner edge (centres 19.162 and 20.602 um), between lanes 0 and 1
  (149.482 and 150.922 um) and between lanes 1 and 2 (277.366 and
  278.806 um). pdngen cuts a 0.8 um strap that comes within about 1.5 um of a
  strap of another command, so the east region's inner edge takes a VDD and
  VSS pair of 0.48 um straps 0.384 um apart (409.282 and 410.146 um). The
  whole VSS strap between lanes 0 and 1 also keeps pdngen from adding a
  channel strap of its own there, off the 144 nm step (design review G1).
- Stacks over the cell rows are four cuts wide, to keep M3, M5 and M7 tracks
  free under the straps, but for V5, where pdngen places a single cut
  (design review E5). Stacks to the lanes' M6 pins are four cuts wide too,
  because the deck allows 0.64 um of M7 across its direction.
- No cell stands under a stack column. The M3 pads of a column's stacks lie
  0.54 um apart, and a pin under the column is reached only by a short M3
  wire between two of them; every fault that detailed routing left in
  ``top-route-5`` and ``top-route-7`` was such a wire. After global
  placement, fixed fill cells take every free site of each column, 0.648 um
  wide (the column's 0.37 um and 0.1 um each side, on the site grid), so
  that detailed placement, the tree and repair keep other cells out of it.
  The ECO stage removes and replaces only the unlocked fill, so the columns
  stay clear through it.
- Rows stop 0.54 um from a lane's north and south edges. The lane grid keeps
  the cell grid 0.5 um away, so a rail closer to a lane has no stack.
- The lanes' views give their pins no slew limit. Both modes set a design
  limit of 320 ps, the cells' own, so that the nets from the channel entries
  to the lanes are repaired and judged like any other.

The drop of a cell row comes mostly from its M1 and M2 rails. At 18 nm they
have 70 and 46 ohm/um, 28 ohm/um together, and the VSS map of
``top-signoff-5`` fits 30 ohm/um with about 20 ohm a stack. A rail end of
length L past its last stack, with a current i per micron and a cell current
I at its end, drops

.. math::

   V = V_{stack} + r \left( I L + \frac{i L^2}{2} \right)

In ``top-signoff-5`` the densest 5 um of any region rail drew 17 uA/um, the
largest cell (a BUFx24 clock driver) drew 36 uA, two of them stood in the
last 1.7 um of one rail, and the most loaded stack sat at 3.1 mV. With both
drivers at the end (I = 72 uA), holding V to 1.8% of 0.7 V (12.6 mV), inside
the top's 2.0% share with room for a rebuild, gives L = 3.2 um. In the
channels between lanes, which hold repeaters (at most 0.63 uA/um over 5 um)
and at most one clock driver, the same sum gives 8.2 um.

- The rail end straps bring every inner region edge within 2.5 um of a stack
  of each net. The outer pairs of the pattern leave 1.87 um (VDD) at the west
  edge of the core and 1.35 um (VSS) at the east edge to the nearest strap
  edge. The outer straps reach 0.14 um past the core's west edge and
  0.67 um past its east edge, inside the die.
- After global placement, fill cells are fixed on the sites of each row that
  lie beyond the limit from the outer stacks of its rails (rail end fill),
  so that no cell draws current there. Release 1.1 filled 0.77 um at the
  west edge, and the pattern's place against the lanes of release 1.2 needs
  none (``top-place-12``).
  ``rail_stacks`` of ``make top-check-floorplan`` measures from each outer
  stack to the last site that is not rail end fill, against
  ``RAIL_END_LIMIT`` (3.2 um) and ``RAIL_END_LIMIT_CHANNEL`` (8.2 um).
- Between stacks a rail is fed from both sides. A 10.8 um span with the same
  17 uA/um and one driver in its middle drops
  3.1 mV + r (I s/4 + i s\ :sup:`2`/8) = 13.4 mV (1.91%), inside the share
  but above the 1.8% aim (design review E2).

In ``top-signoff-5`` the west region's rows ran 7.7 um past their last VSS
stack, two clock drivers stood in the last 1.7 um, and VSS dropped 2.48%.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells in the base layers, so that a
logic fix after tape-out needs new metal only. A cluster is one
``TIELOx1_ASAP7_75t_R`` and the spares below, packed on the free sites
nearest to the cluster's place. Every spare input is on the tie cell's net,
every output is left open, and every name starts with ``spare_``
(``spare_CLUSTER_KIND_N``, the tie cell ``spare_CLUSTER_tielo_0`` on the net
``spare_CLUSTER_low``).

=================================== ====== ====== ==================================
master                              lane   top    used in an ECO for
=================================== ====== ====== ==================================
``INVx2_ASAP7_75t_R``               3      2      polarity and drive
``BUFx4f_ASAP7_75t_R``              3      2      drive over a cluster's reach, delay
``NAND2x1_ASAP7_75t_R``             3      2      any function, from a few gates
``NOR2x1_ASAP7_75t_R``              3      2      any function, from a few gates
``AOI21x1``, ``OAI21x1`` (RVT)      1 each 1 each an and-or term in one stage
``AOI22x1``, ``OAI22x1`` (RVT)      1 each 1 each a two-way select
``XOR2x2_ASAP7_75t_R``              1      1      a compare or parity bit
``SDFHx1_ASAP7_75t_L``              3      2      a register, with its scan input
spares a cluster                    20     15
=================================== ====== ====== ==================================

The mix follows the fixes that a metal ECO most often needs: a signal
inverted, gated or delayed, a term added to a condition, a select changed, a
compare, and a register to hold or delay a value. The gates are the RVT
masters that synthesis chose most in the lane, and the flip-flops the
design's own LVT scan flop, so that an ECO cell times like the logic around
it. The inverters and buffers are a size above the smallest that the flow
allows, because an ECO net may run a cluster's whole reach.

The count is about 1% of each level's cells. The lane has 16 clusters, 320
spares and 16 tie cells, against 32,131 cells in the final lane of release
1.2, and the top 18 clusters, 270 spares and 18 tie cells, against its own
24,892.

- The lane's clusters stand at the centres of a 4 x 4 grid over the core,
  whose cells of 29.70 x 27.95 um put each corner 20.4 um from a centre. A
  centre on an SRAM or its keep-out takes the nearest free sites, which puts
  the west column against the banks' keep-out and two clusters of the east
  column below and above the count store. Every row then lies within 24.2 um
  of a cluster (``lane-place-spares-1``, measured every micron along every
  row). A 4 x 3 grid gives 23.8 um before any cluster moves and 27.3 um
  once the SRAMs push its outer columns aside, and the floorplan step stops
  on it (``lane-grid-spares-1``).
- Each top region has a column of six clusters at the middle of six equal
  bands (44.46 um) of the core's height. The west region is 19.98 um wide
  inside the lanes' halo, so its corners lie 24.4 um from a cluster, and
  every region row was within 24.3 um (``top-grants-1``).
- Each channel between two lanes of a row meets the spine and the outer
  channel of its row, and each of these six crossings takes one cluster. The
  channels hold repeaters only, so their other rows are not held to the
  reach. The reach is measured to a cluster's place, and a master with one
  instance in the cluster (XOR, AOI, OAI) can stand up to about 5 um from
  it.
- The top's clusters keep clear of the stack columns, which spares.tcl finds
  from the grid as stacks.tcl does.

.. image:: images/kano_lane_spares.png
   :alt: kano_lane placed in lane-place-spares-1, made by make lane-picture: the 16 spare clusters in red, the four banks on the west edge and the count store on the east

The spares count in the utilization. The lane's 46.0 um2 of spares start
inside the frozen core, at 52.3% against 52.0% without them
(``lane-place-spares-1``), and ``outline.tcl`` counts them into the derived
outline as well. The top's regions keep the widths that their own cells give
at 37%. With their 12.9 um2 of spares each, both regions start at 36.7%
(``top-grants-1``). Counted into the
widths, the spares took the east region one step wider in
``top-place-spares-1``, and global placement then left 108 port buffers more
than 20 um from their ports, against 46 without, with setup at -190.8 ps.

The spare flip-flops' clock pins are tied low with their other inputs, and
not joined to a clock leaf. On the tree they would load it and move its skew
at both levels, whose hold margins are a few picoseconds, and the tree
builder cannot connect a do-not-touch flip-flop. In the lane and the top's
regions a flip-flop stands within 18 um of every cluster
(``lane-place-spares-1``, ``top-place-spares-3``), so an ECO that uses a
spare flip-flop joins its ``CLK`` to that flip-flop's leaf net in metal. The
crossing clusters lie 129 to 136 um from the top's nearest flip-flop, and
their flip-flops need a clock wire of that length, driven by the cluster's
own BUFx4f. A spare flip-flop is clocked from the nearest ungated
``core_clk`` leaf, which it loads by 3 to 4 fF (about 3 ps on the leaf's
sinks), and an ECO that does so is timed again at SS and FF before it is
taken. A gate input that must be high takes the output of a spare inverter
or NAND, NOR, AOI or OAI gate, whose inputs are tied low. Both levels' trees were
built with the spares in place (``lane-cts-spares-1``, ``top-cts-spares-1``),
and the spares stood as placed afterwards. Sign-off's ``constrained`` check
takes a clock pin held at a constant as stopped, not unclocked: the early run
on the placed lane of ``lane-place-spares-1`` passed its 19 items with the 48
tied spare flip-flops.

The spare flip-flops are scan flops, so an ECO can also put one on the
nearest chain in metal (``SI`` from the chain, ``QN`` on to the next flop,
``SE`` to ``scan_en``). Until then they hold no state and are left off the
chains. These exclusions are made for the spares, each for that reason:

- The scan stitching takes no do-not-touch flop, and the scan item of the
  floorplan check and ``scripts/scan_shift_sim`` count the spare flip-flops
  apart (48 in the lane, 36 in the top's own logic).
- The channel item of ``make top-check-floorplan`` accepts the crossing
  clusters beside the repeaters.
- The lane's clock and view scripts take the mean arrival over the registers
  that ``core_clk`` reaches, which leaves out the tied spare flip-flops,
  whose arrival is undefined.

Sign-off does not trace chains, and its ``structure`` and ``equiv`` checks
passed on the placed lane with its spares (``lane-structure-spares-1``, the
database of ``lane-place-spares-1`` given as the final one).

No later stage may move, resize or remove a spare. They are locked and
marked do-not-touch, with their tie nets, as soon as they are placed.
``global_connect`` skips a do-not-touch cell (ODB-0383), so the supply pins
are connected first.

======================================= ==========================================
stage                                   what leaves the spares as placed
======================================= ==========================================
global and detailed placement, the      the LOCKED placement status
tree's legalization, filler insertion,
the ECO's legalization
``repair_design``, ``repair_timing``,   the do-not-touch mark on the cells and
``remove_buffers``                      their tie nets
Vt swaps, hold pin buffers, useful      the scripts skip do-not-touch cells
skew
scan stitching                          ``scan_flops`` skips do-not-touch flops
the top's ``route.tcl``                 it releases FIRM cells only
======================================= ==========================================

The floorplan step writes the list of spares, with each cell's master, place,
orientation and pins, to ``spares.txt`` in the level's results folder.
``scripts/check_spares`` (``make own-checks``) compares the final netlist and
DEF of each level with that list. It prints the spares by cluster and master,
and fails on a spare moved, turned, resized, no longer fixed or missing, an
input off its cluster's tie net, an output in use, a tie net that reaches
another cell, a spare that is not in the list, a missing file or a line that
it cannot read. ``tests/spare_cases.sh`` shows it failing and passing on a
small lane in CI. An ECO that puts spares to use changes exactly what this
check guards, and needs a list of its own.

Size and lane count
-------------------

The lane count is set by the first synthesis of both levels in the flow
(ASAP7, slow corner, before scan and repair), counted in standard cells and
macros:

============================ ============== ===================================
level                        cells          note
============================ ============== ===================================
``kano_lane``                24,400         4,440 flip-flops, 33 clock gates,
                                            2,451 buffers, 5 macros
``kano_ed`` own logic        18,495         at six lanes, 7,322 flip-flops
============================ ============== ===================================

The lane came out a fifth above the estimate of 20,000 cells, mostly in the
magnitude unpacker's data window, the count decoder and the input FIFO. The
top's own logic is half again the estimate of 12,000, mostly in the merger
buffers, the skid stage and the dispatcher's line table. Six lanes give about
165,000 cells in all, seven about 190,000 and eight about 215,000. Six come nearest the planned 172,000, so ``NUM_LANES`` is 6. The
design then holds 30 SRAMs, and the top's floorplan has two rows of three
lanes. Six lanes peak at 25.4 Gcoeff/s, which still covers the demand of 24.

Release 1.1 grows the lane to 28,217 synthesized cells and 4,997 flip-flops
(23,997 and 4,440 in release 1.0, counted the same way by sign-off), which
makes about 188,000 cells at six lanes with the top's 18,669. The lane count stays at six, because
the top's floorplan and the lanes' outline are frozen.

Throughput
----------

Peak decode is 24 coefficients per cycle at six lanes (32 at eight). A column
of 768 code groups with ``P`` packets takes ``768 + P`` output beats, because
the readers leave no gap between packets and every codeword resolves in one
cycle. At eight packets a lane delivers 99.0% of its peak. At full geometry the 60 columns spread 10 to a lane at six lanes, and 8
or 7 at eight lanes, where the busiest lane caps the output at 30
coefficients per cycle.

Smaller geometries load the lanes less evenly, because every slot starts at
its own fixed base. Four slots of four columns at six lanes load the lanes 4,
2, 2, 4, 2 and 2 columns a line. The two busiest lanes set the pace, so 16
columns take four column times and the rate is at most 16 coefficients per
cycle, about 15.6 with the header beats and per-column losses of the workload
(16.5 Gcoeff/s). The demand of such a geometry is 16/60 of the full
geometry's at the same line rate, 6.04 coefficients per cycle (6.4 Gcoeff/s),
which leaves a wide margin.

The ingress carries 94.3 bits per core cycle. A column costs 16 bytes of
column header, 16 bytes of header and on average 20 bytes of padding per
packet, so at 2.5 bits per coefficient and eight packets it is about 1,260
bytes and the ingress delivers about 28.7 coefficients per cycle. At the
demand of 22.64 coefficients per cycle a column of 3,072 coefficients must
arrive within 135.7 core cycles, in which the ingress carries
135.7 x 11.79 = 1,600 bytes. A column may therefore take at most 1,600 bytes
on the wire, headers and padding included. The bar of 22.65 sits just above
that demand, so columns at the bound cap the rate at 22.63 by the ingress
alone, and the bar is measured with columns of up to 1,504 bytes. A column
of 1,600 bytes carries about 3.4 bits per coefficient at eight packets and
4.0 at one, and one of 1,504 bytes about 3.1 and 3.8. At 4.17 bits per
coefficient the raw ingress alone equals the demand.

The dispatcher sends columns in ingress order, and a lane holds one column in
decode and one waiting, so a lane that is sent a third column before its
first is decoded stops the dispatch bus for all lanes. The rate therefore
depends on the order of units. We require of the sender that each slot's
precinct line arrives as one run of its columns in column order, with runs of
different slots interleaved only between lines and taken in ascending slot
order. At six lanes, with 15 columns a slot, even slots start on lane 0 and
odd slots on lane 3, so two even slots in a row send two columns to lane 0
within three columns and the rate falls to about 22.0. A dispatch model gives 28.4
coefficients per cycle at eight lanes and 22.8 at six in that order, with
eight packets per column at full geometry. Columns of four slots interleaved
one by one in random order give 22.0 at eight lanes, and slots that run a
fixed number of columns apart can load one lane with every fourth column and
fall to about 7.

The workload run of the testbench decodes four slots of six columns sent in
that order at about 2.5 bits per coefficient with three to six packets per
column, so every lane gets four columns of each line. It measures
``coefficients_per_cycle`` at the coefficient bus, counting coefficient beats
only from 20% to 90% of the expected beats, and it must be at least 22.65.

The demand is met only under these conditions, and the rate is not
guaranteed outside them:

- The sender keeps the column order of the interface (slot runs in ascending
  slot order).
- A column takes at most 1,600 bytes on the wire, headers and padding
  included, and fits 256 words.
- ``coef_ready`` is high. Every cycle with it low costs a bus beat.
- No reset or rejected unit interrupts the stream.

A lane takes ``768 + P`` cycles for a column of ``P`` packets, plus up to
five cycles before its first packet for the first word of previous-line
counts and up to two before each packet that follows a packet of one
four-group band. This holds for every legal group, up to 15 bitplanes beside
a 30-bit codeword, because each reader refills at least as fast as its
codewords, groups or signs use bits, and the read arbiter serves the reader
that would run dry first (Decoding a column). It holds as well when
sub-packets end in whole padding words, because no reader's early words
wait for them. The
``planes_one_lane``, ``planes_packet_starts``, ``grants`` and ``padding``
cases hold every column to this time (column time check). The ``workload`` and ``geometry`` cases carry the limits
of their columns as well, because in them every lane has its next column
before the current one ends.

The testbench runs six lanes, so every rate below is a six-lane figure. The
``geometry`` run is the tightest case of the testbench that meets the
conditions: full geometry at eight packets a column, with 80 codewords of 18
to 30 bits in every column after the first line and columns of up to 1,504
bytes. It measures 23.61 coefficients per cycle against the bar of 22.65, a
margin of 4.2%. Its losses are the eight header beats of each column, the
first count read of each column and a wait for the hand-over after the
shortest packets. The ``workload`` run measures 23.74, a margin of 4.8%. The
``order_planes`` cases run the full geometry at 1,504 bytes a column with
one run of 120 to 192 groups of 10 to 15 bitplanes in each column, and
measure 23.60 to 23.61.

Verification
------------

The testbench checks every slice, the flags and the ingress handshake against
the model. A run is named by its ``+test`` argument and reads the case of the
same name, which the model's case generator writes with its expected slices
and flags. In every run the testbench checks that:

- every beat of every slice matches the model, in order. After the first
  difference a slice is no longer compared, so one wrong column does not hide
  the state of the others.
- ``stat_flags`` match the model at the end, and a clear works.
- ``coef_data``, ``coef_user`` and ``coef_valid`` hold while ``coef_ready`` is
  low. A run fails after 20,000 ``core_clk`` cycles without any transfer.
- ``rx_axis_tready`` changes only on a rising ``rx_clk`` edge, except when
  ``rx_rst_n`` drops it. It is low while ``rx_rst_n`` is asserted and rises
  no earlier than the fourth ``rx_clk`` edge after its release. A core reset
  alone never drops it before the FIFO is full, and every beat that the
  ingress accepts is decoded or dropped as the model says.

Test plan
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - run
     - traffic
     - shows
   * - ``smoke``
     - one column, two lines
     - basic decode and prediction
   * - ``workload``
     - four slots of six columns in slot runs, 2.5 bits per coefficient,
       three to six packets
     - ``coefficients_per_cycle`` at least 22.65 (23.74)
   * - ``backpressure``
     - ``workload`` with ``coef_ready`` toggling
     - bus hold and merger credits
   * - ``geometry``
     - four slots of 15 columns in slot runs, eight packets, four lines, a
       rejected configuration. After the first line every column has 80
       codewords of 18 to 30 bits, seven or eight of them at packet starts,
       and up to 1,504 bytes on the wire
     - full geometry rate at least 22.65 (23.57, and 21.03 on the release
       1.0 RTL)
   * - ``truncation``
     - truncation points lowered and raised between lines
     - the predictor kept as ``max(M, T)``
   * - ``residual``
     - codewords of 2 to 30 bits at word edges
     - codewords over 16 bits in one cycle
   * - ``config``
     - configurations before, inside and between boundaries, a column count
       change, a rejected configuration followed in its packet by a column
       and a valid configuration
     - activation order, stale columns, the parser going on after a rejected
       configuration
   * - ``malformed``
     - bad packet headers, ``tlast`` and ``tkeep`` inside columns, unknown
       units, rejected columns, a column over 256 words
     - aborts, drops, line gaps and flags
   * - ``packets``
     - one to eight packets, sub-packets longer than their bits, in every
       column three packets that end in four groups of 15 bitplanes with
       data sub-packets three to six words too long, and in one column of
       lane 5 five packets of one four-group band with data sub-packets four
       words too long
     - reader hand-over between packets and columns, words of the old
       sub-packet still in flight when the data reader restarts
   * - ``rx_reset``
     - ``rx_rst_n`` inside a column and inside a drop
     - abort and the stale column after it
   * - ``core_reset``
     - ``core_rst_n`` with the ingress idle inside a packet, then test mode
     - drop to ``tlast`` from ``packet_open``, ``tready`` kept high, test
       mode
   * - ``stat_clear``
     - ``malformed`` with ``stat_clear`` held high
     - set wins over clear
   * - ``order_interleaved``
     - full geometry, one column of each slot in turn with slot phases 0, 1,
       2 and 3 after a first line in slot runs
     - rate outside the ingress order rule (23.58)
   * - ``order_aligned``
     - the same with slot phases 0, 3, 0 and 3, which put every round of four
       columns on one lane
     - rate outside the ingress order rule (8.43)
   * - ``reconfigure``
     - slot 0 drops from 15 to 8 columns with a slice start under three slots
       of two columns, and slot 2 later grows to three columns without one
     - the other slots decode through slot 0's change, and slot 2's columns
       are flagged zeros until its own slice start
   * - ``reconfigure_slots``
     - four slots of 3, 4, 2 and 3 columns with their own truncation, slot 0
       restarting its slice at 5 and then 2 columns while slots 1 to 3 send
       predicted lines
     - a geometry change touches only its own slot
   * - ``oversize``
     - one column at 8 bits per coefficient (3,072 bytes) among columns at
       the usual rate, then its next line
     - a legal column over 2 KiB. Fails, see known misses
   * - ``rx_reset_columns``
     - ``rx_rst_n`` in column 5 of a slot of 15 columns, and later between
       its columns 5 and 6, the sender going on with the next line
     - columns 5 to 14 (or 6 to 14) come out as flagged zeros until a slice
       start
   * - ``short_packets``
     - packets of one or two bands that share count words, idle beats before
       every packet header, ``coef_ready`` toggling, three lines
     - write-back of whole count words across packets
   * - ``core_reset_traffic``
     - ``core_rst_n`` alone half an ``rx_clk`` period off its edges while the
       ingress takes the body of a column
     - ``tready`` changes only on ``rx_clk`` edges and falls only with a full
       FIFO, drop to ``tlast``
   * - ``abort_skip``
     - one AXI4-Stream packet holding a column over 256 words of slot 0, then
       columns of slots 1 and 2 and a configuration unit of slot 3, and a
       column of a disabled slot followed by columns in the same packet. Then
       a column over 256 words whose next packet header has type 0 and a
       wrong length, and failures on beats with ``tlast`` (a column header
       alone, an unknown unit, a body beat) each followed by a packet
     - the aborted and the rejected column are skipped by their lengths and
       the units after them decode, a broken header ends the skip in a drop to
       ``tlast``, and a drop ends on a failing beat that carries ``tlast``

The sign-off bench takes at most twelve runs, and the first twelve above fill
it. The last eight use the same testbench and cases. Seven of them form a
second bench of the same top in the sign-off configuration
(``[[extra_bench]]``), which counts for coverage and mutants in every CI run
but not for the bench check or a release. The mutants check needs every run
to pass with no mutant inserted, so a failure of one of them fails CI. The
``oversize`` run fails and has a CI step of its own, described under known
misses. The model's self-test checks every case, these included. In the CI
dry run of commit ``1568505`` the seven runs reached no line, branch or
mutant that the sign-off bench had not already reached, so they hold the
behaviour that they test but do not raise the coverage or mutant figures.

The two order runs count coefficient beats from 20% to 90% of the expected
beats, which takes in the end of the first line. They have no bar, because
the interface requires slot runs.

Twelve more cases of the testbench, run in CI but outside the sign-off bench,
hold the lane to the column time and the rate (Throughput), and CI also
checks the column times of ``workload`` and ``geometry``. The two ``planes``
and three ``order_planes`` cases are seen to fail on the release 1.2 data
reader. ``grants_eight_groups``, ``grants_four_groups``,
``grants_count_words`` and ``geometry`` are seen to fail by one to three
cycles in 6 to 9 columns each on a bank arbiter that serves the data reader
first. ``grants_random`` has not been seen to fail. ``grants_header_slack``,
``padding_words`` and ``padding_all_words`` are seen to fail on the RTL of
``d00bd77``, which ranked an early word by the packet after its own once its
header had left and let padding words hold back the early fetch. The extra bench runs of
the ``planes`` and ``grants`` cases at both levels also bind
``tests/read_grant_monitor.sv`` (``+grant_check``), which checks every bank
grant and the sequencer's header distance against a model of the rule. It is
seen to fail on an arbiter that ignores slack and on a sequencer with its
four-group condition inverted. A slice of the testbench holds at most 32,768 beats, so a case
on one lane has at most 42 columns.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case and check
     - traffic
     - passes when
   * - ``planes_one_lane``, ``tests/column_time.sh``
     - one slot of one column on lane 0, T = 0, one packet a column, 128
       groups of 4 to 15 bitplanes in HL1 and LH1 of component 1, each with
       and without a slice start, and 15 bitplanes after 8 without one
     - every column takes at most ``769 + 5`` cycles from its header to the
       next column's (a monitor bound into the testbench)
   * - ``planes_packet_starts``, ``tests/column_time.sh``
     - one slot of one column, eight packets a column in three splits, each
       packet opening and closing with four groups of 15 bitplanes
     - every column meets its time, with the two-cycle wait after packets of
       one four-group band
   * - ``grants_eight_groups``, ``tests/column_time.sh``
     - one slot of one column, T of 0 to 3 in each band, about one group in
       six above T. 21 columns in packets of bands 0 and 1, 2, 3, 4, 5 to 7,
       8 and 9, 10, and 11 to 23, then 21 with packets of 8 or 16 groups
       before longer ones and one to four planes above T
     - every column meets its time
   * - ``grants_four_groups``, ``tests/column_time.sh``
     - the same slot and data, 42 columns in packets of bands 0, 1, 2, 3 to
       7, 8, 9, 10 to 15 and 16 to 23
     - every column meets its time, with four two-cycle waits
   * - ``grants_count_words``, ``tests/column_time.sh``
     - one slot of one column, T = 0, one to three packets. Even lines hold
       15 bitplanes in every group of HL1 and LH1 of one component and odd
       lines none, so those groups carry 30-bit codewords. A packet boundary
       falls at the start, the middle or the end of that run
     - every column meets its time
   * - ``grants_random``, ``tests/column_time.sh``
     - one slot of one column, T = 0, 42 columns of two to eight random
       packets, each opening with 0 to 12 and closing with 0 to 8 groups of
       15 bitplanes, columns of at most 1,504 bytes
     - every column meets its time
   * - ``grants_header_slack``, ``tests/column_time.sh``
     - one slot of one column, T of 0 to 4 in each band, every group 0 to 3
       planes above T and near the previous line's count. 35 columns in
       packets of bands 0 to 8, 9, 10 to 16, 17 to 21, and 22 and 23, and 5
       in packets of bands 0 to 3, 4 to 7, 8, 9 to 13, 14, 15 to 17, 18 and
       19, and 20 to 23
     - every column meets its time
   * - ``padding_words``, ``tests/column_time.sh``
     - one slot of one column, T of 0 to 3, six or eight packets a column.
       The first four groups of each packet have 6 to 9 planes above T and
       the others 0 to 2, but in every fourth column the last three have 15
       planes. Every data sub-packet ends in two to eight whole padding words
     - every column meets its time
   * - ``padding_all_words``, ``tests/column_time.sh``
     - the same traffic with two to four padding words at the end of every
       significance, count, data and sign sub-packet
     - every column meets its time
   * - ``order_planes15``, ``order_planes12``, ``order_planes10``,
       ``tests/rate_check.sh``
     - full geometry in slot runs at 1,504 bytes a column, eight packets, one
       run of 120, 150 or 192 groups of 15, 12 or 10 bitplanes in the
       level-1 bands of each column, predicted lines
     - ``coefficients_per_cycle`` at least 22.65 in each

The monitor of the column time check fails on a missing or short limits
file, and the rate check fails on a missing figure or a failing run.

Two unit testbenches, run in CI, hold the count decoder and the bitstream
reader to their cycle counts, which the bench sees only as a rate:

- ``tests/count_decoder_cycles.sh`` drives the count decoder with 26 packets
  of 8,163 codewords, every length from 1 to 30 bits and 18 to 30 bits at
  every word offset, with words landing three and four cycles after their
  grant. It checks every count and fails when a codeword waits although the
  window holds 32 bits or more. The release 1.0 decoder fails it.
- ``tests/bit_reader_early.sh`` runs the bitstream reader with 4 and with 1
  bit a step over 400 packets each, checks every bit, and fails when the
  reader is not ready in the cycle after a restart whose sub-packet was
  handed over, and whose previous words were requested, four cycles or more
  before it. A reader without its early word fails it at every such start.

The four-state reset simulation (``scripts/reset_sim``) runs the ``smoke``
case's beats again and again through four resets in this order: power-up,
``rx_rst_n`` alone, ``core_rst_n`` alone and both together. Each reset lasts
eight cycles of its clock and is followed by 400 ``core_clk`` cycles of
traffic, with ``coef_ready`` low in a random quarter of the cycles. A run fails
when a control output is unknown after the first reset ends, or when no beat
leaves. It also counts the beats out (``coef_valid`` and ``coef_ready``) in
each phase, from the end of the previous phase's traffic, and writes them to
``beats.txt`` beside its log. ``make own-checks`` runs it on the RTL and on
the final netlists, and then fails unless the two sets of counts are equal
phase by phase. A missing or unread counts file fails as well.
``tests/reset_compare_cases.sh`` in CI shows the comparison failing on the
release 1.2 RTL's counts, on a file of two phases and on a missing file.

Known misses
~~~~~~~~~~~~

The ``oversize`` run fails and is kept as it is. The parser aborts the noisy
column (``column_aborted``) and skips the rest of it. Lane 1 emits it as a
zero column where the model decodes it, its next line is a stale zero column,
and ``stat_flags`` end at ``c`` instead of 0. The other five slices match the model and the run does
not stall. Decoding such a column would need buffer halves of the largest
legal column, or a lane that decodes while the column is still arriving, and
neither is built. The four 128x64 banks give 2 KiB a half.

CI runs ``scripts/known_miss_bench oversize oversize_column``. It builds the
testbench with Verilator, runs the case and reduces its failures to a figure,
which holds the error count, each broken slice with its first wrong beat, and
the text of every other failure. The step passes only when the
``oversize_column`` row of the pending list begins with that figure. It fails
when the testbench cannot be built, the run crashes or times out, no verdict
or an unread failure line is printed, the run fails in another way, or it
passes. A pass means that the miss is gone and the row must be removed.

The four-state reset simulation of the ``release-4`` netlists
(``scripts/reset_sim netlist``) failed with 1,645 of 6,081 samples unknown,
from lane 0 after an rx reset alone during traffic, where release 1.0's
netlists passed and the RTL passes. Bit 3 of the buffer writer's
``packet_count`` had no reset, and its next state at a column header was
synthesized as ``(q | c) & !(q & s)``, which is 0 in two states but stays
unknown in four. Through the descriptor queue and the sequencer's
``stage_packets`` it reached ``stage_last``. The buffer writer now resets
its fill position (RTL freeze, sixth reason), and the ``release-5``
netlists pass with 0 of 6,081 samples unknown.

The release 1.2 RTL put out 338 beats in that run where the netlists put out
883, because an unset truncation stalled lane 0 after power-up. The sequencer
now resets it, and the reset check compares the beats of each phase (RTL
freeze, seventh reason).

Mutants
~~~~~~~

The mutation runs of sign-off leave a few mutants that no port can show. They
are kept as they are, for these reasons. The lane's draw catches 26 of 30,
the bar, and the top's 26 of 30 and 16 of 20 in control (``top-signoff-18``
at ``afdfde4``). The draws follow the netlist, so they changed
with this RTL, and the rows below cover the survivors of this draw and of
earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - level
     - mutant
     - why no port shows it
   * - top
     - dispatcher line table without its reset (its gates shut in reset, or
       the reset value lost)
     - A line entry is read only while its stale bit is clear, and only a
       column whose header wrote the entry after the reset can clear that
       bit.
   * - top
     - ``test_mode`` term of the FIFO's read-side reset (``read_reset_n``)
       stuck at 0
     - The read side then leaves an rx reset two ``core_clk`` edges after
       ``test_mode`` rises, when ``u_read_reset`` has passed the forced
       release, instead of at once. The first beat can reach the read side
       only after ``tready`` has risen on the second ``rx_clk`` edge and the
       write pointer has crossed, which is later. The term is there so that
       scan alone controls the read side.
   * - top
     - read arbiter's precinct-buffer enables without their reset
     - In the first cycle of a lane reset they finish an access issued just
       before it. The read is never landed, because the landing flags are
       reset, and a write goes to a half that every later column writes
       before it reads.
   * - top
     - ``restart_4`` of the magnitude unpacker stuck at 1
     - A zero column's header then restarts the sign reader, which fetches
       one word of the previous column's last sign sub-packet. A zero column
       takes no sign bits, and the next column's header restarts the reader
       and drops the word. Only one bank read is added.
   * - top
     - scan test enable of one clock gate stuck at 0
     - It shows only while ``scan_en`` is high, and the RTL has no chains.
       Only a scan shift simulation of the stitched netlist can show it.
   * - top
     - sign reader's early word count held at 0 in one lane
     - The reader then starts each packet by waiting for its first read,
       which costs cycles and no data. Only a rate of that lane would show
       it, and the bench's rates are those of all lanes together. The unit
       testbench of the bitstream reader (``tests/bit_reader_early.sh``)
       fails on it at every packet start.
   * - lane
     - one bank enable of the read arbiter stuck at 1
     - The bank reads while idle, and the read-data register loads only in
       the cycle in which its own read returns.
   * - lane
     - read arbiter's draining flag held for one cycle only
     - When a read is still in flight as a column ends, as in lane 3 of the
       ``packets`` run, the half comes back one column late. The writer
       counts its own releases, so every column still decodes, but the lane
       loses its double buffering from then on. Only a rate of that lane
       would show it, and the specification sets none.
   * - lane
     - data reader's count of early words still to request, bit 2 inverted
     - A sub-packet handed over in its restart cycle then fetches early words
       until the credits run out, and the words past its end are dropped at
       the next restart. One handed over later fetches no early words, and
       its packet waits for its first reads. Neither changes a beat. The
       column time check on ``planes_packet_starts`` does not show it either
       (780 cycles at most with the mutant), so it stays a gap of the tests.
   * - lane
     - bit 0 of the sequencer's ``band_last`` stuck at 1
     - Every value of ``band_last`` (3, 7, 15, 31, 63, 127, 191 and 255) is
       odd, so the mutant is equivalent. The proof did not finish in its
       time.
   * - lane
     - count reader's early bit read as 0 in one rank comparison of bank 0
     - At equal slack a count reader's early word then ties with a running
       word of one other reader instead of losing to it, and the turn decides.
       The running word waits a cycle only where it still has slack, and no
       case of the testbench changes a header's cycle with it.
   * - lane
     - bit 1 of the sign reader's slack read as 0 in one rank comparison of
       bank 1
     - The sign reader then looks two cycles more urgent against one other
       reader. Drawn against the data reader, it would grant a reader that
       did not ask, which ``grants_four_groups`` shows, so the drawn one is
       against the significance or count reader. There it needs their slack
       stored at 13 or 14 at a request, which they never reach: the count reader asks
       only with three words or fewer, and a significance slack is a
       multiple of four.
   * - lane
     - the count reader's header-left flag held at 0
     - The count reader restarts in the cycle in which the header leaves the
       sequencer or one or two cycles later, so the flag covers at most two
       cycles, in which its early words then take the sequencer's count
       instead of 0. That changes only the order of reads, and no case moves
       a header with it.
   * - lane
     - bit 2 of the constant 7 in the clamp of the data reader's early slack
       after a grant inverted
     - The clamp then caps that slack at 3 instead of 7, so the data
       reader's later early words of a far packet rank higher. They still
       lose to every running word with less slack, and no case moves a
       header with it.
   * - top
     - the significance reader's running slack held at 15
     - The reader takes one bit in four cycles and holds at least 64 bits
       while it runs, so its running words never run short whatever their
       rank.
   * - top
     - bit 0 of the significance reader's words left after a cancel or stop
       inverted
     - The reader then asks for one more word of a column that has ended,
       which lands and is dropped at the next restart. Only a bank read is
       added.
   * - top
     - bit 2 of the sequencer's group number stuck at 1 in the compare
       against 32 of ``band_last``
     - Forcing bit 2 never moves a group across 32, so the mutant is
       equivalent.
   * - lane
     - the four-group condition of the sequencer's header distance inverted
     - The distance then reads up to two groups short in the last groups of
       a packet's second-to-last band when the last band is longer, where the
       early words of the next packet are already fetched. No header of the
       eleven cases tried moves with it. The grant monitor (``tests/read_grant_monitor.sv``)
       fails on it, but sign-off mutates a flattened lane netlist, where the
       monitor cannot bind to the sequencer.
   * - top
     - the magnitude unpacker's ``out_valid`` loaded with 1 in place of
       ``valid_4`` in lane 5
     - Not yet explained. It survived the control draw of
       ``top-signoff-18``, and no test was written for it, so it stays a
       gap of the tests.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``8872201``. The skid stage took its last
change from the top placements (``201e26b``), and the commit after it writes
one multiplexer in a form that Icarus accepts, with the same logic. The routed
top was built from ``201e26b``. From there on an RTL change needs a reason from
a report, a review or a failing test, and the commit names it. One such reason
was the four-state reset simulation of the netlists
(``scripts/reset_sim netlist``), which saw ``coef_valid`` unknown after reset,
because a few lane registers had no reset (``u_sequencer.group``,
``predict``, ``zero_column``, ``skip_held`` and four bits of
``u_significance.following``). The RTL simulation passed, because an unknown
condition takes the ``else`` branch there. Commit ``f713372`` resets the
sequencer's four registers, and the simulation then passes on the synthesized
netlists of both levels (0 of 6,081 samples unknown). The bits of
``following`` needed no reset.

A second reason is case K4 of the design review. ``core_rst_n`` alone dropped
``tready`` asynchronously, although the sender samples it on ``rx_clk``
against a 576 ps output delay. In the ingress reset testbench
(``scripts/ingress_reset_sim``), which asserts 400 core resets at random
phases of ``rx_clk`` against running traffic, the RTL before commit
``621d91a`` changed ``tready`` off an edge 320 times.

A third reason is the review of the core reset handshake in the design review
(K5 to K12). The handshake of ``621d91a`` let a second short core reset
release the write side early, and it accepted beats that it then discarded.
The core reset now stays out of the FIFO as described under the ingress FIFO,
and the parser skips an aborted or rejected column by its lengths. The
ingress reset testbench and the bench runs ``core_reset`` and ``abort_skip``
show the faults on the previous RTL:

- The ingress reset testbench, which adds a phase sweep of minimum-width core
  resets, overlapping resets and test mode, loses accepted beats and sees
  ``tready`` rise up to 64 ``rx_clk`` edges after a release (5,920 errors).
  The new RTL passes with ``tready`` on edge 5 or 6.
- ``core_reset`` sees ``tready`` fall in a core reset with the FIFO empty, and
  the first beat after it taken on the ninth edge.
- ``abort_skip`` loses the two columns that follow a rejected column in its
  packet, and their next line comes out as zeros.

A fourth reason is the review of that change (K13 to K21 in the design
review). An rx reset with ``core_clk`` stopped never reached the read side,
and ``tready`` could rise before it had. A skip also trusted packet lengths
after a header had shown them to be wrong. The rx reset now clears a reset
synchronizer on ``core_clk`` (``u_read_capture``) ahead of ``u_read_reset``,
and the skip checks every packet header that it reads. The tests show both
faults on the previous RTL:

- The ingress reset testbench adds an rx reset with ``core_clk`` stopped and
  the read side started from arbitrary values, 40 rx resets of two
  ``rx_clk`` cycles that fall 10 ps after a ``core_clk`` edge, and a check
  that no beat is accepted before the read side has taken the last rx reset.
  The previous RTL fails the stopped-clock reset with 115 errors (``tready``
  high while ``core_clk`` is stopped, beats accepted before the read side's
  reset, wrong beats read). The short resets pass on both versions.
- ``abort_skip`` adds a column over 256 words whose next packet header has
  type 0 and a length of one beat. The previous RTL walks its body as headers
  and units, takes a configuration that disables slot 1, fails from slot 1
  column 0 of that line and stalls.

A fifth reason is case S1 of the design review and the review of release
1.0. The count decoder took a second cycle for every codeword over 16 bits,
and each packet waited up to four cycles for its readers, so the demand held
only with at most six long codewords in a column at eight packets, which no
encoder keeps. The ``geometry`` case was regenerated with 80 codewords of 18
to 30 bits in every column after the first line, and the release 1.0 RTL
decodes it at 21.03 coefficients per cycle against the bar of 22.65. The
release 1.1 RTL resolves every codeword of up to 32 bits in one cycle, hands
each reader its next sub-packet early with an early-word buffer, and gives the
count reader a landing queue (review of the one-cycle decoder and early words
in the design review). The run then gives 23.57, and
``tests/count_decoder_cycles.sh`` fails on the release 1.0 decoder (1,092
codewords held with 32 bits or more in the window) and passes on the new one.
Release 1.1 kept the outline of the freeze, and release 1.2 derives it again from the release 1.1 netlist (floorplan, above).

The review of release 1.0 also asked to settle what follows a rejected
configuration unit. The RTL already went on with the next unit, and only the
model changed (header parser, above).

A sixth reason is the four-state reset simulation of the release 1.1
netlists of the ``release-4`` build, which missed with 1,645 of 6,081 samples
unknown (reset simulation, above). Commit ``f917f56`` resets the buffer
writer's ``word_address`` and ``packet_count`` as well as clearing them at
each column header. On the synthesized netlists (the ``release-4`` top and
the new lane) the simulation then has 0 of 6,081 samples unknown, where the
``release-4`` lane's synthesized netlist gives the same 1,645 as its final
netlist. The RTL simulation and the lane's ``design``, ``bench``,
``coverage`` and ``mutants`` items pass on the new RTL, and the final
netlists of ``release-5`` pass the reset simulation too.

A seventh reason is the four-state reset simulation of the release 1.2 RTL.
After power-up, lane 0's sequencer emits its first header token in the cycle
that loads ``trunc_shift`` from the truncation table, so the token's
``trunc`` is the unset low nibble of that register. The count decoder
clamps the header's planes with ``(0 > ~trunc) ? ~trunc : 0``. This is 0 for
any ``trunc``, and the netlists give 0, but in the RTL the comparison is
unknown, and the magnitude unpacker's window stalls on the token until the
core reset of the third phase. Commit ``e30975e`` resets the low nibble of
``trunc_shift``, the only part that is read before the first load. The reset
check, now counting beats by phase, fails on the release 1.2 RTL against the
final netlists of ``release-7`` and passes on the new RTL:

==================== =============== ====================== =======
phase                release 1.2 RTL ``release-7`` netlists new RTL
==================== =============== ====================== =======
power-up reset       1               233                    233
``rx_rst_n`` alone   0               313                    313
``core_rst_n`` alone 169             169                    169
both resets          168             168                    168
==================== =============== ====================== =======

An eighth reason is the lane's routed timing in release 1.2
(``lane-route-12``). Its worst path ran from ``window_bits[0]`` through a
BUFx6f with a fan-out of 76 into the refill shifter and missed by 10.58 ps
after detailed routing, so the lane signed off only after the ECO's 67 Vt
swaps. The refill shifter now takes each 16 bits' select from a registered
copy of the fill level and the queue pop (decoding a column, above), which
places the lane's window paths at +20.3 ps against +9.8 ps
(``lane-place-13c``). Codewords of up to 30 bits still take one cycle
(``tests/count_decoder_cycles.sh``).

A ninth reason is three column time cases that fail on the RTL of
``d00bd77``. In ``grants_header_slack`` a column took 781 cycles against 780,
because the sign and data readers' first early words of a packet whose
header had just left were ranked by the packet after it. In
``padding_words`` every column missed its time, by up to 17 cycles, because
whole padding words at the end of data sub-packets held the data reader's
credits, and in ``padding_all_words`` by up to 25 cycles, because padding in
the other sub-packets kept those readers' early fetch waiting for the last
running word. The early-word distance, the tags, the early fetch of the
significance, count and sign readers and the data reader's bound (Decoding a
column) mend all three, and every column time case passes.
