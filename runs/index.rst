Runs
====

Each row is a run that decided something. Up to placement, timing is setup at
the slow corner with ideal clocks. From the clock tree on, WNS and hold are the
flow's own worst over the slow and fast corners at the stage named, or, in rows
whose stage is sign-off, the sign-off command's worst setup (func, slow) and
worst hold over every mode and corner; TNS is in ns.

==== ========== ========================= =============== ========= ========= ====== ======== ====== ==================
run  commit     stage reached             level           WNS (ps)  TNS (ns)  hold   overflow DRC    area
==== ========== ========================= =============== ========= ========= ====== ======== ====== ==================
001  9452faf    synthesis                 lzd_slice       -275.5    -94.8     n/a    n/a      n/a    37,054 cells
001  9452faf    synthesis                 lzd_top         n/r       n/r       n/a    n/a      n/a    27,359 cells
002  9452faf    detailed placement        lzd_slice       -105.47   -25.94    n/a    n/a      n/a    53.83% of 27,970 um2
002  7cdc8ef    detailed placement        lzd_slice       +7.06     0         n/a    n/a      n/a    n/r
003  ef1a299    detailed placement        lzd_top         -621.0    -38.45    n/a    n/a      n/a    77.2%
003  5998ea4    detailed placement        lzd_slice       +7.06     0         n/a    n/a      n/a    53.32% of 29,957 um2
003  5998ea4    detailed placement        lzd_top         +23.08    0         n/a    n/a      n/a    77.19% of 179,963 um2
004  af36383    clock tree                lzd_slice       +4.48     0         +0.39  n/a      n/a    n/r
004  af36383    detailed route            lzd_slice       +12.04    0         +5.05  0        0      n/r
004  af36383    sign-off (FAIL, 5)        lzd_slice       +61.6     0         -70.6  0        0      n/r
004  d5bfc71    sign-off (PASS)           lzd_slice       +72.3     0         +9.6   0        0      58.18%
004  89fc057    sign-off (PASS)           lzd_slice       +63.2     0         +9.8   0        0      57.82%
005  8538a0c    clock tree                lzd_top         +5.63     0         -22.25 n/a      n/a    n/r
005  8538a0c    global route              lzd_top         +6.93     0         -29.84 0        n/a    n/r
005  8538a0c    detailed route            lzd_top         +5.61     0         -3.85  0        0      n/r
005  8538a0c    sign-off (FAIL, 6)        lzd_top         -38.0     n/r       -4.2   0        n/r    n/r
006  d8cc08b    sign-off (PASS)           lzd_slice       +64.4     0         +9.2   0        0      58.15%
006  d8cc08b    detailed route (stopped)  lzd_top         n/r       n/r       n/r    0        6      n/r
006  d8cc08b*   sign-off (FAIL, 4)        lzd_top         -16.6     n/r       -8.8   0        17,034 n/r
006  0f171b1    ECO                       lzd_slice       +22.71    0         +3.87  0        0      n/r
006  0f171b1    sign-off (PASS)           lzd_slice       +64.4     0         +9.2   0        0      58.15%
006  0f171b1    ECO                       lzd_top         +4.99     0         +2.28  0        0      n/r
006  0f171b1    sign-off (FAIL, 2)        lzd_top         -19.3     -0.050    -2.1   0        7,813  77.49%
007a e053b65    sign-off, timing only     lzd_slice       +33.8     0         +7.2   n/r      n/r    54.55%
007a e053b65    sign-off, timing only     lzd_top         -3.2      -0.005    +0.4   n/r      n/r    n/r
007b 46d5559    sign-off, timing only     lzd_slice       +55.2     0         +6.3   n/r      n/r    54.10%
007b 46d5559    sign-off, timing only     lzd_top         +5.9      0         +2.6   n/r      n/r    n/r
007c 2a6c044    sign-off, timing only     lzd_top         +7.3      0         -0.15  n/r      n/r    n/r
007d 53f29f8    sign-off, timing only     lzd_top         +6.3      0         +2.8   n/r      n/r    n/r
007e 9aeb5f8    sign-off, timing only     lzd_top         +3.2      0         +6.2   n/r      n/r    n/r
007f 59fa80a    sign-off, timing only     lzd_top         +3.2      0         +6.2   n/r      n/r    n/r
008  88bd26d    sign-off (PASS)           lzd_slice       +55.2     0         +6.3   0        0      54.10%
008  88bd26d    sign-off (OPEN, 1)        lzd_top         +3.2      0         +6.2   0        8,564  76.48%
009  c190b0a    sign-off, timing only     lzd_top         +3.2      0         +6.2   n/r      n/r    n/r
009a 0f2e98f*   sign-off, timing only     lzd_top         +2.0      0         +1.3   n/r      n/r    n/r
009b 0f2e98f*   sign-off, timing only     lzd_top         +3.1      0         +4.7   n/r      n/r    n/r
009c 0f2e98f    sign-off, timing only     lzd_top         +7.3      0         +5.7   n/r      n/r    n/r
009d 705d448    sign-off, timing only     lzd_top         +6.9      0         +6.1   n/r      n/r    n/r
010  0e0f503    sign-off (PASS)           lzd_slice       +55.2     0         +6.3   0        0      54.10%
010  0e0f503    sign-off (OPEN, 1)        lzd_top         +6.9      0         +6.1   0        8,553  76.53%
011a 5eb7485*   sign-off (FAIL, 1)        lzd_top_eco     +6.8      0         +6.3   0        8,553  76.53%
011  f38095b    functional ECO (stopped)  lzd_top_eco     n/a       n/a       n/a    n/a      n/a    n/a
011  06536b6    sign-off (PASS)           lzd_slice       +55.2     0         +6.3   0        0      54.10%
011  06536b6    sign-off (OPEN, 1)        lzd_top_eco     +6.8      0         +6.3   0        8,553  76.53%
012a 26fdb5e*   global route              lzd_top         -22.57    -0.176    -4.89  n/r      n/a    7,687 hold cells
012b 26fdb5e*   ECO stage                 lzd_top         -9.83     -0.032    +6.07  0        n/r    3,209 at global route
012c 26fdb5e*   global route              lzd_top         -77.35    -3.165    +1.00  n/r      n/a    2,807 hold cells
012d 26fdb5e*   global route              lzd_top         -12.23    -0.044    -21.50 n/r      n/a    2,933 hold cells
012e 5cd6c1d*   sign-off, timing only     lzd_top_r13     +1.3      0         +3.6   n/r      n/r    1,581 hold cells
012f 5cd6c1d*   clock tree (stopped)      lzd_top         n/r       n/r       n/r    n/a      n/a    n/r
012g 5728150    sign-off (FAIL, 1)        lzd_top_r13     +1.7      0         +3.2   0        8,263  1,718 hold cells
012h b1c118d    sign-off, timing only     lzd_top_r13     +7.4      0         -0.76  n/r      n/r    1,323 hold cells
012  33ca41e    sign-off (PASS)           lzd_slice       +55.2     0         +6.3   0        0      54.10%
012  33ca41e    sign-off (OPEN, 1)        lzd_top_r13     +1.7      0         +3.2   0        8,263  76.27%
013a ebd6da2*   sign-off (PASS)           lzd_slice       n/r       n/r       n/r    0        0      n/r
013a bda3472*   sign-off, DRC stopped     lzd_top_r14     n/r       n/r       -11.2  0        n/r    n/r
013c 7c34ca8*   ECO stage (not kept)      lzd_top         -11.55    -0.129    -8.83  0        n/r    spares 20 um from pins
013  6cce66c    sign-off (PASS)           lzd_slice       +57.7     0         +8.0   0        0      54.10%
013  6cce66c    sign-off (OPEN, 2)        lzd_top_r14     +12.9     0         -11.2  0        8,252  76.39%
013  6cce66c    sign-off (OPEN, 2)        lzd_top_r14_eco +12.6     0         -11.2  0        8,252  11 nets rerouted
014a 40bad2a*   sign-off, timing only     lzd_top_r15     -46.2     -0.081    +4.7   n/r      n/r    438 ECO cells
014b e7f408e    sign-off, timing only     lzd_top_r15     +7.1      0         +3.2   n/r      n/r    flat timing fails
014c a6200b8*   sign-off, timing only     lzd_top_r15     +7.2      0         +3.6   n/r      n/r    13 ECO cells
014e 92c7d84*   ECO stage (not kept)      lzd_top         -1.23     -0.001    +5.40  0        n/r    pick at both corners
014f 17fb6a9    sign-off, timing only     lzd_top_r15     +13.4     0         +4.5   n/r      n/r    2,491 hold cells
014  17fb6a9    sign-off (PASS)           lzd_slice       +57.7     0         +8.0   0        0      54.10%
014  17fb6a9    sign-off (OPEN, 1)        lzd_top_r15     +13.4     0         +4.5   0        8,306  76.39%
014  17fb6a9    sign-off (OPEN, 1)        lzd_top_r15_eco +13.4     0         +4.5   0        8,306  11 nets rerouted
015  4caea78    sign-off, timing only     lzd_slice       -46.5     -1.630    +8.0   n/r      n/r    release 1.5 at 833.3 ps
015  4caea78    sign-off, timing only     lzd_top_r15     -54.3     n/r       +4.5   n/r      n/r    release 1.5 at 833.3 ps
016a daf51f8    sign-off, timing only     lzd_slice_1200  +35.6     0         +6.1   n/r      n/r    tree 308 to 325 ps
016b d0f4125    sign-off, timing only     lzd_slice_1200  +35.5     0         +8.3   n/r      n/r    tree 243 to 261 ps
016c d9052a4*   sign-off, timing only     lzd_top_1200    -2.6      -0.004    -0.01  n/r      n/r    links 52 ps apart
016d d9052a4*   ECO stage (stopped)       lzd_top_1200    -18.51    -0.064    -1.97  0        n/r    links 38 ps apart
016e d566140    sign-off, timing only     lzd_top_1200    -9.4      -0.017    -0.94  n/r      n/r    links 43 ps apart
016f 0a09545*   ECO stage (stopped)       lzd_top_1200    -60.30    -0.147    +1.42  0        n/r    ICGx4DC gates
016g 0a09545*   sign-off, timing only     lzd_top_1200    -2.0      -0.004    -0.94  n/r      n/r    129 SLVT cells
016h eff68e9*   sign-off, timing only     lzd_top_1200    +3.1      0         +4.4   n/r      n/r    944 hold cells
016i eff68e9*   sign-off, timing only     lzd_top_1200    -4.2      -0.004    -0.87  n/r      n/r    output hold -20 ps
016j f7055c9*   ECO stage                 lzd_top_1200    -6.27     -0.011    +0.80  0        n/r    fine hold floor 14
016k f7055c9    sign-off, timing only     lzd_top_1200    +0.1      0         +0.74  n/r      n/r    flat: 1 budget miss
016l b3de354    sign-off, timing only     lzd_top_1200    +2.8      0         +0.72  n/r      n/r    flat timing passes
016  3c4df70    sign-off (PASS)           lzd_slice_1200  +37.9     0         +6.8   0        0      54.73%
016  3c4df70    sign-off (OPEN, 1)        lzd_top_1200    +2.8      0         +0.7   0        8,553  76.41%
017a cd3f311    slice floorplan (stopped) lzd_slice       n/r       n/r       n/r    n/r      n/r    outline 256.770 um high
017b 7eeee11    ECO stage (stopped)       lzd_top         -16.80    -0.019    +3.98  0        n/r    AXI4 ready ends
017c 3e2f7bf    ECO stage (stopped)       lzd_top         -15.59    -0.033    +0.97  0        n/r    AXI4 ready ends
017d 3e2f7bf*   sign-off, timing only     lzd_top         +15.8     0         +1.5   n/r      n/r    grade's top settings
017  39a93f0    sign-off (PASS)           lzd_slice       +64.6     0         +6.9   0        0      54.58%
017  39a93f0    sign-off (FAIL, 2)        lzd_top         +15.8     0         +1.5   0        8,553  76.28%
018  cd3f311    sign-off (PASS)           lzd_slice_1200  +22.7     0         +7.7   0        0      54.95%
018  cd3f311    sign-off (FAIL, 1)        lzd_top_1200    +3.0      0         -9.0   0        8,721  76.28%
018a cd3f311*   ECO stage                 lzd_top_1200    -12.58    -0.416    +2.44  0        n/r    hold aim 12 ps
018b cd3f311*   ECO stage                 lzd_top_1200    -12.58    -0.013    +2.43  0        n/r    fine cell from 12 ps
018c cd3f311*   ECO stage                 lzd_top_1200    +0.93     0         -6.41  0        n/r    fine cell from 16.5 ps
019a b4c167b*   sign-off, timing only     lzd_top         -3.3      -0.003    -5.3   n/r      n/r    port skew 16.2 ps at FF
019b b4c167b*   sign-off, timing only     lzd_top         +4.9      0         +0.7   n/r      n/r    flat: hold -0.15 ps
019c b4c167b*   sign-off, timing only     lzd_top         +4.9      0         +0.7   n/r      n/r    flat timing passes
019  249384a    sign-off (PASS)           lzd_slice       +64.6     0         +6.9   0        0      54.58%
019  249384a    sign-off (OPEN, 1)        lzd_top         +7.0      0         +1.8   0        8,553  76.26%
019d 249384a*   clock tree (stopped)      lzd_top         n/r       n/r       n/r    n/a      n/a    gate branch taps tried
020a 249384a*   sign-off, timing only     lzd_top         +7.1      0         +1.4   n/r      n/r    ECO aims at 12 ps
020  b708f2e    sign-off (PASS)           lzd_slice       +64.6     0         +6.9   0        0      54.58%
020  b708f2e    sign-off (OPEN, 1)        lzd_top         +7.1      0         +1.4   0        8,306  76.26%
021a 90d168d*   ECO stage                 lzd_top         +6.81     0         +4.11  0        n/r    split sized alone
021b 90d168d*   ECO stage                 lzd_top         +6.86     0         +4.07  0        n/r    splits put back
021c 90d168d*   sign-off, timing only     lzd_top         +12.4     0         +1.6   n/r      n/r    2 AXI4 ends under aim
021d 90d168d*   sign-off, timing only     lzd_top         n/r       0         n/r    n/r      n/r    AXI4 setup +9.7 ps
021e 90d168d*   sign-off, timing only     lzd_top         +13.3     0         +2.7   n/r      n/r    AXI4 aim met
021f 90d168d*   sign-off, timing only     lzd_top         +10.0     0         +1.3   n/r      n/r    split at global route
021  721196d    sign-off (PASS)           lzd_slice       +64.6     0         +6.9   0        0      54.58%
021  721196d    sign-off (OPEN, 1)        lzd_top         +13.3     0         +2.7   0        8,306  76.26%
==== ========== ========================= =============== ========= ========= ====== ======== ====== ==================

