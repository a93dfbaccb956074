Runs
====

=====  ========  ==========================  ==========  ==========  ========  ========  =====  ==========
Run    Commit    Stage reached               WNS (ps)    TNS (ps)    Hold      Overflow  DRC    Area (um2)
=====  ========  ==========================  ==========  ==========  ========  ========  =====  ==========
1      e89227d   detailed placement          -335.2      -65,427     not run   not run   no     19,831
2      de49fff   detailed placement          -35.9       -589        not run   not run   no     19,426
3      de49fff   global route                +1.4        0           +2.9      0         no     19,743
4      f0b116d   global route                +0.5        0           +1.3      0         no     19,600
4      f0b116d   routed, sign-off            +21.8       0           -4.2      0         0      19,600
5      f0b116d   routed repair, stopped      not timed   not timed   not timed 0         862    not written
=====  ========  ==========================  ==========  ==========  ========  ========  =====  ==========

Setup is at SS (0.63 V, 100 C) with 5% derates and 26 ps uncertainty, with ideal clocks up to placement and the built tree after it, on the flow's estimated parasitics. Hold is the worst of SS and FF. Area is the placed cells and macros. Records: ``run1_first_placement.rst``, ``run2_retimed_placement.rst``, ``run3_first_clock_tree.rst``, ``run4_frozen_rtl.rst`` and ``run5_routed_repair.rst``. The DRC column of run 4 counts sign-off's markers, and that of run 5 the router's own when it stopped. A clock-tree stage was tried on the RTL between runs 1 and 2 and gave WNS -242 ps with 2,011 hold buffers; it has no database of the current RTL.
