Run 31: full load where it is highest, and the packed two-row mode
==================================================================

Run 31 measures power on the final netlist and SPEF of release 1.5's base (run 30) at other geometries. It changes no design file. Up to run 30 full load was the workload's window at ``PITCH`` 820, where the kernel's half-width is 1.001 rows and every outer weight is 0, so that window did less multiplier work than the partial-load window.

The geometries were ranked by ``model/load_points.py`` with a measure calibrated from the breakdown by role of run 30's windows: 0.183 mW a clocked tap, 0.069 mW a set bit of a weight and 0.0215 mW a capture row (power notes, Full and partial load). The ranking is in ``run31_rank_full.txt`` and ``run31_rank_partial.txt``. Then ``scripts/power_ratio.sh`` measured the points of ``tests/cases/power_points.txt`` in one run::

    load      run                                                         std_cell_mw  ratio
    full      test=workload,seed=1                                            20.128  1.000
    full_820  test=load_point,seed=14,pitch=820,origin=37376,slope=16         20.116  0.999
    full_1024 test=load_point,seed=14,pitch=1024,origin=37376,slope=16        19.865  0.987
    full_1148 test=load_point,seed=14,pitch=1148,origin=35712,slope=0         21.542  1.070
    full_1124 test=load_point,seed=14,pitch=1124,origin=70912,slope=0         21.567  1.071
    partial   test=partial,seed=2                                             16.908  0.840
    partial_448 test=load_point,seed=14,pitch=448,origin=30208,slope=16       16.810  0.835
    partial_384 test=load_point,seed=14,pitch=384,origin=28800,slope=-1024    16.798  0.835
    partial_352 test=load_point,seed=14,pitch=352,origin=24576,slope=16       16.390  0.814
    idle      test=idle,seed=10                                                1.325  0.066

Full load is therefore 21.567 mW at ``PITCH`` 1124, ``ORIGIN`` 70,912 and ``SLOPE`` 0, 7.1% above the old window, and partial load stays the partial run (16.908 mW). The power ratio script, the hand-off's power figures and sign-off's power and IR workload now take that window. On the same layout the power scripts then gave:

========================================  ====================  ====================
Figure                                    Run 30 (``PITCH``     Run 31 (``PITCH``
                                          820)                  1124)
========================================  ====================  ====================
Standard cells, full, partial, idle       20.128, 16.908,       21.567, 16.908,
                                          1.325 mW              1.325 mW
Partial-load ratio, idle ratio            0.840, 0.066          0.784, 0.061
Clock tree buffer power, full load        3.382 mW              3.312 mW
Sign-off power, IR drop VDD and VSS       77.45 mW, 1.71%,      79.52 mW, 1.85%,
                                          1.40%                 1.46%
========================================  ====================  ====================

``signoff run --record`` on run 30's base with the new power workload gave SIGNOFF PASS (28 passed) and recorded the new power and the partial run's new bench figures (46,080 view cycles at the two-row kernel and across each change of kernel, latency 18).

The breakdown by role then gave the estimate of a packed two-row mode, four output rows a position at half the issue rate with the two-row kernel (power notes, Study of a packed two-row mode). It halves the address generator, the weight unit and most of the macro reads and captures, and the early tag stages, but leaves the taps (4.18 mW) and the back end (4.83 mW) as they are, since each output sample still needs its own products and its own normalization at one beat a cycle. Partial load falls from 16.908 to about 15.18 mW, and full load rises to about 21.67 mW with the wider row selects, a ratio of 0.70 (about 0.68 at best). The factors were checked by tracing run 30's registers, muxes and repair buffers to what they serve: the windows and the repair buffers shrink more than first estimated (0.715) and the macro reads and captures less. The gate of the study is 0.65, so the mode was not built. Cutting what every load pays would need 8.25 mW off both loads, and the roles that no load shares take 3.12 mW.

The partial-load target stays missed, now at 0.784 of the measured full load, after four attempts.
