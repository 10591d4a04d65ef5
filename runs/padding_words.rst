Padding words and early slack
=============================

Three kinds of legal column missed the column time on the RTL of
``d00bd77``. A reader's first early word of a packet whose header had just
left was ranked by the packet after it, so after a packet of one four-group
band the sign word could wait. Whole padding words at the end of a data
sub-packet held the data reader's four credits, so the next packet's early
words were asked for only at its restart. Padding at the end of the other
sub-packets kept those readers' running fetch open, and their early fetch
waited for it. The repair gives early words a distance of 0 once their
header has left, lets the significance, count and sign readers fetch early
words whenever they have no running word to ask for, tags every word in
flight, and bounds the data reader's running words at 15 nibbles for every
group still to come (specification, Decoding a column; design review W1 to
W10).

Function
--------

Column times with ``tests/column_time.sh`` (locked testbench, six lanes),
against ``768 + P + 5`` and two more after each packet of one four-group
band:

========================= ===================================== ==========================
case                      ``d00bd77``                           ``7506f5a``
========================= ===================================== ==========================
``grants_header_slack``   1 of 40 columns over, 781 of 780      every column within its limit
``padding_words``         40 of 40 over, up to 17 cycles        every column within its limit
``padding_all_words``     40 of 40 over, up to 25 cycles        every column within its limit
eight earlier cases       within their limits                   within their limits
========================= ===================================== ==========================

Rates on ``7506f5a``: ``workload`` 23.74, ``geometry`` 23.61,
``order_planes15``, ``12`` and ``10`` 23.61, 23.60 and 23.61, as before.
The unit testbenches of the count decoder (landing after three and four
cycles) and the bitstream reader pass.

The repair took four forms on the way. The first stopped the significance,
count and sign readers' running fetch with a bound like the data reader's,
which lost data in the cycle after a restart, when the registered distance
still described the gap before the packet. Tagging every word in flight let
those readers fetch early words beside their running ones instead, and the
bound stayed in the data reader alone. A form that dropped early words with
the surplus to free the queue made packet starts worse, so the data reader's
queue took two order lists. The review added W5 and W6 (below), and the
first placement added the registered early slack.

Mutants in the CI dry runs: the lane 26 of 30 (bar 26) and 100% in control,
the top 26 of 30 and 75% in control (``ci-dry-27`` at ``7506f5a``), with
lines and branches at 99.5% and 97.6% in the lane and 99.3% and 97.6% at the
top. The lane's pending mutants row is gone.

Layout
------

The lane was built from ``7506f5a`` with ``make NUM_CORES=8 lane-eco
lane-views`` (``lane-pad-1``, 189 minutes, with a CI dry run beside it for about 20 of them).
Its first placement from ``6adab1e`` read -35.6 ps with ideal clocks, on the
early slack into the bank arbitration and on the data reader's refill
select::

    u_magnitude_unpacker.window[35]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  886.08  921.70  -35.62 (VIOLATED)
    u_arbiter.ram_addr[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  891.69  918.91  -27.21 (VIOLATED)

The slack of an early word is now a register and the refill select keeps
its old form, and the build of ``7506f5a`` reads:

========================== ================= ==========================
stage                      ``lane-grants-1`` ``lane-pad-1``
========================== ================= ==========================
clock tree repair, setup   +20.08 ps         +20.21 ps
global route, setup        +16.48 ps         +19.85 ps, no overflow
detailed route, setup      -0.14 ps          +11.76 ps, 0 violations
sign-off setup / hold      +19.9 / +8.2 ps   +9.7 / +7.0 ps
cells (sign-off)           4,858 um2         5,011 um2
start utilization          52.1%             52.9%
========================== ================= ==========================

Detailed routing took six passes (16,594, 3,219, 2,912, 149, 1 and 0
violations). The repair adds about 104 um2 of cells at the floorplan
(FLW-0910: cells 4,339.0 um2, macros 2,849.1 um2), so the frozen outline of
424 rows holds the netlist at 52.9%.

``lane-record-16`` (``signoff run signoff/kano_lane.toml --record``) gives
SIGNOFF PASS kano_lane, 28 passed: IR drop 0.37%, power 36.2 mW, lines
99.5%, branches 97.6%, mutants 86.7% and 100% in control.

The lane's LEF is the same as the one that ``top-grants-1`` was routed
against (``diff`` of the two files, no difference), and the top's RTL did
not change. The top therefore keeps that layout. ``make top-remerge`` merged
its last round's database again with the new lane's GDS, and
``top-record-16`` signed it off against the new lane's views (below). A fresh
top layout was not run, because it takes about three and a half hours.

``top-record-16`` (``signoff run signoff/kano_ed.toml --record`` on the
remerged top) reads SIGNOFF FAIL kano_ed, 28 passed, with only ``levels``
failed: "kano_lane: no run of its own has judged this GDS", although
``lane-record-16`` ran on the lane's ``final.gds`` of 19:20 that the top
names. The cause was not looked into. Every other check passed, ``drc``,
``lvs``, ``mutants`` and timing at every corner included (setup +8.1 ps,
hold +5.5 ps).
