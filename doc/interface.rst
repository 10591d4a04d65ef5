Kano-ED interface
=================

This is what is seen at the ports of ``kano_ed`` and ``kano_lane`` and at the
status flags. Stream and bus formats are in the specification. Every rule
that verification needs is given here once.

Top-level ports
---------------

=================== ===== ======================= ======== ====================================
port                dir   width                   clock    function
=================== ===== ======================= ======== ====================================
rx_clk              in    1                       -        ingress clock, 781.25 MHz
rx_rst_n            in    1                       async    ingress reset, active low, held for 2 cycles
rx_axis_tdata       in    128                     rx_clk   ingress data
rx_axis_tkeep       in    16                      rx_clk   must be all ones
rx_axis_tlast       in    1                       rx_clk   end of an AXI4-Stream packet
rx_axis_tvalid      in    1                       rx_clk   beat valid
rx_axis_tready      out   1                       rx_clk   beat accepted when high with tvalid
core_clk            in    1                       -        core clock, 1.06 GHz
core_rst_n          in    1                       async    core reset, active low, held for 2 cycles
coef_data           out   512                     core_clk eight 64-bit slices
coef_user           out   24                      core_clk three flags per slice
coef_valid          out   1                       core_clk any slice valid
coef_ready          in    1                       core_clk the east neighbor takes the beat
stat_flags          out   4                       core_clk sticky error flags
stat_clear          in    1                       core_clk clears the flags while high
scan_en             in    1                       -        scan shift enable, 0 in function
test_mode           in    1                       -        1 in test, 0 in function
scan_in             in    4 x NUM_LANES + 5       -        chain inputs
scan_out            out   4 x NUM_LANES + 5       -        chain outputs
=================== ===== ======================= ======== ====================================

With ``NUM_LANES`` at 6 the scan ports are 29 bits wide, and slices 6 and 7
of the coefficient bus carry no lane and stay zero. Chains ``4l`` to ``4l+3``
belong to lane ``l``. Chains ``4 x NUM_LANES`` to
``4 x NUM_LANES + 3`` are the top's own on ``core_clk``, and the last chain is
the top's ``rx_clk`` chain. The RTL ties ``scan_out`` low, and the scan script
connects the chains after placement.

Status flags
~~~~~~~~~~~~

==== ================= ======================================================
bit  name              set when
==== ================= ======================================================
0    config_rejected   a configuration unit with an unsupported geometry
1    unit_rejected     an unknown unit type, a column of a disabled slot or
                       beyond the slot's columns, or a packet count of 0 or
                       above 8
2    column_aborted    a malformed packet header, a column over 256 words, a
                       ``tlast`` or a partial ``tkeep`` inside a column, or
                       a reset of the ingress during a column (not while the
                       parser skips a zero or rejected column)
3    stale_column      a column sent as zeros because its counts are stale
==== ================= ======================================================

A flag stays set until a cycle with ``stat_clear`` high. ``stat_clear`` high
at one ``core_clk`` edge clears the flags at the next, because the pin is
registered. An event in a cycle of the clear sets its flag again, so
an event is never lost. Reset of the core domain clears all flags.

Coefficient bus
~~~~~~~~~~~~~~~

``coef_user`` and ``coef_data`` are meaningful only while ``coef_valid`` is
high. While ``coef_valid`` is high and ``coef_ready`` is low, ``coef_valid``,
``coef_user`` and ``coef_data`` hold their values. The one exception is
``core_rst_n``, whose assertion drops ``coef_valid`` at once, without waiting
for a ``core_clk`` edge, whatever ``coef_ready`` is doing.

Column order at the ingress
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sender must deliver each slot's precinct line as one run of its columns,
in column order from column 0. The runs of one line follow each other in
ascending slot order (slot 0's run, then slot 1's, and so on), and the next
line starts after the last of them. Configuration units may come between
runs.

Any other order is decoded correctly, because each column carries its slot,
column and line, as long as a configuration change is meant to take effect
at the slot's next column 0. Its rate is not guaranteed. A lane holds one column in
decode and one waiting, and the dispatcher sends in ingress order, so a third
column for one lane stops the dispatch bus for every lane until that lane's
first column is decoded. At six lanes one column of each slot in turn, with
slot phases that put a round of four columns on one lane, falls to about a
third of the demand.

