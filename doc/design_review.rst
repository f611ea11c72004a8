Design review
=============

The plan was reviewed against the requirements before design work started,
and again later. Each row gives a case that failed on the plan, its severity,
the change made, and the test or run that covers it. Runs are those of the
top-level testbench unless another test is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A token of 1 literal and a 5-byte match needed a literal segment and a match segment, so 3.0 bytes per cycle per slice and 10.8 for four slices after dispatch overhead, short of 12.
     - serious
     - One 16-byte segment holds the tail of a literal run and the head of the next match, offsets under 16 replicate from literals earlier in the segment, and a token takes the largest of its segments, L/2 and one cycle.
     - model rate report (``python3 -m model.rate``), runs ``workload`` and ``directed_r1_short_tokens``
   * - R2
     - The length and offset decoders took two cycles per symbol because the next code's position waited for the symbol table read.
     - serious
     - A symbol's extra bits follow the next symbol's code, so the code loop holds only the window shift, the first-code compares and the add of a registered count.
     - run ``directed_r2_match_only``, model round-trip tests
   * - R3
     - A chunk at 0x10_0000_0FD0 fetched 64 bytes across a 4 KB boundary, and an empty stream at the chunk's end fetched bytes beyond it.
     - serious
     - Only naturally aligned 64-byte blocks that hold bytes of a stream are fetched, nothing for an empty stream, and a read past a stream's end is a format error.
     - run ``r3_boundaries`` with the AXI model's 4 KB and chunk-block flags
   * - R4
     - A rejected header issued no AW, so a completion that waited for the last B never came. After a SLVERR, beats still owed were decoded as the next chunk's header.
     - serious
     - A chunk completes when the slice is done with no AR outstanding, no input beat owed and no AW waiting for B. Late R beats are discarded and issued W beats are sent.
     - run ``errors``
   * - R5
     - No ASAP7 scan flop has an asynchronous reset, so flops behind a closed clock gate stayed unknown and AXI handshakes were high for cycles after reset.
     - serious
     - Scan flops with synchronous reset behind listed asynchronous synchronizers, clock gates open in reset, and handshake outputs gated by the asynchronously asserted reset.
     - four-state reset simulation, the testbench's reset assertion, scan shift simulation
   * - R6
     - Resetting one side of a Gray-coded crossing could let the other side see a false pointer and pop stale commands.
     - serious
     - Both sides' pointers go to zero while either domain is in reset, as each side sees it through its own synchronizer.
     - runs ``reset_cfg``, ``reset_core`` and ``reset_min``
   * - R7
     - A core reset with a write burst in flight left the fabric owed W beats, which the next burst's data filled.
     - serious
     - ``core_rst_n`` is ARESETn of both AXI4 interfaces, as *Interface* states, and the testbench's AXI model resets with it.
     - run ``reset_core``
   * - R8
     - A beat for a full staging region blocked beats that other streams needed.
     - minor
     - A fetch takes credit in its stream's region when it is requested, so the slice never holds ``in_ready`` low.
     - run ``r8_latency``
   * - R9
     - Token symbol entries needed 44 bits with bases and counts.
     - minor
     - Entries hold class numbers, and a fixed class table gives bases and extra-bit counts.
     - model tests, slice decode tests
   * - R10
     - Single-ported output buffers halve the copy rate of two busy slices.
     - minor
     - Stated in the rate model: the 12-byte target needs 42% of the 32 bytes per cycle that the two buffers move.
     - model rate report, run ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A slice's done, no AR outstanding and every issued AW acknowledged could all hold while its last 512 bytes still waited for an AW, so software read stale data.
     - serious
     - Completion also needs the slice's output link and buffer region empty, with every byte issued in an AW burst, before the B responses are counted.
     - run ``completion_order``
   * - S2
     - Beats of a rejected chunk still in the input buffer or the link registers were parsed as the next chunk's header.
     - serious
     - A block counts as owed from the fetch request until its last beat is accepted or discarded by the slice, and the slice is freed only when none is owed.
     - run ``errors``
   * - S3
     - Clock insertion delay to the AXI port flops was not in the 300 ps left inside the block.
     - serious
     - Port budgets count from the mean clock arrival at the port registers, whose latency is a hand-off figure that the chip's tree balances. The port flops take an early branch of the tree.
     - sign-off timing of the routed top (not built yet)
   * - S4
     - After a cfg reset alone, a chunk that was still running completed with an old tag and was taken for a new chunk.
     - serious
     - Chunks running at a cfg reset are orphaned and their completions dropped. STATUS.DRAINING shows when they have stopped writing.
     - run ``reset_cfg``
   * - S5
     - The register port acknowledged descriptors that a core reset then discarded, with no sign to software.
     - serious
     - A PUSH while CORE_READY is 0 is acknowledged and dropped with PUSH_DROPPED, and a core reset loses queued commands and sets the sticky CORE_RESET.
     - runs ``reset_core`` and ``reset_min``
   * - S6
     - An asynchronous reset near a clock edge could leave a held crossing pointer with some bits stepped, which nothing repaired.
     - serious
     - No pointer is held across a one-sided reset: both sides go to zero before either resumes, and the minimum reset length covers the handshake.
     - run ``reset_min``

