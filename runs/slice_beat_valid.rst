slice-beat-valid
================

In the slice, ``beat_valid`` enables the 512 beat input registers through a
tree of 33 buffers: the port buffer ``_53805_`` drives four placement buffers,
and the tree reaches the 1,025 gate inputs of the enable logic (512 NOR2x1,
512 AO21x1 and one AND2x2) over 34 nets. In slice-route-9 the first ECO round's
setup repair estimated the slice at +30.02 ps, and the same round read
-13.78 ps once it had routed and extracted its changed nets. The worst path ran
from ``beat_valid`` to ``u_window_load.beat_data_q[385]_reg``. We traced the
gap on the release-1.0 build, whose stage databases are those of
slice-route-9 (run record release-1.0). The -13.78 ps is the first round's
own figure (``ECO after 5_3_eco`` in its stage log), so the analysis reads
``5_3_eco.odb`` with the ``5_3_eco.spef`` that the round wrote, and the
round's estimate as the round itself held it. Our copies of ``5_2_route`` and
``5_3_eco`` hash the same as the release build's files.

Cause
-----

The gap is the resistance of the vias that the router put in series on the
enable tree's leaf nets, which the placement estimate of the ECO's repair does
not count. The estimate gives every wire 32.3 ohm/um and 0.173 fF/um (the
platform RC file's ``set_wire_rc -signal``), whatever its layer, and each pin
one cut of 14.5 ohm. The global route gave the leaf nets M2 and M3, and the
detailed router built each trunk on them as a staircase of short M2 runs and
M3 jogs, up to 2.3 um long, with two V2 cuts at every jog. Of the tree's
1,192.7 um of wire, 81% lies on M2 and M3, and it has 3,531 cuts, 2,034 of them
V2.

The worst net is ``net15950``, which the round's ``repair_design`` created: a
BUFx16f (``load_slew15954``) that took 67 of the 82 loads of ``net13092``. Its
global route has 86 guides on M2, 32 on M3 and 4 above. The routed path from
the buffer to ``_54087_/B``, the NOR2x1 of bit 385, is 38.0 um long (21.3 um
on M2, 9.0 um on M3, 7.7 um on M4 to M6) and crosses 74 cuts, 58 of them V2.
Extracted with the flow's rules, that path has 2,353 ohm. The same extraction
with the cut layers' resistance set to zero gives 1,141 ohm, so the cuts add
1,212 ohm (16.4 ohm a cut). The round's estimate put the load at 1,045 ohm:
31.5 um of Steiner wire and two pin cuts. The wire itself extracts at
30.0 ohm/um, close to the estimate's 32.3, so the layers matter through their
cuts and not through their own resistance. The net's wire capacitance reads
11.9 fF against the estimate's 9.8 fF, since the route is 67.4 um long against
the 56.3 um that the estimate assumed.

On ``beat_data_q[385]`` the round estimated +56.33 ps and the route read
-13.78 ps, 70.1 ps worse. The wire to ``_54087_/B`` took 79.37 ps instead of
36.35 ps, and its slew of 241 ps instead of 125 ps added 13.0 ps in the NOR2.
With the cut resistance of the tree's 34 nets set to zero and every other net
as extracted, the endpoint reads +38.19 ps, so the cuts cost it 52.0 of the
70.1 ps. The remaining 18.1 ps come from the longer routed wires and their
capacitance.

The load count is not the cause: the netlist that the round timed and the
routed one have the same 34 nets with the same pins. Buffer placement plays a
part that we did not separate. ``load_slew15954`` stands at x = 60.0 um, at
the west end of its loads (x = 61.7 to 86.8 um, centroid 77.9 um). The
repeater spacing of slice-wire-trial could not have helped this net, since its
far paths are 38 to 41 um long, well under 80 um.

Per net
-------

Every net of the tree in ``5_3_eco``, in the order of the tree from the port.
The columns are:

- driver and loads
- round 1: ``estimate`` for the 12 nets that the round changed and timed on
  placement parasitics, and ``routed`` for the 22 that it kept with the
  route's extraction
- wire, M2, M3, M4-M6: routed wire in um, in total and by layer
- cuts: vias of the whole net
- far, series: the routed path in um to the far load (the longest path from
  the driver) and the cuts in series on it
- C est, C ext: wire capacitance in fF, placement estimate and extraction
- R est, R ext, R wire: resistance in ohm from the driver to the far load,
  placement estimate, extraction, and extraction without cut resistance
- d r1, d ext: the largest wire delay in ps to any load, as the round timed
  it and as routed.

The placement estimate's R and C are given for every net, though the round
used them for the 12 estimated nets alone.

==============  =========  =====  ========  ====  ====  ====  =====  ====  ====  ======  =====  =====  =====  =====  ======  ====  =====
net             driver     loads  round 1   wire  M2    M3    M4-M6  cuts  far   series  C est  C ext  R est  R ext  R wire  d r1  d ext
==============  =========  =====  ========  ====  ====  ====  =====  ====  ====  ======  =====  =====  =====  =====  ======  ====  =====
``beat_valid``  port       1      routed    10.1  6.3   3.6   0.1    8     10.1  8       1.7    1.1    349    439    311     4.0   4.0
``_26940_``     BUFx2_SL   4      estimate  80.3  0.7   8.1   71.4   35    79.5  28      11.7   14.4   2053   1785   1351    16.9  20.2
``net13107``    BUFx5_SL   21     estimate  29.2  6.6   21.6  1.0    69    19.2  28      4.6    5.5    585    1094   627     6.3   11.6
``net13102``    BUFx6f_L   16     estimate  45.8  6.3   17.2  22.3   92    31.5  46      7.2    8.9    968    1423   731     11.1  15.4
``net13092``    BUFx10_L   16     estimate  28.3  10.7  11.4  6.3    88    9.7   24      3.4    5.7    140    683    283     1.3   4.3
``net13090``    BUFx6f_L   21     estimate  83.5  9.0   53.2  21.4   90    69.0  38      13.0   12.5   481    2520   1908    12.7  23.0
``net13106``    BUFx10_L   60     routed    54.0  28.2  25.2  0.5    190   23.8  48      8.3    9.1    238    1586   786     44.2  44.1
``net13105``    BUFx3_L    23     routed    20.6  10.7  9.9   0.0    69    7.5   16      3.2    3.5    249    517    250     3.5   3.5
``net13104``    BUFx3_L    25     routed    24.2  11.4  12.2  0.7    77    5.9   18      4.0    3.9    54     500    200     3.4   3.4
``net13103``    BUFx2_L    21     routed    19.4  8.7   9.8   0.9    73    10.1  26      2.9    3.8    302    764    331     6.9   6.9
``net13101``    BUFx4f_SL  39     estimate  28.6  10.8  13.1  4.7    117   9.4   14      4.7    5.5    356    453    241     3.5   13.0
``net13100``    BUFx8_SL   58     estimate  41.4  17.3  20.2  3.9    182   13.1  42      6.3    7.8    320    1148   448     7.0   22.5
``net13099``    BUFx6f_SL  55     estimate  42.8  15.9  24.5  2.5    158   19.2  40      6.8    7.4    524    1278   611     9.5   23.1
``net13098``    BUFx2_L    13     routed    20.4  5.3   7.2   7.9    59    18.7  38      2.9    4.0    516    1141   519     9.8   9.8
``net13095``    BUFx3_SL   33     routed    27.3  12.1  11.3  4.0    118   17.5  50      4.2    5.3    461    1377   544     21.6  21.6
``net13094``    BUFx3_SL   39     routed    31.8  14.3  11.9  5.5    130   12.3  42      4.9    6.1    208    1093   393     16.7  16.7
``net13093``    BUFx3_SL   38     estimate  35.3  11.8  15.6  7.9    138   16.1  44      5.4    7.1    497    1174   462     5.6   16.9
``net13097``    BUFx3_L    25     routed    66.0  10.6  55.3  0.0    68    61.0  26      11.3   8.3    2001   2367   1934    20.3  20.4
``net13096``    BUFx2_L    18     routed    20.4  5.8   9.8   4.8    69    17.6  38      3.1    3.9    555    1158   525     11.3  11.3
``net15950``    BUFx16f_R  67     estimate  67.4  32.7  27.0  7.7    215   40.7  76      9.8    11.9   1048   2472   1227    36.6  79.8
``net13083``    BUFx5_SL   46     routed    38.0  14.7  16.2  7.1    150   16.2  40      5.9    7.6    488    1158   503     18.0  18.0
``net13082``    BUFx2_SL   24     routed    24.3  9.5   12.9  1.8    75    12.8  26      3.6    4.0    314    846    413     7.0   7.0
``net13086``    BUFx2_L    18     routed    18.4  9.9   8.5   0.0    55    8.2   16      3.0    3.1    150    533    266     4.5   4.5
``net13085``    BUFx3_SL   30     routed    32.8  12.2  18.9  1.7    103   20.8  30      5.1    5.7    597    1163   663     15.3  15.3
``net13084``    BUFx3_SL   31     routed    30.0  10.5  12.0  7.4    105   15.0  30      4.5    5.8    406    937    438     13.2  13.2
``net13088``    BUFx4f_SL  37     routed    31.4  14.2  13.8  3.5    128   12.4  38      4.4    6.3    319    1023   390     10.5  10.5
``net13087``    BUFx6f_SL  58     routed    48.6  21.7  26.0  0.9    163   16.0  30      8.0    8.3    345    1029   530     21.8  21.8
``net13089``    BUFx6f_L   49     routed    49.9  21.9  20.2  7.7    178   20.8  44      7.8    9.9    629    1376   643     26.6  26.6
``net13078``    BUFx4f_SL  43     estimate  31.5  12.7  17.4  1.4    133   13.6  38      4.5    6.0    468    1089   455     8.0   18.3
``net13079``    BUFx5_SL   53     routed    39.4  18.2  20.1  1.1    153   15.2  38      6.0    6.7    469    1138   505     20.4  20.4
``net13077``    BUFx3_SL   25     estimate  21.1  7.9   11.1  2.1    87    17.5  44      3.6    4.0    433    1285   563     2.4   12.4
``net13080``    BUFx2_SL   19     routed    26.9  5.3   10.5  11.1   64    15.3  12      4.3    4.5    532    457    279     3.8   3.8
``net13081``    BUFx2_L    19     routed    14.8  7.4   6.0   1.5    51    11.5  20      2.5    2.4    210    690    356     5.3   5.3
``net13091``    BUFx3_SL   13     routed    8.9   5.0   4.0   0.0    41    3.8   14      1.6    1.6    153    363    130     2.3   2.2
==============  =========  =====  ========  ====  ====  ====  =====  ====  ====  ======  =====  =====  =====  =====  ======  ====  =====

The leaf nets' far paths cross 12 to 50 cuts in series, and ``net15950`` 74 to
76. Where the tree lies on M4 to M6 the estimate is the pessimistic one:
``_26940_``, 80.3 um with 71.4 um above M3, reads 1,785 ohm to its far load
against 2,053 ohm estimated. ``net13090`` reaches ``place13089`` 13.8 um from
its driver over a 69.0 um path through its other loads, a detour of the
router's tree that the Steiner estimate does not have. That net is not on a
failing path.

Worst path
----------

``beat_valid`` to ``u_window_load.beat_data_q[385]_reg/D`` at SS, delays in ps.
The round's estimate comes from its own session, stopped after its setup
repair. The routed column is the round's output with its SPEF, and the last
column reads the same SPEF with the tree's 34 nets extracted again without
cut resistance.

.. list-table::
   :header-rows: 1

   * - stage
     - round 1 estimate
     - routed
     - routed, no cut resistance
   * - port ``beat_valid``
     - 3.99
     - 4.02
     - 3.89
   * - ``_53805_`` BUFx2 (port buffer)
     - 45.70
     - 48.75
     - 52.20
   * - wire ``_26940_`` to ``place13092/A``
     - 11.25
     - 15.76
     - 10.57
   * - ``place13092`` BUFx10
     - 49.39
     - 52.42
     - 52.58
   * - wire ``net13092`` to ``load_slew15954/A``
     - 0.93
     - 4.32
     - 1.46
   * - ``load_slew15954`` BUFx16f, 67 loads
     - 44.53
     - 41.10
     - 45.36
   * - wire ``net15950`` to ``_54087_/B``
     - 36.35
     - 79.37
     - 41.84
   * - ``_54087_`` NOR2x1
     - 35.54
     - 48.56
     - 37.49
   * - ``_54088_`` AO21x1 and its two wires
     - 40.16
     - 43.42
     - 40.71
   * - data arrival
     - 1105.28
     - 1175.12
     - 1123.50
   * - slack
     - +56.33
     - -13.78
     - +38.19

Resistance from the driver to the path's next pin, in ohm:

.. list-table::
   :header-rows: 1

   * - net
     - path (um, cuts)
     - estimate
     - extracted
     - extracted, no cut resistance
   * - ``beat_valid``
     - 10.1, 8
     - 349
     - 439
     - 311
   * - ``_26940_``
     - 30.5, 24 (22.2 um on M4)
     - 966
     - 1,066
     - 677
   * - ``net13092``
     - 8.7, 28
     - 153
     - 757
     - 290
   * - ``net15950``
     - 38.0, 74
     - 1,045
     - 2,353
     - 1,141

The second round repeated the pattern. It estimated +30.06 ps and read
-9.66 ps at ``beat_data_q[389]``, whose NOR2 ``_54079_`` is another load of
``net15950``. The threshold swap then took ``_53805_``, ``place13092`` and
``load_slew15954``, the three buffers of this path, and the NOR2 and AO21 of
bit 389 to SLVT (+30.06 ps, as in slice-route-9).

Fix
---

The fix is to keep the enable tree's leaf nets off the M2 and M3 staircase, so
that each far load sees a few cuts at its own branch instead of tens on the
trunk. The top already does this for its critical nets: its global routes run
with ``-critical_nets_percentage 10 -resistance_aware`` (``GLOBAL_ROUTE_ARGS``
through top_stage.tcl), while the slice's route stage and ECO rounds call
``global_route`` without them. We would give the slice's global route and the
incremental routes of its ECO rounds the same options. This changes the
layout, so it waits for the next layout release, and the release-1.0 slice
keeps its threshold swap. That build's record should show, with ``make
net-report-slice``, the cuts in series and the extracted resistance of the
leaf nets' far paths against the figures above. Whether resistance-aware
layer assignment moves nets of 20 to 70 um with 13 to 67 loads is not known:
the top measured it on its beat bus, whose hops run about 100 um.

A larger ECO setup margin is no substitute. The placement estimate has no
term for cuts beyond one per pin, and this net lost 70.1 ps against a margin of
30 ps, while the tree's nets on M4 to M6 are already estimated pessimistically.

How the figures were made
-------------------------

The stage databases and SPEF files were copied from the release build into a
scratch folder. Sessions ran at 2 threads with both corners loaded, as the
ECO rounds load them, and read each SPEF for each corner.

.. code-block:: text

   # routed layers, cuts, guides and far paths (flow/scripts/net_report.py)
   make net-report-slice NET_REPORT_DB=<scratch>/5_3_eco.odb \
     NET_REPORT_SPEF="<scratch>/round1_estimate_slow.spef <scratch>/5_3_eco.spef <scratch>/5_3_eco_no_cut.spef" \
     NET_REPORT_LOADS="_53805_/A place13092/A load_slew15954/A _54087_/B"

   # the round's estimate: eco.tcl on a copy of 5_2_route.odb and its SPEF,
   # with the make recipe's settings and unset_dont_touch wrapped to stop the
   # round right after its setup repair (repair final 30.018 ps, 9 buffers,
   # 61 cells resized, as in the release build's log), then
   report_checks -from [get_ports beat_valid] -to [get_pins {u_window_load.beat_data_q[385]_reg/D}] \
     -fields {slew cap fanout input_pins} -format full_clock_expanded
   estimate_parasitics -placement -spef_file <scratch>/round1_estimate.spef   ;# one file a corner

   # routed timing: libraries.tcl with FAST_LIB_FILES, then
   read_db 5_3_eco.odb
   set ::clock_tree_built 1
   read_sdc constraints/rga_slice.sdc
   set_propagated_clock [all_clocks]
   foreach scene [sta::scenes] { read_spef -corner $scene 5_3_eco.spef }
   report_checks -from [get_ports beat_valid] -to [get_pins {u_window_load.beat_data_q[385]_reg/D}] ...

   # extraction without cut resistance, for the 34 nets of the tree
   read_db 5_3_eco.odb
   foreach layer [[ord::get_db_tech] getLayers] {
     if {[$layer getType] eq "CUT"} { $layer setResistance 0.0 }
   }
   extract_parasitics -ext_model_file $RCX_RULES
   write_spef -nets {beat_valid _26940_ net13092 net15950 ...} no_cut_tree.spef

The tree's sections of ``5_3_eco.spef`` were replaced by those of
``no_cut_tree.spef``, with the name map translated. The same replacement with
an extraction that kept the cut resistance reproduced -13.78 ps exactly. The
session printed:

.. code-block:: text

   routed:           worst slack max -13.78   tns max -200.88   (u_window_load.beat_data_q[385]_reg)
   round estimate:   worst slack max 30.02    beat_data_q[385] +56.33
   no cut resistance on the tree: worst slack max 21.99   tns max 0.00   beat_data_q[385] +38.19

Not checked
-----------

- Only the first round's output was analysed in full. For the second round,
  the route repair, the slew stage and the swap, we read the stage logs alone.
- The route stage's own report reads -22.29 ps on ``5_2_route`` with the slow
  corner alone, and the first round -18.69 ps on the same files with both
  corners. The 3.60 ps is the input delay's reference arrival (841.03 against
  837.43 ps at the port), which the SDC takes from the clock tree when it is
  read. We did not trace why the corner count moves it. Every figure in this
  record comes from two-corner sessions.
- The split of the extracted resistance between wire and cuts relies on one
  scratch extraction with the cut resistance set to zero. A model from the
  platform RC file's layer and cut values (17.2 ohm for V1 to V3) reads these
  paths 8 to 15% above the extraction.
- Hold, the fast corner and sign-off's own extraction were not compared.
- The fix was not run. Whether the resistance-aware global route lifts these
  nets off M2 and M3, and what it costs elsewhere in the slice, is open.