Stale columns and resets at the ingress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules that decide which columns come out as zeros, and which ingress
beats are dropped around a reset, are in the specification's sections on the
lane dispatcher and on resets. These choices are left open there and fixed
here:

- The last line of a global index is written when its column header is sent,
  so an aborted column and a zero column update it. A rejected column header
  updates nothing, and its checks come before the line check.
- A geometry change is a change of a slot's effective column count, which
  is its column count when enabled and 0 when disabled.
- A pending shadow is copied by any column 0 header of its slot, before that
  header's own checks, so also by one that is then rejected.
- The rest of a zero column's unit, of a column aborted at the 256-word
  limit, and of a column header rejected for its slot or column with a packet
  count of 1 to 8 is skipped by its packet lengths. A ``tlast`` ends the skip
  early. Units after it in the same AXI4-Stream packet are parsed. A packet
  header met in the skip with a wrong type, band order or band range sets
  ``column_aborted``, and the parser drops up to and including the next
  ``tlast``.
- A column header that passes its checks but carries ``tlast`` or a partial
  ``tkeep`` is sent and then aborted.
- A core reset does not change ``rx_axis_tready``. The FIFO keeps every
  accepted beat, and ``rx_axis_tready`` falls on an ``rx_clk`` edge when the
  FIFO is full because the core takes no beat while it is in reset.
- The drop after a core reset looks at the last beat that the parser took
  from the FIFO, which may be up to three ``core_clk`` edges after
  ``core_rst_n`` falls. It sets no status flag. When an rx reset overlaps the
  core reset, in either order, nothing is dropped.
- ``rx_rst_n`` may be asserted and released while ``core_clk`` is stopped.
  ``rx_axis_tready`` then stays low until ``core_clk`` runs and the read side
  has taken the reset.

Configuration after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An rx reset discards what the FIFO holds, configuration units included, and
a core reset clears every slot's configuration, so every slot is disabled and
every later column is rejected. Neither is reported to the sender. After every
release of ``rx_rst_n`` or ``core_rst_n`` the sender must therefore send the
configuration unit of every enabled slot again, and each slot's one must
arrive before that slot's next column 0. The integrator is responsible for
this, because the SoC resets the block and its sender's configuration state
together. A slot whose unit was lost otherwise keeps its old active
configuration for a whole slice after an rx reset, and stays disabled after
a core reset.

Rate
~~~~

The coefficient rate meets the demand only under the conditions listed in the
specification's throughput section: the column order above, at most 1,600
bytes on the wire for each column including headers and padding and at most
256 words of bodies, ``coef_ready`` held high, and no reset or rejected unit.

Test mode
~~~~~~~~~

While ``test_mode`` is high, neither reset pin reaches the logic. Every reset
synchronizer output is released at once, and so are the FIFO's write and read
sides and the parser's ``take_enable``. When ``test_mode`` rises during an rx
reset that has been asserted for at least five ``core_clk`` cycles, both FIFO
sides leave reset with their pointers at zero and ``rx_axis_tready`` rises on
the second ``rx_clk`` edge after it. When ``test_mode`` rises during a core
reset, the core domain and the FIFO's read pointer are undefined until the
scan chains are loaded, because the core reset and ``take_enable`` are then
released between ``core_clk`` edges. When ``test_mode`` falls with both reset
pins high, nothing is reset.

Lane ports
----------

=============== ===== ===== ==========================================================
port            dir   width function
=============== ===== ===== ==========================================================
core_clk        in    1     core clock
rst_n           in    1     synchronous reset, active low, registered copy of the top's
in_valid        in    1     dispatch beat for this lane
in_data         in    128   dispatch beat, shared by all lanes
in_kind         in    2     0 payload, 1 column header, 2 packet header, 3 abort
in_last         in    1     last beat of the column
in_credit       out   1     one pulse for each beat read from the input FIFO
out_valid       out   1     output beat valid
out_data        out   64    output beat
out_last        out   1     last beat of a packet
out_header      out   1     header beat
out_credit      in    1     one pulse for each merger buffer entry freed
scan_en         in    1     scan shift enable
test_mode       in    1     test mode
scan_in         in    4     chain inputs
scan_out        out   4     chain outputs
=============== ===== ===== ==========================================================