Changes after the reviews
-------------------------

These changes came from the first synthesis, placement and testbench runs and
were worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With ``LIT_STATES`` = 4, the eight workload chunks predicted 10.54 bytes per cycle for four slices in the rate model and gave 9.83 in the testbench's workload run, short of 12. Most workload tokens are set by the two literals per cycle.
     - serious
     - ``LIT_STATES`` = 6: three literal decoders, five decode tables per slice and 44 SRAMs in all. The slice grew from 37,054 to 39,791 cells at first synthesis (7%).
     - model rate report (14.24), run ``workload`` (14.07 over the eight chunks once, 15.19 twice over)
   * - C2
     - The top's 11,574 flops in 8 chains of its own gave chains of up to 1,476 flops, over the limit of about 600.
     - serious
     - The top has 24 chains of its own, 20 on ``core_clk`` and 4 on ``cfg_clk``, and 88 scan ports.
     - scan shift simulation, floorplan check
   * - C3
     - The handshake gates on the AXI4 outputs shared the core reset synchronizer with every core flop and missed the 610 ps output budget by 45 ps at synthesis.
     - minor
     - A second synchronizer beside the south edge drives only the AXI4 handshake gates.
     - sign-off timing of the top (not yet routed)

Review of the first full pass
-----------------------------

The first full pass (run 006) was read against its reports. Each row gives a
finding, the fix and the run that shows it closed; the records are
``runs/007-closure.rst``, ``runs/008-release.rst``, ``runs/009-link-clock.rst``
and ``runs/010-release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - closed by
   * - L1
     - The top's link registers were clocked 76 to 86 ps after the slices' port registers at SS (20 to 31 ps at FF): the tree balanced each slice's clock pin on the view's latest register latency and on its own estimate of the trunk. The slice-to-link paths took about 300 ps of hold cells, one chain of which set the top's setup miss at ``g_slice[2].u_link.command_held``.
     - serious
     - The slice's abstract gives the mean clock arrival at its port registers per corner, and the top's register tree taps the slices' trunk where its link registers come just ahead of them, with delay cells at the tap for the rest. The tree and every later stage were run again. Run 008 left slices 0 and 1 at 30.84 and 32.89 ps at FF: one 357 um M6 wire fed both sides of the trunk, which sign-off read 23 to 33% slower than the layout's extraction and which barely scales between corners, and the abstract's figure was for a sharp clock edge. The trunk's arms now have a repeater every 60 um, the figure is read at the slew at each slice's pin, the balance ends on a trim cell with a 6 ps allowance, and the ECO stage trims the root cell and the slices' leaf buffers on the routed layout (``runs/009-link-clock.rst``).
     - run 010: link port registers 15.4 to 23.9 ps apart at SS and 17.7 to 25.5 ps at FF in every placement; ``make clock-figures`` passes (run 008: 30.84 and 32.89 ps at FF)
   * - L2
     - The flow read the top 22 to 24 ps better in setup and up to 8.7 ps better in hold than sign-off, so neither the routed repair nor the ECO stage saw the misses.
     - serious
     - Correlated on run 006's routed top (``make flow-correlation``): the layout tool's own aim took late data at 0.94 of the tables, and its extraction reads hold at the memories' inputs up to 14.4 ps better. Every stage now times at plain tables, the routed repair aims at 6 ps of setup, and the ECO stage pads memory inputs below 15 ps and paths from input ports below 35 ps.
     - run 007 (per-class table), run 008: top setup and hold met
   * - L3
     - The slice was at 53.95% placed and 58.15% routed, with 10,226 hold buffers.
     - serious
     - Most hold cells padded scan paths for the aim's crosstalk allowance, which sign-off does not count; about 9% padded the memories' inputs. The slice aims without crosstalk, hold repair takes the kit's delay cells, memories with setup to spare are clocked early, and the outline is sized for the routed slice (119.232 x 257.040 um).
     - run 008: 54.10% routed, 2,557 hold cells
   * - L4
     - Flat timing's own constraints dropped the top's bound on each slice's ``core_rst_n``, counted the AXI4 budgets from the slices' registers too, and passed the top's 4.0 ns shift delay straight to the slices' reset and scan ports.
     - serious
     - The bound is restated at the slices' first cells, the AXI4 budgets count from the top's registers, and the interface splits the pass-through ports' shift cycle into 4.0, 1.2 and 4.8 ns. The slice was signed again with it, and its budgets are frozen.
     - run 008: flat timing passes in all four sessions with no budget breach
   * - L5
     - The one-period fall of the AXI4 valid and ready outputs after ``core_rst_n`` ran through the port synchronizer's asynchronous set, which the timer did not time.
     - serious
     - The top's constraints enable timing through preset and clear arcs and bound the fall to one period at the pin, in sign-off and in flat timing.
     - run 008, sign-off timing of the top
   * - L6
     - The top's tree was 585 ps deep at SS, balanced up to the slices' mean.
     - minor
     - With L1 the tree aims at the slices' port registers.
     - run 008: top latency 516 ps at SS; run 010: 538 ps, since the L1 fix of run 010 adds repeaters on the slices' trunk and the top's registers wait for them
   * - L7
     - ``in_ready`` showed as untimed in flat timing with no reason given.
     - minor
     - The flat report lists each port that it does not time with its reason, and fails on one without.
     - run 008, ``make flat-timing-selftest``

