Design review
=============

The plan was reviewed before design work by reading it against the
customer's requirements and working concrete cases through it. Each row gives
the failing case, its severity, the fix now in the specification, and the
bench run or sign-off check that covers it. Bench runs are named by their
``+test`` argument.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All packets of a column go to one lane and each buffer half holds one
       packet. With four packets per column the in-order dispatcher waits for
       a whole decode, so about two lanes work (8 coefficients per cycle).
     - high
     - A buffer half holds a whole precinct column of at most 2 KiB, and the
       dispatcher changes lane at each column.
     - bench ``packets`` and ``workload`` (throughput figure)
   * - R2
     - Column modulo 8 leaves lanes 4 to 7 idle with four streams of four
       columns, and one band line is twice the column width, so the count
       store was sized at half the need.
     - high
     - Global column index with per-slot bases, 512-pixel columns, 24 words
       of counts per column (192 words at 8 lanes, 240 at 6), other geometry
       rejected.
     - bench ``geometry`` (15 columns in 4 slots and a rejected
       configuration), model self-test of the 6-lane map
   * - R3
     - T falls from 6 to 4 between precincts. The predictor needs
       ``max(M_top, T_top)``, but ``T_top`` is gone, so the data reader takes
       0 bits instead of 8 and the packet is lost.
     - high
     - The count store holds ``max(M, T)``.
     - bench ``truncation``
   * - R4
     - ``T = 0`` with a previous count of 15 gives a 30-bit codeword, beyond a
       16-bit detect.
     - high
     - Single-cycle path for codewords up to 16 bits and a one-cycle escape
       for longer ones.
     - bench ``residual``
   * - R5
     - ``core_rst_n`` alone lets the ingress accept beats that are then lost,
       and ``rx_rst_n`` alone makes the write pointer jump several Gray bits
       at once.
     - high
     - Both FIFO sides are held in reset while either reset is asserted,
       ``tready`` waits for the read side's release.
     - bench ``rx_reset`` and ``core_reset``
   * - R6
     - An rx reset after 40 of 100 beats leaves a lane waiting for beats that
       never come, and the next precinct predicts from unwritten counts.
     - high
     - The parser aborts the cut column, the lane emits it as zeros, and the
       column stays stale until its slot's next slice start.
     - bench ``rx_reset``
   * - R7
     - The merger credit loop is five cycles, so four entries give 80% per
       lane, 19.2 coefficients per cycle at 6 lanes.
     - medium
     - Six entries per lane.
     - bench ``workload`` with ``coef_ready`` high, bench ``backpressure``
   * - R8
     - A 60 ps SRAM clock lead built at the slow corner is about 33 ps at the
       fast one, short of the 50 ps hold.
     - medium
     - The lead is at least 60 ps at the fast corner.
     - signoff timing of ``kano_lane``, hold at the fast corner
   * - R9
     - The IR-drop split leaves the top over its share at 1.6 W/mm2 with one
       feed point per bump.
     - medium
     - 0.5% in a lane and 2.0% at the top, bumps modelled as 16 um pads.
     - signoff ir at both levels
   * - R10
     - The top's own flip-flops (about 5,450) need more than 12,000 cells.
     - low
     - East region sized for 4,500 flip-flops, corrected from the first
       synthesis.
     - cell counts of the first synthesis (runs table)

Review of the specification
---------------------------

The specification changed the plan's framing (whole-beat units, a descriptor
per packet, at most eight packets), moved the stale bits into the dispatcher
and defined zero columns. It was reviewed the same way before the RTL was
built on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The dispatcher is in order and a lane holds two columns. Slots that run
       one column apart at full geometry send every fourth column to one lane,
       the bus waits 700 cycles at a time and the rate falls to 7.3. Random
       column-by-column order gives 22.0 at eight lanes.
     - high
     - Not fixed in the design. The specification requires each slot's line
       as one run of its columns (28.4 at eight lanes, 22.8 at six in a
       dispatch model). A deeper column queue per lane would need four columns
       of buffer and is not built.
     - bench ``workload`` in the stated order. Other orders are open.
   * - V2
     - A column dropped with the rest of its AXI4-Stream packet after an
       abort keeps its stale bit clear, so its next line is predicted from
       counts two lines old and decodes wrong with no flag.
     - high
     - The dispatcher keeps the last line of each global index and treats a
       predicted column whose line does not follow it as stale.
     - bench ``malformed`` (a good column dropped behind an aborted one, then
       its next line)
   * - V3
     - A slot's new column count, activated at its own boundary, moves the
       columns of the slots above it in the middle of their lines.
     - medium
     - Fixed bases (``15s``), so a change moves no column of another slot.
       Only the changed slot's own indices go stale until its next slice
       start.
     - bench ``config``, extra bench ``reconfigure`` and
       ``reconfigure_slots``
   * - V4
     - A codeword over 16 bits costs a second cycle, so a picture with many
       deep prediction drops decodes slower than one group per cycle.
     - medium
     - Kept from the plan for timing of the count loop. The throughput section
       counts one cycle for each long codeword.
     - bench ``residual`` (function), ``workload`` (rate)
   * - V5
     - At 4.17 bits per coefficient the raw ingress equals the demand, so no
       framing fits, and the plan gave no supported rate.
     - medium
     - The specification gives the supported rate (about 3.4 bits per
       coefficient at eight packets, 4.0 at one).
     - bench ``workload`` at 2.5 bits per coefficient
   * - V6
     - The FIFO's read side is reset by an ``rx_rst_n`` that asserts at any
       time relative to ``core_clk`` while the parser samples the FIFO.
     - medium
     - The ingress reset reaches the read side and the parser through a
       two-flop synchronizer on ``core_clk``, so its assertion too lands on a
       ``core_clk`` edge. The handshake back to ``rx_clk`` is kept.
     - bench ``rx_reset``, signoff crossings
   * - V7
     - After a reset the parser's position in the byte stream was undefined:
       an rx reset during a drop would drop the sender's new packet, and a
       core reset in the middle of a packet would parse body beats as headers.
     - medium
     - An ingress reset returns the parser to a unit header. After a core
       reset alone the beats up to the next ``tlast`` are dropped when the
       last accepted beat had none.
     - bench ``rx_reset`` and ``core_reset``
   * - V8
     - A reader's prefetch can still have a read in flight to a half when it
       is handed back, and the writer's first beat then meets it on a bank.
     - low
     - A half returns to the writer only after its reads have come back.
     - bench ``packets`` and ``workload``
   * - V9
     - A malformed codeword leaves the column's stored counts undefined, so
       its later lines are wrong too, which the specification did not say.
     - low
     - The specification says so. The lane does not report the fault.
     - not tested

Review of the lane count
------------------------

The first synthesis set ``NUM_LANES`` to 6, which changes the peak rate, the
floorplan and the SRAM count. That change was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At six lanes the goal of 22.65 leaves a lane 813.8 cycles per column.
       Eight packets with four cycles of gap each take 808, so six codewords
       over 16 bits in a column (six groups whose count falls from 9 to 0 at
       ``T = 0``) bring the rate to 22.64.
     - high
     - Not fixed in release 1.0, whose throughput section stated the
       condition. Release 1.1 resolves every codeword in one cycle and
       starts each packet's readers early (review of the one-cycle decoder
       below).
     - bench ``geometry`` (full geometry, eight packets a column, 23.02)
   * - S2
     - At six lanes even slots start on lane 0 and odd slots on lane 3. Two
       even slots in a row send two columns to lane 0 within three dispatches
       and the rate falls to 22.0.
     - high
     - The sender takes slot runs in ascending slot order, which alternates
       even and odd slots. Stated in the specification and the integration
       notes.
     - bench ``geometry`` and ``workload`` (ascending order)
   * - S3
     - The workload puts every slot's first column on lane 0 with at most six
       packets, so it passes where S1 and S2 fail.
     - medium
     - The ``geometry`` run is measured too, at full geometry with eight
       packets a column, and held to 22.65 by a goal.
     - bench ``geometry``, goal ``bench_full_geometry_coefficients_per_cycle``
   * - S4
     - The customer's floorplan names two rows of four lanes and 40 SRAMs,
       and the six-lane plan has two rows of three and 30.
     - low
     - The floorplan of two rows of three is derived in the specification,
       and the channel target of 12 um is kept.
     - floorplan check in CI
   * - S5
     - The case for shared slot bases used eight-lane figures.
     - low
     - Restated for six lanes (15.2 against 20.3 coefficients per cycle for
       four slots of four columns).
     - not tested

