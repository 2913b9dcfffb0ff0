First placements of the whole design
====================================

Three placements of the full RTL decided the pipelining of the front end,
the tie cells and the die size. Each ran ``make place`` (ORFS synthesis,
then ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl`` at four
threads), with repair at the slow and fast corners and the planned 0.7 ns
macro clock advance applied as a latency on the SRAM clock pins.

Placement A: 10 multipliers, first RTL
--------------------------------------

Setup missed by 0.556 ns (TNS -4.078 ns) after detailed placement. Before
repair the worst path was -11.5 ns::

    Startpoint: u_unpacker.parse_state[5]$_DFF_PN0_
    Endpoint: u_unpacker.g_lane[3].stage1_slope[1]$_DFF_P_
      ... 2 v u_unpacker.parse_state[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
      ... 31 rebuffer cells strung along the path by repair_timing

The parser's state selected the 33-entry log table of all four lanes in the
same cycle, a fanout of about 260. The fix was in the RTL (commit 00df249):
raw pixels go into a plain register, the steering flags follow beside them,
and lookup, subtract, multiply and add get their own stages. The same commit
registered the surface index in the matcher and the configuration terms in
the shift field, and moved the SAD lane's restart to its register.

The placement also showed 9,267 tie cells, one on each tied pin: 7,847 on
the reset pins of flops without a reset and 1,429 on SRAM test pins.

Placement B: 5 multipliers, pipelined RTL, planned die
------------------------------------------------------

Setup -0.016 ns, TNS -0.034 ns, hold +0.068 ns (fast) and +0.031 ns (slow).
The worst paths are the SAD accumulate loops, a 20-bit add with saturation
that stays a one-cycle loop by design::

    -0.016  u_matcher.u_lane8.sum[1]$_DFF_P_/Q -> u_matcher.u_lane8.sum[12]$_DFF_P_/D
    -0.013  u_matcher.u_lane8.sum[1]$_DFF_P_/Q -> u_matcher.u_lane8.sum[13]$_DFF_P_/D

``flow/merge_ties.tcl`` now merges the ties of nearby loads after global
placement, up to 8 loads a tie: 9,321 ties became 2,844 and the count fell
from 55,681 to 49,213. The placed utilization was 53.5%, above the check's
window (45% to 52% placed, since the routed design adds tree and hold
buffers), so the die was too small for 52% routed.

Placement C: die 2,667 x 1,778 um
---------------------------------

The die was sized from placement B's cell area, 871,000 um2, plus about 6%
for the tree and hold buffers, and 1,444,000 um2 of macros, at 52% and
1.5:1 with the core 20 um inside: 2,667 x 1,778 um. The floorplan script
derives every position from it. RTL freeze will derive it again from the
first routed pass.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - C
   * - MULTIPLIERS
     - 10
     - 5
     - 5
   * - die (um)
     - 2,600 x 1,733
     - 2,600 x 1,733
     - 2,667 x 1,778
   * - setup WNS / TNS, slow (ns)
     - -0.556 / -4.078
     - -0.016 / -0.034
     - +0.016 / 0
   * - hold WNS fast / slow (ns)
     - +0.066 / +0.032
     - +0.068 / +0.031
     - +0.069 / +0.033
   * - placed cells
     - 61,487
     - 49,213
     - 49,160
   * - tie cells
     - 9,267
     - 2,844
     - 2,776
   * - placed utilization
     - 56.0%
     - 53.5%
     - 50.8%
   * - tap-select local density
     - 54.1%
     - 35.6%
     - 32.5%

Placement C passes the floorplan check (keep-out, pins, macro orientation,
nine chains), the select-register check and ``signoff run --early``
(lock, constrained, exceptions and sdc pass). The line-bank address paths
have 7.3 to 7.8 ns of setup slack and the reads 1.37 to 1.39 ns, and hold at
the address pins is +0.23 to +0.29 ns at the slow corner with the planned
advance (estimate before the tree). No global routing was run on these
placements.
