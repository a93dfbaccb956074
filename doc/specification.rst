Rebinner specification
======================

The rebinner is the helical z-filter of a CT reconstruction accelerator. It receives projection data that has been rebinned in-plane to parallel geometry and filters it along z. For each output position, one channel and ``LANES`` adjacent output rows, it reads the detector rows around the target z in the direct view and, for the mirrored channel, in the view half a rotation away. It weights them with the slice-sensitivity kernel, normalizes by the weight sum and sends the rounded samples to the backprojectors. The block is hardened flat on ASAP7 as the level ``rebinner`` at a core clock of 1.152 GHz (868 ps), with eight ``fakeram_256x128`` macros.

Ports, handshakes, registers and the outcome of every concurrent request are given in the interface specification (``doc/interface.rst``). The reference model (``model/rebinner_model.py``) implements this document bit for bit and generates the coefficient tables.

Fixed sizes
-----------

======================  ==========  =========================================
Quantity                Value       Note
======================  ==========  =========================================
Channels per view       960         30 chunks of 32 channels
Detector rows           128         16 octets of 8 rows
Output rows             96          per channel and view
Lanes (``LANES``)       2           1 to 3 build, only 2 is signed off
Positions per chunk     1,536       32 channels x 96 / ``LANES`` at two lanes
Cycles per view         46,080      30 x 1,536, no bubble
Sample                  16 bits     two's complement
Weight                  10 bits     unsigned, 0 to 1023
======================  ==========  =========================================

Only two lanes give both the 32-bit output port and 46,080 cycles a view. The RTL builds with ``LANES`` of 1 and 3 (``out_data`` is ``16 * LANES`` bits) for size studies only.

Size
~~~~

The first synthesis of the full RTL (LVT cells, before scan) gave 46,139 cells at one lane, 62,617 at two and 79,700 at three. The block is built at two lanes, so its planned size is about 63,000 synthesized cells and 68,000 placed cells with scan, taps and repair buffers, above the first estimate of 50,000. The multipliers, adder trees and normalize of the two lanes and the weight unit hold most of them.

Data flow
---------

============================  ================================================================
Module                        Work
============================  ================================================================
``fill_port`` (2)             Accepts fill beats, checks half and address order, counts words
``view_bank`` (2)             Four macros as two ping-pong halves, read capture, half select
``view_sram``                 Wrapper around ``fakeram_256x128``
``position_sequencer``        Issues positions, owns chunk and view boundaries and half release
``conjugate_address``         Row coordinates in both views, octet addresses, fractions, masks
``window_plan`` (2)             Window start, octets, tap masks and skipped reads of one bank
``weight_unit``               Eight kernel weights per position, shared by every lane
``window_select`` (2)         Orders a bank's two octets and selects the window's rows
``lane`` (``LANES``)          Eight multipliers, isolation, adder tree, weight sum, normalize
``reciprocal``                Piecewise polynomial reciprocal (one per lane, one for ``KSCALE``)
``output_stage``              Output register, one-beat skid, registered stall
``config_regs``               Register port, shadow and holding sets, ``KSCALE``, status
``config_sync``               Core side of the commit and snapshot handshakes
``clock_gate``                Wrapper around the ASAP7 integrated clock gate
``sync_cell``                 Two-flop synchronizer
``reset_sync``                Reset synchronizer, asserted asynchronously, released on the clock
``carry_save_adder``          Reduces rows of addends to a sum and carry pair
============================  ================================================================

Beat order
~~~~~~~~~~

A view is 30 chunks. Chunk ``q`` holds channels ``32q`` to ``32q + 31``. Within a chunk the positions are issued channel-major: for local channel ``j`` from 0 to 31, and for position ``k`` from 0 to ``96 / LANES - 1``. Lane ``l`` of position ``k`` computes output row ``r = LANES * k + l`` of channel ``c = 32q + j``. One output beat carries one position: lane ``l`` in ``out_data[16l+15:16l]``, and ``out_tag = {c[9:0], r0[6:0]}`` with ``r0 = LANES * k``. Beats leave in issue order.

Geometry
--------

Three parameters are programmed per view (see the register map in the interface specification):

=============  ============================  ================================
Parameter      Format                        Meaning
=============  ============================  ================================
``ORIGIN``     signed, 20 bits, Q10.10       row coordinate of output row 0
``PITCH``      unsigned, 12 bits, Q2.10      helical pitch, 0 to 3.999
``SLOPE``      signed, 12 bits               fan-angle z slope, 2^-14 rows per half channel
=============  ============================  ================================

All coordinates are integers in units of 2^-10 row, held in 22-bit two's complement, which cannot overflow for any register values. For channel ``c`` and lane-0 row ``r0``:

.. code-block:: text

   H   = SLOPE * (2c - 959)                          23-bit signed
   PG  = (PITCH * H) >>> 14                           floor, coordinate units
   u_d = ORIGIN + (r0 << 10) + PG
   u_c = ORIGIN + (r0 << 10) - (PITCH << 6) - PG

``PG`` is ``PITCH * G(c)`` with ``G(c) = SLOPE * (c - 479.5) * 2^-13`` rows, the small-angle fan-angle shift, and ``PITCH << 6`` is the z advance of half a rotation (64 rows per unit pitch). For each view ``v`` (``d`` or ``c``), ``n_v = u_v >>> 10`` and the fraction is ``f_v = u_v[9:0]``.

Lane ``l`` uses the four taps ``i = 0..3`` at rows ``n_v + l - 1 + i``. The distances, in units of 2^-10 row, are the same for every lane:

=====  ==============  ===============
Tap    Row (lane l)    Distance
=====  ==============  ===============
0      n + l - 1       1024 + f
1      n + l           f
2      n + l + 1       1024 - f
3      n + l + 2       2048 - f
=====  ==============  ===============

Taps 0 and 3 are the outer taps, 1 and 2 the inner taps.