Review of the skid stage and the merger reset
---------------------------------------------

The first top placements moved the skid stage to a two-entry FIFO with
registered pointers and gave the merger and the skid stage a registered copy
of the core reset. That change was reviewed the same way, against the
requirements and the changed sections of the specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Every pop switches the read pointer, and the path from the pointer
       through the 2:1 multiplexer and the port buffer to ``coef_data`` took
       213 ps at SS in a small netlist without wires, against an output
       window of 302 ps. A clock tree delay to the skid stage counted
       against the window would leave no room.
     - high
     - Port budgets count from the mean clock arrival at the registers, so
       the tree's delay does not count against the window. The pointer has
       a copy for each quarter slice, beside its pins. At placement the bus
       was 27 ps short and ``coef_ready`` to the copies 48 ps short, before
       timing repair. An output register loaded under ``coef_ready`` would
       move the multiplexer to the input side and is the next step if
       repair does not close both. After routing, ``top-route-10`` missed
       ``coef_ready`` to the copies by 2.7 ps while the copies' own paths to
       ``coef_data`` kept 14 ps and their hold 28 ps at FF. Sizing could not
       mend it, so the ECO delays the clock of such registers by a BUFx2
       (useful skew) and sizes the launched paths again. The output register
       stays the next step.
     - sign-off ``slack`` and ``clocks`` on the routed top, run record of
       the top placement
   * - K2
     - A ``core_rst_n`` pulse shorter than one cycle, while a lane takes a
       beat from its input FIFO, lets the lane's last ``in_credit`` reach the
       dispatcher after its credit counters have been reset. The dispatcher
       then holds nine credits for a FIFO of eight.
     - medium
     - ``core_rst_n`` must stay asserted for at least two ``core_clk``
       cycles, stated in the specification and the interface. A pulse of
       one full cycle already keeps the dispatcher in reset until the
       pulse has passed.
     - bench ``core_reset`` (resets held for several cycles); the short
       pulse is outside the interface and not tested
   * - K3
     - The bus hold rule said ``coef_valid`` holds while ``coef_ready`` is
       low, but a core reset drops it at once.
     - low
     - The interface states the reset as the one exception.
     - bench ``core_reset``
   * - K4
     - ``core_rst_n`` asserted alone while the sender is sending clears the
       write side's reset synchronizer at once, and its output gates
       ``tready``. ``tready`` can then fall anywhere in the ``rx_clk``
       cycle, although the sender needs it 576 ps before the edge, so some
       of its registers see a transfer and others a stall, or go
       metastable. A zero-delay simulation does not show it.
     - high
     - The FIFO takes the rx reset alone, on both sides. A core reset
       reaches the read side only as ``take_enable``, which stops the parser
       taking beats, so ``tready`` stays an ``rx_clk`` register that follows
       the FIFO's room and falls only when the FIFO is full.
     - ingress reset testbench (``scripts/ingress_reset_sim``), bench
       ``core_reset_traffic``

Review of the core reset handshake
----------------------------------

The fix first chosen for K4 carried the core reset to the write side as a
request on ``rx_clk`` with an acknowledge back to ``core_clk``. That change
and the parser's drop rule were reviewed the same way, against the
requirements and the changed sections of the specification and the
interface.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K5
     - A second ``core_rst_n`` of the minimum two cycles arrives while the
       first one's acknowledge is still high on ``core_clk``. The request is
       set and cleared again on that old acknowledge, so the write side
       leaves reset and ``tready`` rises while the read side is still held.
       A beat accepted then is written into a FIFO whose read pointer is
       reset afterwards.
     - high
     - The handshake is removed. The core reset does not reach the FIFO.
     - ingress reset testbench (every fifth core reset follows the one
       before within 4 ns, a third are of minimum width)
   * - K6
     - ``tready`` stays high on the two or three ``rx_clk`` edges after
       ``core_rst_n`` falls, and the beats taken there are discarded with the
       FIFO. The port accepts transfers while the logic behind it is in
       reset, which the requirements forbid.
     - high
     - The logic behind the port, the FIFO, is no longer reset by the core
       reset. It keeps every accepted beat, and ``tready`` falls only when it
       is full.
     - ingress reset testbench (every accepted beat comes out in order),
       bench ``core_reset_traffic``
   * - K7
     - The drop after a core reset needs the state "the last beat had no
       ``tlast``" to survive that reset, and no register holding it was
       named or given its reset.
     - medium
     - ``packet_open`` on ``core_clk`` beside the read side, set and cleared
       by the beats that the parser takes and cleared only by the read side's
       reset, in the specification's register table.
     - ingress reset testbench (``packet_open`` against the last beat
       taken), bench ``core_reset``
   * - K8
     - ``test_mode`` rises during a core reset. The write side is released
       at once and the read side only after the handshake, so the pointers
       no longer match, and the ingress does not work as in function.
     - medium
     - A core reset does not reach the FIFO. During an rx reset both sides
       are released together, and the interface requires that reset to have
       been asserted for four ``core_clk`` cycles first.
     - bench ``core_reset`` (test mode after a reset)
   * - K9
     - The release latencies of ``tready`` stated in the specification were
       one ``rx_clk`` edge later than the register table gives, because the
       testbench read ``tready`` before the edge's updates.
     - low
     - The latencies are derived from the register table and counted from
       a stated edge. The testbench samples ``tready`` after the edge and
       checks the bound.
     - ingress reset testbench (rise after the rx release on the fifth to
       seventh edge)
   * - K10
     - A column over 256 words, or a column header of a slot that was just
       disabled, makes the parser drop beats up to the next ``tlast``. The
       columns of other slots and a configuration unit later in the same
       AXI4-Stream packet are thrown away and go stale for a whole slice.
     - high
     - The parser skips the rest of such a column by its packet lengths, as
       it skips a zero column. The drop to ``tlast`` stays for framing
       errors.
     - bench ``abort_skip``
   * - K11
     - A configuration unit that sits in the FIFO at an rx reset is lost and
       never sent again, so its slot keeps the old truncation points for a
       whole slice.
     - medium
     - The interface requires the sender to send every enabled slot's
       configuration again after the release of ``rx_rst_n``, before that
       slot's next column 0.
     - not tested; a rule for the sender
   * - K12
     - The rate of 22.65 holds only for the sender's column order, the bit
       rate, the long codewords and ``coef_ready`` that the bench uses. At
       full geometry with eight packets a column the bench gives 23.02, a
       margin of 1.6%, and the conditions were not stated.
     - medium
     - The specification and the interface list the conditions.
     - bench ``geometry`` and its goal

Review of the FIFO reset split and the length skip
--------------------------------------------------

