Run 33: all-layer revision 1
============================

Run 33 builds all-layer revision 1 from synthesis to GDS with ``make views gds THREADS=8`` in an empty build folder, from the working tree at ``0564946`` (the RTL of ``e73ac86`` and the floorplan on the fixed outline). Every input of its layout stages has the content of the release commit, which the stamps of its build folder show. The RTL adds the six saturation flag flops with their resets and the configuration reset of the core's snapshot copies, and the floorplan takes release 1.6's outline as given. The flow is otherwise release 1.6's. The run decided that the new layout closes on that outline with the flow as it stands, so the release build could start from it.

Judging
-------

Synthesis gave 61,351 cells (61,385 in release 1.6), and the floorplan filled the fixed core to 52.0%, inside the 53% bound::

    cells 7873.2 um2, 8 macros 11235.8 um2
    core 234.58 x 157.68 um, taps 125.0 um2, utilization 52.0%, channels 25.20 um

The layout was read at each stage before the next went on. At placement the worst setup slack on ideal clocks was +17.3 ps, against +10.2 ps at the same stage of release 1.6, and the placement picture showed the logic band and channels filled as before. At the tree stage the slack was +1.8 ps with 307 hold buffers, against -19.7 ps and 322, and the SRAM clock lead was 70.6 ps at that stage (83.5 ps after the routed repair). Global routing had no overflow on any layer and gave +20.4 ps with 732 more hold buffers (844 in release 1.6). Detailed routing ended with 0 violations after 1,016 s.

=============================================  ====================  ====================
Figure                                         Release 1.6 (run 32)  Run 33
=============================================  ====================  ====================
Worst setup slack at placement, ideal clocks   +10.2 ps              +17.3 ps
Worst setup slack after the tree               -19.7 ps              +1.8 ps
Worst setup slack at global route              +20.3 ps              +20.4 ps
Hold buffers at the tree and at global route   322 and 844           307 and 732
Register skew at SS before the routed repair   37.5 ps               40.9 ps
Swaps of the routed repair                     1                     1
Final setup, hold SS, hold FF (flow)           +19.3, +21.9, +8.7    +9.4, +11.6, +8.2 ps
                                               ps
Macro clock lead at SS and FF                  97.0, 52.4 ps         83.5, 43.6 ps
=============================================  ====================  ====================

The register skew before the routed repair rose from 37.5 to 40.9 ps, within the 43.4 ps target, and the SRAM clock lead at FF came out at 43.6 ps against at least 43.5 ps. Both are the nearest of this layout's margins to their bounds.

The signal pins are placed by the flow after global placement, as in every release. They stay on their edges and in the same ranges of them, but 348 of the 448 moved along their edge, by 6.1 um on average and at most 17.4 um, so the chip takes the new LEF. The supply pins did not move.

Checks on this layout
---------------------

The scan shift simulation with the new scan capture of the flags passed on the final layout: 16 chains of 351 to 352 flops, 5,631 in all, with every flop of the function on a chain and only the four reset synchronizer flops and the 64 unused spare flops off them, and six captures that load, capture and shift out every flag flop. It failed, as it must, on a copy whose lane 1 sticky flag takes its data from a low tie. The ECO rehearsal put ``spare_03_buf_1`` on the output net of ``u_config_regs.shadow_origin[0]`` and rerouted 3 nets with 0 violations::

    eco_rehearsal: loads of _001633_, setup slack 4707.9 to 4673.0 ps, hold slack 22.7 to 41.0 ps

Sign-off
--------

``signoff run --record`` of both configurations on this build, at four jobs each and side by side, gave SIGNOFF PASS and wrote ``runs/signoff.csv``::

    SIGNOFF PASS rebinner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rebinner-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rehearsal's frozen check gave 0 cells added, removed, moved or resized and 3 nets rerouted. The base's figures against release 1.6's record:

=============================================  ====================  ====================
Figure                                         Release 1.6           Run 33
=============================================  ====================  ====================
Setup at SS, hold at SS and FF                 +19.3, +21.9, +8.7    +9.4, +12.0, +9.1 ps
                                               ps
Shift setup at SS                              +1.96 ns              +1.96 ns
Clock slew, port skew                          44.2, 18.0 ps         48.1, 17.0 ps
Sign-off power, IR drop                        79.52 mW, 1.85%       79.58 mW, 1.79%
Synthesized cells, placed cells                61,385, 62,362        61,339, 62,049
Cell area, wire length                         8,137.4 um2,          8,047.6 um2,
                                               306,390 um            304,127 um
Die                                            38,701.2 um2          38,701.2 um2
Coverage, lines and branches                   99.7%, 98.6%          99.7%, 98.7%
Mutants, all and control                       27 of 30, 18 of 20    26 of 30, 18 of 20
Bench simulation time (``rtl_simulation_s``)   18.7 s                30.8 s
=============================================  ====================  ====================

The longer bench time comes from the new reset cases in ``test=saturation`` and ``test=core_reset``, and it stays under the 40 s guidance. One mutant fewer is killed among all mutants, and the mutant check passes at 26 of 30, its bar.

The own scripts on the final layout gave a floorplan utilization of 52.0% (51.7% of the core for the placed cells without repair buffers, 52.5% with them), M7 shapes on 111 of 3,733 tracks (3.0%), 5,500 of 5,635 flops behind clock gates (97.6%), no SLVT cell and one RVT buffer from the routed repair's swap, 32 spare groups of 21 cells (672 cells, 1.08% of placed cells) with the farthest register 19.4 um from a group centre, and the power figures below on the final netlist with its SPEF::

    full     test=workload,seed=1   16814.412-27480.396   12288  12288   8192  ...  21.635  1.000
    partial  test=partial,seed=2    86111.192-96777.176   12288  12288   8168  ...  16.990  0.785  at most 0.65, FAIL
    idle     test=idle,seed=10      2195.556-12861.540    12288      0      0  ...   1.342  0.062  at most 0.15, pass

On release 1.6's base layout the workload's window at the new geometry gave 21.563 mW against 21.567 mW for ``test=load_point`` with seed 14 at the same geometry (run 31's full load of record). The two runs differ only in the random samples of their seeds, and their windows open 2.6 ns apart, so the full load of record moves by 0.02% with the change of run.