Tap masks
~~~~~~~~~

A tap of lane ``l`` is masked when its row is below 0 or above 127, or when it is an outer tap and the position's partial-load flag is set. A masked tap contributes exactly zero to both the product sum and the weight sum, whatever its operand registers hold.

Kernel
------

The slice-sensitivity kernel is the raised cosine ``K(x) = (1 + cos(pi x)) / 2`` for ``0 <= x < 1`` and 0 beyond, so ``K(0) = 1``, ``K(1) = 0`` and its slope is zero at both ends. The half-width of the kernel is ``1.25 * PITCH`` rows, but never less than one row, so that at least one tap per view always carries weight.

``KSCALE`` is ``0.8 / PITCH`` limited to 1, unsigned Q1.12 (13 bits, 4096 is 1.0). It is computed on the register side at commit (see Reciprocal):

.. code-block:: text

   if PITCH == 0:  KSCALE = 4096
   else:           (R, e) = reciprocal(PITCH)
                   KSCALE = min(4096, (R * 52429 + (1 << (9 + e))) >> (10 + e))
   PARTIAL = (KSCALE == 4096)

52429 is 0.8 in Q0.16. ``PARTIAL`` is the partial-load flag. When it is set the half-width is one row, the outer taps are at distance 1 or more, and their weight is zero, so masking them changes no result. It is set for every ``PITCH`` up to 0.8 (819 and below in register units).

The kernel argument of a tap at distance ``d`` is ``x = (d * KSCALE) >> 12``, in units of 2^-10. A tap with ``x >= 1024`` has weight 0. Otherwise its weight is the piecewise quadratic

.. code-block:: text

   a  = x[9:6]     c0 and c1 address, 16 entries
   b  = x[9:7]     c2 address, 8 entries
   t  = x[5:0]
   p2 = (KC2[b] * t) >>> 6
   p1 = ((KC1[a] + p2) * t) >>> 6
   w  = clamp((KC0[a] + p1 + 8) >>> 4, 0, 1023)