The FIFO that takes the rx reset alone and the parser's skip by packet
lengths were reviewed the same way, against the requirements and the changed
sections of the specification and the interface. Two of the failing cases
did not fail on the RTL, and the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K13
     - A core reset alone clears the configuration tables, so every slot is
       disabled. ``tready`` does not change and the sender is not told, so it
       goes on with columns that are all rejected, and no coefficient comes
       out until some configuration arrives by chance.
     - high
     - The interface requires the sender to send every enabled slot's
       configuration again after any release of ``core_rst_n``, as after one
       of ``rx_rst_n``, before that slot's next column 0. This is the
       integrator's duty, because the SoC resets the block and its sender's
       configuration together.
     - bench ``core_reset`` and ``core_reset_traffic``, whose sender sends
       the configurations again; a sender that does not is outside the
       interface and not tested
   * - K14
     - ``core_clk`` is stopped during an rx reset (power-up before the core
       PLL locks). ``u_read_reset`` sees the reset only on ``core_clk``
       edges, so the read pointer, ``packet_open`` and the synchronizers keep
       their power-up values, and ``read_running`` can be high, so ``tready``
       rises while ``core_clk`` is stopped.
     - high
     - ``rx_rst_n`` clears ``u_read_capture``, a reset synchronizer on
       ``core_clk``, at once, and it holds the reset until two ``core_clk``
       edges after the release. ``u_read_reset`` samples it, and it clears
       ``read_running`` at once. V6 still holds. ``rx_reset_seen_n`` still
       comes from a two-stage synchronizer on ``core_clk``, and the read
       pointer, the output register, ``packet_open`` and the parser take it
       only on ``core_clk`` edges. Only ``read_running``, which feeds nothing
       but the release synchronizer, clears between edges.
     - ingress reset testbench (an rx reset with ``core_clk`` stopped and
       the read side started from arbitrary values, 115 errors on the
       previous RTL)
   * - K15
     - ``rx_rst_n`` of two ``rx_clk`` cycles (2,560 ps) falls 10 ps after a
       ``core_clk`` edge. ``read_running`` clears only 2,819 ps later, the
       release synchronizer samples it high after the release, and a beat
       is accepted before the read side has taken the reset.
     - medium
     - Not a fault of the previous RTL. The release synchronizer is cleared
       by ``rx_reset_n`` until ``r2`` after the release, so its first sample
       comes at least 5.12 ns after the assertion, 1.35 ns after
       ``read_running`` has cleared at the latest (3.77 ns). The fix of K14
       makes the order independent of the widths, because ``read_running``
       now clears with ``rx_rst_n`` and rises only after the read side has
       taken the reset.
     - ingress reset testbench (40 such resets and a check that no beat is
       accepted before the read side has taken the last rx reset; both RTL
       versions pass them)
   * - K16
     - A column is aborted at its packet 2 for the 256-word limit. Packet
       3's header has type 0 and claims one body beat, but its body is 40
       beats. The skip reads a body beat as packet 4's header and can end by
       reading a body beat as a unit, for example a configuration with
       enable 0. After a core reset every column is skipped this way.
     - medium
     - The skip checks the type, band order and band range of every packet
       header that it reads. On a failure it sets ``column_aborted`` and
       drops to the next ``tlast``.
     - bench ``abort_skip`` (the previous RTL disables slot 1, fails from
       its column 0 and stalls)
   * - K17
     - A column header alone with ``tlast`` is aborted, counted as a framing
       error, and the drop runs up to and including the next ``tlast``, so
       the next AXI4-Stream packet with its configuration is lost. The same
       holds for an unknown unit or a short column ending on ``tlast``.
     - medium
     - Not a fault of the RTL or the model, which end the drop on a failing
       beat that carries ``tlast``. The specification's list of framing
       errors said otherwise, and it now states that rule.
     - bench ``abort_skip`` (all three cases, which the previous RTL passes
       too)
   * - K18
     - The release latencies were given for the second synchronizer edge,
       with only some of the third edges.
     - low
     - The specification gives them with every synchronizer on the path at
       its third edge: ``tready`` on ``r4`` to ``r6`` after the rx release
       (``r8``), and the parser's first beat on ``c5`` after the core release
       (``c6``). ``u_read_reset`` and ``u_take_sync`` sample ``core_clk``
       registers, so they never take a third edge.
     - ingress reset testbench and bench (``tready`` on ``r4`` to ``r6``)
   * - K19
     - The throughput condition in bits per coefficient depends on the
       packet count and leaves the headers and padding to the reader.
     - low
     - The condition is at most 1,600 bytes on the wire for each column,
       headers and padding included (3,072 coefficients at 22.64 a cycle
       take 135.7 cycles, at 11.79 bytes a cycle).
     - not tested; a condition on the sender
   * - K20
     - ``test_mode`` rises after four ``core_clk`` cycles of rx reset, which
       is not enough when ``u_read_reset`` takes its third edge.
       ``test_mode`` rising during a core reset releases ``core_reset_n``
       and ``take_enable`` between ``core_clk`` edges.
     - low
     - The rx reset must be asserted for five ``core_clk`` cycles before
       ``test_mode`` rises. After ``test_mode`` rises in a core reset, the
       core domain and the read pointer are undefined until the scan chains
       are loaded.
     - ingress reset testbench (five cycles); the release between edges is
       not tested, because the simulations have no delays
   * - K21
     - "``coef_valid`` is low at once" contradicts the skid stage's
       registered copy of the core reset.
     - low
     - Not a fault. ``u_output_reset`` clears at once and gates
       ``coef_valid`` at the pin, so it falls with ``core_rst_n`` before any
       edge. The skid stage empties its entries on ``c2``. The specification
       states both.
     - bench ``core_reset`` and ``core_reset_traffic`` (``coef_valid`` low
       50 ps after the assertion; both fail with the gate removed)

Second review of the plan
-------------------------

A second reading of the plan against the requirements raised six cases. Each
was given a directed test and run on the design. Three held: the two below
and the asynchronous ``tready`` drop at a core reset, which is K4. The other
three did not hold for the design as built. A geometry change marks the moved
columns stale and sends them as flagged zeros (bench ``reconfigure``), columns
lost at an rx reset fail the per-column line check and go stale (bench
``rx_reset_columns``), and the count word being built stays in a register
across the packets of a column and is written once (bench ``short_packets``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At six lanes the slot bases 0, 15, 30 and 45 fall on lanes 0, 3, 0
       and 3. A sender that sends one column of each slot in turn, with
       slot phases 0, 3, 0 and 3, puts every round of four columns on one
       lane, and the dispatch bus waits for a whole decode each time. The
       rate falls to 8.25 coefficients per cycle.
     - high
     - The interface requires each slot's line to arrive as one run of its
       columns, with the runs in ascending slot order. The design is not
       changed.
     - bench ``geometry`` (23.02 in the required order); extra bench
       ``order_aligned`` and ``order_interleaved`` (8.25 and 22.98, run
       with no bar)
   * - P2
     - A legal column at 8 bits per coefficient carries 3,072 bytes of
       bodies, more than the 2 KiB of a buffer half. The parser aborts it,
       the lane sends zeros, and the column's next lines are stale zeros
       until the slot's next slice start. The other slots are not affected.
     - high
     - None in this design. The four 128x64 banks give 2 KiB a half, and
       decoding such a column needs halves as large as the largest legal
       column, or decoding while the column arrives. Listed as a known miss.
     - ``scripts/known_miss_bench`` on ``oversize`` (fails as listed)

Review of the top grid and row changes
--------------------------------------

The sign-off misses of the first top builds moved the top's M9 straps, cut
the lanes' via stacks to four cuts, pulled the rows back from the lanes and
set a design slew limit (specification, Top). That change was reviewed
against the requirements and the changed section by hand calculation, before
``top-route-7`` finished. The reviewer did not see the routed data, so the
strap order and offset were taken as the old grid's faults implied. The
checks on the ``top-route-7`` floorplan below were run afterwards.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The claim that every M2 to M9 stack clears the free M3 and M5 tracks
       does not hold in the channel between lanes 0 and 1. The grid there has
       VSS straps at x = 149.8 and 150.6 um, off the 144 nm pattern, and
       their 396 stacks lie 5 nm short of the M5 spacing (M3 clears).
     - medium
     - Not built in ``top-route-7``. pdngen's ``-ongrid`` on the M2 to M9
       connection would put each pad on its own track wherever its strap
       falls.
     - the routing check of the next sign-off run (no fault may sit at
       those stacks)
   * - G2
     - ``rail_stacks`` counted a row end as a stack and a row without stacks
       as twice its length, so a rail fed from one end, or a short row with
       no stack, could pass.
     - medium
     - A row with no stack fails, a row end may lie at most one strap pitch
       from a stack, and stacks may lie at most 5% more than a pitch apart.
     - ``make top-check-floorplan``: fails on the ``top-route-3`` floorplan
       (140.4 um), passes on ``top-route-7`` (10.8 um, ends 9.3 um)
   * - G3
     - The supply item passed a lane with a single stack per net.
     - medium
     - Each lane needs stacks at nine in ten of the crossings of a strap with
       a pin of the same net. Each lane has 209 of 220 (VDD) and 220 of 220
       (VSS). The VDD pins of one pin row get none, because an M8 strap of
       the other net lies over them.
     - ``make top-check-floorplan``: fails on a copy of the ``top-route-7``
       floorplan with 40 VDD stacks taken from lane 2 (169 of 220)
   * - G4
     - Detailed routing stops at pass 8, and a build with faults left still
       goes on to GDS. The ECO stage has not cleaned a database.
     - medium
     - Not built. The faults stand in the sign-off routing check, which fails.
     - sign-off ``routing``
   * - G5
     - The specification gave the stack centre as 10 nm past an M3 track.
       With the tracks' 9 nm origin it is 1 nm past one, and the clearances
       are 21 and 23 nm on M3 and 43 and 47 nm on M5.
     - low
     - The specification now states the clearances.
     - none (text)
   * - G6
     - M7 cannot be aligned at a 10.8 um pitch. Two of the four positions
       leave the next M7 track 11 or 15 nm from the pad, against 32 nm, over
       the lanes too, where M7 is the top's only signal layer.
     - low
     - Not built. A pitch of 11.52 um with the pairs 0.704 um apart, or
       ``-ongrid``, would align M7 as well.
     - the routing check of the next sign-off run
   * - G7
     - The lane does not use ``test_mode`` (no load in its view, a bare port
       in its netlist), yet the top routes and now buffers it to every lane.
     - low
     - Not changed. Leaving ``test_mode`` free in the flow opens no timed
       path, because it has no input delay.
     - sign-off ``electrical`` (slew on the lane pins)

The review found no fault in the four-cut lane stacks (0.63 um M7 pads, about
0.07% of drop through the stacks at 50 mA a lane), in the rows' halo (every
channel rail keeps a stack of each net) or in the slew limit on ports and lane
outputs. It did not check pad heights against the wide-metal spacing on M5
and M7, or the hold buffers that the new repeaters brought.

