First synthesis and the literal state count
===========================================

The first synthesis of the full RTL (commit 9452faf, ``LIT_STATES`` = 4) was
run with ``make synth-slice synth-top`` at the slow corner with LVT, SLVT and
RVT cells.

========== ======= ====== =========== ====== ===================================
level      cells   flops  clock gates macros worst slack before repair (TNS)
========== ======= ====== =========== ====== ===================================
lzd_slice  37,054  8,547  78          9      -275.5 ps (-94.8 ns)
lzd_top    27,359  11,514 88          8      not recorded
========== ======= ====== =========== ====== ===================================

The slice is 43% over the 26,000-cell estimate and the top 82% over its
15,000. The slice was then synthesized at each allowed ``LIT_STATES`` with a
copy of the package:

=========== ======= ====== ========================================
LIT_STATES  cells   flops  four-slice rate in the model (bytes/cycle)
=========== ======= ====== ========================================
2           34,570  7,863  5.85
4           37,054  8,547  10.54
6           39,791  9,231  14.24
8           42,023  9,915  17.17
=========== ======= ====== ========================================

Each step of two states moves the slice by about 2,500 cells (7%), so no
value comes near 26,000: the nearest, 2, is still 33% over it and halves the
literal rate, which would cut function. Most of the slice is the stream
fetch unit (about 15,000 cells, its seven readers of about 600 flops each)
and the copy engine (about 13,000, two 16-byte byte crossbars). The planned
size in the specification is corrected to the measured one, and
``LIT_STATES`` is set to 6, the smallest value whose rate meets the 12 bytes
per cycle target in the model. The testbench's workload run over the eight
workload chunks then gave 14.07 bytes per cycle, against 9.83 with
``LIT_STATES`` = 4. Since commit 6daaa73 the run decodes the eight chunks
twice over, which gives 15.19.

The top's flop count also showed that 8 chains of its own would hold up to
1,476 flops each, so the top now has 24 chains (88 scan ports).
