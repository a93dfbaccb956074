Rebinner interface
==================

The rebinner has two fill streams on the west edge, one output stream on the east edge, and a register port, scan, clocks and resets on the south edge. All streams are valid/ready: a transfer completes at a rising clock edge at which valid and ready are both high. A sender must hold its valid and data stable until the transfer completes. Ready may depend on valid at the output port, and never does at the fill ports.

Ports
-----

=================  =====  ======  ===========  ============================================================
Port               Dir    Bits    Clock        Function
=================  =====  ======  ===========  ============================================================
``core_clk``       in     1                    core clock, 868 ps
``core_rst_n``     in     1       async        core reset, active low
``cfg_clk``        in     1                    register clock, 5 ns
``cfg_rst_n``      in     1       async        register reset, active low
``dfill_valid``    in     1       core_clk     direct fill beat valid
``dfill_ready``    out    1       core_clk     direct fill ready, registered
``dfill_data``     in     128     core_clk     eight samples of one row octet, row ``8o + i`` in bits ``16i+15:16i``
``dfill_addr``     in     9       core_clk     word address ``{j[4:0], o[3:0]}``
``dfill_half``     in     1       core_clk     half that the beat belongs to
``cfill_*``        --     --      core_clk     the same for the conjugate bank
``out_valid``      out    1       core_clk     output beat valid
``out_ready``      in     1       core_clk     backprojector ready
``out_data``       out    32      core_clk     lane 1 in bits 31:16, lane 0 in bits 15:0
``out_tag``        out    17      core_clk     ``{channel[9:0], first_row[6:0]}``
``reg_req``        in     1       cfg_clk      register request
``reg_write``      in     1       cfg_clk      1 for a write
``reg_addr``       in     12      cfg_clk      byte address, bits 1:0 ignored
``reg_wdata``      in     32      cfg_clk      write data
``reg_rdata``      out    32      cfg_clk      read data, valid while ``reg_ack`` is high
``reg_ack``        out    1       cfg_clk      acknowledge, one cycle
``scan_en``        in     1                    scan shift enable, also the clock gates' test enable
``scan_mode``      in     1                    scan test mode, bypasses the reset synchronizers
``scan_in``        in     16                   scan chain inputs
``scan_out``       out    16                   scan chain outputs (inverted data, see Test)
=================  =====  ======  ===========  ============================================================

In functional use ``scan_en`` and ``scan_mode`` are 0.

Fill streams
------------

Each fill stream writes one bank. A half takes 512 beats, addresses 0 to 511 in ascending order. The bank fills half 0 first after reset and then the halves alternately. ``*fill_ready`` is registered and high exactly when the bank's next fill half is free or partly filled. It never depends on the beat's own ``*fill_half`` or address.

Every beat presented while ready is high is accepted. Its outcome:

==========================================================  ==================================================
Beat                                                        Outcome
==========================================================  ==================================================
names the fill half and the next address                    written, count advances
names the other half                                        discarded, fill error flag set
names the fill half with any other address (duplicate,      discarded, fill error flag set, count unchanged
skipped, or out of order)
the 512th good word of a half                               written, half becomes full, next half becomes
                                                            the fill half
==========================================================  ==================================================

So one bad beat costs one word and never shifts the count. A half whose words were discarded never completes until the missing address arrives. The direct and conjugate error flags are separate, sticky in the core, and read through a snapshot.

``*fill_ready`` falls in the cycle after the 512th word when the other half is still full or being read. A half is released at the edge after the one at which the capture register takes the chunk's last position, and ``*fill_ready`` rises at that release edge.

Output stream
-------------

One beat carries one position, in issue order (channel-major within a chunk, see the specification). ``out_valid`` rises whenever a beat is ready, whatever ``out_ready`` was, so the receiver may wait for ``out_valid`` before raising ``out_ready``. ``out_data`` and ``out_tag`` hold while ``out_valid`` is high and ``out_ready`` low. After a refused beat the whole pipeline holds from the next cycle until the beat is taken. No beat is lost or repeated at any pattern of ``out_ready``.

Register port
-------------

A transfer completes in the ``cfg_clk`` cycle in which ``reg_req`` and ``reg_ack`` are both high. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until that cycle. If ``reg_req`` is first high in cycle n, ``reg_ack`` is high in cycle n + 2 only, whatever the core does, and ``reg_rdata`` is valid with it. The transfer completes at the end of cycle n + 2, and a write takes effect at that edge. The host may keep ``reg_req`` high for a new transfer: its ``reg_write``, ``reg_addr`` and ``reg_wdata`` are valid from cycle n + 3, and its ``reg_ack`` comes in cycle n + 4. A request dropped before its acknowledge is abandoned and no write takes effect. An acknowledge then appears in cycle n + 2 only if ``reg_req`` was still high in cycle n + 1, and it completes nothing because ``reg_req`` is low. A new request may start in cycle n + 2 after a request held for one cycle, and in cycle n + 3 after one held for two. An address that names no register reads 0 and ignores writes. ``COMMIT`` and ``SNAPSHOT`` read 0.