Review of the rail end straps
-----------------------------

``top-signoff-5`` missed static drop on VSS (2.48%) at the end of the west
region's rows, and the grid gained narrow rail end straps, rail end fill and
a limit on how far a rail may run past its last stack (specification, Top).
The first form of that change (0.496 um pairs, a 4.0 um limit, one VDD strap
at the east edge) was reviewed against the requirements and the changed
section, with a grid built on the floorplan and the flow's DRC deck run on
the supply shapes of four windows. The findings below were fixed before the
build, except where the fix column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The 4.0 um limit allowed one 36 uA driver at a rail end, but the miss
       had two in the last 1.7 um. With both at the end of the 3.97 um VDD
       end at the core's west edge, or the 3.95 um VSS end at the east
       region's inner edge, the drop is 15.7 mV (2.24%).
     - high
     - The limit is derived with 72 uA at the end and is 3.2 um. The east
       inner edge has a VSS and VDD pair of 0.48 um straps (ends 0.21 and
       1.07 um). The core's west and east edges, where no strap fits beside
       the pattern's outer pairs, get rail end fill on the sites beyond the
       limit.
     - ``make top-check-floorplan`` (``rail_stacks`` fails on the
       ``top-route-9`` database, 7.66 um); sign-off ``ir``
   * - E2
     - The span figure left out the driver. A 10.8 um span with 17 uA/um and
       a 36 uA driver in its middle drops 13.4 mV, above the 12.6 mV aim.
     - medium
     - Not changed. 13.4 mV is 1.91%, inside the top's 2.0% share. A pitch of
       10.27 um or less would meet the aim, and would move every stack.
     - sign-off ``ir`` (drop read at mid-span)
   * - E3
     - The 0.8 um pairs stood 0.496 um apart. M9 asks 0.5 um beside a strap
       over 0.5 um wide, and the deck flagged M9.S.7 on all three pairs.
     - medium
     - The pairs are 0.64 um apart, the VSS strap one 144 nm step lower.
     - the flow's deck on the supply shapes of the same four windows of the
       new grid: no M9.S.7 marker (sign-off counts the rule as stock)
   * - E4
     - The stated M5 clearances (43 and 47 nm against 24 nm) ignore the
       72 nm that M5 asks beside a shape over 25 nm wide. Each column takes
       11 M5 tracks, not 9.
     - low
     - The specification says so. No offset recovers them.
     - global routing congestion of the build
   * - E5
     - Every M2 to M9 stack has a single V5 cut, 11.8 ohm of its 29 ohm.
     - low
     - Not changed in this build. The specification states the single cut.
     - sign-off ``ir``
   * - E6
     - The stated 2 um reach of pdngen's cut did not match two 0.8 um straps
       that stood 1.68 um from a pattern strap.
     - low
     - Measured on single straps: a 0.8 um strap survives at 1.536 um and is
       cut at 1.392 um. The specification gives 1.5 um.
     - the grid of the build (all seven pairs present)
   * - E7
     - The channel rows between lanes 0 and 1 have one VSS stack each, 6.5 um
       from the west end. With a clock driver at a channel end, a strap pitch
       drops 15.9 mV.
     - low
     - Channel rows get their own limit of 8.2 um, derived with one driver,
       and rail end fill where a rail runs past it.
     - ``make top-check-floorplan`` (6.38 um between lanes)
   * - E8
     - The top VDD pin segment of each lane (lane x 1.08 to 23.23 um) has no
       stack, because a VSS M8 strap covers it.
     - low
     - Not changed. The lanes' other pin rows have at least five stacks each
       and the supply check passes (nine in ten crossings).
     - ``make top-check-floorplan`` item ``supply``; sign-off ``ir``

The review found no fault in the new straps' positions on the 144 nm step
and their M3 clearances, in their distance from the lanes and their pins, in
the channel strap that pdngen no longer adds (G1), or in the recomputed rail
resistance and limit. It did not run global routing, an IR analysis with
cells or the deck on a full GDS.

Review of the one-cycle decoder and early words
-----------------------------------------------

Release 1.1 widens the count decoder's detect to 32 bits, so that every
legal codeword resolves in one cycle, and hands each bitstream reader the
next packet's sub-packet early, with its first words fetched into an early
buffer (specification, Decoding a column). The change was reviewed against
the requirements and the changed section alone, by working concrete cases
through it: a 30-bit codeword at each window offset, at a word edge and at a
packet's first and last group, short packets, a skipped significance group
at a packet's start, a packet starting behind a long codeword, aborted and
zero columns, the end of a column, malformed codewords, counter widths and
the loop's timing. The fix column gives what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The next column's first packet could be handed over, and its early
       words read, before the column is complete or known to be aborted,
       which would leave pending slots full or read a half being filled.
     - high
     - No change. The sequencer takes a column only once its half is
       filled, when its zero and abort flags are known, so no early word is
       read from a half that is still being written. The changed section
       left this out.
     - bench ``malformed``, ``abort_skip`` and ``rx_reset`` (aborted columns
       between decoded ones)
   * - N2
     - At 1,600 bytes a column takes 135.7 cycles of ingress, which caps the
       rate at 22.63 at any lane count, under the bar of 22.65.
     - high
     - The bound is derived at the demand of 22.64, and the bar sits 0.01
       above it. The throughput section says so, and the ``geometry`` case
       keeps its columns to 1,504 bytes, where the ingress gives 24.1.
     - bench ``geometry``
   * - N3
     - A 128-bit window that counts the words in flight refills about 16
       bits a cycle. Sixty-four 30-bit codewords in a row lose 55 cycles,
       and a column then takes 831 cycles against the 813.8 that the bar
       allows.
     - high
     - A landing queue of two words. The window and the queue take 256 bits
       together, so three words can be in flight, and every word enters the
       window from the queue.
     - ``tests/count_decoder_cycles.sh`` (runs of 30-bit codewords, no
       codeword waits with 32 bits in the window), bench ``geometry``
       (23.19 in a bench run before the queue was added)
   * - N4
     - The end of a column was not defined. Cancelled too early it loses
       data words of the last groups, and a cancel that ignores the half
       kills an early request of the next column.
     - high
     - No change. The cancel comes with the column's last beat leaving the
       output stage, after every reader has finished, and stops only words
       owed on that half. Early requests go to the other half and do not
       wait for it.
     - bench ``packets`` (sub-packets longer than their bits)
   * - N5
     - The hand-over waited for every reader's slot, and the sign reader's
       frees five cycles after the previous header, so a packet of one
       four-group band cost up to four cycles.
     - medium
     - Each reader now takes the next sub-packet as soon as its own slot is
       free. The header still waits for the sign reader, so a packet of one
       four-group band can cost up to two cycles more than its header. This
       is listed as open.
     - bench ``geometry`` and ``short_packets``
   * - N6
     - The plan budgeted the detect and select, but the request path and
       the merge of a landing word could bind first.
     - medium
     - Room and ready are registered, so a request starts from registers.
       With words merged straight from the arbiter the merge bound at
       placement (+14.8 ps). Every word now passes the landing queue, and
       the worst path is the refill shift from the registered fill level.
     - lane placement timing and sign-off (run record of release 1.1)
   * - N7
     - The added logic raises the starting utilization of the frozen
       outline from 52% to 56.2%.
     - medium
     - The outline stays as frozen, because the outline goal of the
       specification and the top floorplan rest on it. The starting
       utilization is listed as a miss (``lane_start_utilization``) in
       release 1.1. Release 1.2 derives the outline again at 52%, and the
       row is gone (review of the release 1.2 floorplan).
     - ``make lane-check-floorplan``, lane routing and sign-off
   * - N8
     - The restart left the fill level, ``ready`` and the drop count open,
       and a padded sub-packet blocks the early fetch.
     - medium
     - At the restart the fill is 64 bits for each landed early word, and
       ``ready`` needs 32 bits or nothing left to come in the sub-packet or
       the queue. A word landing in the restart cycle goes to the old window
       or is dropped, and an early word lands only when no old word is
       owed. A sub-packet longer than its bits delays the early fetch until
       its extra words are requested, which costs cycles but no data.
     - ``tests/count_decoder_cycles.sh``, bench ``packets``
   * - N9
     - Read literally, the request rule ignored words in flight, which
       could overfill the window.
     - low
     - No change. The room flag is indexed by the words in flight.
     - ``tests/count_decoder_cycles.sh``
   * - N10
     - The fill level wraps when a malformed codeword is cut at the end of
       its sub-packet.
     - low
     - Not changed, to keep a compare out of the loop. Such a column is
       undefined, and the decoder goes on taking one codeword a cycle with
       no request until the next restart sets the fill, so the lane does
       not stall.
     - bench ``malformed``