Every lane input is registered right behind its pin, and every lane output
comes from a flip-flop. ``rst_n`` too is registered, so the lane enters and
leaves reset one cycle after its pin, and ``out_valid`` or ``in_credit`` can
pulse once in the first cycle of reset. The merger and the skid stage take
the core reset from a register of their own as well, so they enter and leave
reset on the same edges as the lanes' pins and ignore that pulse.

The lane counts the packet headers it receives and ignores the column
header's ``packet_count``, which the parser has checked. A column with no
packet header is emitted as zeros. An abort or ``in_last`` with no column open
is dropped. The top always ends a column with ``in_last`` before the next
column header, and a column header with a column open has no defined
outcome. The lane sends an output beat only with a credit. It
starts with six credits after reset, and the top must not send more than
eight beats without a credit back.

Dispatch beats
~~~~~~~~~~~~~~

A payload beat holds two words of the body, word ``2i`` in ``in_data[63:0]``
and word ``2i+1`` in ``in_data[127:64]``, written at the next word address of
the fill half. Bodies start at even addresses.

Column header (``in_kind = 1``):

=========== ================ ===============================================
bits        field            meaning
=========== ================ ===============================================
[95:0]      truncation       ``T[b]`` in bits [4b+3:4b], from the slot's
                             active configuration
[97:96]     slot             stream slot
[101:98]    column           column within the slot's line
[113:102]   line             precinct line index
[114]       slice_start      counts are coded without prediction
[115]       zero             emit the column as zeros; no other beat follows
[119:116]   local            column of this lane, 0 to 9
[123:120]   packet_count     1 to 8
=========== ================ ===============================================

Packet header (``in_kind = 2``):

=========== ================ ===============================================
bits        field            meaning
=========== ================ ===============================================
[4:0]       first_band       first band
[9:5]       band_count       bands
[17:10]     sig_words        significance sub-packet, words
[25:18]     count_words      bitplane-count sub-packet, words
[33:26]     data_words       data sub-packet, words
[41:34]     sign_words       sign sub-packet, words
=========== ================ ===============================================

An abort beat (``in_kind = 3``, ``in_last = 1``) ends the column in fill. The
lane drops what it holds of that column and emits the column as zeros.

A column is a column header, then for each packet its header and its body
beats. ``in_last`` is set on the last beat of the column, which is a payload
beat, a packet header with an empty body, the column header of a zero column,
or an abort beat.

Where requests meet
-------------------

================================ ===========================================================
place                            outcome
================================ ===========================================================
precinct buffer halves           A half is either filled or decoded, never both. The writer
                                 takes a half only after its decoding has ended, and the
                                 decoder takes it only after the column's last beat or
                                 abort. While no half is free the input FIFO stops and its
                                 credits run out, so the dispatch bus waits.
bank reads                       Each bank serves one read per cycle. The readers' requests
                                 are granted round-robin. Writes go to the fill half only,
                                 so they never meet a read on one bank.
count store                      One access per cycle. Reads and write-backs are served in
                                 issue order, so a read after a write to the same word
                                 returns the written counts. A column's first read comes
                                 after the previous column's last write-back.
configuration tables             Units are handled in ingress order. A configuration that
                                 arrives before a slot's column 0 header takes effect at
                                 that column. One that arrives later waits for the next
                                 column 0. Of two before one boundary, the later one wins.
                                 Other slots' tables are not touched.
dispatch bus                     One column at a time, in ingress order. The next column
                                 starts only after the previous one's last beat.
merger slots                     Slice ``s`` belongs to lane ``s`` alone. Each slice keeps
                                 the order of its lane. The order between slices is free.
stat flags                       Set wins over a clear in the same cycle.
================================ ===========================================================
