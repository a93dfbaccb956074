Run 13: clock tree and hold buffers
===================================

The figures below describe the clock tree and the hold buffers of run 13, the release 1.2 layout (tag ``v1.2``). The tree is the one that ``flow/cts.tcl`` builds. It is an OpenROAD tree per clock with sink clustering, twin buffers on wide leaves, BUFx4 on small leaves and port registers moved to taps near the mean arrival, plus a hand-built branch to the eight SRAM clock pins. Every figure is measured on ``9_fill.odb`` with ``9_fill.spef``, the extracted filled layout before the routed repair, unless it is marked as measured on ``final.odb`` with ``final.spef``. The two layouts carry the same wires and the same cells. The routed repair only swapped 49 clock cells and two data cells to other threshold flavors. Clock arrivals are late rising arrivals at SS with the 5% derate, as in ``scripts/clock_tree.sh``, so the register skew of the filled layout is the 94.7 ps of runs 11 and 13.

Tree by level
-------------

Depth counts cells from the head of their own domain. That head is the clock port for the gate tree, the ungated tree and the macro branch, and the nearest clock gate for the cells below a gate. The gate tree holds the port-domain cells that lead to a clock gate, and the ungated tree those that lead only to registers. A clock gate at depth 1 is on the port's tree, and one at depth 2 is a row gate behind a capture gate. Sinks are the loads on a cell's output net, and wire is the routed length of that net (the database's wire segments less their width). Stage delay runs from the output of the driving cell to the output of the cell, so it includes the input wire. Figures are min/mean/max. For each leaf net, the leaves row gives its registers, its wire, the wire delay from the leaf driver to the register clock pins and the slew at those pins.

============  =====  =============  =====  ====================  =============  =================  =========================  ================
Section       Depth  Cells          Count  Masters               Sinks          Wire (um)          Stage delay (ps)           Output slew (ps)
============  =====  =============  =====  ====================  =============  =================  =========================  ================
gate tree     1      clkbuf         1      1 BUFx12              2.0/2.0/2.0    71.2/71.2/71.2     91.7/91.7/91.7             24.6/24.6/24.6
gate tree     2      clkbuf         2      2 BUFx12              3.0/3.0/3.0    65.7/85.4/105.1    35.9/36.9/37.8             23.4/25.7/27.9
gate tree     3      delaybuf       2      2 BUFx12              1.0/2.5/4.0    7.9/39.2/70.6      31.4/35.1/38.8             11.8/17.6/23.4
gate tree     3      clkbuf         4      4 BUFx12              2.0/2.0/2.0    12.9/17.6/21.7     35.7/39.5/41.8             14.6/15.2/15.6
gate tree     4      delaybuf       6      6 BUFx12              1.0/2.3/5.0    1.6/44.3/104.8     25.2/28.8/36.7             10.7/19.0/31.3
gate tree     4      clkbuf         3      3 BUFx12              2.0/3.0/4.0    22.7/37.2/65.3     32.2/34.8/37.9             15.7/19.9/23.5
gate tree     5      delaybuf       9      9 BUFx12              1.0/2.6/9.0    0.1/33.2/150.0     23.6/30.2/41.2             10.7/16.9/36.7
gate tree     5      clkbuf         7      7 BUFx12              2.0/3.1/4.0    16.0/30.2/49.4     37.1/41.2/47.1             15.8/19.8/23.6
gate tree     6      clock_split    1      1 BUFx4               2.0/2.0/2.0    7.5/7.5/7.5        45.6/45.6/45.6             24.2/24.2/24.2
gate tree     6      clkbuf         13     6 BUFx4, 7 BUFx12     2.0/3.8/6.0    6.5/26.7/42.1      32.3/47.0/58.5             13.7/30.7/45.8
gate tree     6      delaybuf       13     13 BUFx12             1.0/2.5/7.0    2.4/25.8/111.7     24.2/29.2/34.8             11.6/17.6/34.8
gate tree     7      delaybuf       2      2 BUFx12              3.0/4.5/6.0    14.1/52.6/91.1     28.6/32.0/35.4             17.5/24.0/30.4
clock gates   1      gate           108    108 ICGx2             1.0/1.1/2.0    0.1/1.7/16.5       18.9/23.2/34.1             12.1/13.2/24.2
clock gates   2      gate           32     32 ICGx2              1.0/1.0/1.0    0.5/1.3/2.1        23.4/24.4/25.7             12.7/13.3/14.2
below a gate  1      clkbuf         140    140 BUFx12            2.0/3.5/16.0   1.8/15.8/89.4      23.9/25.7/32.0             10.6/13.2/28.3
below a gate  1      port_leaf      1      1 BUFx4               1.0/1.0/1.0    0.5/0.5/0.5        30.2/30.2/30.2             11.3/11.3/11.3
below a gate  2      clkbuf         484    454 BUFx4, 30 BUFx12  1.0/9.3/20.0   0.2/13.2/80.3      29.3/36.6/54.8             11.2/26.9/48.5
below a gate  2      clock_split    5      5 BUFx4               1.0/2.2/4.0    0.1/5.5/22.5       31.5/35.0/40.9             11.0/14.8/23.1
below a gate  3      clkbuf         64     52 BUFx4, 12 BUFx12   2.0/10.9/22.0  0.3/20.8/46.6      31.2/39.1/49.0             12.5/29.7/50.3
below a gate  3      clock_split    8      8 BUFx4               1.0/2.0/6.0    0.1/4.6/25.7       30.8/34.8/44.5             11.0/14.2/28.2
ungated tree  1      delaybuf       1      1 BUFx12              1.0/1.0/1.0    6.3/6.3/6.3        75.1/75.1/75.1             15.2/15.2/15.2
ungated tree  2      delaybuf       1      1 BUFx12              1.0/1.0/1.0    6.9/6.9/6.9        25.4/25.4/25.4             11.1/11.1/11.1
ungated tree  3      delaybuf       1      1 BUFx12              1.0/1.0/1.0    6.5/6.5/6.5        24.2/24.2/24.2             11.1/11.1/11.1
ungated tree  4      delaybuf       1      1 BUFx12              1.0/1.0/1.0    6.4/6.4/6.4        24.2/24.2/24.2             11.1/11.1/11.1
ungated tree  5      delaybuf       1      1 BUFx12              1.0/1.0/1.0    6.8/6.8/6.8        24.2/24.2/24.2             11.2/11.2/11.2
ungated tree  6      delaybuf       1      1 BUFx12              1.0/1.0/1.0    6.6/6.6/6.6        24.2/24.2/24.2             11.2/11.2/11.2
ungated tree  7      delaybuf       1      1 BUFx12              1.0/1.0/1.0    6.8/6.8/6.8        24.2/24.2/24.2             11.2/11.2/11.2
ungated tree  7      port_leaf      9      9 BUFx4               1.0/1.0/1.0    0.2/0.8/2.0        28.2/37.2/46.8             11.0/11.8/12.9
ungated tree  8      clkbuf         1      1 BUFx12              1.0/1.0/1.0    2.4/2.4/2.4        24.0/24.0/24.0             10.7/10.7/10.7
ungated tree  9      clkbuf         1      1 BUFx12              2.0/2.0/2.0    70.3/70.3/70.3     28.9/28.9/28.9             21.4/21.4/21.4
ungated tree  10     clkbuf         2      2 BUFx12              7.0/8.0/9.0    166.1/170.4/174.7  39.9/40.0/40.1             40.3/40.8/41.4
ungated tree  11     clock_split    6      3 BUFx4, 3 BUFx12     2.0/3.5/7.0    2.6/16.8/37.7      44.9/51.6/56.6             15.3/16.9/19.7
ungated tree  11     clkbuf         8      6 BUFx4, 2 BUFx12     1.0/8.6/18.0   0.7/29.5/57.1      42.6/54.5/66.0             13.9/29.5/41.0
macro branch  1      macro_clock    1      1 BUFx12              2.0/2.0/2.0    118.4/118.4/118.4  94.3/94.3/94.3             36.5/36.5/36.5
macro branch  2      macro_clock    2      2 BUFx12              2.0/2.0/2.0    101.5/101.7/101.9  45.8/47.3/48.7             27.4/27.4/27.5
macro branch  3      macro_clock    4      4 BUFx12              1.0/1.0/1.0    42.7/42.8/42.9     46.9/47.2/47.4             15.1/15.2/15.5
macro branch  4      macro_clock    4      4 BUFx12              2.0/2.0/2.0    27.3/27.4/27.7     48.4/48.8/49.4             68.8/68.9/69.0
leaves        -      registers      5211   568 leaf nets         1.0/9.2/22.0   0.1/13.5/166.1     0.0/1.4/11.7               11.0/29.1/59.5
leaves        -      SRAM clk pins  8                                                              arrival 247.7/249.3/250.7
============  =====  =============  =====  ====================  =============  =================  =========================  ================

``core_clk`` has 810 tree buffers and 140 clock gates (``cfg_clk`` has 67 and 12). The gate tree has three buffer levels (the root, two branches and 27 gate-tree leaves, six of them BUFx4), with delay buffers between them. Below a gate there are one to three buffer levels, and 530 of the 568 leaf nets are driven by BUFx4. The ungated tree starts with a chain of seven delay buffers at the port, followed by ``clkbuf_regs_0_core_clk`` and three more levels. Its two depth-10 nets carry 166 and 175 um of wire each. The SRAM branch (four BUFx12 levels) reaches the macros at 247.7 to 250.7 ps.

============  =====  =========  =====  ==================  ==============  ==============  ================  ================
Section       Depth  Cells      Count  Masters             Sinks           Wire (um)       Stage delay (ps)  Output slew (ps)
============  =====  =========  =====  ==================  ==============  ==============  ================  ================
gate tree     1      clkbuf     1      1 BUFx12            2.0/2.0/2.0     11.2/11.2/11.2  72.8/72.8/72.8    15.7/15.7/15.7
gate tree     2      clkbuf     2      2 BUFx12            1.0/1.5/2.0     5.6/11.4/17.2   25.3/26.1/26.9    10.6/11.8/12.9
gate tree     3      clkbuf     3      2 BUFx4, 1 BUFx12   4.0/4.0/4.0     12.7/25.3/48.0  31.9/38.0/41.8    26.3/35.0/39.8
clock gates   1      gate       12     12 ICGx2            1.0/1.0/1.0     0.8/1.4/2.0     23.4/24.5/25.8    12.7/13.2/13.9
below a gate  1      clkbuf     12     12 BUFx12           2.0/3.5/8.0     2.3/10.4/26.5   24.2/25.3/27.3    10.7/12.4/16.8
below a gate  2      clkbuf     42     41 BUFx4, 1 BUFx12  5.0/9.3/19.0    2.9/10.2/31.3   29.9/35.1/42.8    17.2/25.6/41.5
ungated tree  1      delaybuf   1      1 BUFx12            1.0/1.0/1.0     17.6/17.6/17.6  66.0/66.0/66.0    14.6/14.6/14.6
ungated tree  2      delaybuf   1      1 BUFx12            1.0/1.0/1.0     17.7/17.7/17.7  26.3/26.3/26.3    12.0/12.0/12.0
ungated tree  3      delaybuf   1      1 BUFx12            1.0/1.0/1.0     18.0/18.0/18.0  25.6/25.6/25.6    12.1/12.1/12.1
ungated tree  4      clkbuf     1      1 BUFx12            1.0/1.0/1.0     1.0/1.0/1.0     24.8/24.8/24.8    10.6/10.6/10.6
ungated tree  5      clkbuf     1      1 BUFx12            2.0/2.0/2.0     10.0/10.0/10.0  24.0/24.0/24.0    11.4/11.4/11.4
ungated tree  6      clkbuf     2      2 BUFx4             12.0/14.0/16.0  28.0/30.5/32.9  40.0/41.9/43.8    38.2/43.2/48.2
leaves        -      registers  419    44 leaf nets        5.0/9.5/19.0    2.9/11.1/32.9   0.1/1.2/4.9       17.2/28.5/49.8
============  =====  =========  =====  ==================  ==============  ==============  ================  ================

Delay buffers
-------------

The tree builder balanced the ungated tree against the gated branches with ``delaybuf_*`` cells, all of them BUFx12. ``core_clk`` has 39. Seven form the chain at the port in front of the ungated tree, at 24 to 25 ps each (75 ps for the first, with the port wire). The other 32 are on the gate tree, where they put zero to four levels in front of a top-level clock gate:

=====================  =====================  ==========================
Delay levels in front  Top-level clock gates  Delay of those levels (ps)
=====================  =====================  ==========================
0                      4                      0
1                      7                      29.2/37.4/38.8
2                      18                     62.3/69.6/75.5
3                      74                     75.7/102.0/116.7
4                      5                      138.6/142.6/145.3
=====================  =====================  ==========================

A gated register has 0 to 4 delay levels above it (2.09 on average) and an ungated one 3 to 7 (6.54). ``cfg_clk`` has three delay buffers, all in front of its ungated tree (88.6 ps).

Insertion delay by gate domain
------------------------------

The domains of ``core_clk`` are grouped by gate family below, in order of mean arrival. The parts are means over the registers. To gate is the delay from the port to the gate's clock pin less the delay buffers' cell delay, which is the chain. Gate is the clock gate's own delay, below gate runs from the gate output to the leaf driver's output, and wire is the leaf wire. For a row gate, the part to the gate includes its capture gate and two buffers. For an ungated register it ends at the last delay buffer above the register. ``scripts/clock_survey.sh`` prints each of the 137 register domains on its own line.

============================================  =====  =========  =================  =======  =====  ====  ==========  ====
Domain family                                 Gates  Registers  Arrival (ps)       To gate  Chain  Gate  Below gate  Wire
============================================  =====  =========  =================  =======  =====  ====  ==========  ====
u_conjugate_fill.staged_write.u_write_gate    1      138        301.9/307.0/314.3  179.7    29.0   23.2  74.5        0.7
u_conjugate_fill.u_beat_gate                  1      138        303.1/309.8/315.6  178.1    34.5   22.8  73.4        1.0
u_direct_fill.u_beat_gate                     1      138        305.9/315.6/321.3  177.9    34.5   22.7  79.9        0.6
u_weight_unit.u_scale_gate                    1      91         314.5/317.7/321.6  166.5    62.6   19.6  67.9        0.9
u_output.u_output_gate and u_skid_gate        2      97         313.8/320.2/325.6  174.7    59.8   20.7  62.5        2.6
u_weight_unit.u_inner_gate_*                  3      402        318.1/328.9/345.7  168.7    38.5   20.1  99.4        2.2
u_direct_window and u_conjugate_window gates  4      160        322.3/330.9/339.2  171.4    76.2   20.4  62.0        0.8
u_weight_unit.u_outer_gate_*                  3      400        307.6/331.8/355.9  167.9    40.1   20.9  99.8        3.1
u_address.g_stage_gate[*]                     4      241        318.7/335.8/343.3  178.6    69.7   20.5  65.6        1.4
u_sequencer.u_issue_gate                      1      18         335.0/335.9/336.5  182.9    70.1   20.9  60.8        1.2
u_direct_bank row gates                       16     256        334.4/337.3/341.5  256.0    0.0    23.2  57.6        0.5
u_conjugate_bank row gates                    16     256        331.3/337.7/346.3  256.1    0.0    23.0  58.0        0.6
u_config_sync gates                           4      150        333.5/342.5/363.8  181.0    76.9   20.5  63.5        0.5
bank address and sampled gates                4      80         328.4/342.6/380.6  174.9    84.0   20.1  61.9        1.8
g_lane[*].u_lane.u_lane_gate_*                20     732        306.8/351.1/385.1  181.5    84.3   21.8  62.6        0.9
g_stage[*].u_gate                             17     347        316.9/357.3/393.0  175.5    97.0   20.8  62.1        1.8
g_lane[*].u_lane.u_reciprocal gates           6      326        304.6/360.0/386.0  181.9    92.7   21.8  62.6        0.9
ungated                                       -      105        306.1/363.4/382.4  51.8     176.6  0.0   131.3       3.7
g_lane[*].u_lane.g_tap[*].u_product_gate      16     720        311.3/369.1/396.6  181.0    101.7  22.1  63.3        1.1
g_lane[*].u_lane.g_tap[*].u_operand_gate      16     416        327.0/373.9/393.7  180.2    107.6  21.6  62.8        1.8
============================================  =====  =========  =================  =======  =====  ====  ==========  ====

The delay chains set the order of the families. The fill port domains, which arrive first, have one delay level (29.0 to 34.5 ps), and the lane operand and product gates, which arrive last, have three or four (98.7 to 135.9 ps). The part to the gate varies by 28 ps over the top-level gates (166.2 to 194.3 ps), and the gates take 18.6 to 27.0 ps. The five slowest gates (24.1 to 27.0 ps) each drive one register on their own output net beside their first buffer. These registers are port registers that the tree moved onto the gate output, and each is the earliest register of its domain (304.6 to 313.1 ps, against domain means of 349 to 377 ps).

Register skew
-------------

Over the 5,211 ``core_clk`` registers the arrival runs from 301.9 to 396.6 ps (mean 346.0), a skew of 94.7 ps. The table splits the spread into the same five parts. The third and fourth columns are the differences between the latest and the earliest register, and between the means of the ten latest and the ten earliest. The last column is each part's covariance with the arrival as a share of the arrival's variance, so the shares add up to 100%.

===========  ====================  ====================  ============================  =================
Part         Range over registers  Latest less earliest  Ten latest less ten earliest  Share of variance
===========  ====================  ====================  ============================  =================
To gate      35.7/182.5/260.7      12.4                  12.4                          -3%
Delay chain  0.0/70.5/185.8        78.7                  78.7                          114%
Gate         0.0/21.1/27.0         3.8                   3.8                           1%
Below gate   0.0/70.6/158.8        -1.7                  -2.0                          -13%
Leaf wire    0.0/1.4/11.7          1.6                   1.1                           0%
===========  ====================  ====================  ============================  =================

The delay chain accounts for 78.7 of the 94.7 ps between the extremes, and for more than the whole variance of the arrival. The part below the gates varies most (0 to 158.8 ps, the largest on the ungated tree), but it offsets the chain rather than adding to it. Leaf wire adds less than 12 ps anywhere.

The ten latest registers are all behind ``g_lane[0].u_lane.g_tap[4].u_product_gate`` with four delay levels:

=============================================  =======  =======  ===========  ====  ==========  =========  ==========  ========================================
Register                                       Arrival  To gate  Delay chain  Gate  Below gate  Leaf wire  Clock slew  Domain
=============================================  =======  =======  ===========  ====  ==========  =========  ==========  ========================================
g_lane[0].u_lane.g_tap[4].carry_9[20]$_DFF_P_  396.6    192.1    107.6        27.0  68.1        1.8        35.9        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].sum_9[20]$_DFF_P_    396.6    192.1    107.6        27.0  68.1        1.8        35.9        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].carry_9[19]$_DFF_P_  396.6    192.1    107.6        27.0  68.1        1.8        35.9        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].sum_9[19]$_DFF_P_    396.5    192.1    107.6        27.0  68.1        1.7        35.8        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].sum_9[21]$_DFF_P_    396.3    192.1    107.6        27.0  68.1        1.5        35.8        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].carry_9[21]$_DFF_P_  396.3    192.1    107.6        27.0  68.1        1.4        35.8        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].sum_9[23]$_DFF_P_    396.0    192.1    107.6        27.0  68.1        1.2        35.7        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].carry_9[22]$_DFF_P_  396.0    192.1    107.6        27.0  68.1        1.2        35.7        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].sum_9[13]$_DFF_P_    396.0    192.1    107.6        27.0  68.4        0.9        35.0        g_lane[0].u_lane.g_tap[4].u_product_gate
g_lane[0].u_lane.g_tap[4].carry_9[12]$_DFF_P_  396.0    192.1    107.6        27.0  68.4        0.9        35.0        g_lane[0].u_lane.g_tap[4].u_product_gate
=============================================  =======  =======  ===========  ====  ==========  =========  ==========  ========================================

