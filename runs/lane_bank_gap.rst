Lane routing and the gap between the banks
==========================================

The first detailed route of the lane (run ``lane-place-2`` continued) came
down to three violations after its first passes and held them through 35
optimization iterations before it was stopped:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:g_bank\[0\].u_ram.u_macro net:g_bank\[1\].u_ram.rdata\[0\]
       bbox = (17.7760, 31.2000) - (17.8000, 31.2480) on Layer M4

The three are the same case at each of the three joints of the bank column.
The banks were abutted, and each bank's ``rd_out[0]`` pin lies 48 nm above
its lower edge, so any wire that reaches it on M4 runs within spacing of the
bank below. We placed the banks two row halos apart (2.16 um), which the
banks' keep-outs fill, and ran the lane again from its floorplan (run
``lane-route-1``, ``make lane-final`` at commit ``c40a5fe``, 8 threads).

================================ ==================== ==================
figure                           lane-place-2         lane-route-1
================================ ==================== ==================
setup WNS after the tree (flow)  +23.7 ps             +15.9 ps
hold WNS after the tree (flow)   +10.0 ps             +10.0 ps
hold buffers                     3,579                3,663
SRAM clock lead, fast and slow   63.3 and 147.5 ps    73.1 and 166.0 ps
global route overflow            0                    0
detailed route violations        3, stopped           0 after 4 iterations
setup WNS at the end (flow)      not reached          +8.8 ps
area, utilization                6,917 um2            6,910 um2, 56%
================================ ==================== ==================

The flow's figures use its own extraction and both corners in one session,
and are not sign-off figures. Detailed routing took 76 minutes on 8 threads
(11,589 violations after the first pass, 2,192 and 1,753 after the next two)
and global routing with its repair 9 minutes. The lane's mean clock arrival at
its flip-flops came out at 317.0 ps slow, 241.3 ps typical and 190.5 ps fast
from the routed views, against 280.8, 209.0 and 163.2 ps from the clock tree
stage.