Review of the error interrupt ECO
---------------------------------

The plan for release 1.2, the error interrupt as a functional ECO on release
1.1's routed top, was reviewed against the requirements and the whole plan,
for faults at limits, errors and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan stitched the new synchronizer's first stage into a scan chain. As a scan flop between two chain flops it would feed a second flop, which the floorplan check's chain item fails, and it would leave the scan exclusion that every other first stage is under.
     - serious
     - ``lzd_sync`` is used unchanged, without a reset. Its first stage is a plain flop off every chain, under the name that the scan exclusion matches, and only its second stage and the two new ``cfg_clk`` flops join chains of their own clock.
     - run 011: the floorplan check's chain and scan items and the scan shift simulation on the edited top (``make eco-checks``); the ECO stage stops if the exclusion does not match the first stage
   * - E2
     - The ECO's sign-off configuration has a name of its own, so the top's DRC ``tool:`` row for rule M4.W.3 does not cover it, and the edited top, with the same slices and markers, would fail where release 1.1 is open.
     - serious
     - The row is listed again under ``lzd_top_eco`` with the same reason, ``runs/signoff.csv`` gets the configuration's record rows, and ``--only lock`` was tried on the configuration first. A configuration of that name that includes the locked top limits passes the lock check.
     - ``signoff run signoff/lzd_top_eco.toml --only lock`` (pass), run 011
   * - E3
     - The plan said that a cfg reset alone leaves the completion term. IRQ_EN is CTRL[0], and a cfg reset also empties the completion queue, so with both enables set, two completions queued and PUSH_DROPPED set, a cfg reset drives ``irq`` low and keeps it low.
     - serious
     - *Interface* states that a cfg reset alone clears both enables, the sticky bits and the completion queue, so ``irq`` falls within 1 ``cfg_clk`` cycle plus 4 ``core_clk`` cycles and stays low until software sets an enable again.
     - the ECO bench's cfg-reset test
   * - E4
     - ``irq`` is not low for the whole of a core reset, because its reset is synchronous and it falls only at the first ``core_clk`` edge after ``core_rst_n`` asserts.
     - minor
     - *Interface* says so, and the bench checks ``irq`` from that edge on.
     - the ECO bench's core-reset test
   * - E5
     - A set and a W1C clear in one cycle cannot happen for PUSH_DROPPED, because PUSH and the STATUS write are separate transfers and ``reg_ack`` is never high two cycles in a row.
     - minor
     - Only CORE_RESET takes that test, with a core reset timed so that the cfg side sees it in the cycle of the clear.
     - the ECO bench's W1C test of CORE_RESET
   * - E6
     - A bound of twice the synthesized change on the ECO's added cells has no stable base, because copying the fan-in cones of the changed registers duplicates unchanged logic (the completion count and the read decode) that the old gates still drive.
     - minor
     - The ECO makes the smallest netlist change that equivalence proves. It reuses the start's decode, reset and enable nets and adds only the new registers, their next-state gates, the OR at the ``irq`` register and one factor of the CTRL read bit. The run record derives the bounds on added cells and rerouted nets from that change before the ECO runs.
     - run 011: sign-off's ``equiv`` against the patched copy's synthesis, ``frozen`` and ``goals`` of ``lzd_top_eco``

The review found sound the crossing of ``error_pending`` under the existing
constraints, the latency of 1 ``cfg_clk`` cycle plus 4 ``core_clk`` cycles,
enable changes while a term holds, a core reset alone at its minimum length,
both resets together from an unknown state, no false CORE_RESET at release,
the ``[frozen]`` keep list with the added flops excepted, equivalence against
the patched netlist, the lock on ``rtl/`` and the lengths of the ``cfg_clk``
chains.

Review of the area recovery plan
--------------------------------