The ten earliest are all fill port registers of ``u_conjugate_fill.staged_write.u_write_gate`` with one delay level:

=================================  =======  =======  ===========  ====  ==========  =========  ==========  ==========================================
Register                           Arrival  To gate  Delay chain  Gate  Below gate  Leaf wire  Clock slew  Domain
=================================  =======  =======  ===========  ====  ==========  =========  ==========  ==========================================
conjugate_write_data[98]$_DFF_P_   301.9    179.7    29.0         23.2  69.8        0.3        18.0        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[108]$_DFF_P_  301.9    179.7    29.0         23.2  69.8        0.3        18.0        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[112]$_DFF_P_  302.0    179.7    29.0         23.2  69.8        0.4        18.0        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[119]$_DFF_P_  302.1    179.7    29.0         23.2  69.8        0.4        18.1        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[116]$_DFF_P_  302.1    179.7    29.0         23.2  69.8        0.4        18.1        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[100]$_DFF_P_  302.7    179.7    29.0         23.2  70.5        0.3        20.0        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[101]$_DFF_P_  302.7    179.7    29.0         23.2  70.5        0.3        20.0        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[103]$_DFF_P_  302.7    179.7    29.0         23.2  70.5        0.4        20.0        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[97]$_DFF_P_   302.8    179.7    29.0         23.2  70.5        0.4        20.0        u_conjugate_fill.staged_write.u_write_gate
conjugate_write_data[106]$_DFF_P_  302.8    179.7    29.0         23.2  70.5        0.4        20.0        u_conjugate_fill.staged_write.u_write_gate
=================================  =======  =======  ===========  ====  ==========  =========  ==========  ==========================================