The coefficients are signed, ``KC0`` 16 bits, ``KC1`` 13 bits and ``KC2`` 10 bits, scaled by 16 (four fraction bits below the weight's LSB). The c2 table is addressed by one bit fewer than the others, which is the masked-address form of piecewise polynomial evaluation in *Migrating functionality from ROMs to embedded multipliers* (Morris, Constantinides and Cheung), section 2. Every weight lies within one LSB of ``round(1023 * K(x / 1024))``. The model fits the coefficients and checks that bound over all 1,024 arguments when it generates the tables.

Reciprocal
----------

``reciprocal`` takes an unsigned 13-bit ``S`` and returns a mantissa ``R`` (Q1.16, 17 bits) and a shift ``e`` (4 bits) so that ``1 / S`` is about ``R * 2^-(16 + e)``:

.. code-block:: text

   e  = index of the leading one of S              0..12
   m  = (S << (12 - e))[11:0]                     fraction of S / 2^e
   a  = m[11:7]    c0 and c1 address, 32 entries
   b  = m[11:8]    c2 address, 16 entries
   t  = m[6:0]
   p2 = (RC2[b] * t) >>> 7
   p1 = ((RC1[a] + p2) * t) >>> 7
   R  = (RC0[a] + p1 + 8) >>> 4

The coefficients are signed, ``RC0`` 22 bits, ``RC1`` 18 bits and ``RC2`` 12 bits, scaled by 16. ``R`` lies within one LSB of ``65536 / (1 + m / 4096)`` for all 4,096 fractions, and ``R`` is 65536 for ``m = 0``. ``S = 0`` gives ``R = 65536`` and ``e = 0``. Note that ``t``, ``m`` and ``R`` are unsigned, so each product with a signed coefficient or sum must be formed as a signed product.

Lane arithmetic
---------------

Each lane forms, over its eight taps (four per view):

.. code-block:: text

   acc = sum(mask_i * sample_i * w_i)      16 x 10 bit products, 29-bit signed sum
   S   = sum(mask_i * w_i)                  13 bits unsigned
   y   = 0                                  if S == 0
   y   = sat16(rnd(acc * R, 16 + e))        otherwise, (R, e) = reciprocal(S)

``rnd(p, s)`` rounds ``p / 2^s`` to nearest with ties away from zero: ``(p + 2^(s-1)) >>> s`` for ``p >= 0`` and ``-((-p + 2^(s-1)) >>> s)`` for ``p < 0``. ``sat16`` limits to -32768 and 32767. The normalize product is 29 x 17 bits. The weights and ``R`` are exact model values, so the RTL and the model agree bit for bit. The result is within one LSB of ``acc / S`` rounded.

View buffer
-----------

Each of the two banks (direct, conjugate) holds four macros: ``half0_even``, ``half0_odd``, ``half1_even``, ``half1_odd``. A half holds 32 local channels by 128 rows. Row octet ``o`` of local channel ``j`` holds rows ``8o`` to ``8o + 7``, with row ``8o + i`` in bits ``16i + 15:16i``. It lives in the even macro when ``o`` is even and in the odd macro otherwise, at macro address ``{j[4:0], o[3:1]}``. The fill address is ``{j[4:0], o[3:0]}``, so bit 0 picks the macro and bits 8:1 are the macro address. In the conjugate bank, slot ``j`` of chunk ``q`` holds channel ``959 - (32q + j)`` of the view half a rotation away, so both banks are read with the same ``j``.

Reads
~~~~~

A position reads at most one word from each macro of the read half in each bank. For view ``v`` the window starts at row ``s = n_v - 1`` and spans ``LANES + 3`` rows. Its octets are ``o_lo = s >>> 3`` and ``o_lo + 1``. The macro of a parity is read only if one of the window's unmasked taps lies in that parity's octet, and both are skipped when every tap of the bank is masked. This covers most partial-load positions, because the inner rows of both lanes fall in one octet for six of the eight values of ``n mod 8``.

The macros return X in a cycle after one without ``ce_in``. A stalled position therefore keeps its address and ``ce_in`` on the macros: the SRAM address stage drives the macros from the values they sampled last while the stall is asserted, so the position waiting for capture is the one read again. The capture register has the ordinary stage enable, and behind it every 16-bit row of the captured word has a clock gate of its own. The row enables are decoded from the stage 4 window controls and tap masks, registered at stage 5 beside the sampled address, and set only for the rows that an unmasked tap reads, so the other rows hold.

Fill and release
~~~~~~~~~~~~~~~~

Each bank fills its halves alternately from half 0 after reset and the sequencer reads them in the same order. A half is full after its 512th accepted word. A chunk starts when the read half of both banks is full. The half is released (free again for filling) when the capture register takes the chunk's last position, never at its first read, so a stalled re-read never meets a fill write. A read and a write never meet on one macro otherwise, because the read half and the fill half are different macros.

Sequencing
----------

``position_sequencer`` issues one position per cycle while its read half is full in both banks and the pipeline is not stalled. After the last position of a chunk it goes on to the next chunk in the next cycle if that half is full, so consecutive chunks and views cost no bubble.

A view starts at its first position (chunk 0, ``j = 0``, ``k = 0``). The per-view parameters ``ORIGIN``, ``PITCH``, ``SLOPE``, ``KSCALE`` and ``PARTIAL`` are held twice in the core, selected by a one-bit view tag that travels with each position. At the start of a view, if a commit is pending (see Clocks, resets and crossings), the committed set is copied into the slot of the new view's tag and acknowledged. The first view after a core reset waits until a committed set has been copied, so no view runs on cleared parameters. Filling goes on meanwhile. Without a pending commit the slot of the new view's tag takes a copy of the other slot, so the view runs with the previous view's parameters.

Issue, for latency, is the edge at which a position enters the issue register (stage 0).

Pipeline and latency
--------------------

The requirement is at most 22 core cycles from issue to the output beat without backpressure. Stage ``n`` is the register that a position reaches ``n`` edges after it enters the issue register, so ``out_valid`` of a position rises 18 cycles after its issue.

Most products are registered as a sum and carry pair (carry-save form), and the next stage completes the sum together with whatever is added next. Each stage then holds at most one carry-propagate adder or one compressor tree, so that every stage keeps about 100 ps of setup slack at the SS corner before placement, with LVT cells only, as room for wiring.

=======  ====================================================  ====================================================
Stage    Data path                                             Weight path
=======  ====================================================  ====================================================
0        issue register (c, j, k, view tag)
1        ``H``, held for the positions of a channel
2        ``PITCH * H`` as a pair, base of each view
3        ``u_d``, ``u_c``, n, f                                ``KSCALE`` of the view
4        SRAM address and ``ce_in``, octets, tap masks         ``f * KSCALE`` per view as a pair
5        the macros' own read register                         ``x`` per tap, kernel segment
6        capture, with half select, gated per row              ``c1 + p2`` as a pair
7        window order and shift                                ``64 * (c0 + 8) + (c1 + p2) * t`` as a pair
8        tap operand registers (gated per tap)                 weights completed and clamped into the operands
9        product per tap as a pair                             masked weight sum per lane as a pair
10       adder tree over the unmasked taps as a pair           weight sum ``S``
11       accumulator                                           ``R`` of ``S`` as a pair (stages 11 to 13)
12       accumulator shifted left by ``12 - e``
13, 14   shifted accumulator held                              ``R`` completed in stage 14
15       normalize product with the rounding term as a pair
16       quotient, bits 45:28 of the product
17       saturate
18       output register (``out_valid``)
=======  ====================================================  ====================================================

``H`` is not multiplied out per position. Positions arrive channel by channel from channel 0 of a view, so stage 1 loads ``-959 * SLOPE`` for channel 0, adds ``2 * SLOPE`` at the first row of every further channel and holds it in between. The shift by ``12 - e`` in stage 12 moves the rounding point of ``acc * R`` to bit 28 for every ``e``. The shifted accumulator stays below 2^28 in magnitude, because ``acc`` is at most 32,768 times ``S``, and the result is the same as rounding at bit ``16 + e``.

Seen at the ports, the first position of a chunk that finds an idle pipeline enters the issue register at the second edge after the edge that accepts the last fill beat completing its half in the later bank. Its beat therefore appears 20 cycles after that fill beat. The testbench measures this and reports the latency from issue as 18.

Stall, clock gating and isolation
---------------------------------

The stall is the registered value of ``out_valid AND NOT out_ready``, so the pipeline advances until a beat is actually refused. A receiver may therefore wait for ``out_valid`` before it raises ``out_ready``. In the cycle after a refusal every pipeline stage, every valid bit, the sequencer and every clock-gate enable hold, and the one-beat skid behind the output register takes the beat that was already in flight. The stall flop is replicated, one copy for each region of the pipeline, so that each copy drives a short local tree.

Every data register bank of the pipeline sits behind a ``clock_gate`` whose enable is the incoming valid AND NOT stall, per stage, per lane, and separately for the outer taps. The valid bits are ungated flops enabled by NOT stall alone, so a stage empties when nothing new arrives. At least 90% of the flops are behind clock gates.

A multiplier's operands are its own gated registers (stage 8). An idle or masked tap holds its operands and its product is ANDed off before the adder tree, which keeps isolation logic out of the multiplier's input path. In partial load the outer taps' kernel evaluations, operand registers, multipliers, tree inputs and weight-sum inputs, and the outer window registers, are all held. The adder tree of stage 10 is built as an inner tree (taps 1, 2, 5 and 6 and the offset row) and an outer tree (taps 0, 3, 4 and 7), joined by a four-row compressor in the same stage, so the outer tree stands still while its taps are masked. Macro reads that no unmasked tap needs are skipped, and capture rows that no unmasked tap needs are not clocked. When idle every stage valid is low and the macros see no ``ce_in``. What stays clocked is the ungated flops (the stage valid bits, the stall copies, the sequencer and the address generator's control), the register side, the clock gates' clock pins with the tree above them, and the macro clock branch with the SRAMs' clock pins. The clock gates' test enable is ``scan_en``.