n/a: not reached by the run. n/r: not recorded. d8cc08b*: the layout of that
commit with the south-edge blockage ending at the core's edge, signed off in a
build folder of its own; its DRC count is that of the drc check's markers of
classes that stock blocks do not show. 5eb7485*: the ECO of that commit with
the later fixes, as ``011-error-irq-eco.rst`` says; its one failed check was
the record, which only a ``--record`` run writes. Rows 012a to 012h are dev runs of
the top's layout stages (``runs/012-area-recovery.rst``); 26fdb5e* and 5cd6c1d*:
uncommitted edits of the flow on that commit, in the forms that the record gives
(012e's equal commit 5cd6c1d's flow); 012g failed only the record check; the
flow's own figures stand in rows whose stage is not sign-off. Rows 007a to 007f and 009 to 009d ran only
the timing groups of the sign-off command on a dev build; 0f2e98f*: uncommitted
steps towards that commit, as ``009-link-clock.rst`` says; the top's 008 and 010 DRC counts are
rule M4.W.3 inside the slices' memories (the pending ``tool:`` row). Rows 014a to 014f are dev runs
of the top (``runs/014-axi-input-room.rst``); 40bad2a*, a6200b8* and 92c7d84*: uncommitted edits of
the flow on that commit, in the forms that the record gives (014c's layout equals commit a6200b8's
flow); 014d, a run of 014c's layout with the setup recovery that found no end, has no row. Rows 015
time release 1.5's layouts at the 1.2 GHz grade; rows 016a to 016l are dev runs of the grade
(``runs/016-grade-1200.rst``), whose commits marked * carry the settings that the record gives for
each trial, and stages "ECO stage" give the flow's reading on sign-off's extraction. Rows 019a
to 019d and 020a are dev runs of the top (``runs/019-timing-margins.rst``,
``runs/020-port-aim.rst``); b4c167b* and 249384a*:
uncommitted edits of the flow on that commit, in the forms that the record gives (019c's flow
equals commit 249384a's, 020a's commit b708f2e's). The synthesis
figures are the tool's own estimate before repair. The records:

- ``001-first-synthesis.rst``: cell counts and the choice of ``LIT_STATES``.
- ``002-slice-placement.rst``: the slice's placed timing and its fixes.
- ``003-top-placement.rst``: the top's placed timing and its constraints.
- ``004-slice-routing.rst``: the slice's clock tree, routing and sign-off.
- ``005-top-clock-and-routing.rst``: the top's clock tree, routing and first
  sign-off.
- ``006-first-full-pass.rst``: ``make signoff`` from a clean checkout, both
  levels to GDS and sign-off, and the project's own checks.
- ``007-closure.rst``: the fixes of the first pass's misses by class, judged
  on dev runs 007a to 007f.
- ``008-release.rst``: ``make signoff`` from a clean checkout for release
  1.0, the hand-off package and the release runs of the sign-off command.
- ``009-link-clock.rst``: the cause and fixes of the link clock figures at
  the fast corner, judged on dev runs 009 to 009d.
- ``010-release.rst``: ``make signoff`` from a clean checkout for release
  1.1, the hand-off package and the release runs of the sign-off command.
- ``011-error-irq-eco.rst``: the error interrupt as a functional ECO on
  release 1.1's routed top, ``make signoff`` from a clean checkout for
  release 1.2, the mutant survivors of release 1.1 and the ECO stage's
  margins.
- ``012-area-recovery.rst``: the top's hold and repair cells by class and
  cause, the fixes judged on dev runs 012a to 012h, and ``make signoff`` from
  a clean checkout for release 1.3.

- ``013-spares-metal-eco.rst``: spare cells in both levels, the cause and fix
  of the link clock's reading, the interrupt fix as a metal-only change of
  the base's routed top, the hold misses at the AXI4 read-address port, and
  ``make signoff`` from a clean checkout for release 1.4.

- ``014-axi-input-room.rst``: the AXI4 inputs' room by class on releases 1.3
  and 1.4, early clock branches for their registers, the flow's reading made
  sign-off's, the trials 014a to 014f, and ``make signoff`` from a clean
  checkout for release 1.5.

- ``015-grade-baseline.rst``: release 1.5's routed layouts timed with the
  1.2 GHz grade's constraints, the table that the grade is set against.

- ``016-grade-1200.rst``: the 1.2 GHz grade of both levels, the trials 016a
  to 016l, and ``make signoff-1200`` from a clean checkout for release 1.6.

- ``017-repair.rst``: the top's supply on an 80 um bump array, the attempts
  017a to 017d, and ``make signoff`` from a clean checkout for release 1.7.

- ``018-grade-repair.rst``: the 1.2 GHz grade from the repaired RTL, ``make
  signoff-1200`` from a clean checkout, and the ECO trials 018a to 018c.

- ``019-timing-margins.rst``: the causes of the top's three lost timing
  figures, the trials 019a to 019d, and ``make signoff`` from a clean
  checkout for release 1.8.

- ``020-port-aim.rst``: the ECO stage's aim 2 ps over the AXI4 ports', the
  trial 020a, and ``make signoff`` from a clean checkout for release 1.9.

- ``021-port-hold.rst``: the AXI4 inputs' hold cells set on the routed top,
  the trace of the ready flags' room, the trials 021a to 021f, and ``make
  signoff`` from a clean checkout for release 1.10.
