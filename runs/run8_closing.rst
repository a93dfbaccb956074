Run 8: closing run from a clean checkout
========================================

Run 8 is ``make signoff THREADS=12`` on a fresh clone of commit ``41b7ee0`` with ``build/`` linked to an empty cache folder, so every stage was rebuilt from committed files: synthesis to GDS, the routed repair in the chain, the timing views, the hand-off views, the whole sign-off run and the project's own scripts. Other runs shared the machine during its detailed routing and sign-off. It is the first run with the reworked clock tree (run 7), the repair margins from the extraction gap, the macro branch built of buffer stages and a lead target of 80 ps.

Sign-off gives **SIGNOFF FAIL**: 26 checks pass, and slack, clocks and record fail.

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 260 s
   FAIL  clocks       13 of 16 items passed, 907 s
   FAIL  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL rebinner (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults
   slack hold/shift/SS fail -0.12986 ns (at least 0), snapshot_toggle$_SDFFE_PP0P_/QN to u_config_sync.u_snapshot_sync.first_stage$_DFF_P_/D; 118 of 12495 endpoints miss, by 5.146 ns in all
   clocks port_skew/func/SS/core_clk fail 0.049849 ns (at most 0.0434), u_address.stall$_DFF_P_/CLK at 0.3753, mean 0.3255; 5 of 367 port registers over
   clocks slew/func/TT fail 104.94 ps (at most 60), u_address.stall$_DFF_P_/CLK; 18 of 5630 pins over

Flow
----

Synthesis gave the same netlist as run 4 (61,395 cells), and placement the same database. The tree took its macro branch from the clock port (lead 85.9 ps on placement parasitics) and its hold repair added 3,839 buffers, global route 503 more. Global route ended at -0.5 ps of setup and +14.2 ps of hold on its estimate, with no overflow. Detailed routing ended with no violation after 71 minutes on 12 threads. On the extracted layout hold was met at both corners, so the routed repair found nothing to do and saved the layout unchanged:

.. code-block:: text

   eco: before slow max worst slack 21.6 tns 0.0
   eco: before slow min worst slack 4.1 tns 0.0
   eco: before fast max worst slack 220.3 tns 0.0
   eco: before fast min worst slack 6.0 tns 0.0
   eco: 0 cells added or resized, 0 removed (104 s)
   eco: no misses, the layout is unchanged and is saved without routing (107 s)

==========  =========  =====  =========  ===========  ===========  ===========  ====  ====  ======  =====  =====  ====
Stage       synth      pdn    place      clock tree   global rt.   detail rt.   fill  eco   final   gds    views  sum
==========  =========  =====  =========  ===========  ===========  ===========  ====  ====  ======  =====  =====  ====
Time (s)    183        126    1,295      500          407          4,244        73    109   160     23     112    7,251
==========  =========  =====  =========  ===========  ===========  ===========  ====  ====  ======  =====  =====  ====

Figures
-------

===================================  ======================  ======================
Figure                               Run 4                   Run 8
===================================  ======================  ======================
Setup at SS (sign-off)               +21.8 ps                +8.1 ps
Hold at FF and SS, functional        -4.2 and +8.5 ps        +6.0 and +19.7 ps
Hold in shift, SS                    met                     -129.9 ps (see below)
Setup in shift, SS                   +4.6 ns                 +4.63 ns
Clock slew at TT                     77.6 ps, 4 pins         104.9 ps, 18 pins
Port skew, core clock                36.8 ps                 49.8 ps (at most 43.4)
Register skew at SS (own script)     79.4 ps                 106.3 ps
Macro lead at SS and FF              64.5 and 18.0 ps        99.3 and 52.1 ps
Hold buffers                         2,159                   4,342
Placed cells                         63,172                  65,362
IR drop                              1.27%                   1.24%
Power (sign-off, workload run)       80.2 mW                 79.2 mW (57.95 mW SRAM, estimate)
DRC, LVS, routing                    0, pass, 0              0, pass, 0
===================================  ======================  ======================

Faults and fixes
----------------

Clock slew and port skew. The three leaves over the limit are leaves of the ungated register tree. The worst, ``clkbuf_3_6_0_core_clk_regs``, drives the same ten flops over 100 um as in run 4, now through a ``BUFx4``. The tree builder bounds the clusters, but it stops dividing a region once the region holds 15 sinks, whatever its size, so the bound never reaches this net. Swapping its buffer for a ``BUFx4`` made the slew worse, and the stall flop at its far end arrives 50 ps after the mean of the port registers. Commit ``cc284e0`` splits every leaf wider than 50 um onto buffers at the centres of its halves, and swaps only leaves of at most 16 sinks within 30 um. On run 8's placement the estimated TT slew of the tree falls from 103.0 ps (104.9 ps extracted) to below 45 ps. Run 9 takes this change through routing.

Shift hold. Commit ``e713343`` removed the hold exceptions between the clocks in shift mode, because run 4's layout met the six endpoints found then by 25.8 ps. In run 8 the core tree reaches its flops up to 130 ps after the configuration flops that feed them, and 118 data pins of core flops miss hold at SS (120 at TT and FF): the view registers that copy the holding set (``view_origin``, ``view_kscale``, ``view_pitch``, ``view_slope``, ``view_partial``), the fill error flops and two synchronizer first stages. All of them are data pins that shift never samples, so the exception is restored, narrowed to the ``D`` pins of one clock's flops from the other clock, and scan inputs and the lockup latch keep their hold check. Sign-off's slack group on run 8's layout with the corrected file passes every functional and shift item (``build/signoff/shift-check``).

Record. The figures moved from those of run 4 that ``runs/signoff.csv`` held, and two new bench figures (the activity window's start and end) were not in it. The record is written again from the run of record.

Own scripts
-----------

===========================  ==============================================================
Script                       Result on run 8's final layout
===========================  ==============================================================
floorplan and scan targets   pass, utilization 51.3% at stitching, 53.2% with repair buffers
M7 tracks                    pass, 3.0% with shapes, 1,245 of 3,733 reserved
gated share                  pass, 97.6%
Vt mix                       pass, 0 of 65,362 SLVT
clock tree                   skew 106.3 ps at SS over the 86.8 ps target; lead 99.3 ps at SS and 52.1 ps at FF, both within bounds
power figures                full 22.03 mW, partial 18.44 mW (0.837, over 0.65), idle 1.456 mW (0.066)
scan shift                   pass, 16 chains of 351 to 352 flops, 5,625 in all
four-state reset             pass on the final netlist
===========================  ==============================================================

Release run and damaged inputs
------------------------------

``signoff run signoff/rebinner.toml --release -j 6`` on run 8's build, from the release commit, gives the same verdict and the same failing groups:

.. code-block:: text

   SIGNOFF FAIL rebinner (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rebinner.toml --record -j 4`` on the same build wrote ``runs/signoff.csv``, and gives SIGNOFF FAIL with slack and clocks failing and the record taken.

``make signoff`` ended with three failed script targets: the power ratio (partial load missed), the clock tree (register skew at SS missed), and the damaged-input run of the scan shift simulation. The last one did fail on its damaged chain, but with the balance message ("chains of 350 to 352 flops are not balanced"), where the make rule looked only for the count message, so the rule now accepts both. The four-state run on the stitched database with an unknown register request, which that rule did not reach, was run by hand and failed as it must ("control output unknown"). The damaged-input runs of the final-layout scripts, the abstract check and the power breakdown failed as they must.