The standard-cell power targets are at most 15% of full load when idle and at most 65% of full load with the two-row kernel. Full load is the highest measured standard-cell power with the four-row kernel (``PITCH`` at least 820), at one beat a cycle, on random full-scale samples, with both banks filling. Partial load is the highest measured with the two-row kernel. Below a pitch of 0.8 that kernel does not depend on pitch, but the geometry does. Each load is measured on the netlist with the activity of one testbench window of 12,288 core cycles (eight chunks). The testbench marks the window by content, raising its ``activity_window`` bit at one core cycle and lowering it 12,288 cycles later. Power is analysed at the typical corner (TT, 0.7 V, 25 C) on the routed netlist with its extracted parasitics, with the bench runs and seeds of the table below.

=========  ========================================  ==================================================================  ==========================================
Load       Run                                       Window                                                              Geometry
=========  ========================================  ==================================================================  ==========================================
Full       ``test=workload``                         from the taken beat of position 0 of chunk 12 of the first view     ``PITCH`` 1124, ``ORIGIN`` 70,912,
                                                     to that of chunk 20                                                 ``SLOPE`` 0
Partial    ``test=partial``                          from the taken beat of position 0 of chunk 4 of the third view      ``PITCH`` 448, ``ORIGIN`` 30,208, ``SLOPE`` 16
                                                     to that of chunk 12
Idle       ``test=idle``                             from about 100 cycles after the last beat of the run's only         ``PITCH`` 820, ``ORIGIN`` 37,376, ``SLOPE`` 16
                                                     chunk, for 12,288 cycles
=========  ========================================  ==================================================================  ==========================================

The loaded windows run at one beat per cycle on random samples, with each bank filling its next half alongside the reads (512 words in every chunk of 1,536 cycles). The sustained workload run of the sign-off bench, ``test=workload``, is the full-load run, and it measures throughput and latency over the same views. ``test=load_point`` runs its scenario at the geometry given by ``+pitch``, ``+origin`` and ``+slope``, for the measurement of other points. The geometries of record were chosen by measurement (*Power, clock gating and Vt measurement*, Full and partial load). Every tap on the detector clocks its operand and product registers whatever its weight, and a multiplier switches with the set bits of its weight, so the highest load needs many taps on the detector and large weights. At ``PITCH`` 820 the kernel's half-width is 1.001 rows and every outer weight is 0. At the full-load geometry the direct and conjugate windows are 70.25 rows apart, 80% of the taps lie on the detector and 60% carry a non-zero weight. With ``SLOPE`` 0 every position of a view has the same row fractions, here 0.25 in the direct view and 0 in the conjugate view, whose weights (20, 942, 438 and 0, and 175, 1,023, 175 and 0) have many set bits. At the partial-load geometry every inner tap lies on the detector.

Idle is a configured rebinner without work: a committed parameter set, both clocks running, both fill streams quiet with their data held, every half of both banks free, no position in flight and ``out_ready`` high.

Clocks, resets and crossings
----------------------------

============  ============  =====================================  ========
Clock         Port          Functional mode                        Shift
============  ============  =====================================  ========
``core_clk``  ``core_clk``  0.868 ns                               10 ns
``cfg_clk``   ``cfg_clk``   5.0 ns, asynchronous to ``core_clk``   10 ns
============  ============  =====================================  ========

Each domain has an active-low reset (``core_rst_n``, ``cfg_rst_n``), asserted asynchronously and released through a ``reset_sync`` in its own domain. Every other flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. The handshake outputs (``dfill_ready``, ``cfill_ready``, ``out_valid``, ``reg_ack``) are ANDed after their last flop with the asynchronously asserted reset of their domain, so no port completes a transfer in any cycle of its reset.

Commit handshake
~~~~~~~~~~~~~~~~

The host writes the shadow registers on ``cfg_clk`` and then writes ``COMMIT``. The commit copies the shadow set into a holding set, computes ``KSCALE`` and ``PARTIAL`` with the register side's ``reciprocal``, writing them at the fifth ``cfg_clk`` edge after the edge at which the ``COMMIT`` write takes effect, and toggles the request at the sixth. The request toggle crosses through a ``sync_cell``. At the start of the next view the core copies the holding set, which is stable while the request is pending, and toggles the acknowledge, which crosses back. Every register access is acknowledged in a fixed number of ``cfg_clk`` cycles, whatever the core is doing. A commit written while one is pending is refused and sets the sticky ``COMMIT_REFUSED`` status bit.

Status counters (views completed) and the fill error flags cross in the same way as requested snapshots.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

The reset state of each domain is synchronized into the other.

A configuration reset alone blocks new commits at once. The holding set and the request toggle are cleared only three ``cfg_clk`` cycles after the reset is asserted, by which time the core is ignoring the request. So a view that starts close to the reset copies either nothing or the complete committed set. While the configuration side is in reset the core keeps its running parameters, ignores the request, and when the reset ends realigns its toggle without a copy. A pending commit is lost, and the core goes on with the parameters it has.

A core reset alone empties the pipeline, the view buffer states and the sequencer, clears the core's parameter sets, and blocks the first view until a new commit has been copied. The register side sees it through its synchronizer, clears a pending commit, refuses commits while it lasts and sets the sticky ``PARAMS_LOST`` status bit. Shadow registers are kept.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

==================  =====================  ==============================================================
Reset               Minimum length         What it must clear
==================  =====================  ==============================================================
``core_rst_n``      24 ``core_clk`` and    two cycles of ``reset_sync``, every synchronously reset
                    4 ``cfg_clk`` cycles   stage, and the register side's view of the core reset (two
                                           ``cfg_clk`` synchronizer stages and one status update)
