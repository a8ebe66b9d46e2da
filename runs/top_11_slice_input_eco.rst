Post-release ECO: repeaters on the long nets into the slices
=============================================================

Release 1.0 (top run T18 on slice run 13) signs off at both levels, but its
flat timing shows 24 of the 1,380 slice input pins above the Liberty limit of
320 ps at the slow corner and one at the fast corner. The flat check now
judges transition, capacitance and fanout as well as setup and hold, and
fails on the released top (``make check-flat-electrical-fault``)::

    flat func slow electrical: transition 24 over, worst slack -89.40 ps at u_slice1/hold4507/A; capacitance 0 over, worst slack 13.50 fF at u_slice0/_31207_/Y; fanout no limit set at either level, largest 72 at u_slice0/place2872/Y
    flat func fast electrical: transition 1 over, worst slack -13.04 ps at u_slice1/hold4507/A; capacitance 0 over, worst slack 12.25 fF at u_slice0/_31207_/Y; fanout no limit set at either level, largest 72 at u_slice0/place2872/Y

This ECO is top run T19. It was made on the released database in the
development build and again, with the same result to the byte (``9_eco.v``
and ``9_eco.def``), on a clean checkout (see `release_1_1.rst`_).

Cause
-----

Every pin over the limit hangs on a top net that crosses the spine from west
to east into ``u_slice1`` or ``u_slice3``, whose spine pins lie between
x = 155 and 186 um. The ``scan_in`` nets of those slices run 181 to 196 um
from the input buffers at the west pins, and the ``sreg_addr`` and
``sreg_wdata`` nets 148 to 235 um from their drivers in the west half of the
spine. Each is driven by a ``BUFx3`` or ``BUFx2`` (or an ``INVx3`` or
``INVx4``), whose output transition with 27 to 50 fF of wire is already 245
to 290 ps at the slow corner, and the wire adds 60 to 180 ps on the way to
the far slice. The top's own timing sees the same transitions at the slice
pins, but the slice views carry no transition limit on their inputs, so
neither level's sign-off reports them.

Plan
----

``eco/repeaters.tcl`` (``make release-eco``) starts from the released
``build/fic_top/8_final.odb`` and its extracted parasitics, and plans from
the routed lengths and loads:

* Every top net with a slice input above 90% of the limit (288 ps) at
  either corner in the top's own timing gets one repeater. That timing reads
  the slice pins 3 to 5% above flat timing (427.7 ps against 409.4 ps on
  ``scan_in[2]`` of ``u_slice1``), and its 43 nets hold all 44 pins that
  flat timing puts above 288 ps, the 24 over the limit among them.
* The loads farther from the driver than 60% of the farthest load move to
  the repeater: on the ``scan_in`` nets the one slice pin, on the register
  nets the pins of ``u_slice1`` and ``u_slice3``. The pins of ``u_slice0``
  and ``u_slice2`` stay on the driver, 2 to 30 um from it.
* The repeater goes halfway from the driver to the centre of the far loads,
  so each half of the route carries about half the wire capacitance and a
  quarter of its RC delay.
* The size follows the load of the far half, estimated from the net's
  capacitance per routed micron: ``BUFx4f_ASAP7_75t_R`` up to 30 fF (87 ps
  of output transition at 23 fF at the slow corner), ``BUFx6f`` above. The
  far halves came out at 14 to 28 fF, so every repeater is a ``BUFx4f``.

