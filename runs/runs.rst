Runs
====

=====  ========  ==========================  ==========  ==========  ========  ========  =====  ==========
Run    Commit    Stage reached               WNS (ps)    TNS (ps)    Hold      Overflow  DRC    Area (um2)
=====  ========  ==========================  ==========  ==========  ========  ========  =====  ==========
1      e89227d   detailed placement          -335.2      -65,427     not run   not run   no     19,831
2      de49fff   detailed placement          -35.9       -589        not run   not run   no     19,426
=====  ========  ==========================  ==========  ==========  ========  ========  =====  ==========

Setup is at SS (0.63 V, 100 C) with 5% derates and 26 ps uncertainty, before the clock tree. Area is the placed cells and macros. Records: ``run1_first_placement.rst`` and ``run2_retimed_placement.rst``. A clock-tree stage was tried on the RTL of 18:00 (between runs 1 and 2) and gave WNS -242 ps with 2,011 hold buffers and +2.6 ps of hold at FF; it has no database of the current RTL.
