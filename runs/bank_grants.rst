Bank grants and the lane outline at 52%
=======================================

After the data reader repair the read arbiter granted the data reader
first in every bank, also for early words that it did not need yet. A
significance, count or sign word could then wait four cycles or more at a
packet start, and columns ran one to three cycles over the column time. The
repair gives every request a slack, the cycles its reader can wait before it
runs dry, and each bank grants the least (specification, Decoding a column;
design review S1 to S8). The same build takes the lane outline to 52% of
the present netlist and places the top around it.

Function
--------

Column times with ``tests/column_time.sh`` (locked testbench, six lanes), in
cycles from a column's first header beat to the next column's, against
``768 + P + 5`` and two more after each packet of one four-group band:

======================== =============================== ===============================
case                     data reader first (``670aaa6``)  slack arbitration (``d00bd77``)
======================== =============================== ===============================
``grants_eight_groups``  9 of 42 columns over, worst     every column within its limit
                         782 of 781
``grants_four_groups``   6 over, worst 790 of 789        every column within its limit
``grants_count_words``   7 over, worst 779 of 776        every column within its limit
``geometry``             9 of 240 over, worst 786 of 783 every column within its limit
``workload``             within its limits               within its limits
``planes_one_lane``      within its limits               within its limits
``planes_packet_starts`` within its limits               within its limits
``grants_random``        within its limits (``e3b4a17``) within its limits
======================== =============================== ===============================

Rates on ``d00bd77``: ``workload`` 23.74, ``geometry`` 23.61 (23.60 before),
``order_planes15``, ``12`` and ``10`` 23.61, 23.60 and 23.61. The twelve
sign-off bench cases and the extra bench runs pass.

The arbitration took three forms. The first (``e3b4a17``) ranked early words
as if their header were always three cycles away and passed every case, but
the review of the plan found that a far packet's early word could take a
bank from a running word with no slack left (S1) and that the read costs
four cycles, not three (S2). The second form counted the groups before the
next header, took four cycles off and floored slack at zero, and missed
``geometry`` by one cycle in four columns: after a packet of one four-group
band the significance reader's first word waited behind data words that
also had no slack left. The third form, built here, keeps slack signed from
-8 to 7, so the overdue word ranks first (S7). ``grants_random`` was written
to show S1 on the RTL and passes on the first form too, so no case here shows
S1 failing on the RTL.

Timing of the slack logic
-------------------------