On ``final.odb`` with ``final.spef`` the same script gives 304.6 to 388.7 ps (mean 346.1), a skew of 84.1 ps, which is the release figure. There the latest registers are in the lane 0 tap 3 product domain (388.7 ps), and the earliest are two port registers on gate output nets (``g_lane[1].u_lane.u_reciprocal.inner_rows[193]`` at 304.6 ps and ``g_lane[1].u_lane.weight_sum_9[7]`` at 306.8 ps). The delay chain still holds 120% of the variance there.

Hold buffers
------------

Run 13 has 4,031 hold buffers (``hold<N>``). The tree stage added 3,846 and global route 185, and ``final.odb`` holds the same 4,031. They form 2,531 chains, each made of the hold buffers below one net whose driver is not a hold buffer. 1,636 chains have one buffer, 509 have two, 255 have three and 131 have four to eight. The chains end on 2,846 pins: 1,578 scan inputs, 512 flop D pins, 753 logic inputs and 3 scan enables.

For every end, ``scripts/hold_causes.sh`` finds the worst hold path through it at SS and at FF. The chain's delay is read off the path as the arrival at the end less the arrival at the chain's driver, and it is subtracted from the slack. That estimate counts the wire of a direct connection as saved too, and it does not load the driver differently, so the slack without the chain is slightly low. The corner with the lower slack without the chain is kept. The skew is the capture clock's late arrival less the launch clock's early arrival, less the pessimism removal. The launch and capture registers are the startpoint and the endpoint of that path. Each chain takes the cause of its end with the least slack without the chain, and each buffer the cause of the end below it with the least slack. The causes are applied in this order:

1. port budget: the path starts at an input port (no path below a chain ends at an output port).
2. not needed on this layout: at least 15 ps of hold slack without the chain.
3. margin only: 0 to 15 ps (``HOLD_MARGIN_PS``) without the chain.
4. scan: a miss without the chain on a Q or QN to SI path, split by whether the two registers share a clock gate and by their distance.
5. clock skew: a miss without the chain on a functional path that would pass if the two registers were clocked together, that is, where the skew exceeds the missing slack.
6. short path: a functional miss that remains at zero skew.

=========================  ======  =======  ====  ========================  ===============  ================  =============
Cause                      Chains  Buffers  Ends  Slack without chain (ps)  Skew (ps)        Chain delay (ps)  Distance (um)
=========================  ======  =======  ====  ========================  ===============  ================  =============
port budget, input port    594     909      597   -22.6/4.5/27.2            0.0/0.0/0.0      9.6/17.8/40.6     -
not needed on this layout  64      67       102   15.1/19.9/38.3            -0.3/30.8/58.5   9.6/13.5/27.3     0.6/17.0/48.0
margin only                1357    1550     1564  0.0/8.4/14.9              0.0/13.8/61.0    9.5/14.8/42.3     0.3/6.4/60.3
scan, same gate domain     5       25       5     -66.7/-50.6/-4.5          17.5/82.8/101.7  21.7/102.8/137.6  0.3/2.9/4.9
scan, across gate domains  413     1192     426   -71.7/-13.4/-0.0          11.0/37.7/118.2  13.2/45.8/139.6   0.4/3.6/17.6
clock skew, functional     98      288      152   -33.9/-9.3/-0.0           18.1/48.6/107.1  17.7/41.3/117.7   0.9/15.2/42.5
total                      2531    4031     2846
=========================  ======  =======  ====  ========================  ===============  ================  =============