The plan for release 1.3, which lays the top out again from the patched design
to find and cut the causes of its hold and repair cells, was reviewed against
the requirements and the plan, with cases worked through it. A1 and A5 are not
faults; the rows give what each case rests on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A case assumed a minimum core reset of 3 ``cfg_clk`` and 3 ``core_clk`` cycles, which brought the error term of ``irq`` two core cycles too late. The specification's minimum is 32 ns (8 ``cfg_clk``, 34 ``core_clk`` cycles); the error term needs at most about 27 ns, and the core domain leaves reset about 34 ns after the release.
     - not a fault
     - None. Weakness of the bench, listed for a later functional release: its lone core resets draw their length from 32 to 48 ns, so an exact 32 ns core reset alone is drawn, not forced.
     - the bench's core-reset test (``irq`` in the first cycle after the core domain leaves reset, with ERR_IRQ_EN set), run 012's bench check
   * - A2
     - Clocking a memory early sized at SS gives about half the advance at FF, where hold is judged, while the memory's 50 ps of hold does not shrink; and the one clock pin moves every input's setup.
     - minor
     - Tried, not kept. Reading the tree's log found that the memory taps can reach their pins late, not early: the tap's wire of 110 to 230 um from the nearest early buffer of the register tree brought two of release 1.2's four memories 13 and 20 ps after the registers' mean at SS, and three of four, 14 to 24 ps, in release 1.3's flow. A tap sized at FF and checked against each memory's worst setup pin at SS (dev run 012f) still brought the pins 4 to 39 ps after the mean at FF. With the tap run as a chain of repeaters from the register tree (dev run 012h, commit b1c118d), the pins came 12 to 20 ps ahead of the mean at FF and at the mean at SS, and the memories' hold cells fell from 407 to 44; but other repair cells rose by 431, setup at route fell from +8.4 to +5.3 ps, and sign-off missed hold by 0.76 ps at an AXI4 port end, so the release keeps release 1.2's taps (commit 33ca41e). The memories' hold cells are counted by stage; their figures rest on typical-only models and are estimates.
     - ``runs/012-area-recovery.rst`` (dev runs 012f and 012h, and the memory rows of the class tables), run 012's ``make cell-classes``
   * - A3
     - Release 1.2's 8,610 hold cells include the routed stage's, so a fix judged at global route against that total could seem to meet 4,300 and miss after routing.
     - minor
     - Every stage is classified: release 1.2's placement, tree, global route, route and final databases, release 1.0's (rebuilt), each dev run's, and the released top's; each fix is judged against the same stage of release 1.2.
     - ``make cell-classes``; ``runs/cell_classes/``; ``runs/012-area-recovery.rst``
   * - A4
     - The link allowance was set on release 1.1's tree; a new tree changes the slew at each slice's clock pin, so an allowance from release 1.2's layout can come out short again.
     - minor
     - ``make flow-correlation`` ran on the first routed top of the new flow (dev run 012e, allowance 6 ps), where sign-off read the slices' side from 2.9 ps earlier to 0.6 ps later than the layout, and the allowance was set to 1.0 ps before the final route. On the released layout sign-off reads it 2.5 to 8.0 ps later, so 1.0 ps does not cover it, by up to 7.0 ps: the difference moves with the tree and the routed trim (release 1.1: 4.8 to 8.3 ps later), and one layout's reading does not fix it. The link figures pass in sign-off's reading, at most 28.5 ps apart against 30. Listed as open.
     - dev run 012e and run 012 (``make flow-correlation``)
   * - A5
     - Removing about 4,300 buffers raises the SLVT share by about 11% of itself; the top is at 0.07% and the slice at 0.41% against a limit of 28%.
     - not a fault
     - None; the final checks report the share in every run.
     - run 012's ``final-checks``

Review of the spare cells and metal-only change plan
----------------------------------------------------