Registers
~~~~~~~~~

=======  ===============  ======  ==============================================================
Offset   Name             Access  Fields
=======  ===============  ======  ==============================================================
0x000    ``ID``           RO      31:16 ``RB`` (16'h5242), 15:8 all-layer revision, 7:4 metal
                                  revision, 3:0 lanes (``LANES``, 2), see Revisions
0x004    ``ORIGIN``       RW      19:0 signed Q10.10, shadow
0x008    ``PITCH``        RW      11:0 unsigned Q2.10, shadow
0x00C    ``SLOPE``        RW      11:0 signed, shadow
0x010    ``COMMIT``       WO      write any value: commit the shadow set
0x014    ``STATUS``       R/W1C   see below
0x018    ``KSCALE``       RO      12:0 ``KSCALE`` of the holding set, 16 ``PARTIAL``
0x01C    ``SNAPSHOT``     WO      bit 0: request a snapshot, bit 1: clear the fill error flags,
                                  and the saturation flags where they exist, with it
0x020    ``VIEWS``        RO      15:0 views completed, from the last snapshot; a view counts
                                  from the edge at which the half of its last chunk is released
0x024    ``FILL_ERRORS``  RO      bit 0 direct, bit 1 conjugate, from the last snapshot
0x028    ``SATURATION``   RO      bit 0 lane 0, bit 1 lane 1, from the last snapshot, where it
                                  exists (see Revisions)
=======  ===============  ======  ==============================================================

``STATUS`` fields:

=====  ======================  ======  ======================================================================
Bit    Name                    Access  Meaning
=====  ======================  ======  ======================================================================
0      ``COMMIT_PENDING``      RO      a commit is computing ``KSCALE`` or waiting for a view start
1      ``COMMIT_REFUSED``      W1C     a commit was written while one was pending or during a core reset
2      ``PARAMS_LOST``         W1C     the core was reset and has no parameters until the next commit;
                                       cleared by a configuration reset alone, even while the core waits
                                       for a commit, set if the core reset is seen during that
                                       configuration reset, and held set, whatever is written, while the
                                       register side sees the core reset
3      ``SNAPSHOT_PENDING``    RO      a snapshot request has not returned
4      ``CORE_IN_RESET``       RO      the core reset is asserted, as seen on ``cfg_clk``
=====  ======================  ======  ======================================================================

``PARAMS_LOST`` is set after power-up too, since both resets are then applied, whichever ends first. A write of 1 to a W1C bit in the same cycle as the event that sets it leaves it set.

Revisions
~~~~~~~~~

An all-layer revision may change every mask and stands in ``ID`` bits 15:8. A metal revision changes the wiring layers and no cell, and stands in bits 7:4. Metal revision numbers restart at 0 with each all-layer revision, so the two fields are read together.

==========  ===============  ==============================================================================
All-layer,  ``ID``           Change
metal
==========  ===============  ==============================================================================
0, 0        32'h5242_0002    base layout of releases 1.0 to 1.6. 0x028 names no register and reads 0.
0, 1        32'h5242_0012    per-lane saturation flags made in metal on that base (releases 1.5 and 1.6),
                             read in ``SATURATION`` and cleared by ``SNAPSHOT`` bit 1. The flag flops are
                             spare flops, cleared by the resets through their data logic, and are not on
                             the scan chains.
1, 0        32'h5242_0102    the saturation flags in the RTL, with every flag flop on a scan chain
==========  ===============  ==============================================================================

``SATURATION`` exists when bits 15:8 are 1 or more, or when they are 0 and bits 7:4 are 1. All-layer revision 0 gets no further metal revision. Software reads ``ID`` once and reads 0x028 only where it exists. The flags of all-layer revision 1 behave as those of metal revision 1 in normal operation, at a clear and at each reset, as described below, except in the case of a snapshot that meets a core reset after a configuration reset (Concurrent requests). In test every flag flop is on a scan chain.

Each lane has a sticky saturation flag in the core. It is set by every output sample of that lane that the saturation stage clamps, that is, whose rounded quotient lies above 32767 or below -32768. A sample that equals 32767 or -32768 without being clamped leaves it unchanged. A sample counts when the saturation stage takes it, one stage ahead of the output register, so a held beat sets the flag once, and a sample that a core reset drops before its beat leaves may already be in a snapshot. The flags cross to the register side with the same snapshot as ``VIEWS`` and ``FILL_ERRORS``, and follow the fill error flags' rule for a clear and for the resets (Concurrent requests, Resets). ``SATURATION`` bits 31:2 read 0.

Normalized values outside the 16-bit range occur with legal settings. At pitch 1.5 (``PITCH`` = 1536) with full-scale samples, the weight sums of some positions give rounded quotients of 32768 or -32769, which are clamped.

Concurrent requests
-------------------

============================================================  ========================================================
Case                                                          Outcome
============================================================  ========================================================
shadow write while a commit is pending                        acknowledged in fixed time, changes only the shadow
commit while one is pending                                   refused, ``COMMIT_REFUSED`` set, pending commit kept
commit while the core is in reset (as seen on ``cfg_clk``)    refused, ``COMMIT_REFUSED`` set
commit whose request reaches the core before view V starts    applies from view V
commit whose request reaches the core after view V starts     applies from view V + 1
commit within about six ``core_clk`` cycles of a view start   order free: V or V + 1, but every view uses one whole set
view start with no commit pending                             the view keeps the previous view's parameters
first view after a core reset, no commit yet                  waits, fills proceed until both halves of both banks
                                                              are full
snapshot while one is pending                                 ignored (the pending one returns)
snapshot request and a fill error in the same core cycle      the error is in this snapshot, and kept if cleared
snapshot request and a clamped sample in the same core cycle  the saturation is in this snapshot, and kept if cleared
configuration reset while a snapshot with the clear is in     the core may have cleared its fill error and saturation
flight                                                        flags while the register side drops the snapshot, so
                                                              their values are lost
snapshot written while the core is in reset (as seen on       ignored, ``SNAPSHOT_PENDING`` stays 0
``cfg_clk``)
snapshot pending when a core reset starts                     order free: ``VIEWS``, ``FILL_ERRORS`` and ``SATURATION``
                                                              take this capture or keep their values, all three
                                                              alike, and ``SNAPSHOT_PENDING`` falls
fill beat to a full half                                      not possible: ready is low
fill beat to the wrong half, duplicate or skipped address     discarded, error flag set (see Fill streams)
output beat refused                                           held, pipeline holds from the next cycle
============================================================  ========================================================

A core reset returns the core's acknowledge toggle to 0. If the toggle was high, the register side can take that change as the acknowledge of a pending snapshot and load the core's copy of the last capture. That copy always equals the registers, so the registers keep their values. The toggle is high only after a capture whose acknowledge the register side has taken, because a core reset in between would have returned the toggle, and a configuration reset clears the copy and the registers alike. This holds with both clocks running through every reset (Resets).

Resets
------

Each reset is asserted asynchronously and released on its own clock through a synchronizer. No port accepts or completes a transfer in any cycle in which the logic behind it is in reset. Count the cycles of a domain's clock from cycle L, in which its reset input rises (one cycle later when the rise meets the synchronizer's sampling edge): the logic is in reset through cycle L + 1. ``dfill_ready``, ``cfill_ready`` and ``out_valid`` are low through cycle L + 2, and the fill readies rise in cycle L + 3. ``reg_ack`` is low through cycle L + 1, and a register request that is high in cycle L + 1 or earlier counts as first high in cycle L + 2, so its ``reg_ack`` comes in cycle L + 4. The first access after a reset ends is served normally.