No functional miss remains at zero skew, and no scan miss spans more than 17.6 um, so the short path and across-the-die classes are empty. Every scan miss would pass at zero skew. The margin-only ends are 1,130 scan paths and 434 functional paths. 2,678 of the 2,846 ends have their lower slack without the chain at FF and 168 at SS. Of the port ends, 256 come from each of ``dfill_data`` and ``cfill_data``, 39 from ``reg_wdata``, 27 from the fill addresses, 7 from ``scan_in``, 4 from ``scan_en`` and 8 from ``reg_req`` and the fill valid and half inputs. Without their chain, 185 port paths would miss hold, 368 would be within the margin and 44 would clear it. The functional skew misses are mostly from the lane sample registers (``sample_direct`` and ``sample_conjugate``) to the taps' ``sample_8`` registers (97 of 152 ends). The scan misses across domains are mostly between the even and odd capture registers of the direct bank (58 ends) and the ``channel`` and ``first_row`` registers.

By path kind and the slack that the path would have without its chain, the ends are:

=============================  ===================  ====
Path kind                      Slack without chain  Ends
=============================  ===================  ====
functional, other domain, far  within margin        1
functional, other domain       above margin         86
functional, other domain       met at zero skew     137
functional, other domain       within margin        428
functional, same domain        above margin         1
functional, same domain        met at zero skew     15
functional, same domain        within margin        5
input port                     above margin         44
input port                     missed at zero skew  185
input port                     within margin        368
scan, other domain             above margin         10
scan, other domain             met at zero skew     426
scan, other domain             within margin        713
scan, same domain              above margin         5
scan, same domain              met at zero skew     5
scan, same domain              within margin        417
=============================  ===================  ====