The plan for release 1.4, which puts spare cells into both levels' base and
fixes the enable swap of ``irq`` as a metal-only change of the routed top, was
reviewed with cases worked through it. S1 to S5 are serious, and the plan was
changed for each before the work. R17 and R18 are findings on release 1.3's
documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A handshake crossing of both enables keeps stale enables across a reset of one domain: a core reset alone clears the captured word and no CTRL write follows, so ``irq`` never rises again, and a cfg reset alone can leave a stale IRQ_EN in the core domain.
     - serious
     - Both terms cross as one level: ``error_pending`` takes (IRQ_EN and the cfg side's queue not empty) or (ERR_IRQ_EN and a sticky bit), and ``irq`` follows ``u_sync_error_pending`` alone (``eco/irq_rtl.patch``). No flop and no crossing is added, and both resets behave as before.
     - the bench's ``reset_core`` run (a core reset alone with both enables set and a completion pending) and ``reset_cfg`` run (a cfg reset alone followed by a completion), on the fixed copy in run 013's sign-off of the edited top
   * - S2
     - Spare flops off every chain fail the floorplan check's scan coverage and scan enable items, and a flop with its clock tied can't join a chain; the slice's chains have 89 places under 600.
     - serious
     - Every spare flop is the flow's scan twin on its domain's ungated tree, with ``D`` tied and ``SE`` on ``scan_en``, and the stitch puts it on a chain of its clock. The slice takes 46 spare flops and its chains hold 597 or 598. No spare pair serves as a synchronizer.
     - run 013: the floorplan check at both levels, the chain items on the routed base and edited tops, the scan shift through all 88 chains, ``make spare-checks``
   * - S3
     - Simulation has no metastability and ``crossings`` does not judge reconvergence, so no run could show the swap fixed, and the fix moves bounds that release 1.2's bench checks in runs that are all in use.
     - serious
     - ``make irq-structure`` traces every path from a ``cfg_clk`` register into ``irq`` and passes only if all pass one first stage (``u_sync_error_pending.stage1``); it fails on release 1.3's netlists and on the base top (97 first stages). ``eco/irq_tb.patch`` moves the completion term's bounds to 1 ``cfg_clk`` cycle plus 4 ``core_clk`` cycles and adds the swap in both directions over 16 phases of ``core_clk`` inside the ``completion_order`` run; the swap that clears IRQ_EN fails on release 1.3's RTL in all 16 phases.
     - run 013: ``irq-structure`` on the edited top, ``irq-structure-selftest`` on the base, the bench, coverage and mutants of the fixed copy
   * - S4
     - Holding only M8 and M9 holds nothing that the router touches: it also moves neighbouring nets and the clock trunks, and the link, hold and setup margins are thin.
     - serious
     - The stage holds every other net as special wiring, shape for shape, routes only the change's nets below M7 and splices their wiring into the patched DEF (``flow/metal_eco_*``). ``[frozen]`` keeps the base layers, the clock tree, ports, pins, pin order, outline and V6 to M9; cells added, moved and resized are 0 and nets rerouted at most the 11 that ``eco/irq_edit.py`` derives from the change.
     - run 013: ``frozen`` and ``goals`` of ``lzd_top_r14_eco``, ``metal_eco.rpt`` (no net outside the change differs)
   * - S5
     - The link allowance item was one-sided, mixed readings from layouts built with allowances of 6 and 1 ps, and no step of the metal-only change builds or trims the tree.
     - serious
     - The cause was found on release 1.3's layout: the layout tool's extraction cuts long clock wires into pieces with their coupling spread along them, where sign-off's keeps a straight wire as one resistor with its coupling on the far end. The ECO stage's clock trim now reads sign-off's extraction and keeps no allowance. On the base the readings agree within 2 ps both ways and the link figure is judged at most 27 ps; on the edited top only the link figure.
     - run 013: ``make flow-correlation`` and ``make clock-figures`` on the base, ``clock-figures`` on the edited top
   * - R17
     - The DRC pending row gave release 1.1's and 1.2's 8,553 markers.
     - minor
     - Each row gives the count of the layout that it covers.
     - ``signoff/pending`` after run 013
   * - R18
     - The README's shift setup figure of release 1.3 was the ``setup`` item (``core_rst_n`` to a link clock gate), release 1.2's the ``output_setup`` item, and sign-off's ``setup_slack_shift_SS_ns`` another figure.
     - minor
     - The README quotes sign-off's figure ``setup_slack_shift_SS_ns`` for every release and names it.
     - the README's table of run 013

Review of the AXI4 input window plan
------------------------------------

The plan for release 1.5, which widens the window of setup and hold at the
AXI4 inputs, lays the top's base out again and makes the metal-only change
again on it, was reviewed with cases worked through it. T1 to T5 are serious,
and the plan was changed for each before the work. R19 to R24 are findings on
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The tree is about 1.55 times deeper at SS than at FF, so a capture register moved e ps earlier at FF loses about 1.47e of setup at SS for 1.05e of hold at FF. On ``m_axi_arready`` into ``port_full`` (unpadded, +13 ps of setup) 16 ps earlier gives +6 ps of hold and about -11 ps of setup.
     - serious
     - The capture registers move as far as the port registers' limit allows (20 ps at SS, trimmed on the routed top), and each end's padding or cell delay is set again by the repairs that follow the move. Unpadded handshake ends are measured by their room, not by either slack alone.
     - ``make axi-room`` on dev runs 014a to 014c and run 014, class "ready into flops"
   * - T2
     - Wire changes little between corners and a hold cell's delay about doubles, so each ps of wire taken out of a padded input must be padded back at about 2 ps of SS delay; ``m_axi_rdata[70]`` would miss setup after about 7 ps of wire removed.
     - serious
     - No register is moved toward its pin. The read data's registers keep their place and move only in clock.
     - ``make axi-room``, class "read data" (wire share of the data path)
   * - T3
     - ``port_full`` captures ``arready`` and launches ``m_axi_arvalid``, and ``port_load`` from ``arready`` enables the gate of the 45, 47 and 289 flops that launch the address and data.
     - serious
     - The port banks' gates stay on the mean tree, and the ready-to-enable paths are a class of their own in every table. The valid and skid flops take the offset; their output setup and hold are read in sign-off's ``output_setup`` and ``output_hold`` items.
     - ``make axi-room``, class "ready into clock-gate enables"; sign-off's output items in run 014
   * - T4
     - A change to the port registers' RTL fails the lock, which CI and both tops' sign-off compare.
     - serious
     - No RTL changes. The window is made by the tree, placement and repair.
     - ``lock`` in run 014 and in CI
   * - T5
     - Sign-off's reading can't be had before routing: release 1.4 added 2,335 of its 2,458 hold cells at clock tree and global route, on estimates that read long wires 2 to 6 ps per 100 um faster and memory inputs up to 14.4 ps faster than sign-off.
     - serious
     - Every trial was routed, extracted as sign-off does and timed by sign-off's own timing checks and ``make axi-room``. The ECO stage reads the routed top as sign-off extracts it.
     - dev runs 014a to 014f (``runs/014-axi-input-room.rst``)
   * - R19
     - Every AXI4 input had little room: the budgets count from a register near the mean, and sign-off derates its clock and the capturing register's 5% each way without common-path credit, which costs about 36 ps of hold at FF on about 359 ps of latency. On ``m_axi_arready`` into ``port_full`` setup at SS plus twice the hold at FF was +0.4 ps (-11.2 ps of hold), and release 1.4's three tries only moved slack between setup and hold.
     - serious
     - The registers that capture AXI4 inputs, or the read data bank's clock gate, run on early branches (*Floorplan*, Clock trees), and the ECO stage reads the top as sign-off does. Room by class before and after is in the run record.
     - run 014, ``make axi-room`` (every AXI4 end, sign-off's own slacks reproduced to 0.0001 ps)
   * - R20
     - The flow read ``port_full`` 10 ps better than sign-off (-0.81 against -11.2 ps).
     - serious
     - Traced: 3.5 ps came from the layout tool's extraction, and 7 ps from the budgets' reference register, which the SDC picks once when it is read and which the flow picked before any wire was estimated. The flow now estimates the wires before the SDC is read, the reference register is picked at FF as sign-off's FF session picks it, and the ECO stage reads sign-off's extraction for its slew repair, trims and every hold round. The stated margins of the ECO stage (15 ps at memory inputs, 35 ps at ports) fall to 5 ps.
     - ``make flow-correlation`` on run 014
   * - R21
     - ``make flow-correlation`` could not fail.
     - minor
     - It fails when the flow's and sign-off's link readings differ by more than 2 ps at a corner, and when its plain session does not reproduce sign-off's slacks. Its self-test feeds a sign-off table with the worst setup moved by 5 ps and a slowed wire into a slice's clock pin, and fails on each.
     - ``make flow-correlation`` and ``flow-correlation-selftest`` in run 014
   * - R22
     - The top's link hold cells rose from 80 to 436 and its memory-input hold cells from 407 to 722, with no cause traced.
     - minor
     - Traced: the global-route stage times on the global routes' estimate without the kit's extraction rules, which reads the register tree's long nets 37 to 49 ps late at the link registers and up to 96 ps late at a memory's clock pin; the spare flops gave that tree one more level and longer upper nets. With the rules (dev run 014b) the estimate comes within 1 to 3 ps of the routed top, but flat timing then found three of slice 0's ``in_data`` bits 8 ps past the slice's budget and two of slice 1's ``out_data`` bits 1.6 ps under their hold minimum, which the slice's view does not show. The estimate stays as it was, and the cells stay. Listed as open.
     - dev runs 014b and 014c
   * - R23
     - The slew margin (15%) did not cover sign-off on one net at FF (1.221 times).
     - minor
     - The ECO stage now repairs slew on sign-off's extraction. On dev run 014c it read every unchanged net within 1.35% of sign-off at SS and 0.03% at FF, so the margin is 2%; nets that later edits route again moved by up to 28%, so the repair runs again after the last edit.
     - sign-off's ``electrical`` in run 014
   * - R24
     - Whether the router's check in the metal-only stage weighs the clock nets' spacing rule was not shown.
     - minor
     - Shown on a bad input: a change wire 24 nm from a clock wire whose rule asks 48 nm gave the router's check no spacing marker, and release 1.4's edited top has 8 such places. The scratch session now widens the held wires of ruled nets by the rule's extra spacing, and ``metal_eco_check.py`` measures the change's wiring against every ruled net at the rule's spacing; its self-test adds a wire beside a clock wire and fails.
     - run 014's metal-only stage (``metal_eco.rpt``), ``make metal-eco-selftest``

Review of the 1.2 GHz grade plan
--------------------------------

The plan for release 1.6, which lays both levels out again from synthesis at
833.3 ps in release 1.5's outlines and frame, was reviewed with cases worked
through it. G1 to G4 are serious; G1 is answered by a stated input and an
added report, and the plan was changed for G2 to G4 before the work. V1 to V4
are findings on release 1.5. Every figure below is sign-off's, or an own
check's on sign-off's extraction, from the runs that the last column names
(``runs/015-grade-baseline.rst``, ``runs/016-grade-1200.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The AXI4 delay of 541.7 ps asks the fabric to do in 541.7 ps what it did in 610 ps, its wire across the I/O complex and its port register included, which do not shrink with the clock. At 610 ps, ``m_axi_awready`` into ``skid_full`` read -90.8 ps of setup at SS on release 1.5's top.
     - serious
     - The specification gives the fabric 65% of the period, and the grade keeps that share. *Integration*, AXI4 ports at the 1.2 GHz grade, states 541.7 ps as the grade's input from the fabric, and ``make axi-room`` gives every end's setup and room as if the fabric kept 610 ps.
     - ``make axi-room`` (columns at 610 ps) on the baseline and on run 016
   * - G2
     - Every AXI4 end loses 35.9 ps of room at the grade: on release 1.5's top, ready into flops reads -6.4 ps, ready into gate enables +3.7 ps and read id, response and last +8.7 ps, and an end with negative room passes no padding.
     - serious
     - The grade's top reads setup from the register that sign-off picks at SS (V2), the capture registers stay on early branches, the tree is built for its sinks, the clock gates keep masters with a short enable setup, and cells on paths short of the ports' 10 ps of setup take SLVT masters where their hold allows. The port banks' gates were left on the mean tree, since their ends had +15 ps of hold to spare and missed on setup only, which an earlier gate would cut further. A shorter register tree only moved the top's delay into root delay cells (dev runs 016c and 016d). Room by class before and after is in the run record.
     - ``make axi-room`` on the baseline and on run 016
   * - G3
     - The slice's chains have 43 free places under 600 flops, so a copy of the six bit readers' ``shift_offset`` (144 flops) does not fit.
     - serious
     - No flop was copied. Synthesis at 833.3 ps closed the slice with the locked RTL and its selects as synthesis buffers them.
     - run 016: the slice's chains hold 597 or 598 flops, and its setup at SS is positive
   * - G4
     - Neither level's sign-off sees the derate on the unshared clock path of a link, so a bit whose top side sits at its budget with 0 ps in the slice reads about -32 ps in flat timing.
     - serious
     - The grade's budgets are derived with that derate (*Interface*, Slice ports): 500 ps to the top, 356 ps for ``out_ready``, and the slice keeps at least 59.0 ps at its inputs, more than the derate of about 39 ps. The top may take the data outputs up to 20 ps before the mean, since its link registers lie a few ps after the slice's at SS and the slice's outputs keep 36.4 ps of hold at FF even then. The ECO stage takes the paths into slice inputs that come within 15 ps of the budget, since the slices' views gave the top no measure of it (dev run 016k: one ``in_data`` bit 8.4 ps over).
     - flat timing in all four sessions, run 016: no budget breach, widest top side 447.2 of 500 ps
   * - V1
     - Repair cells are a quarter of the top: 2,491 hold and 6,628 other repair cells of 37,148 on release 1.5's base.
     - serious
     - ``make cell-classes`` reports the repair cells by class and cause at every stage of the grade's top, and the cause of the link cells was cut (V3). Run 016's top has 1,254 hold cells (release 1.5: 2,491) and 7,084 other repair cells (6,628), the rise from setup repair at the shorter period.
     - ``make cell-classes``, run 016
   * - V2
     - The flow read AXI4 setup at SS about 6 ps better than sign-off, since it took the budgets' reference register picked at FF for both sides.
     - serious
     - The cause is removed: where a level asks, the flow moves the setup side's port delays by the late clock difference at SS between the register that SS picks and the one picked at FF, so setup counts as from sign-off's SS pick while hold keeps the FF pick. A second reference pin on the minimum delays was tried first and dropped, since the layout tool's timer left that reference's latency out and hold repair padded 490 ps. The recovery now aims at the ports' 10 ps with no added margin.
     - ``make axi-room`` and sign-off's slack, run 016
   * - V3
     - Link hold cells rose from 80 to 520 and memory-input hold cells from 407 to 1,026, from the global routes' estimate without extraction rules.
     - minor
     - The grade's global-route stage reads the kit's extraction rules. Flat timing then found 13 of slice 2's ``out_data`` bits holding -0.3 to -1.9 ps against the 0 ps minimum at SS, which the grade's budgets answer (G4). Run 016: 0 link hold cells (520) and 698 on memory inputs (1,026), of which 599 came at the route and ECO stages, not traced.
     - ``make cell-classes`` and flat timing, run 016
   * - V4
     - ``make axi-room`` read SS and FF, not TT, and release 1.4 had missed hold at TT.
     - minor
     - It times every AXI4 end at TT too, with hold and room at TT and the aim of +3 ps of hold at FF and TT, and its self-test feeds two bad TT inputs.
     - ``make axi-room`` and ``axi-room-selftest``, run 016

Faults found after releases 1.6, 1.7 and 1.9
--------------------------------------------

These cases failed on release 1.6's design (F1 to F4), on release 1.7's top
(F5 to F7) and on release 1.9's top (F8). The first three change the RTL
through the repair patches (``eco/repair_rtl.patch``), the fourth changes the
top's supply plan, and the last four change the top's flow. Both levels of
both grades were laid out again from the repaired copy for release 1.7, and
the 1.0667 GHz design again for releases 1.8, 1.9 and 1.10.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A slave that raises AWREADY only with WVALID, as AMBA AXI4 A3.3.1 allows, hung the write port: the W order queue was pushed at the AW handshake, so WVALID waited for AWREADY.
     - serious
     - The order queue is pushed at the grant, which comes only once the burst's words are buffered, and bursts leave the AW stage in grant order, so W bursts go out in AW order without waiting for their AW handshake.
     - runs ``aw_after_w`` and ``stored_and_small`` (in the memory mode where AWREADY waits for WVALID)
   * - F2
     - A lone core reset with a completion queued: COMP_HEAD read an entry that no chunk produced (``BAD_DESCRIPTOR`` with the dispatcher's last tag) in the cfg cycles before CORE_READY fell, since the gates of the queue words opened in reset and loaded ``push_data``. The command queue had the same cause on a lone cfg reset.
     - serious
     - The words of both crossing queues take no reset at their gates, whose enable is low in reset, so a word keeps its entry until the reader's clear arrives.
     - runs ``reset_core_head`` (every cfg cycle after a lone core reset) and ``reset_cfg_command``
   * - F3
     - A chunk whose only fault is a match past match_count was reported ``BAD_OFFSET``, because that match was checked against the offset decoder's leftover output.
     - serious
     - A match past match_count has no offset symbol: it is not checked for its offset and moves no repeat offset, so the chunk ends with ``SIZE_MISMATCH``.
     - run ``match_beyond_count`` with the cases of ``model/make_match_cases.py``
   * - F4
     - The top's drop met its 2.0% only with a bump on every M9 strap every 25 um (about 1,550 bumps per mm2), far denser than a package builds, and with each bump fed over two thirds of its strap.
     - serious
     - The supply assumes an 80 um copper pillar array with 40 um pads (*Floorplan*, Power grid), and the M8 and M9 straps are 1.8 um wide with a pair every 6 um.
     - sign-off's ``ir`` and ``make ir-sum``, runs 017 and 018
   * - F5
     - The read data bank's early clock branch hung on the tree's root behind ten delay cells. Trimmed to 20 ps ahead of the mean at SS, it led by 48.5 ps at FF, past sign-off's port skew limit of 46.9 ps, since a chain of cells gains on the tree at FF.
     - serious
     - A clock gate's branch is fed from the tree buffer within reach that needs the fewest delay cells, and the tree step and the routed trim hold every register of every early branch within 40 ps of the mean at SS and FF (*Floorplan*, AXI4 input registers).
     - sign-off's ``clocks`` in runs 019 to 021
   * - F6
     - The top's side of seven link inputs took up to 590.3 ps of the slices' 560 ps budget in flat timing: the slices' views carry no budget, the top's repair had used delay cells as buffers on those links, and the ECO step for links near the budgets ran at the grade only, where a pattern with no budget fell through to the budget of every pin.
     - serious
     - The link step runs at both grades, a delay cell on such a path may take a buffer's master, and a pattern with an empty budget excludes its pins.
     - ``make flat-timing`` in runs 019 to 021
   * - F7
     - Slice 3's link port registers lay 30.3 ps apart at SS and 31.3 ps at FF: once routed, the east slices' clock pins came about 10 ps ahead of the west ones, and the routed trim had no cell that moves one side alone.
     - serious
     - The routed trim also sizes each side's branch buffer, and runs a second pass on the routed result of the first.
     - ``make clock-figures`` in runs 019 to 021
   * - F8
     - The write address port's full flag kept +7.1 ps of setup at SS and its skid flag +1.4 ps of hold at FF, under the project's AXI4 aim of +10 and +3 ps: repair before routing had padded the skid flag's hold with one delay cell at ``m_axi_awready``, ahead of the load enable that both flags and the port bank's clock gate read, and the ECO stage could neither move nor speed it.
     - minor
     - The ECO stage takes such a shared cell out and pads only the ends that need hold, each at the first pin that reaches only such ends, and sets the hold cells and registers of every AXI4 input path short of either aim for both (*Floorplan*, AXI4 input registers).
     - ``make axi-room`` in run 021

Checked and found sound
-----------------------

An offset of exactly 16,384 bytes, the history write buffer under long
matches, one read per cycle on each literal table, the slice at 54%
utilization, the outline, the pin counts of the south edges, the AXI4 port
budget, the tANS update and the history read at the slow corner, the
farthest link run, and the split of the IR-drop limit between the levels.