The plan as the ECO wrote it (``reports/eco_plan.txt``, printed by
``eco/plan_table.py``; worst is the slice pin in the top's timing, plan and
at the planned and placed repeater, far um and far fF the estimate for the
repeater's side at its planned place)::

    net              driver       cell       loads routed um wire fF worst ps far loads                      repeater             cell       plan x, y um     at x, y um far um far fF
    net1126          input1126    BUFx3          1     188.6    40.8    358.6 u_slice1:scan_in[0]            eco_slice_input_0    BUFx4f     92.1,  159.6   91.9,  159.0   90.8   19.6
    net1127          input1127    BUFx3          1     186.4    44.5    362.0 u_slice1:scan_in[1]            eco_slice_input_1    BUFx4f     92.1,  158.9   91.9,  158.5   91.7   21.9
    net1128          input1128    BUFx3          1     181.9    40.8    427.7 u_slice1:scan_in[2]            eco_slice_input_2    BUFx4f     92.2,  159.7   93.0,  159.0   91.0   20.4
    net1131          input1131    BUFx4          1     191.3    44.4    322.3 u_slice1:scan_in[4]            eco_slice_input_3    BUFx4f     92.4,  159.3   92.2,  157.9   91.6   21.3
    net1133          input1133    BUFx3          1     190.5    47.5    389.5 u_slice1:scan_in[6]            eco_slice_input_4    BUFx4f     92.6,  158.8   93.0,  158.5   92.3   23.0
    net1134          input1134    BUFx3          1     187.3    38.5    290.0 u_slice1:scan_in[7]            eco_slice_input_5    BUFx4f     92.7,  157.5   92.4,  157.4   93.6   19.2
    net1137          input1137    BUFx3          1     183.2    45.1    341.7 u_slice1:scan_in[10]           eco_slice_input_6    BUFx4f     93.1,  159.7   94.1,  159.0   91.6   22.5
    net1139          input1139    BUFx3          1     185.9    39.9    304.1 u_slice1:scan_in[12]           eco_slice_input_7    BUFx4f     93.2,  158.6   93.3,  157.9   93.0   19.9
    net1143          input1143    BUFx3          1     189.3    42.6    314.0 u_slice1:scan_in[15]           eco_slice_input_8    BUFx4f     93.4,  157.3   93.3,  156.9   94.7   21.3
    net1161          input1161    BUFx3          1     181.2    31.1    319.9 u_slice3:scan_in[0]            eco_slice_input_9    BUFx4f     92.4,  110.6   92.2,  110.7   90.6   15.6
    net1164          input1164    BUFx3          1     183.4    42.4    365.4 u_slice3:scan_in[2]            eco_slice_input_10   BUFx4f     91.9,  110.8   91.1,  110.7   91.8   21.2
    net1165          input1165    BUFx3          1     182.8    49.1    399.8 u_slice3:scan_in[3]            eco_slice_input_11   BUFx4f     92.5,  110.8   93.3,  110.7   91.4   24.5
    net1166          input1166    BUFx3          1     183.4    42.5    356.7 u_slice3:scan_in[4]            eco_slice_input_12   BUFx4f     92.2,  110.7   92.0,  111.8   91.8   21.3
    net1167          input1167    BUFx3          1     183.2    39.9    391.9 u_slice3:scan_in[5]            eco_slice_input_13   BUFx4f     92.8,  111.0   92.6,  112.3   91.6   20.0
    net1169          input1169    BUFx3          1     184.3    37.2    308.5 u_slice3:scan_in[7]            eco_slice_input_14   BUFx4f     92.5,  110.8   94.3,  110.7   92.1   18.6
    net1170          input1170    BUFx3          1     184.1    28.6    298.1 u_slice3:scan_in[8]            eco_slice_input_15   BUFx4f     92.9,  111.0   93.6,  112.3   92.1   14.3
    net1173          input1173    BUFx3          1     184.6    45.8    350.7 u_slice3:scan_in[11]           eco_slice_input_16   BUFx4f     93.1,  110.8   95.4,  110.7   92.4   22.9
    net1178          input1178    BUFx3          1     186.8    35.2    325.9 u_slice3:scan_in[15]           eco_slice_input_17   BUFx4f     93.5,  111.4   95.2,  111.2   93.2   17.6
    net3941          place3941    BUFx3          4     225.3    31.9    294.4 u_slice3:sreg_addr[2], u_slice1:sreg_addr[2] eco_slice_input_18   BUFx4f    101.0,  134.4   96.2,  132.8  105.4   14.9
    net3944          place3944    BUFx3          4     218.4    34.4    290.7 u_slice3:sreg_addr[9], u_slice1:sreg_addr[9] eco_slice_input_19   BUFx4f     97.8,  133.3   93.9,  138.0  110.9   17.5
    net3945          place3945    BUFx3          4     222.2    36.8    342.0 u_slice3:sreg_addr[10], u_slice1:sreg_addr[10] eco_slice_input_20   BUFx4f     98.0,  133.4   95.5,  140.4  110.9   18.3
    net3949          place3949    BUFx3          2     150.0    30.3    289.8 u_slice3:sreg_wdata[18], u_slice1:sreg_wdata[18] eco_slice_input_21   BUFx4f    118.9,  123.2  122.3,  122.6  110.4   22.3
    net3950          place3950    BUFx3          2     165.1    37.8    303.4 u_slice3:sreg_wdata[25], u_slice1:sreg_wdata[25] eco_slice_input_22   BUFx4f    111.3,  123.2  112.8,  126.9  119.4   27.4
    net3951          place3951    BUFx3          2     165.4    36.4    293.5 u_slice3:sreg_wdata[26], u_slice1:sreg_wdata[26] eco_slice_input_23   BUFx4f    111.3,  146.8  114.8,  147.7  119.5   26.3
    net3952          place3952    BUFx3          2     168.4    38.0    319.7 u_slice3:sreg_wdata[28], u_slice1:sreg_wdata[28] eco_slice_input_24   BUFx4f    111.7,  146.8  118.7,  144.7  119.5   27.0
    net3953          place3953    BUFx3          2     154.0    37.6    308.5 u_slice3:sreg_wdata[8], u_slice1:sreg_wdata[8] eco_slice_input_25   BUFx4f    114.5,  123.2  114.3,  110.2  112.9   27.6
    net3954          place3954    BUFx3          2     151.2    35.3    304.2 u_slice3:sreg_wdata[9], u_slice1:sreg_wdata[9] eco_slice_input_26   BUFx4f    115.2,  123.2  115.3,  110.2  112.3   26.2
    net3955          place3955    BUFx3          2     167.5    31.4    321.8 u_slice3:sreg_wdata[10], u_slice1:sreg_wdata[10] eco_slice_input_27   BUFx4f    108.0,  146.7  107.8,  157.4  119.6   22.4
    net3956          place3956    BUFx2          2     150.8    26.8    295.0 u_slice3:sreg_wdata[11], u_slice1:sreg_wdata[11] eco_slice_input_28   BUFx4f    116.0,  123.2  115.8,  109.6  111.9   19.9
    net3958          place3958    BUFx3          2     148.2    32.8    311.1 u_slice3:sreg_wdata[13], u_slice1:sreg_wdata[13] eco_slice_input_29   BUFx4f    117.3,  123.2  116.5,  110.2  111.0   24.6
    net3961          place3961    BUFx2          2     149.5    28.4    295.4 u_slice3:sreg_addr[7], u_slice1:sreg_addr[7] eco_slice_input_30   BUFx4f    107.2,  123.2  101.8,  125.3  111.3   21.2
    net3968          place3968    BUFx3          2     158.3    39.0    304.5 u_slice3:sreg_wdata[1], u_slice1:sreg_wdata[1] eco_slice_input_31   BUFx4f    113.7,  146.8  113.6,  160.7  112.3   27.7
    net3980          place3980    BUFx3          2     149.6    26.5    312.7 u_slice3:sreg_wdata[30], u_slice1:sreg_wdata[30] eco_slice_input_32   BUFx4f    121.2,  123.2  127.7,  119.9  110.4   19.6
    sreg_addr[4]     _10107_      INVx3          4     218.0    35.9    330.9 u_slice1:sreg_addr[4], u_slice3:sreg_addr[4] eco_slice_input_33   BUFx4f     97.3,  134.1   94.4,  140.4  109.7   18.1
    sreg_wdata[16]   _10101_      INVx4          4     220.0    46.1    339.6 u_slice1:sreg_wdata[16], u_slice3:sreg_wdata[16] eco_slice_input_34   BUFx4f    107.2,  134.7  120.6,  137.7  110.2   23.1
    sreg_wdata[19]   _10098_      INVx4          4     230.3    40.5    375.9 u_slice1:sreg_wdata[19], u_slice3:sreg_wdata[19] eco_slice_input_35   BUFx4f    102.6,  134.8   93.3,  140.1  115.3   20.3
    sreg_wdata[20]   _10097_      INVx3          4     220.5    32.9    359.1 u_slice1:sreg_wdata[20], u_slice3:sreg_wdata[20] eco_slice_input_36   BUFx4f    107.9,  133.6  107.7,  114.5  111.4   16.6
    sreg_wdata[21]   _10096_      INVx4          4     231.4    43.8    406.1 u_slice1:sreg_wdata[21], u_slice3:sreg_wdata[21] eco_slice_input_37   BUFx4f    102.8,  131.7   96.6,  123.9  118.5   22.4
    sreg_wdata[22]   _10095_      INVx4          4     229.0    41.1    308.4 u_slice1:sreg_wdata[22], u_slice3:sreg_wdata[22] eco_slice_input_38   BUFx4f    104.3,  136.4   97.4,  148.8  115.4   20.7
    sreg_wdata[23]   _10094_      INVx3          4     234.1    30.1    380.3 u_slice1:sreg_wdata[23], u_slice3:sreg_wdata[23] eco_slice_input_39   BUFx4f    101.6,  134.4   93.2,  125.5  117.4   15.1
    sreg_wdata[24]   _10093_      INVx4          4     233.1    50.1    407.5 u_slice1:sreg_wdata[24], u_slice3:sreg_wdata[24] eco_slice_input_40   BUFx4f    102.0,  133.2   90.2,  126.1  118.5   25.5
    sreg_wdata[27]   _10090_      INVx4          4     233.6    40.8    326.9 u_slice1:sreg_wdata[27], u_slice3:sreg_wdata[27] eco_slice_input_41   BUFx4f    102.3,  134.1   96.3,  148.8  117.7   20.6
    sreg_wdata[29]   _10088_      INVx4          4     235.1    44.4    365.5 u_slice1:sreg_wdata[29], u_slice3:sreg_wdata[29] eco_slice_input_42   BUFx4f    103.3,  134.9   93.2,  148.2  116.3   22.0

Placement
---------

The released database is filled to the last site, so fill must give way.
Fill is removed, and each repeater is set on the free site nearest its
planned place at which its own row and the rows above and below hold no cell
over its width and 12 sites (0.65 um) on either side. Every released cell is
locked while the detailed placer legalizes the repeaters (it moved none), and
the rows are filled again. The repeaters landed 0.3 to 23.4 um (Manhattan)
from their planned places, 17 of the 43 within 2 um, so the split is less
even than planned on the rest; the table above gives both places. 696 fill cells of the gaps that the
repeaters went into gave way, and 496 new ones fill the rest of those gaps
(``reports/eco_fill_gave_way.txt`` and ``eco_fill_added.txt``). Sign-off's
frozen check does not count fill, so its configuration needs no exception
for them.

The free rows above and below came from the first tries. With the repeaters
legalized at their planned places, or with 2 or 4 free sites beside them in
their own row only, the router left 4 to 7 shorts at the repeaters' pins
against the pin wiring of released cells in the next row (``_08246_``, for
example, joins two cells 1.5 um apart across a repeater's row), and routing
those nets again did not remove them.

Routing
-------

Only the changed nets are routed again. The incremental global route gives
guides to the 43 split nets and the 43 new ones. Every other net keeps its
wires, and its guides are set aside, so that the detailed router leaves it
alone. The changed nets are held to M2 to M5: on M6 the router left
cut-spacing markers on V5 beside the spine's power vias that it could not
clear in 17 passes. When the router stops on an untouched net (DRT-1231, a
pin without access point) or leaves a marker between a changed net and an
untouched one, that net loses its wires, gets its guides back, and the router
runs again.

The clock nets' double-spacing rule is taken off while the router runs and
put back afterwards. A router check of the released database alone, with
no net changed, reports 11 markers where the released clock wiring comes
closer than twice the spacing to the rails, and those markers kept it
passing to its limit. Sign-off judges the layout by the kit's rules.

In T19 one round was enough: 1,712 markers after the router's first pass, 24
after the second and none after the seventh, with no untouched net stopping
it or in its way. The tries on M2 to M7 had twice stopped on DRT-1231
(``u_source_check.s2_seq_high_up[4]_reg/SE`` of ``net4383``), which the second
round then routed. The stage took 19 min on six threads.

Results
-------

Transition at the 24 pins of the released top (``make eco-pin-slews``, flat
timing in ``func`` of each database with its flow extraction, ps)::

    pin                          slice port                   SS before  SS after FF before  FF after
    u_slice1/hold4507/A          u_slice1/scan_in[2]              409.4     105.6     333.0      77.3
    u_slice3/hold4505/A          u_slice3/scan_in[3]              388.0     125.3     286.6      87.6
    u_slice1/hold4493/A          u_slice1/scan_in[6]              383.2     128.6     287.2      99.7
    u_slice1/input328/A          u_slice1/sreg_wdata[24]          382.8     267.0     301.9     230.5
    u_slice1/input325/A          u_slice1/sreg_wdata[21]          382.4     185.8     313.5     147.4
    u_slice3/hold4495/A          u_slice3/scan_in[5]              382.3      89.9     307.0      62.1
    u_slice3/input325/A          u_slice3/sreg_wdata[21]          370.4     164.5     299.8     121.9
    u_slice3/input328/A          u_slice3/sreg_wdata[24]          361.1     243.6     276.4     204.8
    u_slice1/input322/A          u_slice1/sreg_wdata[19]          360.0     166.6     293.0     131.0
    u_slice3/hold4903/A          u_slice3/scan_in[11]             350.8     117.7     254.1      87.7
    u_slice3/hold4507/A          u_slice3/scan_in[2]              350.3     106.3     264.8      73.1
    u_slice3/hold4501/A          u_slice3/scan_in[4]              348.3     101.4     262.1      76.9
    u_slice1/hold4522/A          u_slice1/scan_in[1]              346.0     132.0     251.7     100.0
    u_slice1/hold4531/A          u_slice1/scan_in[0]              345.0     101.2     263.0      72.1
    u_slice3/input322/A          u_slice3/sreg_wdata[19]          344.9     175.1     275.7     140.9
    u_slice1/input327/A          u_slice1/sreg_wdata[23]          341.9     202.8     274.0     160.7
    u_slice1/hold4905/A          u_slice1/scan_in[10]             341.3     103.6     244.6      80.3
    u_slice1/input300/A          u_slice1/sreg_addr[10]           329.7     170.5     238.4     126.6
    u_slice1/input319/A          u_slice1/sreg_wdata[16]          327.3     165.9     241.2     124.8
    u_slice3/input327/A          u_slice3/sreg_wdata[23]          327.0     192.7     256.6     148.9
    u_slice1/input305/A          u_slice1/sreg_addr[4]            325.2     123.5     250.3      87.5
    u_slice3/hold4908/A          u_slice3/scan_in[15]             323.3     103.3     256.9      73.5
    u_slice1/input324/A          u_slice1/sreg_wdata[20]          321.2     200.5     237.6     166.4
    u_slice3/input319/A          u_slice3/sreg_wdata[16]          321.2     196.5     233.7     160.4
    24 pins, worst after the ECO 267.0 ps

Flat timing over both levels, every mode, from ``make check-flat-timing`` on
the ECO database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (T18)
     - ECO (T19)
   * - Setup at SS
     - 16.9 ps
     - 17.2 ps
   * - Hold at FF
     - 9.8 ps
     - 9.8 ps
   * - Hold at SS
     - 41.5 ps
     - 41.5 ps
   * - Transition over the limit at SS
     - 24 pins, worst 409.4 ps
     - none, worst 294.8 ps (``sreg_we`` of ``u_slice3``)
   * - Transition over the limit at FF
     - 1 pin, 333.0 ps
     - none, worst 230.5 ps
   * - Capacitance over the limit
     - none
     - none
   * - Largest fanout (no limit at either level)
     - 72
     - 72

The top's own timing moved from setup 26.9 ps and hold 46.5 ps (SS) and
13.8 ps (FF) before the ECO to 27.9, 46.3 and 13.8 ps after it (flow
extraction, the slice views that the top was built with).

The frozen figures and the ECO's sign-off are in `release_1_1.rst`_. The
picture ``fic_top_eco_route.png`` shows T19 (``make eco-route-image``).

Weaknesses
----------

* The plan took its nets from the released layout. The new wires raised one
  untouched net that was not near the limit before: ``sreg_we`` of
  ``u_slice3`` went from 260.4 to 294.8 ps at the slow corner, within the
  limit but within 10% of it. The extraction counts coupling to the new
  wires as capacitance to ground.
* The place of a repeater follows a straight line from the driver to the far
  loads, not the route. On the register nets, which fork to ``u_slice1`` and
  ``u_slice3`` from the middle of the spine, this puts the repeater at the
  fork, as intended, but that was not checked net by net.
* Only the fill of the gaps that the repeaters went into was placed again,
  which the ECO checks cell by cell. The router's result follows its thread
  count, so the stage is pinned to six threads.

.. _release_1_1.rst: release_1_1.rst