What a chip team would question
-------------------------------

- The delay chains in front of the gates overshoot. The domains with three or four delay levels arrive last, and the chain holds more than the whole variance of the register arrival, so the balance made on placement estimates does not hold on the routed layout.
- The ungated tree puts seven delay buffers in a row at the port (221 ps from the port to the end of the chain) in front of 105 registers, and then spends two nets of 166 and 175 um on 7 and 9 sinks, with 40 ps slew at their output.
- ``clkbuf_1_0_0_core_clk_regs`` is a BUFx12 leaf with 166.1 um of wire to 2 registers.
- 43 tree buffers of ``core_clk`` drive a single sink. 19 are delay buffers (7 in the ungated chain, 9 inside chains on the gate tree and 3 in front of one gate each), 10 are port leaves and 4 are SRAM branch buffers, which are single-sink by construction. ``clkbuf_regs_0_core_clk`` drives only ``clkbuf_0_core_clk_regs``. The other nine (``clock_split_4``, ``_5``, ``_10``, ``_11``, ``_18`` and ``_19``, ``clkbuf_2_3__f_g_stage[5].gated_clk``, ``clkbuf_1_1__f_g_stage[4].gated_clk`` and ``clkbuf_3_6_0_core_clk_regs``) each clock one register over 0.1 to 1.4 um of wire.
- Leaf loads differ widely. BUFx4 leaves drive 1 to 16 registers over 0.1 to 37.5 um, with the worst clock slew from 11.0 to 59.5 ps. BUFx12 leaves drive 2 to 22 registers over 13.6 to 166.1 um.
- Five port registers sit on clock gate outputs, 41 to 66 ps ahead of their domain means, and the four capture gates drive one buffer each.
- 1,617 of the 4,031 hold buffers (40%) serve paths that would have at least 0 ps of hold slack without them on the extracted layout. 1,550 of those are within the 15 ps margin, and 67 are no longer needed at all.