The lane's placement with ideal clocks read -21.82 ps, from the sign
reader's ``more_words`` through the early slack adder and the rank
comparison into the arbiter's address register::

    u_arbiter.ram_addr[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  891.27  913.09  -21.82 (VIOLATED)
    u_arbiter.ram_addr[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  891.21  912.99  -21.78 (VIOLATED)
    u_count_decoder.window[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.63  908.68  -17.05 (VIOLATED)

Repair after the clock tree closed it (+20.08 ps setup, +10.00 ps hold in the
flow, with its 20 and 10 ps margins), so the adder was left in place. A form
with the early slack in a register of its own passed the same column time
cases in a scratch clone and was not committed.

Layout
------

Lane ``lane-grants-1`` is ``make lane-eco lane-views`` on 8 threads from a
clean lane folder, at ``d00bd77``. The first two tries at the lane were
stopped and started again from synthesis after RTL changes (the review's
fixes), so only this one counts. The top ``top-grants-1`` was synthesized
and placed against the lane views of the clock tree stage (``make
lane-early-views``) while the lane was routing, and the final lane views went
into the same folder under the early files' dates before the top's clock
tree, so that make did not run the top again. The final LEF equals the early
one. The lane's insertion delay reads 232.7 ps at TT in the final views
against 198.3 ps in the early ones, and the top's tree was built against the
final figure.

========================== ============================ ============================
stage                      lane                         top
========================== ============================ ============================
floorplan                  52.1% at start, 424 rows,    die 428.33 x 268.92 um
                           14,108.8 um2 die             (115,186.5 um2), west region
                                                        21.60 um, east 19.87 um
placement, ideal clocks    -21.82 ps (the sign reader's +13.78 ps
                           early slack through the rank
                           comparison into the
                           arbiter's address register)
after the tree             +20.08 ps setup, +10.00 ps   +0.72 ps setup after repair,
                           hold (flow, after its        hold repair stopped at
                           repair with 20 and 10 ps     -19.08 ps on a merger scan
                           margins)                     input
global routing             +16.48 ps, no overflow       +2.58 ps, no overflow, hold
                                                        -1.14 ps before the ECO
detailed routing           -0.14 ps (writer's buffer
                           data), 0 violations after
                           15,577, 3,200 and 2,936
ECO                        2 cells resized, +19.87 ps
                           setup, +8.22 ps hold, no
                           Vt swap, no hold buffer
========================== ============================ ============================

The first top placement at a region utilization of 40% failed in detailed
placement (``DPL-0017`` on a dispatcher flop). The taller lane made the core
taller, so the west region came out one width step narrower (19.87 um), and
its via stack columns and rail end fill took 2,649 um2 of its 4,869 um2,
leaving it 97% full with the 2,056 um2 of cells. At 37% the west region is
21.60 um wide and the die stays inside its goal of 115,400 um2.

Sign-off of the lane
--------------------

``lane-record-15``: ``signoff run signoff/kano_lane.toml --record`` on
``lane-grants-1`` gives **SIGNOFF OPEN kano_lane, 27 passed**, with only
``mutants`` open and on the pending list (``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable). It wrote
the lane's rows of ``runs/signoff.csv``.

=========================== ==================== ====================
figure                      ``lane-record-14``   ``lane-record-15``
=========================== ==================== ====================
setup, func SS              +23.3 ps             +19.9 ps
hold, func SS / FF          +21.1 / +7.2 ps      +13.8 / +8.2 ps
die                         13,880.2 um2         14,108.8 um2
cells                       4,840.0 um2          4,857.8 um2
static IR drop              0.36%                0.38%
power (workload)            35.8 mW              35.9 mW
mutants, all / control      96.7% / 90.0%        83.3% / 95.0%
=========================== ==================== ====================

The mutants check draws 30 mutants over the lane, and four of this draw fall
in the slack logic: bit 0 of ``band_last`` stuck at 1 (equivalent, every
value is odd), two single rank comparisons with one bit stuck, and the
four-group condition of the header distance inverted. Each changes only the
order of reads. Three things were tried to catch them: the column time
monitor in a lane extra bench, ``tests/read_grant_monitor.sv`` (which fails
on the header distance mutant in the RTL but cannot bind to the sequencer in
the flattened netlist that sign-off mutates), and three more extra runs
(``grants_random``, ``geometry`` and ``workload`` with the column time check).
The draw stayed at 25 of 30. Hand-made mutants of the same comparisons were
checked for any moved header in eight cases: only the one against the data
reader moves anything (it grants a reader that did not ask), and that one is
not the drawn mutant, because ``grants_four_groups`` in the extra bench
catches it. ``make lane-check-floorplan`` on the final lane passes (52.1% at
the floorplan, four chains of 1,302 and 1,303 flip-flops).

Pictures
--------

Both pictures are made by ``flow/picture.tcl``: the lane after its ECO
(``lane-grants-1``, the four 128x64 banks on the west edge, the count store on
the east edge and the spare clusters in red), which is also the integration
notes' lane picture, and the top after placement (``top-grants-1``, lanes
blue, west region green, east region yellow, channel repeaters cyan).

.. image:: ../doc/images/kano_lane.png
   :alt: kano_lane of lane-grants-1 after its ECO

.. image:: ../doc/images/kano_ed_grants_placed.png
   :alt: kano_ed of top-grants-1 after placement

The top
-------

After placement (+13.78 ps with ideal clocks) the tree of ``top-grants-1``
was built against the final lane views. The flow's setup repair ended at
+0.72 ps, and its hold repair stopped at -19.08 ps on a merger scan input.
Global routing gave +2.58 ps with no overflow and hold at -1.14 ps on the
skid stage's read pointer. A first detailed routing was stopped in its
fourth pass. The second, from the same global route database with
``make NUM_CORES=8 TOP_ROUTE_CORES=14 top-eco`` and the machine otherwise
idle, took 104 minutes:

====== ============ ==========
pass   violations   minutes
====== ============ ==========
0      11,150       22.5
1      1,861        25.7
2      1,301        20.5
3      16           14.0
4      3            5.2
5      3            4.1
6      0            8.5
====== ============ ==========

The flow's report after routing gave setup +11.31 ps and two hold misses.
The ECO and the first hold round left one endpoint within the 5 ps hold
margin (+3.34 ps); the second hold round's pin buffer cost setup (-4.61 ps),
and the last round's setup swaps took it back to +9.50 ps with no hold miss.
The ECO rounds took 7 to 8 minutes each.

Sign-off of the top
-------------------

``top-record-15``: ``signoff run signoff/kano_ed.toml --record -j 12`` on
this build gives **SIGNOFF OPEN kano_ed, 28 passed**, with only ``levels``
open: it reads the lane's verdict, which is OPEN on the pending mutants row.
``drc`` passed and took 43 of the run's 45 minutes. It wrote the top's rows
of ``runs/signoff.csv``.

=========================== ==================== ====================
figure                      ``top-record-12``    ``top-record-15``
=========================== ==================== ====================
setup, worst                +8.5 ps              +8.1 ps
hold, worst                 +2.8 ps              +5.5 ps
die                         112,304 um2          115,186 um2
cells                       5,034.9 um2          5,047.3 um2
static IR drop VDD / VSS    1.46% / 1.39%        1.41% / 1.34%
power (workload)            227.3 mW             229.3 mW
mutants, all / control      96.7% / 80.0%        90.0% / 80.0%
coverage, lines / branches  99.4% / 97.9%        99.1% / 97.2%
=========================== ==================== ====================

``make top-scan-settle`` had never run to its end: the script called
``reset_path`` and ``remove_input_delay``, which OpenSTA does not have. With
``unset_path_exceptions`` and ``unset_input_delay`` it reads, at SS, 2,083 ps
before a ``core_clk`` edge (the merger's scan flip-flops, 2,458 ps after the
launch) and 804.3 ps before an ``rx_clk`` edge. ``make views`` wrote the views
of both levels, and ``make views-check`` passes on them (16 of 16 within
1 ps of the sign-off runs; its clock lines give the integration notes'
arrival table). Flat timing, the scan shift simulation
and the four-state reset check of the final netlists were not run on this
build. The picture of the top after its last round is
``doc/images/kano_ed.png`` (``make top-picture``).
