Texture workload
================

The throughput of the decoder is stated on a texture workload that the
reference model generates itself, without outside data. The workload is eight
chunks of 65,536 bytes made from seeds 0 to 7 by ``model/lzd/workload.py``,
compressed by the model's encoder with ``LIT_STATES`` = 6. The chunks are kept
as the test cases ``workload_0`` to ``workload_7`` in ``tests/cases``, which
``python3 -m model.make_cases`` writes. The testbench's workload run decodes
them twice over, sixteen chunks on the four slices.

Content
-------

Each chunk is a run of small textures, each picked at random with the share
below and placed one after another until 65,536 bytes are reached, so the last
texture is cut. A texture is 32, 64 or 128 texels high and one or two times as
wide, and every kind is sized to give height times width bytes, so the shares
hold by bytes. Block-compressed data is laid out in row-major block order
without tiling. The colour images behind the blocks are a base colour shaded
by value noise, a vertical gradient and Gaussian noise of 1.5 to 16 levels,
and half of them carry flat areas of one colour, which give runs of identical
blocks.

================= ===== ======== =================================================================
kind              share in cases content
================= ===== ======== =================================================================
``bc1_color``     30%   25.4%    BC1 blocks of a colour image: RGB565 endpoints from the block's
                                 colour range and 2-bit indices along it
``bc5_normal``    15%   10.9%    BC5 blocks (a BC4 block for x and one for y) of a normal map
                                 taken from a value-noise height field
``bc4_mask``      10%   22.5%    BC4 blocks of one channel of a colour image, as for masks and
                                 roughness
``rgba_image``    15%   8.8%     RGBA8 colour image with opaque alpha
``rgba_normal``   5%    7.4%     RGBA8 normal map with opaque alpha
``rgba_tiled``    10%   8.0%     RGBA8 image that repeats a tile of 2 to 16 by 4 to 16 texels
``flat``          5%    3.3%     one RGBA8 value repeated
``bc7_noise``     10%   13.7%    16-byte blocks of random bits behind a one-hot mode byte, as BC7
                                 gives for detailed content
================= ===== ======== =================================================================

The column "in cases" gives the bytes of each kind in the eight chunks, which
differ from the shares because a chunk holds only a few textures.

Rate estimate
-------------

The estimate takes every token of the decoded chunks in order. A token of L
literals and an M-byte match that starts at output byte p takes

    cycles = max(S, ceil(L / D), 1)

where S is the number of 16-byte output words (aligned to the start of the
chunk's output) that hold bytes p to p + L + M - 1, and D = ``LIT_STATES``/2
is the number of literals decoded per cycle. A word that holds the end of one
token and the start of the next counts for both. A chunk takes the sum over its
tokens plus 2,000 cycles for the header fetch and table building. The slice
rate r is the output bytes of all chunks over all their cycles. The two slices
that share an output buffer move at most 16 bytes per cycle together, so the
four slices give 2 min(2r, 16). The estimate has no overlap between tokens,
which the literal FIFO allows, and no stall of the fetch or the history banks.

The figures below come from ``python3 -m model.rate`` (eight chunks, seeds 0 to
7, ``LIT_STATES`` = 6).

=================================================== ========
figure                                              value
=================================================== ========
compression ratio                                   1.338
literal fraction f                                  0.635
tokens                                              26,546
output bytes per token                              19.75
slice bytes per cycle, tokens only                  3.99
slice bytes per cycle, with 2,000 cycles per chunk  3.56
four slices, bytes per cycle                        14.24
=================================================== ========

The estimate for the eight chunks is over the 12 bytes per cycle that the
four slices must sustain. The output buffers do not limit it, because a pair
of slices reaches 7.1 of its 16 bytes per cycle. Of the tokens, 52.0% take one
cycle, 30.2% are set by the literal decoders and 17.8% by their output words.

============= ======= ========== ======== ======= ======= =============
chunk         raw     compressed f        tokens  cycles  bytes/cycle
============= ======= ========== ======== ======= ======= =============
workload_0    65,536  52,723     0.684    3,486   17,238  3.80
workload_1    65,536  64,252     0.954    618     21,116  3.10
workload_2    65,536  51,102     0.605    4,995   16,067  4.08
workload_3    65,536  35,500     0.338    6,546   12,539  5.23
workload_4    65,536  58,278     0.836    1,595   19,171  3.42
workload_5    65,536  37,771     0.513    1,734   13,586  4.82
workload_6    65,536  40,733     0.579    1,030   14,571  4.50
workload_7    65,536  51,513     0.573    6,542   16,984  3.86
============= ======= ========== ======== ======= ======= =============

With ``LIT_STATES`` = 4 (two literals per cycle) the same chunks give 2.64
bytes per cycle per slice and 10.54 for the four slices, under the target,
and with ``LIT_STATES`` = 2 they give 5.85 (``python3 -m model.rate
--lit-states 4`` and ``--lit-states 2``).

The per-chunk rate in the last column leaves out the 2,000 cycles per chunk.
Chunks ``workload_1`` (mostly BC4) and ``workload_4`` (mostly BC7-like blocks)
are mostly literals, with f of 0.954 and 0.836.

The literal runs and match lengths of the tokens are distributed as follows.

============= ====== =====
literal run L tokens share
============= ====== =====
0             4,947  18.6%
1             5,292  19.9%
2             4,222  15.9%
3             1,737  6.5%
4 to 7        5,476  20.6%
8 to 15       2,641  9.9%
16 to 63      1,832  6.9%
64 to 255     259    1.0%
256 and more  140    0.5%
============= ====== =====

============== ====== =====
match length M tokens share
============== ====== =====
0 (no match)   8      0.0%
3              12,125 45.7%
4              4,897  18.4%
5 to 6         5,184  19.5%
7 to 8         3,444  13.0%
9 to 15        376    1.4%
16 to 31       194    0.7%
32 to 63       164    0.6%
64 to 255      143    0.5%
256 and more   11     0.0%
============== ====== =====

Over a larger sample, ``python3 -m model.rate --chunks 64`` (seeds 0 to 63)
gives a literal fraction of 0.520, a compression ratio of 1.513, 3.90 bytes per
cycle per slice with the chunk overhead, and 15.61 bytes per cycle for the four
slices. The eight chunks of the test cases thus lie below the mean of the mix.