The review found no fault in a 30-bit codeword at the top of a full window,
across a word edge, with exactly 32 bits in the window, or as the first or
last group of a packet, in a skipped significance group at a packet's
start, in a packet that starts behind a long codeword, in malformed
codewords with 32 bits or more in the window, or in the read pipeline of
three cycles. It did not see the RTL or run a simulation.

Review of the release 1.2 floorplan
-----------------------------------

Release 1.2 derives the lane's outline again from the release 1.1 netlist at
52%, which makes the lane 120.96 x 113.94 um and the top 426.17 x 263.52 um,
and ties the top's M9 pattern and rail end pairs to the lanes' edges
(specification, Floorplan and clocking). The changed section, the port
budgets and the pin order summaries were reviewed against the requirements
with hand calculations on the pin order files, the kit's technology LEF, its
DRC deck, the flow's wire RC and the slow Liberty. No tool was run in the
review. The delays below are repeater estimates of 0.88 ps/um at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The 1.6 um M9 straps of a pair stand 0.416 um apart, and the narrow
       pairs 0.64 and 0.384 um, where the technology LEF's spacing table and
       the deck's M9.S.8 read 1.0 um beside a wide strap.
     - high
     - No change in this release. The pairs are those of release 1.1, whose
       top passed sign-off's ``drc`` in ``release-6``. A fault there fails
       the top's sign-off.
     - sign-off ``drc`` of the top in ``release-7``
   * - R2
     - Two 36 uA clock drivers in the middle of a 10.8 um region span drop
       3.1 mV + 30 ohm/um x (72 uA x 10.8/4 + 17 uA/um x 10.8\ :sup:`2`/8)
       = 16.4 mV (2.34%), over the top's 2.0% share. The rail end limit
       counts two drivers, the span case (E2) only one.
     - medium
     - Not built, as E2. The top's measured drop was 1.61% (VDD) in
       release 1.1.
     - sign-off ``ir`` of the top in ``release-7``
   * - R3
     - The outer straps reach past the core's edges, so pdngen centres their
       stacks 71 nm (west VSS) and 333 nm (east VDD) off the strap centres,
       and the pairs between lanes 1 and 2 and at the east region's inner
       edge stand 12 and 24 nm off the 144 nm step. Beside those stacks the
       nearest free M3 track can clear a pad by less than 18 nm.
     - low
     - The stack column fill is taken from the M2 via shapes that pdngen
       writes, so no cell stands under a shifted stack. pdngen's 12 and 24 nm
       stay the same when the pairs move by 0.036, 0.08 or 0.432 um, so
       release 1.1 had the same offsets between the lanes and routed clean.
       The outer stacks are new.
     - detailed routing and sign-off ``drc`` of the top in ``release-7``
   * - R4
     - The plan said every inner region edge is within 1.9 um of a stack of
       each net, and that rail end fill takes 0.77 um at the west edge. The
       west region's inner VSS stack is 2.44 um from lane 0, and the west
       edge needs no fill.
     - low
     - Text corrected to 2.5 um and to no fill at the west edge.
     - ``make top-check-floorplan`` (``rail_stacks``, 2.67 um the longest
       region end in ``top-place-12``)
   * - R5
     - The region widths do not follow from 40% over the core's height
       alone (18.89 and 16.94 um of cells at 40% over 261.36 um).
     - low
     - Text corrected. Each width also holds the core margin and the lanes'
       halo, rounded up to steps of 0.432 um.
     - ``outline.tcl`` log, ``top-place-12``
   * - R6
     - The plan gave 230 lane pins. The pin order file has 213 (68 north,
       145 south).
     - low
     - Text corrected.
     - ``make lane-check-floorplan`` (``pin_order``)
   * - R7
     - ``coef_valid`` and ``coef_ready`` sit 12.8 um north of the die's
       centre, so slice 3 of the south row lies on the north half, where the
       pin order file said each slice faces its row.
     - low
     - The pins stay at the centre of the six slices that have lanes, and
       the file's header says so.
     - ``make top-check-floorplan`` (``pin_order``)

The review found no fault in the lane's outline (51.97%) and its bank
column (95.0 um of 111.78), the pin pitch and track alignment on every lane
and top edge, the spine's capacity for the shared dispatch bus (199 nets on
696 tracks) and the outer channels' for the coefficient buses (204), the
rail ends at the new positions (all within 3.2 and 8.2 um), or the port
budgets. Its estimates gave +248 ps from lane 3 to its merger slice
(462 um), +70 ps for ``out_credit`` back to lane 3, and +94 ps from the
merger to the east pins. ``coef_ready`` is taken by the skid stage in the
east region, whose 1.1 margin (+3.0 ps after the useful skew ECO) the
narrower east region may cost 2.5 to 7.6 ps. The review did not measure the
SRAMs' clock lead in the taller lane. The lane's clock tree step then gave
66.3 ps at FF and 153.3 ps at SS, against 60 ps (``lane-route-12``).

Review of the release 1.3 margin changes
----------------------------------------

