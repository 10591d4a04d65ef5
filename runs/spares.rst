Spare cells at placement
========================

These runs place both levels with the spare clusters of the specification
(Spare cells) and compare them with the same flow without spares. The lane
is the release 1.2 RTL in its frozen outline. The top was placed against the
release 1.2 lane views from the lane's ECO stage, read in place, with 4
threads. Neither level was routed.

Lane
----

``lane-place-spares-1`` placed the lane from synthesis. The floorplan step
reported::

    [INFO FLW-0912] Derived lane core 119.232 x 112.320 um, frozen core 414 rows and 275 steps.
    [INFO FLW-0910] Lane outline: cells 4098.1 um2, macros 2849.1 um2, die 0.0 0.0 120.96 113.94, utilization 52.3%.
    [INFO FLW-0992] Spares: 336 cells in 16 clusters, every row within 24.2 um of a cluster centre.

and ``make lane-check-floorplan`` on the placed lane::

    PASS  utilization    52.3% at the floorplan in a 118.80 x 111.78 um core, spares 46.0 um2 of it, setting 52 (target 52, within 1 point)
    PASS  scan           4 chains, 4997 scan flops, 0 left out, 48 spare flops apart, own flops per chain: 1249 1249 1249 1250
    PASS  spares         336 spare cells, 0 not locked and do-not-touch

Global placement removed 3,158 buffers (RSZ-0026) and left every spare
buffer in place. On the lane of ``lane-place-nospares-1`` (below), which has none, the new
item failed::

    FAIL  spares         0 spare cells, 0 not locked and do-not-touch

``lane-grid-spares-1`` tried a 4 x 3 grid, and the
floorplan step stopped on it::

    [INFO FLW-0992] Spares: 252 cells in 12 clusters, every row within 27.3 um of a cluster centre.
    [ERROR FLW-0993] Spares: the grid leaves rows 27.27860656265272 um from a cluster, over SPARE_REACH.

``lane-cts-spares-1`` built the lane's clock tree on ``lane-place-spares-1``.
The tree builder and the SRAM branch ran as in release 1.2::

    [INFO FLW-0921] Clock: SRAMs lead the flip-flops by 66.3 ps fast and 153.2 ps slow, 3 delay stages.

Top
---

``top-place-spares-1`` counted the region clusters into the region widths.
The east region took one step more (19.01 um, die 426.60 x 263.52 um), and
detailed placement stopped on five tie cells of the unused coefficient bits,
which global placement had left over the east lanes::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [ERROR DPL-0036] Detailed placement failed.

Those tie cells are made after the fences and join none. ``fences.tcl`` now
puts a tie cell that drives a port into the fence on the port's side, and the
step then passed. Setup, however, fell to -190.77 ps, on ``coef_data[353]``
through an output buffer that global placement had left in the spine, 60 um
from its port. 108 port buffers stood more than 20 um from their ports,
against 46 without spares.

``top-place-nospares-1`` is the same flow without spares, and
``top-place-spares-2`` has the spares with the region widths of release 1.2
(``REGION_UTILIZATION`` 40.3 on the command line). Both put the same 46 port
buffers beyond 20 um, and the worst path is again ``coef_ready`` into the
skid stage's read pointer, as in ``top-place-12``. The regions now keep the
widths of their own cells (``top-place-spares-3``, the committed flow, with
the figures of ``top-place-spares-2``)::

    [INFO FLW-0932] Top outline: 6 lanes of 120.96 x 113.94 um, west 1974.5 um2 in 20.74 um, east 1771.1 um2 in 18.58 um, die 426.17 x 263.52 um.
    [INFO FLW-0997] Spares: west region 39.8% with 12.9 um2 of spares, 39.5% without.
    [INFO FLW-0997] Spares: east region 40.3% with 12.9 um2 of spares, 40.0% without.
    [INFO FLW-0995] Spares: 288 cells in 18 clusters, every region row within 23.9 um of a region cluster centre.

``make top-check-floorplan`` passed on it, with the crossing clusters in the
channels and 36 spare flops apart from the chains.

Figures
-------

Placed setup is at SS with ideal clocks (``make lane-timing`` and
``make top-timing`` with ``REPORT_STAGE=3_place``).

=============================== ================================ ================================
figure                          without spares                   with spares
=============================== ================================ ================================
lane setup, placed              +9.76 ps                         +18.91 ps
                                (``lane-place-nospares-1``, as   (``lane-place-spares-1``)
                                ``lane-place-12``)
lane starting utilization       52.0%                            52.3%
lane setup, clock tree          +4.60 ps (``lane-route-12``)     +3.30 ps, hold +10.00 ps
                                                                 (``lane-cts-spares-1``)
top setup, placed               -102.07 ps, TNS -5,318 ps        -105.78 ps, TNS -4,857 ps
                                (``top-place-nospares-1``),      (``top-place-spares-3``)
                                -101.94 ps (``top-place-12``)
top setup and hold after the     -8.85 ps, -10.46 ps, 721 hold    -8.09 ps, -15.70 ps, 34 hold
tree's repair                   buffers (``top-cts-nospares-1``) buffers (``top-cts-spares-1``)
top die                         426.17 x 263.52 um               426.17 x 263.52 um
top rail end fill               none                             none
longest region rail end         2.67 um                          2.67 um
=============================== ================================ ================================

The tree's figures are the last lines of the repair in the clock tree step,
against margins of 20 ps for setup and 10 ps for hold, and both worst paths
end in the skid stage, with and without spares. Hold after the tree is left
to the ECO's hold rounds, which were not run here.

The worst placed paths are the same with and without spares: in the lane the
count decoder's window registers, in the top ``coef_ready`` into the skid
stage's read pointer copies. ``lane-place-nospares-1`` and
``top-place-nospares-1`` ran the flow of this change without spares
(``POST_PDN_TCL`` empty), the top against the same lane views. The lane's
reproduces ``lane-place-12`` exactly, and the top's is 0.13 ps from
``top-place-12``, which was placed against the lane's clock tree views.

Checks
------

The placed databases were written out as DEF and Verilog, and
``scripts/check_spares`` compared them with the lists of the floorplan step:

    check_spares kano_lane 320 spares and 16 tie cells in 16 clusters, placed as inserted, every input tied, every output open PASS
    check_spares kano_ed 270 spares and 18 tie cells in 18 clusters, placed as inserted, every input tied, every output open PASS

The lane and the top passed the same on their clock tree databases. Given the list of
``top-place-spares-3`` and the DEF of ``top-place-spares-1``, whose east
region is one step wider, it failed with 96 faults, such as::

    spare_east_0_tielo_0 stands at (416.772, 22.680) um, inserted at (416.556, 22.680)

``lane-early-spares-1``, ``signoff run --early`` on the placed lane, passed
``constrained`` (19 items), ``sdc``, ``exceptions``, ``placement`` and
``lock`` with the 48 tied spare flops. ``lane-structure-spares-1`` ran
``signoff run --only structure,equiv`` with the placed lane given as the
final database, and both passed (``structure`` 7 of 7, ``equiv`` 6 of 6 with
``scan_en`` held at 0). ``scripts/scan_shift_sim`` passed on the placed lane
netlist: four chains of 1,249 to 1,250 flops, 4,997 scan flops, 48 spare
flops apart. On the placed top and lane netlists it passed with 29 chains
and 37,339 of 37,339 scan flops, as in release 1.2, and 324 spare flops
apart, in 276 s.

Not run: routing, the ECO stages with spares present, and a whole sign-off
run of either level. The swap scripts' new skip of
do-not-touch cells has not been exercised, because no spare lies on a timed
path.