``cfg_rst_n``       6 ``cfg_clk`` cycles   two cycles of ``reset_sync``, three cycles before the holding
                                           set clears, and the core's view of it (two ``core_clk``)
==================  =====================  ==============================================================

Both clocks must run during a reset. The lengths hold for a reset alone and for both together, from any start state.

Test
----

Scan is full on 16 chains of equal length within one flop, built after synthesis by swapping every flop for an ASAP7 ``SDFH`` scan flop and stitched after global placement. The flops behind one clock gate follow one another in a serpentine of north-south columns, so that neighbours on a chain mostly share a leaf and see no skew, and the gates are taken nearest first from the scan ports. The ``cfg_clk`` flops come ahead of the ``core_clk`` flops, and a lockup latch clocked by the launching flop's clock lies wherever a chain changes clock domain. The shift budgets of the scan ports count from ``core_clk``, so a chain whose last flop is on ``cfg_clk`` has a lockup latch ahead of its ``scan_out``, which then changes at the falling edge of ``cfg_clk``. A chain may start on a ``cfg_clk`` flop without a latch, because ``cfg_clk`` reaches its flops earlier than the ``core_clk`` register that the budget counts from, which only widens the hold margin at that scan input. ``scan_mode`` bypasses the reset synchronizers, so the flops that they reset are controlled from ``core_rst_n`` and ``cfg_rst_n`` directly. The flops not on a chain are the four ``reset_sync`` flops, which have an asynchronous reset that no ASAP7 scan flop offers, and the spare flops (Spare cells). Every flop of the saturation flags is on a chain. No chain starts or ends on a synchronizer's first stage.

The testbench and the four-state simulation take the expected ``ID`` revision fields from the build, as the bench defines ``EXPECTED_ALL_LAYER_REVISION`` and ``EXPECTED_METAL_REVISION`` of the design description (``design.json``), which also gives the netlist runs their values. A metal revision therefore changes the description and no bench. A bench built without the two defines fails every run at its start.

Floorplan
---------

The outline is sized from the scan netlist so that cells, taps and macros fill 52% of the core, in a rectangle 1.5 times as wide as it is high with the long side east to west. The core height is a whole number of 2.16 um steps (eight rows and 45 M4 tracks), so the macros that sit flush with its top edge keep their pins on track, and the width is a whole number of sites. A 2.16 um margin lies between core and die. The figures at RTL freeze are these. From all-layer revision 1 on, the core and die keep these sizes, because the chip has placed the outline, and the floorplan takes them as given. Its utilization may then rise above 52%, to at most 53%.

=============================  ==================  =========================================
Quantity                       Value               Source
=============================  ==================  =========================================
Standard cells with scan       7,874.6 um2         synthesized netlist after the scan swap
Macros (8 x 16.72 x 84 um)     11,235.8 um2        ``fakeram_256x128`` abstract
Tap cells                      125.0 um2           placed every 25 um
Core area at 52%               36,991 um2          (7,874.6 + 11,235.8 + 125.0) / 0.52
Core                           234.58 x 157.68 um  height 73 x 2.16 um, width from the area
Die                            238.90 x 162.00 um  core and a 2.16 um margin on each side
=============================  ==================  =========================================

The eight macros form one row along the north edge, in four pairs from west to east: direct even, direct odd, conjugate even and conjugate odd. Half 0 of each pair is mirrored, so that both macros of a pair face their pins (all on one edge, on M4) into a shared channel of about 25 um, and neighbouring pairs abut back to back. The logic band below the row runs west to east with the data. Fill ports are on the west edge and the output stream on the east edge, both within the band's height. Clocks, resets, the register port and scan are on the south edge, the clocks at its middle.

The pins are fixed from release 1.8 on, at the places that release 1.7 gave them, because the chip has routed to that abstract. Release 1.7 placed them after a first pass of global placement, next to the logic that they serve. The pin plan (``flow/pin_plan.txt``) gives every signal pin's edge, layer and shape, and was written once from release 1.7's final layout by ``scripts/pin_plan.tcl``. The floorplan places the pins from the plan, and global placement places them again where the pin placer used to run, which leaves pins that are in place as they are. Both stages stop when a port has no entry, an entry names no port, or a pin is not where its entry puts it. No stage uses the pin placer or its region constraints. Later revisions keep the plan, and a new port would need a new entry on a free track of its edge.

Every third M7 track is kept free for the top level's feeds across the block. The reserved tracks are obstructed before the power grid and the router run. The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 supply pairs on the two tracks between reserved ones, and M8 and M9 straps at 16.2 um, with the block's supply pins on M9. The macros' M4 supply rails are reached by M5 straps over them.

Clock tree
----------

Both clocks enter at the south edge, and each is built by the flow to one depth from its port, so that every register lies below the same number of cells. The tree replaces a tree balanced afterwards by delay chains, which in run 13 put 39 delay buffers into ``core_clk`` and left 94.7 ps of register skew at SS on the extracted layout, 78.7 ps of it from the delay chains (run 13 clock survey).

==============  =====================================================================  ==================================
Level           Cells                                                                  Place
==============  =====================================================================  ==================================
Root            one buffer                                                             at the port
Trunk           an H-tree: each buffer drives the centres of the two halves of its     centre of its box
                box, cut across the longer side, so both wires have the same length
Taps            one buffer for each final box: 16 for ``core_clk`` (four levels),      centre of its box
                2 for ``cfg_clk`` (one level)
Clock gates     each gate on the nearest tap                                           centre of the cells it drives
Stage buffers   in place of a gate for the ungated registers of a tap, and below a     centre of the leaves they drive
                gate whose own leaves number more than 6 or spread over more than
                60 um, one for each group of such leaves
Leaves          one buffer for each cluster of at most 24 registers within 50 um       centre of the cluster
                (width plus height)