Release 1.3 takes its margin from two RTL changes (specification, RTL
freeze): the skid stage drives the coefficient bus from an output register
(K1), and the count decoder's refill shift takes its select from registered
copies of the fill level. Both were reviewed before they were built, against
the requirements and the changed plan alone, by working cases cycle by cycle
in models of both changes: every ``coef_ready`` and source pattern over 12
cycles, stalls of 1, 2 and 10 cycles, resets at six phases, scan loads, and
300 random codeword streams with restarts, landings and fill levels of 0,
32, 64, 65 and 128. The models found no lost, repeated or reordered beat and
no cycle where a copy differs from ``window_bits``, and a rate equal to the
share of cycles with ``coef_ready`` high. The table lists the faults found.
The output register skid stage (K1, and M1, M2, M6 and M7 below) is no longer in
the RTL. The skid stage is the two-entry FIFO again, which the specification
describes (Merger and skid stage).
M8 came from the first lane placements after the review, and its fix (eight
copies sharing one shifter) was not reviewed again. It keeps the reviewed
rule that every copy loads what ``window_bits`` loads, and the unit test of
M5 checks all eight.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``coef_ready`` meets 403 load selects along the east edge, and the
       plan gave that tree no budget. A wire-load estimate that read the
       release 1.2 path 150 ps too well could not settle it. The first
       placement (``top-place-13a``) missed by 255.6 ps, with the tree
       left by ``repair_design`` at the 320 ps slew limit (a NOR2x1 and
       two BUFx2 at 150 to 240 ps of slew).
     - high
     - Each slice has its own copy of the output flag, so that
       ``coef_ready`` meets it in a gate beside the slice's pins, and
       ``coef_valid`` has a flag of its own. The top's placement repairs
       setup with ideal clocks after resizing, with a 20 ps margin.
     - top placement timing (``top-place-13b`` and ``top-place-13c``),
       sign-off ``slack``
   * - M2
     - The shortest ``coef_ready`` path, into the valid flags, is about
       41 ps at FF against 78 ps for the release 1.2 path into the read
       pointer copies, and release 1.2 kept only 2.8 ps of hold there with
       the skid stage clocked late.
     - medium
     - The SDC already sets a minimum input delay of 0 on ``coef_ready``,
       and the flow repairs hold after the tree with a 10 ps margin. With
       the output register the skid stage no longer needs a late clock.
     - sign-off ``slack`` (hold at FF)
   * - M3
     - A keep attribute on a register's declaration does not stop Yosys
       from merging equal flip-flops (28 copies became 7 in a test), so
       the copies would be lost.
     - medium
     - The keep attribute sits on each copy's ``always_ff`` block, which
       keeps every copy. ``tests/refill_copies.sh`` counts the copies in
       the synthesized lane netlist.
     - ``tests/refill_copies.sh`` in CI, which fails on a netlist with the
       copies merged (``tests/cases/refill_offset_merged.v``)
   * - M4
     - The plan did not say which reset the skid stage takes. Taken from
       ``core_rst_n`` directly, a pulse between two edges would reach
       ``output_reset_n`` but not the stage, and beats would move while
       ``coef_valid`` is low.
     - medium
     - No change. The stage takes ``merger_reset_n``, a registered copy of
       the synchronized core reset, which holds every pulse for at least
       two edges. A beat that moves in the cycle between ``coef_valid``
       falling and the stage's reset is lost with every other beat that
       the reset clears.
     - bench ``core_reset`` and ``core_reset_traffic``,
       ``tests/skid_stage.sh`` (resets in mid-traffic)
   * - M5
     - The plan named no test for either change, and
       ``tests/count_decoder_cycles.sh`` counted cycles only, so a wrong
       copy in one part of the window would have passed it.
     - medium
     - ``tests/skid_stage.sh`` checks order, hold, occupancy, room and
       rate under ``coef_ready`` patterns, stalls and resets. The count
       decoder testbench checks every copy against ``window_bits`` and the
       pop in every cycle, and sweeps the pop through every fill level
       from 0 to 64.
     - ``tests/skid_stage.sh`` and ``tests/count_decoder_cycles.sh`` in CI,
       each seen failing on broken copies of the RTL
   * - M6
     - The user flags of the output register and the skid entry have a
       reset, but their clock gates open only on a push or a full skid
       entry, so a reset never clocks them.
     - low
     - Both gates also open while the reset is asserted.
     - ``tests/skid_stage.sh``, four-state reset simulation
   * - M7
     - The plan's count of flip-flops left out ``skid_valid``, and each data
       bit now passes two multiplexers.
     - low
     - The specification gives the counts: 402 output and 402 skid flops
       and nine flags, against 804 entry flops and 24 pointer copies.
     - lane and top synthesis
   * - M8
     - Four copies of the refill select still left each copy bit a fan-out
       of about 60 through a BUFx6f (``lane-place-13a``, +19.8 ps placed),
       and eight copies each with a shift operator of its own grew the
       lane's cells from 4,052 to 4,321 um2, 54.0% starting utilization
       (``lane-place-13b``).
     - medium
     - Eight copies, one for each 16 bits, and the shifter written out
       stage by stage with each bit's select from its own copy, so that the
       copies share one shifter (4,059 um2, 52.0%, ``lane-place-13c``).
     - lane placement timing and ``make lane-check-floorplan``

M1's fix holds at placement only. Once the tree is built, the capture
flop's early clock at SS takes about 60 ps more from the ``coef_ready``
paths, and the top of the working build missed by 42.6 ps after detailed
routing (run record of release 1.3, working build with spares), which is
what the review's finding foresaw.

The review also read the present skid stage's room flag as halving the rate.
That reading dropped the ``head_valid`` term, which Verilog's precedence
keeps, and the release 1.2 bench gives 23.74 coefficients per cycle.

Review of the spare cells
-------------------------

The spare cell clusters of release 1.3 (specification, Spare cells) were
reviewed against the requirements and the specification's section alone,
after the first placements with spares. The review worked metal-only ECOs
that need an inverter in the middle of the lane, a flip-flop on
``core_clk`` and a chain, a fix at a channel crossing and a gate input held
high, the grid's reach at the corners and beside the SRAM keep-outs, and
what each stage of the flow can do to a spare. The section given to the
review ended before the paragraph on ``scripts/check_spares``, so its
first finding, that no check reads the final netlist and DEF, does not
hold. The check compares every spare's master, place, orientation, tie net
and open outputs with the list written when the spares were placed, and
fails on a spare moved, turned, resized, unfixed, missing, renamed or
extra, an input off its cluster's tie net and an output in use.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A flip-flop of a channel crossing's cluster stands 127 to 136 um
       from the nearest flip-flop of the top, so a metal ECO that clocks it
       needs a long clock wire, 16 to 28 ps of delay and some 20 fF on the
       leaf that it taps.
     - high
     - No change in release 1.3. The specification states that a crossing
       flip-flop is clocked only through the cluster's own BUFx4f on a wire
       from the nearest ungated ``core_clk`` leaf, and that such an ECO is
       timed again at SS and FF before it is taken. The channels hold only
       repeaters, so the crossing clusters are there for gates.
     - not run: no ECO has used a spare
   * - C2
     - A spare flip-flop clocked from a leaf adds 3 to 4 fF, about 3 ps on
       every sink of that leaf, and the nearest flip-flop may be on
       ``rx_clk`` or behind a clock gate.
     - medium
     - The specification names the nearest ungated ``core_clk`` leaf and
       the new timing run that such an ECO needs.
     - not run
   * - C3
     - A spare flip-flop that an ECO puts on a chain inverts the shift data
       behind it (SDFHx1 has only QN), and the scan shift check counts the
       spares apart by name.
     - medium
     - An ECO that uses a spare writes a new spare list, without the spares
       it used. ``check_spares`` fails until it does, and the scan shift
       check then traces the used flip-flop like any other.
     - ``check_spares`` (fails on a spare with an output in use)
   * - C4
     - One TIELOx1 holds 46 inputs in a lane cluster and 36 in a top
       cluster, and its net is do-not-touch, so no repair would mend a
       limit on it.
     - medium
     - No change. The kit's TIELOx1 has no capacitance or fanout limit, and
       the SDC sets none, so sign-off's ``electrical`` has none to judge on
       these nets.
     - sign-off ``electrical`` at both levels
   * - C5
     - The tied-off flip-flops leave D, SI and SE as endpoints without a
       clock, and a gate on unconstrained endpoints could fail.
     - medium
     - Sign-off's ``constrained`` takes a constant clock pin as stopped.
       The early run on the placed lane with its spares passed 19 of 19.
     - CI ``early_lane``, sign-off ``constrained``
   * - C6
     - The do-not-touch mark is kept in the database only. A stage that
       read a DEF or a netlist would lose it, and ``remove_buffers`` would
       then delete the spare buffers, whose outputs are open.
     - low
     - Every stage and ECO starts from the flow's database, which keeps
       the mark. No stage reads a DEF or a netlist back.
     - ``check_spares`` on the final netlist and DEF
   * - C7
     - Each cluster has only a low tie, so a gate input that must be high
       has no source of its own.
     - low
     - The specification gives the rule: a spare inverter or NAND, NOR,
       AOI or OAI gate with its inputs tied low gives the high level.
     - not run
   * - C8
     - The reach is measured to a cluster's place, but a master with one
       instance in the cluster (XOR, AOI, OAI) can stand up to about 5 um
       from it, so an XOR can be about 29 um away.
     - low
     - The specification says so.
     - ``lane-place-spares-1``
   * - C9
     - The sentence on crossings said that each vertical channel crosses
       the spine and both outer channels. Each vertical channel lies in one
       row and meets two horizontal channels, six crossings in all.
     - low
     - Text corrected.
     - ``top-place-spares-3``

