Run 6: routed repair of run 4 with locked placement (stopped)
=============================================================

Run 6 repeated the routed repair of run 4's layout with the reworked stage ``flow/eco.tcl`` (``make stage-eco BUILD=build/eco-dev THREADS=4``, on copies of run 4's fill database and of its extracted SPEF). The repair and placement steps now work as intended. The detailed routing did not finish in the time given to the run, so no database was saved and no slack after the repair was measured.

Cause and fix
-------------

In run 5, detailed placement was free to move the cells around the new buffers. Their wires then missed their pins, which gave the router 1,023 violations to start from and the pin without an access point that stopped it (DRT-1231). The stage now sets every placed cell to LOCKED before the repair, frees only the new and resized cells for detailed placement, and sets the old cells back to PLACED afterwards. It then compares every old cell's location with the one it read and stops if any differs. Only the wires of nets whose pin list changed, or that reach a new or resized cell, are taken up. The split of long clock leaves was dropped from the stage, since clock slew belongs to the clock-tree stage.

The fill stage's SPEF gives five macro clock nets the names of the buffers that drive them (``macro_clock_root`` and ``macro_clock_channel_0`` to ``_3``). read_spef took their internal nodes for pins of those instances (350 warnings STA-1652), and setup at SS then read -31.8 ps. The stage renames these nets with a ``_net`` suffix, as the final stage does, in the database and in a copy of the SPEF's name map (``9_fill_named.spef``). Setup at SS then reads +25.9 ps, the figure of run 4's final report.

.. code-block:: text

   eco: before slow max worst slack 25.9 tns 0.0
   eco: before slow min worst slack 5.3 tns 0.0
   eco: before fast max worst slack 224.4 tns 0.0
   eco: before fast min worst slack -4.2 tns -12.1
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   eco: 37 cells added or resized, 0 removed (114 s)
   Total cells:                      37
   max displacement            3.6 u
   eco: 74 nets routed again: _000261_ _000786_ ... dfill_valid net6543 ... {scan_in[5]}

The repair added 37 BUFx2 cells and resized none. Ten drive a scan-in pin directly (for example those of ``g_lane[1].u_lane.valid_9`` and ``u_config_sync.view_done``), and 27 lengthen hold-buffer chains that the flow had inserted before. Two of the nets routed again are the ports ``scan_in[5]`` and ``dfill_valid``. Setup at SS was met, so no setup repair ran. Detailed placement moved only the 37 new cells (13.1 um in all), and 74 nets lost their wires, 37 of them new.

Routing
-------

The router treats a layout that already has wires as incremental. Its first three iterations route only nets without wires and keep the others as obstacles, and later iterations work only where violations remain. However, ``detailed_route`` has no option that limits it to a set of nets or an area. Pin access is computed again for every instance, and iteration 0 still builds a worker for every tile of the die. On 4 threads these took 8 and 47 minutes, although only the 74 nets were routed.

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:31:46, elapsed time = 00:07:57, memory = 2672.77 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 890.
   Viol/Layer          M1     M2     M3
   Metal Spacing      265    585      7
   Short                0     16      2
   [INFO DRT-0267] cpu time = 03:03:31, elapsed time = 00:47:16, memory = 22093.39 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 890 violations.

Iteration 0 left 890 violations, nearly all of them spacing on M1 and M2. The router writes its report only at the end, so their places were not seen. M1 carries no routing here, so the M1 markers are most likely between the new cells' pins and the access shapes of the old cells beside them. The run was stopped ten percent into iteration 1, an hour into the routing. No DRT-1231 occurred.

============================  ==============  ==============
Figure                        Before (run 4)  After
============================  ==============  ==============
Setup WNS at SS               +25.9 ps        not measured
Hold WNS at SS                +5.3 ps         not measured
Setup WNS at FF               +224.4 ps       not measured
Hold WNS at FF                -4.2 ps         not measured
Hold TNS at FF                -12.1 ps        not measured
Router violations             0               890 after iteration 0
============================  ==============  ==============

Checks
------

The location check was seen to fail on a copy of the stage that shifts one old cell by one site after detailed placement (``_057109_``, in ``build/eco-dev-check``):

.. code-block:: text

   damaged: _057109_ shifted by one site
   eco: _057109_ moved from 139428 51840 to 139482 51840
   Error: eco_damaged.tcl, 154 1 cells of record moved in detailed placement

The path without misses was run with the hold margin set to -10 ps (``make stage-eco BUILD=build/eco-dev-check THREADS=4 ECO_HOLD_MARGIN_PS=-10``). The repair found nothing to do, and the stage put the fill back and saved ``10_eco.odb`` without routing in 124 seconds:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added or resized, 0 removed (118 s)
   [INFO DPL-0001] Placed 102373 filler instances.
   eco: no misses, the layout is unchanged and is saved without routing (122 s)

Second attempt
--------------

The stage was then given a repair margin of 1 ps, and it also took up the wires of every signal net with a pin within 2 um of a new cell, on the guess that old wires over the new cells' sites caused the spacing faults (``make stage-eco BUILD=build/eco-dev2 THREADS=8``, on run 4's fill database with the macro clock nets renamed and the matching SPEF). The repair added 9 buffers, and 1,247 nets lost their wires, 1,229 of them only for lying beside a new cell. Pin access took 4 min 46 s on 8 threads, and iteration 0 took 27 min 53 s and left twice as many violations as the first attempt:

.. code-block:: text

   eco: 9 cells added or resized, 0 removed (94 s)
   eco: 1229 nets beside the new cells routed again
   [INFO DRT-0199]   Number of violations = 1703.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      255    597      0     51      0      1      0      2
   Short                0    217      5     76      2     16      0      0
   eolKeepOut           0    180      0     50      0     18      0      0

The run was stopped at the start of iteration 1, to leave the memory to the closing run's routing. Taking up more wires gives the router more to route and more faults, so the guess was wrong. Both attempts show about 260 M1 spacing faults on a layer with no routing, so those lie between cell pins and are not made by the new wires. Neither attempt shows where they are, since the router writes its report only at the end. The stage in the chain still takes up the neighbouring nets (signal nets only), and a repair that needs routing is not yet a stage of minutes.

Open
----

The layout of record stays run 4's, and its hold misses at FF stay in ``signoff/pending``. Two ways to bring the routing down to minutes are not yet tried. One is placement padding of one site around the new cells, against the M1 spacing to old pins. The other is routing the changed nets in a scratch session where every other net is held as a special net, as the project's notes for other kits describe.
