r11: sign-off on the frozen outline
===================================

The outline of r06 was written into the settings (core 142.452 x 94.230 um)
and the whole flow rebuilt from synthesis. The layout is the one of r09, the
same to the last cell. ``make signoff``'s steps then ran in turn: the ECO
stage, the sign-off command with ``--record``, and the project's own checks.

::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS vfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  eco: no violations, the routed layout stands
  PASS scan shift: 17 chains, 814 shifts
  PASS slvt share: 5.0% SLVT of 34461 logic cells, limit 35%
  PASS outline ratio 1.500, utilization 51.4% of the core outside macros
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check

=============================================  ===========  ==========
figure                                          r09          r11
=============================================  ===========  ==========
worst setup slack, func SS                      +26.4 ps     +26.4 ps
worst hold slack, FF                            +10.7 ps     +10.7 ps
power at TT                                     143.8 mW     153.4 mW
static drop, VDD                                1.63%        1.65%
=============================================  ===========  ==========

Worst paths, from the sign-off reports of the same layout (``make signoff``
of r12, bit-identical). The setup path is the R7 to R8 distance add of lane 2,
a carry chain of MAJ cells behind the partial-product register, 26.4 ps clear:

::

  Startpoint: g_lane[2].u_lane.r7_distance_part[28]$_DFF_P_ (clk)
  Endpoint:   g_lane[2].u_lane.r8_distance[26]$_DFF_P_ (clk)
    0.2977 ^ g_lane[2].u_lane.r7_distance_part[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.4001 v g_lane[2].u_lane.r7_distance_part[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.5812 ^ _39451_/Y (MAJx2_ASAP7_75t_L)
    ...    (16 more carry and sum stages)
    1.1186 ^ g_lane[2].u_lane.r8_distance[26]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
   -0.0280   clock uncertainty
   -0.0311   library setup time
    1.1451   data required time
    0.0264   slack (MET)           func, SS

The hold path is a scan link, timed in ``func`` as well because the scan
input pin is only disabled by ``scan_en`` inside the cell. It runs from a
lane 1 register to a lane 0 register, so the chain crosses from one lane's
leaf clusters to the other's:

::

  Startpoint: g_lane[1].u_lane.r3_coord[19]$_DFF_P_ (clk)
  Endpoint:   g_lane[0].u_lane.r3_product_high[9]$_DFF_P_ (clk)
    0.1795 v g_lane[0].u_lane.r3_product_high[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.0048   library hold time
    0.0107   slack (MET)           func, FF

``shift`` has the same hold path (+10.7 ps at FF) and 427 ps of setup at SS.

Power now covers the workload's sustained stretch (1,413 to 4,224 ns), where
every lane takes an update in every cycle, rather than the whole run with its
installs and idle cycles, so it rose by 10 mW.

The placed fusion loop reads +97.6 ps in this build, against +135.4 ps in
r06 before the reset bypass change, and the R2 product path +92.8 ps. The
drop's loop trial (r10) costs about 30 ps at full speed, so the drop should
still fit, but with less margin than the plan's 130 ps. This is the first
point to check when the drop is placed.

The utilization of r06 read 51.8% in the flow's placed report. That report
was not rebuilt after the reset bypass change, and the frozen layout reads
51.4% in both the report and the floorplan check.

Channels after hold repair at FF (review finding DR-10), from the post-tree
stage of this build, with 2,221 hold cells in the whole block:

=================  =======  ==========
channel            density  hold cells
=================  =======  ==========
lane 0 banks 0-1   68.5%    2
lane 0 banks 2-3   72.9%    43
lane 1 banks 0-1   68.6%    4
lane 1 banks 2-3   52.3%    18
lane 2 banks 0-1   41.6%    167
lane 2 banks 2-3   72.8%    49
lane 3 banks 0-1   61.3%    53
lane 3 banks 2-3   60.7%    57
=================  =======  ==========

Six of the eight channels are above the plan's 55%. Global route ends with no
overflow anywhere, the channel mouths included, and detailed route with no
violation, so the channels were left at their width. The macro clock lead of
about 50 ps at SS keeps the hold cells at the SRAM inputs to a few, and most
hold cells sit on scan-in pins (shift paths) and R1 inputs.

r12: make signoff from a clean checkout
---------------------------------------

``make signoff`` ran in a fresh clone of commit ``5fb396d`` with an empty
build folder. It rebuilt the flow from synthesis to GDS, ran the ECO stage
(no violations), the sign-off command and the project's own checks in
11 min 44 s on 15 cores:

::

  eco: no violations, the routed layout stands
  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check

The final DEF was bit-identical to the one of r11, and the check ``record``
found every figure within 2% of ``runs/signoff.csv``.
