Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements
and the plan. Findings R1 to R9 come from that review. The changes made to the architecture since then went through
the same kind of review, with cases 1 to 6. Each finding below was fixed in the specification as its row says, except
case 1, which stays open on randomly spread tasks.

Findings H1 to H8 are risks to a chip integrator that the records and files of release 1.0 (commit 1d39768) show.
Each was fixed as its row says.

Findings T1 to T10 are risks to the chip's tape-out, its test plan and its power plan that the records and files of
release 1.1 (commit 6e37371) show. Each changes the base layers or the hand-off, so all were fixed together in
release 1.2, from which the outline, the pins and the base layers stay fixed.

A finding is rated high when the design as planned would miss a target or lose or misroute work, and medium when a
target is at risk or a fault could pass verification unseen. A covering run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one head per ingress port and randomly hashed regions, two heads often want the same slice, and the loser
       blocks the tasks behind it although their slices are idle. An 8x8 switch with FIFO inputs saturates near 0.62
       per port, about 4.9 tasks per cycle against 8.
     - high
     - Each port buffers its tasks with order kept per slice, and a one-pass allocator matches ports to slices in one
       cycle. The match is registered and the data moves a cycle later, so the idle latency is 10 cycles. The buffer
       depth and accept rule were changed again by case 1. On randomly hashed regions the rate is still short of the
       goal (about 6,000 slots against 7,950), a miss that case 1 lists.
     - workload run against the rate goal, random_rate run against the rate goal (fails, listed), stall run (eight
       ports sharing one slice must be served in turn), allocator cycle model
   * - R2
     - A task at the lookup result waits for a queue at its threshold. The next task's set is on the macro output for
       one cycle only and has no free register, so it is lost (the macro model drives it unknown with the enable low,
       and a granted migration read replaces it). That task then goes to a wrong owner or counts a false ECC error.
     - high
     - The stages after a directory read never stall. The directory port grants a slot only when the skid at the end
       of the lookup pipeline can hold all tasks in flight, so the wait moves to the FIFO head.
     - stall run (thresholds at 1, credits withheld, updates mixed in), directory pipeline model (make model)
   * - R3
     - The planned 5-cycle credit loop gives a FIFO of depth 4 only 4 grants per 5 cycles per slice, 6.4 tasks per
       cycle in all, although depths of 4 to 12 are accepted.
     - high
     - The slice's credit register feeds the allocator's counter directly. This fix claimed a 4-cycle loop, which
       case 4 showed wrong, and case 4 replaces it.
     - workload run at depths 4 and 12 (make bench-depth): depth 12 gives 7,855 tasks per 1,000 cycles, depth 4
       only 6,858 (7,002 slots), a listed miss
   * - R4
     - With toggle signalling across the clock domains, a core reset alone clears the core's toggles while the ring
       side's stay set. The next ring access hangs, or completes at once with a write that never ran. A ring reset
       alone makes the core run a phantom access.
     - high
     - A four-phase handshake of level signals, idle in reset on both sides. The ring side raises a request only
       while it sees the acknowledge low. Each side sees the other's reset through a synchronizer. The ring node
       answers retry while the core is in reset and ends a pending access with an error.
     - reset_core, reset_ring and reset_both runs (each reset in each phase of an access, then an access in the
       first cycle after it), four-state reset simulation (make check-xprop)
   * - R5
     - ``mig_ready`` is registered, so it cannot fall in the cycle in which a held update finds its slice's queue
       full. The next update is accepted into a register that still holds the first, and one update is lost without
       a count.
     - high
     - A 2-entry skid at the migration port, with ready registered from the skid's free entries.
     - migration run (back-to-back updates to one slice while its read-modify-writes are busy)
   * - R6
     - A hot engine takes one task per cycle and pauses its credits for two cycles, so the stream falls into the
       macro. With writes first, no read finds a free cycle for about 250 cycles, and then the whole slice runs at
       half rate.
     - medium
     - A one-entry write buffer in front of the macro pair, and alternation between a due read and a due write. The
       slice stalls only when the write buffer is full.
     - stall run (hot engine with a credit pause, dispatch resumes within two cycles of its credits)
   * - R7
     - Slice masks on region bits 0 to 2 leave all regions of a slice with the same low index bits, so each slice
       uses 32 of its 256 sets and thrashes at a few hundred regions.
     - medium
     - The set index is region bits 7 to 0 XOR bits 15 to 8. The tag stays region bits 27 to 8, so the region is
       still recovered whole.
     - capacity run (1,024 regions installed in one slice under low-bit masks, then a hit on each)
   * - R8
     - With the ingress and migration pins in the middle of the edge and the slices in an even row, slices 3 and 4
       sit over part of that pin group and their 456 dispatch wires each jog about 40 um inside the south strip.
       With the crossbar wires at that cut the strip needs about 875 tracks and 60 um of height, and the die falls
       to about 2.1:1.
     - high
     - A central logic region about 95 um wide between slices 3 and 4, above the ingress and migration pins,
       contains the top's logic, and each slice sits straight above its dispatch pins. The die is then about
       673 x 264 um. Utilization is defined over the core area outside the macros, and the sign-off figure is
       reported beside it.
     - first top floorplan with its global-route congestion map, outline and utilization script (make check-targets): 0 overflow, 2.53:1, channels 11.88 um
   * - R9
     - The macros alone give about 2.3 W/mm2 over a slice. Scaling a recorded ASAP7 case (1.3% at 1.6 W/mm2 with
       feed points spread across each pad) gives about 2.1% in the top with logic added, which did not fit the 2.2%
       left to the top by the first split.
     - medium
     - 0.5% for the slice and 2.5% for the top, with several feed points on M9 across each bump. The slice draws
       62.7 mW in its own run, twice the estimate, and the first top grid read 4.37%; M8 straps every 10.8 um and a
       full 44 um bump lattice brought it to 1.92% (see the specification, section Feed points).
     - slice: sign-off's IR check (0.25%); top: make check-ir-top (1.92%, run ir-2), because sign-off's IR check
       stops at the top; the sum in make check-levels (2.17%)
   * - Case 1
     - Eight-entry ingress buffers cannot sustain the required rate on randomly spread tasks. With every port
       saturated by tasks for uniformly random slices, two or more ports often want the same slice in a cycle, and a
       one-pass match leaves the others idle. In the allocator's cycle model, 8-entry buffers with round-robin accept
       also fall short on the sustained workload (7,784 to 7,798 tasks per 1,000 cycles with 64 updates, against
       7,822 needed). A maximum matching would recover the loss, but no one-cycle circuit finds one.
     - high
     - ``INGRESS_BUFFER_DEPTH`` = 12, and a port accepts a grant from an urgent slice (credit counter at most 3 below
       its initial value) first, then by round robin. Pointers advance only on accepted grants. The model gives 7,831
       to 7,840 over three seeds on the sustained workload. The top grows by about 3,744 flip-flops. This meets the
       goal on the sustained workload (7,999 slots in clean-10) but not on randomly spread tasks, which reach 6,017
       and 6,036 slots over two seeds against 7,950 (make bench-random-rate at 9b3da02). Open, listed in
       ``signoff/pending``.
     - allocator cycle model, workload run, random_rate run (``make bench-random-rate``, fails as a listed miss)
   * - Case 2
     - A core reset alone reloads the dispatch credit counters to 4 while an engine may still hold tasks in its
       receive buffer. The engine's later credits then count as overflows, or the router sends four more tasks into a
       buffer that is not empty.
     - high
     - ``core_rst_n`` also resets the engines' receive buffers and credit logic, and both ends restart empty. The
       interface specification states this.
     - reset_core run (engines full when the reset arrives)
   * - Case 3
     - An update to a set with an uncorrectable word decodes a damaged tag, modifies the set and writes it back with
       fresh check bits, which turns a detected error into a valid entry with a wrong tag or owner.
     - medium
     - Both ways of the damaged word are cleared (and the victim pointer when it is word 0) before the operation, and
       the error is counted.
     - ecc run (update to a damaged set), directory update model
   * - Case 4
     - The plan's edges give a 5-cycle credit loop (match at edge 3, slice input at 5, pop in the next cycle, credit
       register at 6, counter at 7, next match at 8), not the 4 cycles that R3 claimed. A FIFO of depth 4 still
       sustains only 4 tasks in 5 cycles.
     - high
     - The slice input register holds its task while the FIFO is full and counts as one more entry, and the
       allocator's counter starts at ``INGRESS_FIFO_DEPTH`` + 1. All accepted depths d from 4 to 12 then meet
       d + 1 >= 5.
     - allocator cycle model, workload run at depths 4 and 12 (make bench-depth). The loop no longer limits depth
       4, but a 4-entry FIFO is too shallow for the allocator's bursts and misses the rate, so depth 12 was chosen
   * - Case 5
     - A hash mask written during traffic moves a region to another slice while its tasks and updates are in flight.
       A task can then be looked up in a slice that has not seen the region's updates, and entries installed under the
       old mask stay behind. Masks without a reset value hash the traffic that arrives before software writes them
       in an undefined way.
     - high
     - Masks change only through ``MASK_COMMIT``: the ports close, accepted tasks and updates drain, all masks switch
       together, the directory is initialized again and the ports reopen. Mask k resets to 1 << k.
     - registers run (reset values, mask change during traffic)
   * - Case 6
     - Error injection that flips only check bits never exercises the correction of data bits, so a decoder that
       corrects a data bit wrongly passes the ECC run.
     - medium
     - ``INJECT`` flips any one or two of the 64 stored bits of the chosen memory.
     - ecc run (one flipped bit in each position of a directory word and a queue word, pairs of bits)
   * - H1
     - With no driving cell on the top's inputs, 16 ingress inputs miss hold by up to 16.1 ps at SS (run handoff-2),
       because the skid flops behind their own clock gates are clocked up to 85 ps after the reference register. A
       chip that drives them through a stronger buffer than ``BUFx2`` fails hold there.
     - high
     - The top's flow repairs hold with ideal drivers on its inputs, and setup with ``BUFx2`` (specification,
       section Input hold).
     - ``make check-input-hold`` in ``make signoff``, func and shift at SS, TT and FF, seen failing on release 1.0's
       layout (run input-hold-1)
   * - H2
     - In shift the two clock pins carry one clock, but the constraints bounded the paths between the domains with
       ``-ignore_clock_latency`` and cut their hold, so the scan link through ``scan_lockup_5`` was never timed.
     - medium
     - In shift both clocks are timed as one, with the hold of the functional crossings from the ring cut because
       their capture flops take SI. The crossing exceptions stay in func.
     - sign-off's slack check in shift, flat shift timing with the lockup link and the clock pins' allowed skew
       (``make flat-timing``)
   * - H3
     - The slice's worst setup path ran from the ``mig_valid`` pin through 6 stages to the enables of the
       ``mig_*_q`` registers (+3.1 ps at SS in clean-4), although each input is meant to be registered at its pin.
     - medium
     - Each slice input drives one register input or one gate, with the same function and latency at the ports
       (specification, section RTL freeze).
     - slice testbench, equivalence check, sign-off's bench and mutants, run slice-ports-1
   * - H4
     - ``core_clk`` entered on the north edge, away from the slices' clock pins and the fast ports, and reached the
       port registers 577 ps after the pin at SS.
     - medium
     - ``core_clk`` enters on the south edge at the centre of the central region.
     - run clock-entry-1, and the insertion delays of the delivered Liberty (``make clock-insertion``)
   * - H5
     - The finish stage placed plain fillers only, so neither level had decap cells.
     - medium
     - Decap cells are placed before detailed routing, guided by a static drop analysis (specification, section
       Decap cells).
     - run decap-1 (capacitances), the decap report of each level, sign-off's DRC, LVS, power and IR checks
   * - H6
     - Shift was simulated only on the netlists from before the clock tree, so a link broken by the clock tree, hold
       repair or the lockup latch would pass.
     - medium
     - Shift is simulated through every chain of the routed netlists of both levels.
     - the routed scan shift step of ``make signoff`` (run scan-routed-1)
   * - H7
     - The slice's Liberty was never timed against the slice's own routed timing, and the README's sum of placed
       cells, the tag named for release 1.0 and the specification's FIFO depth disagreed with the records.
     - medium
     - The slice's model is compared at each corner within ``make handoff``, the figures are corrected, releases are
       named by commit, and the built depth of 12 is given beside the planned 8.
     - run handoff-3, ``make bench-depth`` at depths 4, 8 and 12
   * - H8
     - Release 1.0's margins were 3.1 ps of setup in the slice and 3.8 ps of hold in the top.
     - medium
     - The routed repair of both levels aims at 25 ps of setup, and the top's at 15 ps of hold, 5 ps over the
       measured extraction difference.
     - sign-off's slack check at both levels, flat timing (run clean-6)
   * - T1
     - Neither level had a spare cell, so a fix after tape-out would need every mask, and a slice fix all eight
       copies.
     - medium
     - Spare clusters with their own tie cells are placed at both levels after global placement, and the
       integration notes give the metal-only procedure (specification, section Spare cells).
     - ``make check-spares`` and ``check-spares-cases``, the hand-off spare lists (run spares-1)
   * - T2
     - Both clock pins driven from one net, as advised for shift, also pulse together in capture, and 89 paths from
       ``u_ring_node`` into ``u_reg_bus`` then miss hold by up to 306 ps at SS.
     - medium
     - The integration notes give a capture procedure with one domain per cycle, or both with the 89 flops of the
       delivered capture mask masked.
     - ``make capture-mask`` (run test-clocking-1)
   * - T3
     - ``scan_en`` and ``test_mode`` were held by case analysis in both sign-off modes and never timed as signals.
     - medium
     - Both are timed from their pins to every scan-enable and clock-gate test pin at the shift period, at SS and
       FF, at both levels and flat, and their requirement at the pins is published.
     - ``make check-test-controls`` (run test-clocking-1)
   * - T4
     - The top's 8 chains of about 7,000 flops took 70 us a load at 100 MHz.
     - medium
     - 44 chains of at most 1,469 flops, each slice chain between top pins of its own on the north edge, 14.7 us a
       load (specification, section Scan test time).
     - ``make check-scan-top``, ``check-scan-routed`` and ``check-scan-routed-top-full`` (run scan-chains-1)
   * - T5
     - The routed shift ran with fast-corner delays only, and the whole top's shift with live D pins stood outside
       ``make signoff``.
     - medium
     - The routed shift also runs with slow-corner delays, and both whole-top shifts are steps of ``make signoff``.
     - the routed scan steps of ``make signoff`` (run test-clocking-1)
   * - T6
     - The memories' setup and hold checks, from a typical-only view, were not derated, and the slice's routed
       repair kept 10 ps against a flow-to-sign-off difference of up to 10 ps (+9.1 ps at a memory pin).
     - medium
     - The checks are derated by 10% as the delays are, and the slice's routed repair keeps 15 ps of hold.
     - ``make memory-pins-slice`` and ``memory-pins-cases``, sign-off's slack check (run memhold-1)
   * - T7
     - Both clock trees were built without a non-default rule, beside the 112-bit buses of the south strip too.
     - medium
     - The clock nets above the leaves are routed at double spacing (the kit has no double width), and the
       integration notes say what is not analysed for crosstalk, electromigration and antennas.
     - ``make check-clock-rule`` and ``check-clock-rule-cases`` (run clocknet-1)
   * - T8
     - The top's IR drop rested on one assumed phase of the chip's bump lattice.
     - medium
     - The drop is measured with the lattice at its nominal phase and moved by half a pitch in x, in y and in both,
       at TT and at the corner of highest power.
     - the IR cases of run ir-bumps-1
   * - T9
     - Release 1.1 moved the top's width and the slice's die without telling the integrator.
     - medium
     - The outline of each level is fixed, and each release's abstracts are compared with release 1.1's.
     - ``make check-abstract`` and ``check-abstract-cases`` in ``make handoff`` (run abstract-1)
   * - T10
     - The integration notes still gave release 1.0's cell counts and margins that release 1.1 had removed.
     - medium
     - Every figure in the integration notes names its run.
     - the record run clean-9 of release 1.2 and run clean-9-checks, whose figures the integration notes give with
       their run names; release run clean-10