The review found that the count (1.05% of the lane's cells and 1.16% of the
top's) and the mix hold the request, that 46 um2 of spares add 0.35 points
of starting utilization, that the middle of the lane has 12 inverters within
20.4 um, and that placement, the tree's legalization, fillers, the ECO's
legalization, the repair commands, the Vt swaps, ``global_connect`` and the
top's release of FIRM cells all leave the spares as placed.

Review of the data reader queue and the fixed column bases
----------------------------------------------------------

The repair of the data reader's rate and of the column bases was reviewed
against the requirements and the changed plan alone, before it was built.
The plan then gave the data reader a queue of seven words and its own early
buffer of two. The review worked restarts with words queued and in flight,
short, empty and overrunning sub-packets, resets one cycle after a grant,
coefficient bus stalls, geometry changes of one slot at six and eight lanes,
and the arithmetic of the refill, the bank load and the count store. The
table lists its findings. The built design differs from the reviewed plan in
R1's fix (early words in the queue) and in the queue of four words that the
lane's area allowed, and that part was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R1
     - With two early words (32 nibbles) a packet that opens with groups of
       15 bitplanes stalls for one or two cycles before its own fetch lands,
       up to 16 cycles a column at eight packets.
     - medium
     - The next sub-packet's early words, up to four, land in the data
       reader's landing queue behind the running words, and the first one
       enters the emptied window at the header, so the fetch runs on across
       the boundary.
     - ``planes_packet_starts`` (column time check, 780 cycles at most
       against 781 to 783). The release 1.2 reader misses by up to 35
   * - R2
     - The plan left open how words of the finished sub-packet are dropped,
       whether early words hold credits, and what happens to an early word
       that lands in the restart cycle.
     - high
     - Words of the finished sub-packet that are still in flight are
       dropped in order as they land, as in release 1.2. Early words land
       only after every running word, so the running words are the oldest
       in the queue and the restart drops them by moving the read pointer to
       the first early word. Early words hold credits like the others, and
       one that lands in the restart cycle goes straight to the window.
     - ``planes_packet_starts``, ``planes_one_lane``, the testbench runs
   * - R3
     - A length field that runs past the half or falls short of the groups
       can read into the other half or let the fill level wrap.
     - medium
     - Unchanged: word addresses wrap inside the half, a read into the half
       being written waits, and the column's end cancels words still owed.
       The ``malformed`` and ``abort_skip`` runs hold the aborts. A fill
       level that wraps on a short length gives wrong coefficients of that
       malformed column only.
     - ``malformed``, ``abort_skip``
   * - R4
     - A half handed back while a read to it is still in the pipeline could
       meet a write.
     - medium
     - Unchanged: the hand-back waits until no grant, pin or output stage
       holds a read of that half.
     - ``backpressure``, ``short_packets``
   * - R5
     - Empty and short data sub-packets were not defined.
     - low
     - The early fetch stops at the sub-packet's length, and the window is
       ready at once when no word of the sub-packet is left to come.
     - ``residual``, ``packets``
   * - R6
     - A word landing after a reset could take an in-flight counter below 0
       and hang the reader.
     - medium
     - The read pipeline's valid flags and the landing flag reset with the
       counters, the queue count and the queue pointers.
     - ``core_reset``, ``core_reset_traffic``, ``make reset-sim-compare``
   * - R7
     - When the slice start comes in the activating header, a stale bit set
       after its clear would zero the whole new slice.
     - medium
     - A column with ``slice_start`` 1 is never sent as zeros, and its
       completion clears its stale bit after the move has set it.
     - ``reconfigure``, ``reconfigure_slots``
   * - R8
     - The read latency to the window now depends on the queue.
     - low
     - A word waits in the queue only while the window holds more than 48
       nibbles, which is at least three groups of work, so no group waits
       for it.
     - column time check
   * - R9
     - The queue adds about 450 flip-flops a lane, and the lane outline at
       52% must be derived again.
     - medium
     - The queue has four entries that also take the early words, each
       behind a clock gate, and the separate early buffer is gone. The lane
       grew by 105.6 um2 of cells, and three more rows keep it at 52.7% at
       start in 13,880.2 um2, inside the die area goal.
     - ``make lane-check-floorplan``, ``goals``
   * - R10
     - Synthesis can merge the skid stage's 24 read pointer copies.
     - low
     - Each copy toggles from its own output and keeps its keep attribute,
       as in release 1.2.
     - top sign-off ``slack`` on ``coef_data``
   * - R11
     - Small slot geometries meet the demand only at the 8K60 line rate. Four
       slots of four columns at 3.75 times that rate would need 24 Gcoeff/s
       on 16 columns.
     - low
     - The specification states the rate of four slots of four columns at
       six lanes and its demand at the same line rate.
     - not run

The review found these claims to hold: four credits over a four-cycle round
trip carry one word a cycle, the fill never falls below 16 nibbles while
words keep coming, no reader starves under the data-first arbitration (a
bank is free at least once in three cycles), a group of 15 bitplanes beside
a 30-bit codeword loads each bank about 0.74 reads a cycle, the fixed bases
map the 60 global indices onto distinct count store entries at six and eight
lanes (240 and 192 of 256 words), and the two-entry FIFO of the skid stage
carries one beat a cycle and resumes without a gap.

Review of the bank arbitration by slack
---------------------------------------

The bank arbitration by slack was reviewed against the requirements and the
changed plan alone, with a cycle model of the four readers and two banks.
The first form was built into the RTL before the review ended, so the
review's fixes S1, S2, S3 and S7 went into the RTL afterwards, and the lane
was laid out from the second form. The reviewed plan gave early words a
slack as if their header were always three cycles away, took three cycles
off a running word and floored slack at zero. The model worked eight-group
packets at 15 bitplanes, back-to-back four-group packets, long empty runs
with the next column pending, first words that all fall in one bank, padded
sub-packets and 2,500 random legal columns. The table lists its findings.
The model reads the plan where it is silent, and its own failure counts
are the model's, not the RTL's.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - S1
     - An early word ranked as if its header were three cycles away. A far
       packet's early word at slack 0 then took a bank from a data word
       with no slack left, and packet 1 of an eight-group column stalled a
       cycle (137 of 1,000 random columns in the model).
     - high
     - The sequencer counts the groups before its next header
       (``header_distance``, at most 7), and an early word's slack is that
       count plus the restart delay plus what the earlier early words hold,
       less five.
     - ``grants`` cases and ``geometry`` (column time check).
       ``grants_random`` passes on both forms, so no case here shows the
       fault on the RTL
   * - S2
     - A word granted in cycle ``t`` is used from ``t + 4``, so taking three
       cycles off a running word's supply ranks it a cycle late. The count
       row listed five words, which the window and queue alone cannot hold.
     - medium
     - Four cycles come off. Held words include the words in flight, which
       is how five count words arise.
     - column time check on all seven cases
   * - S3
     - After a four-group packet the sign reader gets the next sub-packet
       only at the header, so its early word had a slack of 1 but was ranked
       at 4, and the sign stage waited three cycles.
     - medium
     - The header distance covers it (S1).
     - ``grants_four_groups``, ``geometry`` (packets after bands 8 and 16)
   * - S4
     - A data sub-packet that ends in whole padding words holds the data
       reader's four credits with them, so the next packet's early fetch
       starts late: one cycle with two padding words, three with four.
     - medium
     - Built in the review of padding words and early slack (W1 to W3):
       the data reader stops and drops running words beyond a bound on what
       the packet can still take, and the other readers fetch early words
       beside their running ones.
     - ``padding_words``, ``padding_all_words``
   * - S5
     - Early words of the next column could be read from a half that is
       still being written.
     - medium
     - No change. A request into the half that the writer holds open
       waits (``blocked`` in the read arbiter), and a half is handed to the
       sequencer only once it is full.
     - bench ``packets``, ``rx_reset_columns``
   * - S6
     - The plan did not say that the measured rates are six-lane figures,
       and the bits per coefficient that it gave for 1,504-byte columns
       belong to 1,600 bytes.
     - medium
     - The specification says that the testbench runs six lanes, and gives
       3.4 and 4.0 bits per coefficient at 1,600 bytes and 3.1 and 3.8 at
       1,504.
     - bench ``geometry`` at six lanes (23.61)
   * - S7
     - Slack floored at zero let a dry reader lose a tie to the data reader
       with a word in hand, and the data reader can ask one bank twice in a
       row at a sub-packet boundary.
     - low
     - Slack runs from -8 to 7, so an overdue reader ranks first. The
       specification says that data alternates banks inside a sub-packet.
     - column time check
   * - S8
     - The plan left open each reader's first use after the header, the
       rank of an early request still waiting at the restart, and the
       encoding of negative slack.
     - low
     - The specification gives the restart delays and the encoding. A
       waiting early request becomes a running one at the restart, because
       the fetch's running words then include it.
     - column time check

The review found these claims to hold: full groups inside a packet never
stall (the data reader's credits carry 64 bits a cycle against 60, the count
reader's 48 against 30), one-band packets back to back wait at most two
cycles, an empty run with the next column pending never stalls, no request
waited more than six cycles in 500 random columns without padding, and the
throughput arithmetic checks. It did not check the writer, the count store,
resets, the arbiter's timing at 943 ps, or whether real streams carry whole
padding words inside sub-packets.

Review of padding words and early slack
---------------------------------------

The repair of two column time faults was reviewed against the requirements
and the changed specification alone, with cycle tables of the readers at a
packet start. The first fault ranked a reader's first early word by the
packet after its own once that packet's header had left the sequencer. The
second let whole padding words at the end of a sub-packet hold back the next
packet's early fetch, in the data reader by holding its credits and in the
other readers by keeping their running fetch open. The reviewed form gave
early words a distance of 0 after their header, let the significance, count
and sign readers fetch early words whenever they have no running word to
request, with a tag for every word in flight, and bounded the data reader's
running words at 15 nibbles for each group still to come. The RTL of that
form was written before the review and passed the column time cases. W5 and
W6 changed the RTL afterwards. The first placement of the lane then read
-35.6 ps against -21.8 ps for the RTL of ``d00bd77``, on the early-word slack
into the bank arbitration and on the data reader's refill select, so the
early slack is now a register (two cycles off instead of one) and the
refill select keeps its old form. The lane was laid out after these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - W1
     - With the bound met exactly and the last groups at 15 planes, the
       window holds 60 bits for the last group, and a window that waits for
       64 bits never steps.
     - high
     - No change to the RTL, which steps with fewer than 64 bits once no
       running word is left to request, in flight or queued. The
       specification now says so.
     - ``padding_words`` (every fourth column ends each packet in three
       groups of 15 planes before the padding)
   * - W2
     - Early words of the next column could be read from a half that is
       still being written, now that they are fetched long before the
       column ends.
     - high
     - No change. A half is handed to the sequencer only once it is full,
       and a request into the half that the writer holds open waits (S5).
     - bench ``packets``, ``rx_reset_columns``
   * - W3
     - Read as written, the data reader dropped words only once every
       running word had been requested, which padding words behind a full
       queue never allow.
     - medium
     - The specification says that a met bound counts the sub-packet as
       fully requested, as the RTL does.
     - ``padding_words``
   * - W4
     - The drop wording allowed a needed word in flight to be dropped.
     - medium
     - Words in flight are dropped only when the queued words kept already
       cover the bound, and a dropped word writes no entry, by its tag.
     - ``padding_words``, ``padding_all_words``
   * - W5
     - The bound turns the header distance into an input that decides
       data, and the specification neither named the stages that the tokens
       cover nor stated that the distance never reads low.
     - medium
     - The specification names the input buffer and stages 1 to 3 and
       states the rule on the distance. The grant monitor checks the
       distance against a model, and a distance that read low could now drop
       a data word, which the bench would see in its beats. The drop also waits for a cycle in which the
       window takes no word, which keeps it off the restart path.
     - grant monitor in the ``planes``, ``grants`` and ``padding`` runs
   * - W6
     - In the cycle after a count or significance restart, and from an
       early significance restart to the cycle after the header, the
       registered distance describes the packet before. The next packet's
       early words then ranked at -5 and could take a bank from the sign
       reader's first word.
     - medium
     - The distance reads 7 in the cycle after a restart, and the
       significance reader takes 7 from an early restart to the cycle after
       the header.
     - column time check on all cases
   * - W7
     - A zero column's header might restart the readers and drop the next
       column's early words.
     - medium
     - No change. A zero column's header restarts no reader, which the
       specification now says.
     - bench ``abort_skip``, ``malformed``
   * - W8
     - An early word that lands in the restart cycle could be lost.
     - medium
     - No change. Its tag is early, so it enters the new window or the new
       running list behind the landed early words.
     - bench, every case (no case is known to land an early word in the
       restart cycle of each reader)
   * - W9
     - The slack text said that far-off early words carry 7 and lose only
       to words four cycles from running dry.
     - low
     - The specification gives the first early word's slack while the
       distance reads 7 (now 1, 3 and 5, because the slack is registered
       behind the distance), and says that such words lose to every running
       word with as much slack or less.
     - grant monitor
   * - W10
     - Four tags suffice only if a landing and a grant share a cycle with
       the list full.
     - low
     - No change. A landing frees its tag in the cycle in which a grant
       takes one.
     - ``tests/count_decoder_cycles.sh`` (landing after three and four
       cycles)

The review found these claims to hold: inside a packet the lag of the
registered distance only counts groups twice, after the header every group
of the running packet is in the pipeline, the data window keeps 60 bits a
cycle with four credits, a restart with three or four early words sustains
60-bit groups, the bank load of a 15-plane group stays at 0.74 reads a
cycle because the new early requests add no words, and the throughput
arithmetic checks. It did not read the RTL, the sequencer's distance logic
or the measured rates.

Review of the padding bound after short packets
-----------------------------------------------

A packet after a short packet whose data sub-packet ends in padding words
still started late, because the data reader's bound counted the next
packet's tokens and the drop waited for a cycle without a landing. The
changed rule counts only the count decoder's groups ahead of its first
header, takes the stage 3 group's own bitplanes, and drops surplus running
words in any cycle. It was reviewed against the requirements and the changed
specification alone, with cycle tables at packet boundaries. The RTL of the
change was written before the review and passed the column time cases. The
review changed the specification's wording and no RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - P1
     - In the restart cycle the distance is still taken as 0, so a bound
       taken then could stop a dense new packet after its first few groups.
     - high
     - No change to the RTL. A restart overrides the stop and every drop in
       its cycle, and the cycle after it reads a distance of 7, which leaves
       no bound. The specification now says that nothing is stopped or
       dropped in either cycle.
     - bench beats of ``planes_packet_starts`` (a packet of band 0 alone,
       then packets that open with groups of 15 bitplanes) and
       ``grants_random``. No case has a four-group band followed by 64
       groups of 15 bitplanes.
   * - P2
     - Read literally, a distance of 7 added nothing to the bound, which
       would stop a long packet early.
     - high
     - No change to the RTL, which has no bound while the distance reads 7.
       The specification says so.
     - bench beats of ``geometry``, ``order_planes15`` and
       ``planes_one_lane``
   * - P3
     - If the data reader restarted before its own header left the count
       decoder, its groups would sit behind the first header and not count.
     - high
     - No change to the RTL, which restarts as the header enters stage 3.
       The specification now states it, so a header in the input buffer or
       stages 1 and 2 always belongs to a later packet.
     - bench beats of every case
   * - P4
     - A header in stage 3 was not said to end the count.
     - low
     - No change. The restart happens as a header enters stage 3, so the
       stage never holds the next packet's header before the restart.
     - column time check on ``padding_four_groups``
   * - P5
     - The text both dropped and kept a word that lands into an empty queue
       while the window takes it, and it left open when a dropped word's
       credit returns.
     - low
     - Wording only. Such a word goes into the window and is kept, and a
       dropped word's credit returns in the cycle of the drop while its tag
       stays until it lands, as the RTL does.
     - ``padding_short_packets``, ``padding_geometry``
   * - P6
     - No checker compares the bound with what the packet still needs, so a
       bound that read low would show only as a wrong beat in a run that
       happens to need the dropped word.
     - medium
     - Not built. The bench compares every beat, and the grant monitor
       checks the header distance, but no monitor checks the bound in
       every cycle. This stays an open weakness.
     - none
   * - P7
     - At the end of a column with no next header the distance was not
       defined.
     - low
     - No change to the RTL. At the last band of a packet the sequencer's
       distance counts the band's remaining groups, whether or not a column
       follows. The specification says so.
     - bench ``short_packets`` and the last packet of every case

The review found these to hold: the issue's short packet now releases its
credits about three cycles after the restart of the packet before, a packet
of one four-group band meets its two-cycle allowance, and zero columns,
stalls and the first packet of a column only make the bound larger. It did
not read the RTL.
