Runs
====

Each row is a run that decided something. Timing is setup at the slow corner
with ideal clocks; hold, overflow and DRC need the clock tree and routing,
which no run has reached yet.

==== ========== ========================= ========== ========= ========= ====== ======== ===== ==================
run  commit     stage reached             level      WNS (ps)  TNS (ns)  hold   overflow DRC   area
==== ========== ========================= ========== ========= ========= ====== ======== ===== ==================
001  9452faf    synthesis                 lzd_slice  -275.5    -94.8     n/a    n/a      n/a   37,054 cells
001  9452faf    synthesis                 lzd_top    n/r       n/r       n/a    n/a      n/a   27,359 cells
002  9452faf    detailed placement        lzd_slice  -105.47   -25.94    n/a    n/a      n/a   53.83% of 27,970 um2
002  7cdc8ef    detailed placement        lzd_slice  +7.06     0         n/a    n/a      n/a   n/r
003  ef1a299    detailed placement        lzd_top    -621.0    -38.45    n/a    n/a      n/a   77.2%
003  5998ea4    detailed placement        lzd_slice  +7.06     0         n/a    n/a      n/a   53.32% of 29,957 um2
003  5998ea4    detailed placement        lzd_top    +23.08    0         n/a    n/a      n/a   77.19% of 179,963 um2
==== ========== ========================= ========== ========= ========= ====== ======== ===== ==================

n/a: not reached by the run. n/r: not recorded. The synthesis figures are the
tool's own estimate before repair. The records:

- ``001-first-synthesis.rst``: cell counts and the choice of ``LIT_STATES``.
- ``002-slice-placement.rst``: the slice's placed timing and its fixes.
- ``003-top-placement.rst``: the top's placed timing and its constraints.
