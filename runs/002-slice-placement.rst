Slice placement
===============

The slice was taken through global and detailed placement with
``make layout-slice`` (func timing at the slow corner, ideal clocks, 5%
derate, 28 ps uncertainty, scan flops swapped in and chains stitched).

The first placement (``LIT_STATES`` = 4, commit 9452faf) met the floorplan
checks at 53.83% utilization but missed timing:

::

    worst slack max -105.47
    tns max -25943.93

The worst paths ran from the table builder's registered stream start,
through nets of 40 to 93 loads, into every reader's initialisation
registers; through each reader's window loop (offset add, then a 7-level
select); from the copy engine's output queue to ``out_data``; and from
``scan_en``, which the layout timed as a 560 ps input to about 9,500 scan
enable pins.

The fixes, in commit 7cdc8ef: the stream start registers its block, lane and
half-word counts one stage earlier; each reader's shift runs from registers
in parallel with the decode so that ``consume`` drives only the last stage,
and is narrowed to its decoder's widest step; a fetch request loads only into
an empty register so ``fetch_ready`` reaches one flop; each unit takes its own
registered copy of the reset; ``out_data`` comes from a head register; the
sequencer's position add is split; and the layout times ``scan_en`` from the
clock edge, since sign-off times it in shift mode.

================= ============ =========== ========= ========= =========
run               LIT_STATES   cells       WNS (ps)  TNS (ns)  util
================= ============ =========== ========= ========= =========
first placement   4            37,054      -105.47   -25.94    53.83%
after the fixes   6            40,850      +7.06     0         n/r
================= ============ =========== ========= ========= =========

Hold, routing overflow and DRC were not run: the flow stops at detailed
placement.

n/r: not recorded.