==========================  ==================================================================================
Event                       Outcome
==========================  ==================================================================================
``core_rst_n`` alone        fills, chunks and the pipeline are dropped, the core's fill error and saturation
                            flags cleared, parameter sets cleared, first view waits for a commit,
                            ``PARAMS_LOST`` set, pending commit cleared, the register side keeps its shadow
                            and holding sets, ``KSCALE``, ``VIEWS``, ``FILL_ERRORS`` and ``SATURATION``
``cfg_rst_n`` alone         shadow and holding sets cleared, pending commit lost, status, ``VIEWS``,
                            ``FILL_ERRORS`` and ``SATURATION`` cleared, the core keeps running on its
                            parameters and its flags, and views go on
both                        as after power-up
==========================  ==================================================================================

Minimum lengths: ``core_rst_n`` 24 ``core_clk`` and 4 ``cfg_clk`` cycles, ``cfg_rst_n`` 6 ``cfg_clk`` cycles, with both clocks running. The derivation is in the specification.

The resets clear every register, the saturation flags included, at an edge of its own clock, through the reset synchronizer of its domain. Both clocks must run for each reset's minimum length. A reset taken while either clock is stopped may lose a commit, leave the commit handshake stuck until a core reset with both clocks running, start a view on cleared parameters, or leave ``KSCALE`` and the first snapshot with old values.

A read of ``SATURATION`` is served like any other register read in the first cycle after either reset ends. After a configuration reset it returns 0, as ``VIEWS`` and ``FILL_ERRORS`` do, until the next snapshot returns. After a core reset alone it returns the last snapshot taken before the reset, and the first snapshot after the reset returns only the clamps of samples taken after the reset.
