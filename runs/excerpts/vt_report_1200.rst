Threshold flavours
==================

lzd_slice
---------

Sign-off folder ``build/g1200/signoff/lzd_slice``.

The run's configuration is lzd_slice_1200.toml.

Cells by flavour
~~~~~~~~~~~~~~~~

Standard cells of the netlist, 10 memories and blocks left out.

======= ===== ====== ========== ======
flavour cells share  area (um2) share
======= ===== ====== ========== ======
RVT     34384 71.77% 5727.72    75.70%
LVT     13251 27.66% 1804.39    23.85%
SLVT    272   0.57%  34.47      0.46%
all     47907        7566.57
======= ===== ====== ========== ======

PASS slvt_share: 0.57% of 47907 cells SLVT (limit 28.0%), 0.46% of the area

Power at TT by flavour
~~~~~~~~~~~~~~~~~~~~~~

Mode func, sign-off's TT parasitics and effective constraints, activity: the timer's default (0.1 of the clock at the inputs, propagated), as no activity of sign-off's was read.

=============== ======== ========= ======= ======= ======
flavour         internal switching leakage total   share
=============== ======== ========= ======= ======= ======
RVT             26.2048  15.7427   0.00441 41.9519 58.70%
LVT             11.2383  17.9462   0.01610 29.2006 40.86%
SLVT            0.1753   0.1400    0.00295 0.3182  0.45%
memories, slice 32.4843  0.0000    1.28900 33.7733
standard cells  37.6184  33.8288   0.02347 71.4707
=============== ======== ========= ======= ======= ======

The timer's activity annotation:

.. code-block:: text

   unannotated 210601

All figures in mW. The memories and the slice take the power of their Liberty views here; sign-off adds its own figure for each and is compared on the standard cells alone.

NOT JUDGED power_total: 71.4707 mW of standard cells against sign-off's 13.2659 mW (power_mw 61.4321 less macro_power_mw 48.1661), +438.75% (within 5.0%)

Sign-off's internal_power_mw: 40.4314.
Sign-off's switching_power_mw: 5.2559.
Sign-off's leakage_power_mw: 1.3148.

SLVT cells and hold
~~~~~~~~~~~~~~~~~~~

Worst hold slack at FF through each SLVT cell, over its pins, in func and shift, with sign-off's FF parasitics and effective constraints (the 10 ps hold uncertainty is in the slack). The run's worst hold: func: +6.8112 ps here, +6.8110 ps in sign-off's table; shift: +6.8112 ps here, +6.8110 ps in sign-off's table.

PASS slvt_hold: 0 of 272 SLVT cells carry a path with less than 10.0 ps of hold at FF (0 untimed)

The 10 SLVT cells with the least hold slack:

======================================================== =================== ========= ====
instance                                                 master              hold (ps) mode
======================================================== =================== ========= ====
u_fetch.g_reader[2].g_used.u_reader.window_q[1]$_DFF_P_  SDFHx1_ASAP7_75t_SL +10.99    func
u_fetch.g_reader[0].g_used.u_reader.window_q[8]$_DFF_P_  SDFHx1_ASAP7_75t_SL +11.26    func
u_fetch.g_reader[2].g_used.u_reader.window_q[3]$_DFF_P_  SDFHx2_ASAP7_75t_SL +11.61    func
u_fetch.g_reader[0].g_used.u_reader.window_q[15]$_DFF_P_ SDFHx1_ASAP7_75t_SL +12.75    func
u_fetch.g_reader[0].g_used.u_reader.window_q[19]$_DFF_P_ SDFHx1_ASAP7_75t_SL +12.75    func
u_decode.u_builder.code_length[3]$_DFFE_PP_              SDFHx1_ASAP7_75t_SL +14.16    func
u_fetch.g_reader[0].g_used.u_reader.window_q[12]$_DFF_P_ SDFHx1_ASAP7_75t_SL +14.28    func
u_fetch.g_reader[0].g_used.u_reader.window_q[13]$_DFF_P_ SDFHx1_ASAP7_75t_SL +14.28    func
u_fetch.g_reader[2].g_used.u_reader.window_q[17]$_DFF_P_ SDFHx2_ASAP7_75t_SL +15.42    func
u_fetch.g_reader[2].g_used.u_reader.window_q[19]$_DFF_P_ SDFHx1_ASAP7_75t_SL +15.42    func
======================================================== =================== ========= ====

Failures:

- power: no activity of sign-off's could be read in build/g1200/signoff/lzd_slice/power; the figures below use the timer's default activity and are not judged

lzd_top
-------

Sign-off folder ``build/g1200/signoff/lzd_top``.

The run's configuration is lzd_top_1200.toml. The slice is timed by its views from sign-off's inputs.

Cells by flavour
~~~~~~~~~~~~~~~~

Standard cells of the netlist, 8 memories and blocks left out.

======= ===== ====== ========== ======
flavour cells share  area (um2) share
======= ===== ====== ========== ======
RVT     29742 81.42% 5585.28    83.98%
LVT     6255  17.12% 934.08     14.04%
SLVT    530   1.45%  131.54     1.98%
all     36527        6650.90
======= ===== ====== ========== ======

PASS slvt_share: 1.45% of 36527 cells SLVT (limit 28.0%), 1.98% of the area

Power at TT by flavour
~~~~~~~~~~~~~~~~~~~~~~

Mode func, sign-off's TT parasitics and effective constraints, activity: the timer's default (0.1 of the clock at the inputs, propagated), as no activity of sign-off's was read.

=============== ======== ========= ======= ======= ======
flavour         internal switching leakage total   share
=============== ======== ========= ======= ======= ======
RVT             21.5395  16.0368   0.00450 37.5807 64.09%
LVT             7.7476   12.3463   0.01158 20.1055 34.29%
SLVT            0.5448   0.3894    0.01749 0.9516  1.62%
memories, slice 13.0524  0.0000    0.51560 13.5680
standard cells  29.8318  28.7725   0.03358 58.6379
=============== ======== ========= ======= ======= ======

The timer's activity annotation:

.. code-block:: text

   unannotated 140458

All figures in mW. The memories and the slice take the power of their Liberty views here; sign-off adds its own figure for each and is compared on the standard cells alone.

NOT JUDGED power_total: 58.6379 mW of standard cells against sign-off's 17.4963 mW (power_mw 293.2715 less macro_power_mw 275.7752), +235.14% (within 5.0%)

Sign-off's internal_power_mw: 23.0256.
Sign-off's switching_power_mw: 8.1969.
Sign-off's leakage_power_mw: 0.5608.

SLVT cells and hold
~~~~~~~~~~~~~~~~~~~

Worst hold slack at FF through each SLVT cell, over its pins, in func and shift, with sign-off's FF parasitics and effective constraints (the 10 ps hold uncertainty is in the slack). The run's worst hold: func: +0.7225 ps here, +0.7230 ps in sign-off's table; shift: +0.7225 ps here, +0.7230 ps in sign-off's table.

FAIL slvt_hold: 1 of 530 SLVT cells carry a path with less than 10.0 ps of hold at FF (0 untimed)

SLVT cells under the threshold:

======== ================== ========= ====
instance master             hold (ps) mode
======== ================== ========= ====
input268 BUFx4_ASAP7_75t_SL +7.37     func
======== ================== ========= ====

Failures:

- power: no activity of sign-off's could be read in build/g1200/signoff/lzd_top/power; the figures below use the timer's default activity and are not judged
- 1 SLVT cells on paths with less than 10.0 ps of hold at FF: input268 (BUFx4_ASAP7_75t_SL) +7.37 ps