==============  =====================================================================  ==================================

A tap that no load lies nearest to is removed. The trunk's box is that of the clock gates and the ungated leaves, 234 by 109 um for ``core_clk``, which covers the logic band and the lower part of the four channels between the macros. A gate whose registers lie a stage deeper, because it drives stage buffers or other gates (the capture gates of the view buffer), hangs on the input of its tap, a stage earlier.

Leaves follow from their load and the slew limit. Twenty-four ``SDFHx1`` clock pins take 11.1 fF, and the wire of a cluster within 50 um takes about 75 to 115 um at 0.17 fF/um, 13 to 19 fF, so a full leaf drives about 25 to 30 fF. At SS with a 20 ps input slew a ``BUFx4`` gives 74 ps of output slew into 23 fF and a ``BUFx6f`` 50 ps, against the sign-off limit of 60 ps at TT, so a full leaf takes a ``BUFx6f`` or larger, which the balance chooses within the slew limit, and a smaller one a ``BUFx4`` or less. The leaves take about two thirds of the tree's buffer power, and fewer leaves drive the same register load with less internal power: 326 leaves in place of 445 lowered the tree's buffer power from 3.692 to 3.382 mW on the same placement (run 27). The 50 um keeps the register density of a cluster of 16 within 40 um (40 um times the square root of 24/16). The stage buffers, taps and trunk start as ``BUFx12``.

The tree is then balanced at SS on placement parasitics by sizing. A cell whose registers arrive on average more than 3 ps from the mean of its driver's registers, or whose loads see a clock slew above 60 ps at SS, tries every size of its family and keeps the one that brings its registers' mean nearest its driver's while the slew stays below 60 ps. Buffers range from ``BUFx2`` to ``BUFx24`` and gates from ``ICGx1`` to ``ICGx8DC``, and delay does not grow with size throughout (``BUFx24`` is slower into 20 fF than ``BUFx16f``), so each size is timed rather than stepped through. The nets of a cell are estimated again after each trial size, since a swapped cell's registers otherwise read 5 to 22 ps early. Cells are sized from the leaves up, so that a cell moves registers that the cells below it have already balanced, and the rounds repeat until no cell changes. A gate or stage buffer on the trunk whose registers still arrive later than the clock's mean by more than half the delay of the trunk buffer that feeds it, measured on the tree, moves up to that buffer's input, and the tree is sized again. This is done twice. A move by a fixed half stage (20 ps) left run 17's earliest registers behind a gate that had been 21.9 ps late and skipped a stage of about 45 ps. No useful skew is planned. The register skew of ``core_clk`` is held to 5% of the period (43.4 ps) at SS on the extracted layout before the routed repair.

Port budgets count from the clock arrival of the register nearest the mean arrival of all the block's registers, which the constraints pick when they are read with the tree built, and the port registers must each lie within 5% of the period (43.4 ps) of their own mean arrival. Every stage from the tree on reads these budgets after its parasitics are in, so that it picks the register that sign-off picks on the same layout; read on a layout without parasitics, the pick in run 10 lay 18 ps early on the routed layout. A port register more than 25 ps from the mean is moved within its own gating domain, to the tree net within 60 um, or to a new ``BUFx4`` on such a net, that brings it nearest the mean and leaves its clock slew below 60 ps at SS.

The macros are not sinks of the register tree. The lead ``L`` of their clock is the mean register arrival less the arrival at the SRAM clock pins. Its bounds follow from the ``fakeram_256x128`` view (clock to output 218 ps, setup and hold 50 ps), the clock uncertainties (26 ps for setup, 8 ps for hold), the 5% derates and the paths around the macros. The view exists at the typical corner only and gives the same figures at every corner, so the bounds are estimates.

==============================  ======  =========================================================================  ================
Path                            Corner  Condition                                                                  Bound on ``L``
==============================  ======  =========================================================================  ================
Read data to the capture flops  SS      SRAM clock to output, two gates of the capture multiplexer and the flop     at least -372 ps
                                        setup fit in the period less the uncertainty, with 437 ps to spare at
                                        ``L`` = 64.5 ps in run 4 (derated)
Address, enable and write data  SS      the longest address decode, launched 29 ps after the mean, reaches the     at most 110 ps
to the SRAM                             macro 50 ps before the later edge less the uncertainty, with 50.8 ps to
                                        spare at ``L`` = 64.5 ps in run 4 (derated), which allows 112.9 ps
                                        with no margin
Address, enable and write data  FF      a flop at the mean arrival that drives a macro pin directly (clock to      at least 43.5 ps
to the SRAM                             output 30 ps, 28.5 ps with the early derate) holds its value for the
                                        50 ps hold and the 8 ps uncertainty, with 14 ps of derate on the two
                                        clock paths below their common root
==============================  ======  =========================================================================  ================

The read path needs no lead, and the address decode into the macros is the path that limits it from above. A flop clocked earlier than the mean (the write data flops of run 4 were 27 ps early at FF) needs more than the FF bound, and the hold repair gives its path the delay. Since the lead scales with the corner about as the buffers do (0.6 from SS to FF), the tree is built for 80 ps at SS on placement parasitics, which leaves about 45 ps at FF.

The branch to the macros is built of the same buffers as the register tree, so that its delay is mostly cell delay and follows the register tree across corners. A root buffer at the middle of the macro row's lower edge drives one buffer for each bank, and each bank buffer drives the two channels of its bank between facing macros, through one buffer halfway up each channel and one next to the clock pins at its top. No stage drives more than about 70 um of wire. The root is fed from the output of the clock root, a trunk buffer or a tap, or from the clock port itself, whichever arrival with the branch delay comes nearest the wanted lead. A branch of two stages with 120 um wires, which the first full layout used, was mostly wire delay, and its lead fell from 64.5 ps at SS to 18.0 ps at FF. ``scripts/clock_tree.sh`` reports the lead, the insertion delay, the skew and the worst clock slew of the registers at SS, FF and TT on the final layout, and fails on a lead outside the bounds above.