Commands
--------

.. code-block:: text

   scripts/clock_survey.sh /var/cache/rebinner/run13/build/rebinner/9_fill.odb /var/cache/rebinner/run13/build/rebinner/9_fill.spef
   scripts/clock_survey.sh /var/cache/rebinner/run13/build/rebinner/final.odb /var/cache/rebinner/run13/build/rebinner/final.spef
   scripts/hold_causes.sh /var/cache/rebinner/run13/build/rebinner/9_fill.odb /var/cache/rebinner/run13/build/rebinner/9_fill.spef chains.tsv

Each takes 4 threads. The clock survey takes about a minute and the hold survey 3.6 minutes. The hold survey reads the constraints after the parasitics, as the routed repair does, and gives the repair's starting slacks (4.1 ps at SS and 8.1 ps at FF). ``chains.tsv`` lists every chain end with its launch and capture register, corner, slack with and without the chain, skew, chain delay, distance and cause.

What was not measured
---------------------

- The tree was measured at SS only. FF and TT were not surveyed level by level (``scripts/clock_survey.sh`` takes the corner as a third argument).
- The hold causes were measured on the extracted filled layout and not on the placement estimates with which the tree stage inserted 3,846 of the buffers. A buffer that is within the margin or not needed here may have been needed on those estimates.
- The slack without a chain is an estimate from subtracting the chain's delay on the worst path. No path was timed with a chain removed.
- Only the worst path through each chain end was classified. A logic end can also lie on other paths.
- The hold survey was not run on ``final.odb``. Its hold buffers are the same 4,031, and one of them (``hold8280``) took the RVT flavor in the repair.
- The shift-mode constraints were not read. Hold was timed in the functional mode with ``scan_en`` free, as the flow times it.

Causes ranked
-------------

By skew (94.7 ps on the filled layout, 84.1 ps on the release layout):

1. Delay chains in front of the clock gates: 78.7 ps between the extremes and 114% of the variance.
2. Path to the gate: 12.4 ps.
3. Clock gate delay: 3.8 ps.
4. Leaf wire: 1.6 ps.
5. Buffers below the gate: -1.7 ps, which offsets the others.

By hold buffers (4,031):

1. Margin only: 1,550 buffers on 1,357 chains.
2. Scan paths across gate domains, missed through clock skew: 1,192 buffers on 413 chains.
3. Input port budgets: 909 buffers on 594 chains.
4. Functional paths missed through clock skew: 288 buffers on 98 chains.
5. Not needed on this layout: 67 buffers on 64 chains.
6. Scan paths within one gate domain: 25 buffers on 5 chains.