Repair margins
--------------

The tree stage repairs setup to 0 ps and hold to 0 ps at SS and FF on placement parasitics, so that only plain misses get buffers there. The hold repair at both stages may use the library's delay cells (``HB1xp67`` to ``HB4xp67``), which the synthesis keeps out with the other weak cells. An ``HB4xp67`` gives twice the delay of a ``BUFx2`` at 1.4 times its area, so a hold path needs about half as many cells (1,116 hold buffers in run 18 against 1,992 in run 17 on the same placement). Global route repairs setup to 0 ps on the platform's wire values and then hold on wire values fitted to the extraction. On run 13 the platform's values read hold 18.6 ps better at SS and 9.4 ps better at FF than the extraction on average, and setup 27.5 ps worse. Global routes are 30% longer than the routed wires, mostly in short nets, and the platform's unit capacitance is 4 to 32% above the extraction's on M2 to M6 (run 13 parasitic correlation). The fitted values take both into account, and they leave a mean gap of +0.2 ps at SS and +3.5 ps at FF. Endpoints that the repair leaves at its margin lose at most 7.9 ps at FF and 12.9 ps at SS on extraction, so the hold margin at global route is 13 ps. The setup repair keeps the platform's values, whose pessimism is its margin. The fitted values read setup 2.7 ps better than the extraction on average and up to 34.7 ps better at the 1st percentile at SS, so the hold repair at global route inserts no cell that takes setup slack below 35 ps on them.

Routed repair
-------------

The last hold and setup misses are mended on the filled layout, timed at SS and FF with its extracted parasitics. The repair first swaps cells on the failing paths to another threshold flavor of the same footprint. The ASAP7 flavors share every pin and obstruction shape and differ only in their implant layers, so a swap moves no cell and changes no wire, and the layout needs no routing. A hold miss takes the RVT flavor of a combinational cell on its data path, the one with the most setup slack through it, and a setup miss takes the SLVT flavor of one of its cells. Flops, latches, clock gates and clock cells keep their flavor, so the tree's delays stand.

================================  ========  ====================================================================
Quantity                          Value     Reason
================================  ========  ====================================================================
Hold slack kept by swaps          8 ps      one hold uncertainty again, because the views give the block's
                                            input hold as single numbers that do not follow the chip driver's
                                            slew, and sign-off read 0.9 ps less hold slack at SS than the flow
                                            in run 11
Setup slack through a slower      10 ps     well above the 1.7 ps by which sign-off read setup below the flow
cell, at least                              in run 11
Hold slack through a faster cell  8 ps      as for hold
Setup slack kept by swaps         0 ps      the flow's setup margin
================================  ========  ====================================================================

Ahead of the slack repair, the same kind of swap balances the register tree of ``core_clk`` at SS. On run 11's layout the latest registers were those behind the lane 0 tap 4 product gate (396.6 ps) and the earliest the fill port registers behind the conjugate write and beat gates (301.9 ps), 94.7 ps apart. Each register outside a window of 80 ps centred between the extremes has the buffers between its clock pin and its clock gate swapped, leaf first, to SLVT when it is late and to RVT when it is early. A swap is kept only when no register below the cell leaves the window on the other side, the cell's output slew stays below 60 ps at SS, setup slack stays at least 10 ps (or at its value before, if lower) and hold slack at least 1 ps. Clock gates keep their flavor, and so do cells that also clock a macro, so that the macro lead stands. The window is 6.8 ps inside the tree's target, to leave room for the difference between the repair's two-corner timing and the single-corner skew script.

A hold miss below 1 ps whose data cells have all been swapped is then mended at the capturing register. Its clock cells below the gate take the SLVT flavor, leaf first, so that its clock arrives earlier. A swap is kept only when no register below the cell leaves the register window, the output slew stays below 60 ps, setup slack stays at least 10 ps (or at its value before, if lower) and the worst hold slack of the block rises. In run 14 a scan input port reached the first register of a chain through its input buffer alone, and after that buffer's RVT swap the hold slack at SS was 0.4 ps. The SLVT flavor of the register's leaf buffer raised it to 6.1 ps.

Only a miss that swaps cannot mend, below 1 ps of hold slack or below 0 ps of setup slack, gets new cells. These are placed in free sites with every other cell locked. The nets whose pins change, and any net that lost its wire in the repair, are then routed again in a scratch window, in which every other net is held as special wiring, and their new wires are written back into the layout. A net that the router's check finds too close to a new wire is taken up and routed with them, at most three times. Every other wire stays as it was. The fill cells of every flavor go back into the gaps. A new router session over the whole routed block was not used, because its rule check reports false markers at the edges of its tile windows and it took over an hour before it routed anything (run 20).

Spare cells
-----------

Spare cells let a late logic change be made in metal alone. They stand in groups of 21 cells, each enough for a small part of a change, so that a change of about 8 flops and 40 gates draws on the four groups around it.

============  =====  ==========================================================
Cell          Count  Use
============  =====  ==========================================================
``DFFHQNx1``  2      flop, output inverted
``NAND2x1``   3
``NOR2x1``    3
``INVx1``     4      also the select inverter of a multiplexer
``AOI21x1``   2
``OAI21x1``   2
``AO22x1``    1      2:1 multiplexer with an inverter, since the library has no
                     multiplexer cell
``XOR2x1``    1
``BUFx2``     2
``TIELOx1``   1      ties every input of the group low
============  =====  ==========================================================

The groups are placed after global placement on a square grid of 28 um over the core. A grid point that falls in a macro or its halo moves to the nearest edge of it, and a point that is nearest to no register is dropped, so the groups lie in the logic band and in the channels between the macros. A register farther than 23 um from every group gets a group of its own. With 28 um between groups, every register lies within 20 um of a grid point, and the 2 um left for the legalizer keeps each within 25 um of its group's centre, the output stage and the register side included. The groups are then legalized with the other cells. About 31 groups of 21 cells give about 1% of the placed cells. The outline and the die are those of the design without spares.

A spare flop has its clock and data inputs on its group's tie, so it never toggles and loads no clock tree. A change that uses one connects its clock pin to the nearest leaf buffer of the domain it joins. Spare flops are left off the scan chains, since they hold no state of the design, a chain through them would have to be stitched again at each change, and a tied clock would stop the shift. Every other spare cell, the group's tie cell and its tie net are marked as not to be touched, so that no repair sizes, moves or removes them. The flops are not marked, because a marked flop stops the clock tree builder.

The own scripts count spares as follows. A spare cell is in use when any of its pins is on a net other than its group's tie net, and left otherwise. The power scripts take the tie cells with the cells left, and the other scripts count them apart. The gated-share script counts every spare flop in use as a register, gated or ungated by the source of its clock, and leaves the other spare flops out, since their clock is tied. The Vt mix counts every spare as an LVT standard cell, in use or not. The spare cell script gives the cells in use and left for each group and in all, also in the map, and only a group with a cell left counts in the reach of a register. The power scripts keep every spare in each load and give the share of the cells in use next to that of the others, which is leakage alone. The scan script reports the spare flops in use and left, and finds them off the chains, since they have no scan input and none of them drives one.

Revisions
~~~~~~~~~

Bits 15:8 of the ``ID`` register hold the all-layer revision, a constant of ``config_regs``, which is 1 from release 1.7 on. Bits 7:4 hold the metal revision, which restarts at 0 with each all-layer revision. Each of its bits is a ``TIELOx1`` that drives the read multiplexer, with a ``TIEHIx1`` placed beside it whose output is left open. Synthesis instantiates the pair for each bit from its own view of ``metal_revision`` and keeps it, and the layout marks both cells and their nets as not to be touched, so tie repair neither merges nor moves them. A later metal revision sets a bit by moving the bit's net from the low tie to the high tie beside it, which changes the wires on the lowest metal layers and no cell.

Saturation flags
----------------

Each lane has a sticky saturation flag, read in ``SATURATION`` at 0x028 (interface, Revisions). Metal revision 1 (releases 1.5 and 1.6) made the flags from spare cells on the base layout. All-layer revision 1 takes the same function into the RTL, so that the flags are cleared with their domains and every flag flop is on a scan chain.

Logic
~~~~~

Stage 17 of lane l takes a sample when ``valid_16`` is high and the pipeline is not stalled, which is the enable of the lane's stage 17 clock gate. The flag logic reads that enable and the clamp test of the saturation stage.

=====================================  ======================================================================
Signal                                 Function
=====================================  ======================================================================
``saturated[l]``                       stage 17 enable AND (``quotient_16`` above 32767 or below -32768)
``saturation[l]`` (core, sticky)       0 in core reset, ``saturated`` at a snapshot capture with the clear,
                                       else ``saturation OR saturated``
``snapshot_saturation[l]`` (core)      0 while the core sees the configuration reset, ``saturation OR
                                       saturated`` at a snapshot capture
``saturation[l]`` (register side)      0 in configuration reset, ``snapshot_saturation`` at the register
                                       side's snapshot capture
``SATURATION`` read                    word 10 selects ``saturation`` into ``reg_rdata[1:0]``
=====================================  ======================================================================

These are the fill error flags' forms, so the clear and both resets act on the saturation flags exactly as on the fill error flags. ``SATURATION`` has the two bits of the planned two lanes, and a build with a third lane would not report it. Metal revision 1 read two bits of the quotient, ``quotient_16[17]`` XOR ``quotient_16[15]``, because a spare group holds one XOR. No reachable position gives a quotient where the two forms differ, so the flags of both revisions agree on every input that the block can see.

Resets and crossing
~~~~~~~~~~~~~~~~~~~

The sticky flags are cleared by the core reset and the register-side flags by the configuration reset, both synchronously from the domain's ``reset_sync``, as every other flop of the domain. The sticky flags take an ungated ``core_clk`` leaf, because behind a lane's stage gate a reset or a clear taken while the lane is idle would be lost.

The core copy (``snapshot_saturation``) is loaded at each snapshot capture behind the core's snapshot gate, with the copies of ``VIEWS`` and ``FILL_ERRORS``. The three copies keep their values through a core reset, so a capture that crosses just before the reset is never torn by it. They are cleared while the core sees the configuration reset, since the register side takes them only at an acknowledge and drops every acknowledge while it is in reset, and no capture is made in those cycles. Before all-layer revision 1 the copies had no reset, so a snapshot that was pending when a core reset followed a configuration reset could return a value from before the configuration reset. Sign-off's crossing check takes the copies as qualified data. The clear is the register side's ``snapshot_clear``, which the core reads only in the capture cycle.

In the first cycle after a configuration reset ends, a read of 0x028 returns 0. In the first cycle after a core reset ends, it returns the last snapshot taken before the reset, and the sticky flags are 0, so the next snapshot holds only clamps taken after the reset.

All six flag flops are ordinary flops of the netlist, swapped for scan flops and stitched with the others (Test). A scan test controls and observes them as every other flop.

RTL freeze
----------

The RTL is frozen at commit ``f0b116d``. After it an RTL change needs a reason from a report, the review table or a failing test, written in its commit message. The outline above is the one at freeze. A count of the output tag in place of the carried tag was tried after freeze as a power change (run 14) and taken back. All-layer revision 1 (release 1.7) changes the RTL by the saturation flags, the configuration reset of the core's snapshot copies and the all-layer revision field of ``ID``, and keeps the outline of release 1.6. Metal revision 1 is no longer built from this tree. Its patch and layout script stay with release 1.6, which builds it from its own tag, and the metal path of this tree is the ECO rehearsal on the new base (Spare cells).
