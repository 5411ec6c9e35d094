.. -----------------------------------------------------------------------------
.. design_review.rst : review findings of the Kariba-DLR plan
.. -----------------------------------------------------------------------------

========================
Kariba-DLR design review
========================

1  Findings
===========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. A second review of the plan added four cases in
the gatherer and the MCP queue (R2-1 to R2-4). The changes after RTL freeze
(the combiner that tests two combinations a cycle, lane progress from every
timed word and the AHB-Lite reset) were reviewed in the same way against the
requirements, the specification and the changed units, which gave R3-1 to
R3-3. The figures in the failing cases
come from arithmetic and small queue models, not from the design. Every fix is
part of the Kariba-DLR block specification. The coverage column names the
test or run that covers each finding and gives its result. Runs of the
top-level testbench are named by their ``+test`` value. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR1
     - A lone head waited a fixed time that restarted for each head. With lane 1 stopped, lane 0 drained one word per three cycles against one per two arriving and overflowed after 36 cycles. A word behind an emptied lane reached the ring 12 cycles after its last beat.
     - High
     - Work-conserving merger. A lone head pops at age 2 and an aged head pops ahead of an older one. A head's age counts from the cycle its word became visible in the core. The MCP start is set as in R2-3.
     - Lane-to-ring simulation, at most 93.75 ns. +test=dr1, pass
   * - DR2
     - A gather of 6*D + 2 = 50 cycles is exactly 1.6 M MCP hits/s, so one lost cycle gives 1,569 kHz. A hit queued while m_axis_tready was low for 10 us was built from overwritten entries without a count.
     - High
     - Back-to-back gathers of at most 6*D reads (36 at D = 6) that stop past the window, an 8-entry MCP queue, and overwritten windows dropped and counted (R2-4).
     - +test=dr2, pass. +test=workload, 4464 kHz for typical events
   * - DR3
     - At 10 k events/s only 6 entries followed an MCP hit, so 42 of 48 reads returned words 512 entries old. After core_rst_n alone the first gather read stale entries. A read of the address being written is undefined on the macro.
     - High
     - The gatherer reads only below the captured write pointer and not at the write address, and no read goes below the epoch's first entry.
     - +test=dr3, pass. The gatherer's unit testbench (``tests/unit/gather_tb.sv``, D = 8) asserts that the ring is never read at the address being written, pass. The RTL holds no such assertion
   * - DR4
     - Gather n+2 refilled half A from cycle 96 while combine n ran until cycle 134, so the lone end a rescue needs was gone.
     - High
     - Each layer passes up to four unmatched candidates per end into a buffer in the combiner. The rescue read takes an idle port 1 cycle, requested as soon as the first combination misses.
     - +test=dr4, pass
   * - DR5
     - hresetn during a write cleared the held address and data, and the core performed a mix of both. core_rst_n during an access held hreadyout low, and the write landed after release.
     - High
     - Four-phase crossing whose held fields survive hresetn. Each half is cleared by either reset, and an outstanding access ends with ERROR and is never performed later. A map write that the core performed before core_rst_n keeps its word.
     - +test=dr5, pass
   * - DR6
     - A map write 3 to 5 cycles after enable fell met lookup A, which holds port 0 for about 88 cycles more. After hresetn alone the hclk copy of enable read disabled while the core ran.
     - Medium
     - The core answers a map access, OKAY once its detector is disabled and drained and ERROR otherwise.
     - +test=dr6 and +test=regs, pass
   * - DR7
     - bench_words_lost of 0 passed a workload that offered 40 M words/s per detector.
     - High
     - bench_lane_slots_pct of at least 100 added. The cell cap stays at 76,000 because the sizing rule holds the size. Latency and core_clk figures stay out of the limits because the testbench cannot see a ring write, and the project's scripts measure them.
     - +test=workload, pass: 4464 kHz, 0 words lost, 100% of lane slots
   * - DR8
     - A map's addr1 enters on three faces and the ring's clk0 on the west. map1v at R0 on the east outline left addr1[3:1] and csb1 facing the edge without a track.
     - Medium
     - Faces taken from the LEFs, a 20 um channel on each face toward the outline, and lookup B's address register at the map's south-east corner.
     - ``scripts/check_floorplan.tcl`` passes (runs 002 and 006). Global route without overflow and routing clean at sign-off (run 006)
   * - DR9
     - The ring write came 124.8 ns after the last beat against 125 ns, and 131 ns with a 12.5 ns pointer crossing. A zero-delay simulation would show about 9.3 cycles.
     - Medium
     - One cycle removed at the FIFO write. Nine cycles plus a tenth for lane insertion, the crossing bound, setup and skew, derived in ns.
     - Latency report 97.685 ns against 125 ns with the static terms of run 006. Clock report of run 006: lane insertion 1.06 to 1.17 ns, capture slack, spread and mismatch met at ss and ff
   * - DR10
     - The north-west corner is 1.5 mm from the core_clk pin but 3.5 mm through the centroid, an estimated 3.0 to 3.3 ns of insertion at ss against 3.5 ns.
     - Medium
     - North arm fed from the root and east arm through a spine past the inner corner, for a longest path of about 2.7 mm.
     - Clock report of run 006: core_clk insertion 3.834 ns and skew 0.726 ns at ss against 3.5 and 0.6 ns, a miss listed as pending (4.92 ns in run 003). At ff 1.410 and 0.257 ns
   * - R2-1
     - The window opened on a cycle count and captured the write pointer while the other lane, in time order only within itself, still held hits of the window.
     - High
     - Before the capture, each lane must have popped a word past the window's end or be quiet.
     - +test=cases, pass
   * - R2-2
     - Stopping at the first entry past the window dropped hits of the other lane written just after it, since the ring is ordered only within the age limit.
     - High
     - Past-window entries are skipped, and the gather stops once each needed lane has shown one (ring word bit 31).
     - +test=cases, pass. ``tests/unit/gather_tb.sv``, pass
   * - R2-3
     - With a younger hit at a-3, an older one at a-2 and a younger one at a-1, a count of two younger words started the gather at a-2 and missed a-3.
     - High
     - The start is the earliest-written younger entry among the last 8 ring writes of the epoch.
     - +test=cases, pass. ``tests/unit/lane_merger_tb.sv``, pass at the review; it failed 4 checks of its own quiet pass-through from commit 55bed3d, which predated the 64-cycle rule, until its checks were brought to the rule (run 017), and passes since
   * - R2-4
     - One lap bit cannot tell one lap from two, nor see the window overwritten during its gather.
     - High
     - A sticky expired flag when the merger writes a queued entry's start, and an abort when a read would meet the write pointer.
     - +test=cases and +test=dr2, pass. ``tests/unit/gather_tb.sv``, pass. ``tests/unit/lane_merger_tb.sv``, pass at the review; it failed 4 checks of its own quiet pass-through from commit 55bed3d until run 017, and passes since
   * - R3-1
     - Lane 1 sent v2, w1 and w2 of an ion event and then a filtered word in every slot, type-0 words or channel-7 leading edges at T0 + 0x20000, past the window end T0 + 0x8000. No event word came out in 20,000 core cycles, the detector did not drain after CTRL = 0, and a map write was answered ERROR. Filtered words kept the lane from going quiet, but only accepted words moved it past the window end. A frame line stuck at 1 did the same.
     - Medium
     - A filtered type-1 word passes the lane FIFO as a time-only entry, which moves the lane's progress and writes no ring entry. A lane that has popped nothing for 64 cycles and holds no head counts as quiet. A hit sent after 64 or more cycles of untimed words can miss its gather without a count (specification, known limitations).
     - ``tests/unit/fill_tb.sv``: fails before the fix (no word after 20,000 cycles, STATUS 0x2, map write ERROR), pass after. ``tests/unit/lane_rx_tb.sv``, pass. +test=reach,progress,stall,heldlane, pass (heldlane failed 8 of 8 until the stall flag was held to the next pop, run 007)
   * - R3-2
     - The search row gave D*ceil(D/2) + 7 = 25 cycles at D = 6, but one search start follows the last after N + 11 cycles (29 at D = 6). A half is also held from gather launch to the next launch for 6D + N + 17 cycles, 97 at D = 8, so D = 8 runs at 48.5 cycles per MCP hit.
     - Low
     - Search row D*ceil(D/2) + 11 and a half-loop row (6D + N + 17)/2 per MCP hit in the specification's throughput table. D = 6 to 8 still fit the 50-cycle budget.
     - Layer unit testbench, start to done N + 9 (18 cycles at 3 x 5, 41 at 8 x 8). +test=worst, pass at 1662 kHz offered
   * - R3-3
     - The specification cited a run 007 that had no record.
     - Low
     - Record of run 007 added to ``runs/``.
     - None needed

2  ECO 1
========

ECO 1 adds the STALL_PASS counter to each detector. Its change request, the
requirements, the specification's sections 3.1, 3.3 and 12, the interface's
sections 6.1, 6.2, 7 and 8, the RTL patch and the ECO plan of run 013 were
reviewed before the ECO stage was run, by working concrete cases cycle by
cycle through the patched RTL and the documents. The figures come from the
RTL, the flow settings and the records of runs 005, 006 and 012, not from a
run of the ECO. The changed plan, in which the response registers keep their
cones of release 1.1 behind a read data patch, was reviewed again in the same
way (rows E1-17 to E1-24), with figures from the netlists of release 1.1 and
the trial runs of the ECO stage. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - E1-1
     - A stall that ends in the gather's first cycle. A lane quiet by the stall rule has no valid head, so it cannot pop in the launch cycle. If its head becomes valid in the launch cycle, quiet falls in that cycle and the launch waits for a pop past the window's end, with no count. If the head becomes valid one cycle after the launch, the gather is counted and its word reaches the ring above the captured write pointer, which is the case the counter is for. A lane whose 4-cycle quiet flag rises in the launch cycle is quiet by that rule, so the gather is not counted.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013). Gatherer unit bench, tests 8 and 9, pass
   * - E1-2
     - Both gatherers launch stall-passed gathers in the same cycle. Each drives its own cnt_stall bit into its own counter (indices 38 and 39, words 0x08B and 0x09B) with its own halves and carry, so both count once. A read or clear of one leaves the other alone.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013), 31 events on both detectors at once
   * - E1-3
     - A write to 0x022C in the cycle of an increment loads the low half with the event, so the counter reads 1, as section 8 of the interface gives for every counter. The pulse comes one cycle after the launch, so a gather launched in the cycle of the clear or the one before counts after it. A read in the cycle of an increment returns the count before it.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013). The clear and event in one cycle is not reached at the ports, for this counter as for the other eleven. The register block's unit bench on the patched copy (``make eco-units``, run 015) reads 1 after a clear with an event in its cycle, and the count before the event for a read in the cycle of an event, for STALL_PASS as for counter 0x020C
   * - E1-4
     - core_rst_n alone during a stall-passed gather clears the gatherer, the pulse flop and both STALL_PASS counters at once, like the other eleven. The stall flags restart, so no gather can be counted within 64 cycles of the release, and a lane still in reset reads quiet by the 4-cycle rule and is not counted. An access to 0x022C cut off by the reset ends with ERROR and is never performed later.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013), count 0 after core_rst_n. +test=midreset, pass. Register block unit bench on the patched copy (``make eco-units``, run 015): both STALL_PASS counters read 0 after core_rst_n
   * - E1-5
     - hresetn alone during a stall-passed gather leaves the gatherer and the counters running, and the counts are kept. A write to 0x022C cut off by the reset may have cleared it if it reached the core first, as for every counter. A read has no side effect, so an interrupted read loses nothing.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013), counts kept after hresetn. +test=dr5, pass. Register block unit bench on the patched copy (``make eco-units``, run 015): a count of 3 kept through hresetn
   * - E1-6
     - The definition. A launch needs each lane passed or quiet, where quiet is lane_quiet or a stall flag with an empty head. A launch with a lane neither passed nor lane_quiet therefore has that lane quiet by the stall rule alone, which is the request's definition. A launch aborted at once (launch_lap) has passed step 1 and is counted, as the interface says. Such a gather is also counted in MCP_EXPIRED and needs the ring to have lapped to its start. No existing counter ties the stall rule to a gather (FILTERED and FRAMING count the words, not the gathers), so no smaller definition gives the same information, and the added logic is two gates and a flop per detector.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013). Gatherer unit bench test 9 counts gathers aborted at once; a mutant that leaves them out passes the top-level bench and fails the unit bench
   * - E1-7
     - The request asks for a "read-clear" counter that clears on read and saturates "as the other eleven". The other eleven wrap at 2^32 and are cleared by a write of any value, and a read has no side effect (interface, sections 6.1 and 6.2). A test written to the request's words would fail against a correct design. A clear on read would also lose counts on a read that core_rst_n or hresetn cuts off after the core performed it.
     - Low
     - The block follows the other counters, because the request asks for their behaviour and software clears every counter the same way. The ECO record and the integration notes say that STALL_PASS wraps, is cleared by a write and is not cleared by a read. The patched test already checks a second read and a write of 5.
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013): a second read keeps the count and a write clears it
   * - E1-8
     - The register map. STALL_PASS takes indices 38 and 39, at words 0x08B and 0x09B (bytes 0x022C and 0x026C). The addresses of indices 0 to 37 and the case list of the other registers are unchanged, and 0x0230 to 0x023C and 0x0270 to 0x027C still answer ERROR. Release 1.1 answers 0x022C and 0x026C with ERROR.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013). +test=regs, pass, with 0x0230 and 0x0270 as unmapped addresses. Register block unit bench on the patched copy (``make eco-units``, run 015): 0x022C and 0x026C answered, 0x0230 and 0x0270 refused, and the carry into the high half after 65,537 events. The first patch left that bench expecting 0x022C refused, and it failed on the patched copy until commit 0fa4182 (record of run 015)
   * - E1-9
     - The count at either end. A launch pops the head, and the next launch needs a new head settled for two cycles, so one gather gives exactly one pulse. The counter starts at 0 after core_rst_n and counts the pulse of a launch in the cycle before a clear after that clear. A gather whose pulse is cut off by core_rst_n is cleared with the counter. No case was found in which the count is one off.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013)
   * - E1-10
     - The specification's section 12 said that a gather launched under the stall rule is not counted, against section 6.2 of the interface. Its new text says that STALL_PASS counts these gathers from release 1.2, that the missed hit is still not counted and that a counted gather may have missed nothing (a lane whose 4-cycle flag rises one cycle after the launch is counted and can miss nothing). Its last clause says that STALL_PASS bounds from above the events that can lack a hit, but an event of a gather that was not counted can still lack a hit through a full candidate array (CAND_OVERFLOW).
     - Low
     - The bound is stated for the hits that this rule lets a gather miss.
     - None needed
   * - E1-11
     - Step 5 hangs each new flop on the clock net of the nearest old register, with no limit per leaf. The 33 flops of one new counter are placed around its logic in the register block, so their nearest peers are a few old counter flops on one or two leaves. A leaf that already drives 24 flops then drives up to 57, against the specification's limit of 24 flops within 130 um per leaf (section 10.2), which was set after run 006 found leaves of 32 flops reaching 208 ps against 150 ps at tt. The scan_en leaves (16 sinks each) take the new flops the same way.
     - High
     - Each new flop takes the nearest leaf-buffer net with fewer than 24 sinks, and scan_en the nearest leaf with fewer than 16. A trial that also took nets of the balance delay chains raised core_clk's skew at ss to 0.966 ns, so only nets driven by the leaf cell qualify. The farthest new flop is 66 um from the register whose leaf it took (run 013), and no leaf buffer was needed.
     - Clock report of run 013, core_clk skew within 0.6 ns at ss and ff; sign-off clocks and electrical, pass (run 013)
   * - E1-12
     - The ECO's sign-off configuration holds no [frozen] table and no goals, and the plan names no exceptions. Step 3 removes the old read multiplexer cells that lose their loads when ack_rdata takes its new cone, and the placement check fails on any removed start cell. The 68 new flops are new sinks, which fail the clock_tree check. Ports, pins, pin order and outline are not touched by the stage.
     - High
     - The configuration gets a [frozen] table against release 1.1's routed database (11_eco) with ports, pins, pin_order, outline, placement and clock_tree, and an except list of the removed cells and the added flops with their reason, taken from the stage's report. Its goals are cells_moved 0 and the two bounds. The record gives the number of removed cells before the sign-off run.
     - Sign-off frozen check of run 013, pass, with the 68 flops excepted
   * - E1-13
     - The stage notes the cells before the change after it has removed the fill, and counts the cells after the refill. Its "cells added" figure is therefore the new cells plus every fill cell of the refill, not the 1,784 cone cells and diodes that the bound of 1,900 was derived from. The bound does not say whether the refill counts either.
     - Medium
     - The stage notes every cell before it removes the fill and counts fill apart. Sign-off's cells_added does not count fill.
     - Run 013: the stage and sign-off both count 710 cells added, fill apart
   * - E1-14
     - The stage has no setup or hold repair. Release 1.1 closed hold only after repair (3,712 cells, mostly hold buffers, in run 005) and signed off with +0.108 ns of hold at ff. The new flops' short paths (the pulse flop to the low half, the carry to the high half) and a rebuilt read multiplexer placed at the mean of its pins are left as synthesized. A path that ends below 0 has no step to fix it, and the bounds leave no room for hold buffers or resized cells. The nets_rerouted bound of 4,000 leaves 130 nets above the derived 3,870.
     - Medium
     - After routing, the stage extracts and times the layout, and repairs the ECO's own cells and nets with release 1.1's margins while every old cell and net is untouchable, then routes the changes again. The bounds were not derived again (E1-23), and the repair's cells fit inside them.
     - Sign-off slack, every mode and corner, pass (run 013)
   * - E1-15
     - The cone method replaces the whole read multiplexer of 40 counters (1,716 new cells), because synthesis rebuilt it. The function of ack_rdata changes only at two addresses, so its new data is the old data net unless 0x08B or 0x09B is read, and ack_error changes likewise. That change is about 200 cells and removes no old cell.
     - Low
     - None needed for ECO 1 if E1-12 and E1-14 are fixed, because the request asks for the synthesized cones. The record gives the cone size and its cause.
     - Adopted with the read data patch (E1-17 to E1-24); the cone report of run 013 gives 415 logic cells, 129 patch cells and 68 registers
   * - E1-16
     - The scan chains. The fifteen core chains hold 1,039 to 1,040 flops (run 012), which leaves about 900 places below 1,100. The stage takes only chains below 1,100, and a chain of 1,100 against one of 1,039 stays within the balance of 10%. The stage traces chains from Q to SCD, which holds because the flow repairs timing in func mode only, where no buffer goes on a scan link.
     - None
     - None needed
     - Floorplan check and scan shift simulation on the ECO netlist, pass (run 013)
   * - E1-17
     - ack_rdata[i] with the read data patch, every register taken as a free cut point. The layout flop loads when DE is start or a map answer in MAP, and release 1.1 has its D equal to read_value under start and map_value otherwise. The patch changes D only when start is 1 and req_addr is 0x08B or 0x09B, where it gives {high + carry, low} of counter 38 or 39 with a 16-bit sum, as the patched multiplexer does with one select set. At every other address the patched read_value is that of release 1.1, because count_select[38] and [39] are 0 and no other select changes. In MAP with map_answer and ~map_we, start is 0 by its own decode (state == IDLE), so D is map_value whatever req_addr holds, 0x08B included. hresetn or core_rst_n clear state and req_seen at once, so start falls and both designs hold. No held address or other invariant is needed.
     - None
     - None needed
     - Sign-off equiv and rtl, pass; make eco-eq, pass (run 013)
   * - E1-18
     - ack_error with the patch. A start at 0x08B or 0x09B loads ~read_hit, which is 0 in the patched RTL (register space, the new select hits) and was 1 in release 1.1. The patch gives 0 when either address is selected and the old D otherwise. It has no start term, which does no harm because the flop's DE is start, and at DE = 0 the patched RTL's own D expression is 0 at these addresses as well. A map space address (blocks 4 to 9) never matches, so ~map_open passes unchanged.
     - None
     - None needed
     - Sign-off equiv and rtl, pass; make eco-eq, pass; +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013)
   * - E1-19
     - The start input of the map. In the synthesized netlist of release 1.1 the DE pin of ack_error is the inverse of or3b(state[0], state[1], ~req_seen), which is (state == IDLE) & req_seen, exactly start, and it is shared with map_we, map_addr and map_wdata. In the routed netlist of release 1.1 the pin is on net4800, driven by an inverter that repair added on the same or3b output. Synthesis could have built another enable for the same next state (start or a term under which D returns Q), and the map would then join a wrong net without an error. The patch adds a load to that net, which step 7 may not touch.
     - None
     - None needed
     - Sign-off equiv, pass; make eco-eq, pass; sign-off electrical, pass (run 013)
   * - E1-20
     - Bit orders of the map. The cone script expands each [*] over the patch port's bits and puts the same index into the cell name, so ion_low[i] joins Q of g_count[38].low[i] and rdata_next[i] drives D of ack_rdata[i]. cnt_stall[det] gives index 38 to detector 0 (ion, block 0x0200) at word 0x08B (byte 0x022C) and index 39 to detector 1 (electron) at 0x09B (byte 0x026C). The Q pins of the new counters have nets only once the stage has built the registers, which it does before it joins the patch, so the map's "net before the change" holds for them in that order.
     - None
     - None needed
     - +test=stallcount, 909 checks, pass on the patched copy and 86 failed on release 1.1's RTL (run 013); make eco-eq, pass (run 013)
   * - E1-21
     - Timing of the patch. The budget gives the old data 10.9 ns of the 12.5 ns bound and the registers 1.0 ns, so the last multiplexer from rdata_d has 0.6 ns, while the address decode and the increment of the high half start at 2.0 ns and have 9.5 ns. The form is sound, since only the old data arrives late. The 10.9 ns is not tied to a report of run 012, and the same D pins also end core_clk paths (counters, configuration, map_rdata from the SRAMs with their 10% derate) that are timed to the core period with 0.375 ns of uncertainty, which the 1.0 ns must hold beside the scan flop's setup. Synthesis of the patch reports its clock missed by 0.12 ns on rdata_d[30] to rdata_next[30]. In the trial ECO run ack_rdata[31]/D ended at -0.329 ns after the slew repair and reached +0.157 ns only by upsizing 3 patch cells (worst setup slack +0.24 ns at the end), so the patch now holds the worst setup path of the block, and its margin rests on step 7, which may touch only the ECO's cells.
     - Low
     - The record of run 013 gives ack_rdata's arrival before and after the ECO. The patch was synthesized again with the counters' carries added ahead of the address select, after a trial left the carry chain behind it and missed by 0.12 ns, and step 7 closes the rest.
     - Sign-off slack, every mode and corner, pass (run 013)
   * - E1-22
     - The frozen check with the changed plan. The released data nets keep their drivers on the patch inputs, so no old cell loses its loads and none is removed (0 in the trial run), and the placement concern of E1-12 about removed read multiplexer cells is gone. The patch adds no port or pin and changes no outline. The 68 new flops are still new clock sinks, and the ECO configuration still has no except list, so the clock_tree item fails as E1-12 found. The stage also removes the fill and fills again (343,629 fill cells before and 342,914 after in the trial run), while the frozen start is release 1.1's final DEF, which holds the fill. If the placement item counts fill cells as start cells, it fails on the removed ones.
     - High
     - As E1-12: an except list of the 68 added flops with their reason. If the first frozen check lists removed fill cells, their names go under except with the reason that the ECO's cells take their sites. The record gives the frozen check's lines.
     - Sign-off frozen check of run 013, pass: placement 0 changes, fill not counted, clock_tree 68 changes excepted
   * - E1-23
     - Bounds with the changed plan. Section 1.3 of run 013 derives cells_added and nets_rerouted from the first plan (1,716 cone cells of a rebuilt read multiplexer and 66 released data nets). The cone script now gives 416 logic cells, 125 patch cells and 68 registers, and 33 data nets are released. The trial run added 697 cells, moved none and routed 913 nets again, well inside 1,900 and 4,000. The bounds still hold, since they only grew looser, but their derivation no longer describes the plan that is run.
     - Low
     - The bounds stay as set before the first run. The record says that they were derived for the first plan and gives the changed plan's size (609 cells and 33 released nets, before repair) beside them.
     - Run 013 against the bounds of 1,900 and 4,000
   * - E1-24
     - Scan chains with the changed plan. The patch holds no register, so the chains take only the 68 new flops. The trial run gave chain 10 1,092 flops and chain 9 1,054, with the others at 1,039 to 1,041 and every chain at or below 1,100.
     - None
     - None needed
     - Floorplan check and scan shift simulation on the ECO netlist, pass (run 013): the longest chain holds 1,095 flops

3  Release 2.0 power recovery
=============================

The breakdown and the plan of run 016 (clock gates on the macros' port
clocks, M1, and on the register block's counters and configuration, M2) were
reviewed before the first RTL change, against the requirements, the
specification's sections 3, 6, 7, 8 and 10, the interface's sections 6 and 7,
the RTL that the plan touches, the macros' Liberty and simulation models, the
constraints and the clock tree script. The cases were worked by hand. The
fixes marked below are part of the RTL of release 2.0, and the coverage column
names the test or run that covers each finding with its result.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Coverage
   * - P-1
     - Each reset alone, start-up. The new enables are 0 in reset, so a gated counter or configuration flop would take its reset value only on a falling edge of rst_n. A simulation in which rst_n starts low and never falls (two-state, random start) keeps the power-up values. The combiner's gate is held open in reset for this reason.
     - High
     - The counter and configuration gates are also open while rst_n is low.
     - Sign-off gatesim from three random starts and all ones, 24 of 24 (run 020); +test=regs (reset values), pass; make xcheck, pass
   * - P-2
     - A gate enable that falls after a macro access. The macro's wordline, sense and write enables follow the low clock phase while the select latched at the rising edge is active. A clock stopped low after a selected edge would leave them on until the next access, possibly for milliseconds, a condition that neither the Liberty nor the model covers. Release 1.2's next unselected edge ends it within a cycle.
     - High
     - Each port's gate is open in the selected cycle and in the cycle after it (en or en one cycle late), so that every access ends on an edge with csb high.
     - Checkers in ``tests/unit/gather_tb.sv`` (ring) and ``tests/unit/layer_tb.sv`` (map), pass; sign-off fault ring_gate_no_tail, caught by gather_tb (run 020)
   * - P-3
     - Macro sampling of csb, address and data. Each gate's enable is the net that drives csb, so the macro gets an edge exactly when csb is low, and the latch passes a whole pulse. The addresses and write data are held registers.
     - None
     - None needed
     - +test=workload, dr3, dr4, regs, dr6, pass (sign-off bench, 20 of 20, run 020)
   * - P-4
     - A counter's carry into the high half. Event, carry or an access covers every cycle in which low, high or carry changes, and a clear in an event's cycle keeps the event. The carry term cannot be seen at the ports, because a read adds a pending carry and an access opens the gate, so its removal is an equivalent mutant at the ports. The bench's 65,537-event case always has an event in the carry cycle.
     - Low
     - A unit test stops events at exactly 65,536 and checks the high half and carry before reading, then reads twice.
     - ``tests/unit/ahb_tb.sv``, pass; it fails with the carry term removed and with one counter's carry stuck at 0
   * - P-5
     - An enable from another clock domain. Lane events reach the counters as core-side pulses after the Gray synchronizers. A clear or configuration enable made from req_addr and req_write would carry hclk fields, qualified by the synchronized request, into a gate's enable pin.
     - Low
     - The counter and configuration gates open on any access (start) and the address decode stays on the data side, so only the synchronizer's output reaches a gate.
     - Sign-off crossings, 9 of 9 (run 020); +test=dr5,ahbreset, pass
   * - P-6
     - Timing of the enables. Gate copies stand one level above the leaves, so an enable path has about 1 ns less than a path to a register's data pin, plus the gate's setup.
     - Medium
     - None in the RTL. The enables come from registers through little logic.
     - Sign-off slack, 42 of 42, worst setup +0.665 ns at ss (run 020)
   * - P-7
     - A map write over AHB-Lite with the engine and port gates closed. map_accept opens the engine gate for the edge that loads the address, map_look opens the port 0 gate for the write edge, and map_read opens the engine gate for the read data.
     - None
     - None needed
     - +test=regs (six maps read back), dr6, dr4, pass; ``tests/unit/layer_tb.sv``, pass
   * - P-8
     - core_rst_n and hresetn alone with a gate closed. The counters and configuration reset asynchronously on core_rst_n only, and hresetn leaves them. A core reset gives the macros no edge, so their contents stay.
     - None
     - None needed, given P-1
     - +test=dr5,ahbreset, midreset, dr3,shortreset, pass; ``tests/unit/ahb_tb.sv``, pass
   * - P-9
     - Scan shift and capture. The test enable opens every gate in shift. A macro's gate drives no scan flop, so a test enable left off in a wrapper would pass the scan shift simulation and every bench.
     - Medium
     - The floorplan check requires every clock gate's test enable on scan_en.
     - make floorplan-check, gate_scan_enable 429 of 429 (run 020), fails on a DEF with one gate's test enable removed; make scan-sim, 20 chains, pass
   * - P-10
     - The unit benches that instantiate the register block and the ring wrapper directly would leave the new scan_en input open, which gives an unknown gate.
     - Medium
     - The benches tie scan_en to 0.
     - make units, nine benches, pass (run 020)
   * - P-11
     - A counter read while its gate is closed. The read multiplexer is combinational from held registers and the response register is on no new gate. A pending carry is added at the read.
     - None
     - None needed
     - ``tests/unit/ahb_tb.sv``, pass; +test=stallcount, pass
   * - P-12
     - Macro read data between gated edges. The read data is used only at the edge after a read, and the model holds it while deselected. The gates only remove edges.
     - None
     - None needed
     - The locked top-level bench, all runs, 20 of 20 (run 020)
   * - P-13
     - Whether M1's saving is real. The macros' typical Liberty charges a clock edge whether or not the port is selected, so the report credits every removed edge. The macro's own input registers are clocked on every edge, so silicon saves less. M2 alone does not reach the goal.
     - Medium
     - The README and the records give M1's saving as an estimate on the macros' typical-only view.
     - Sign-off power, 108.155 mW (run 020); each macro gate passes its select rate plus the cycle after (run 018, section 3)
   * - P-14
     - Equivalence with gated macro clocks. A latch cell now drives the macros' clock pins, and the tree copies the new gates.
     - Low
     - None needed
     - make eq in CI and make eq-final, EQUIVALENT; sign-off equiv 6 of 6 and rtl 7 of 7 (run 020)
   * - P-15
     - Clock reports on the macro pins. The clock report and sign-off's clock check judge register clock pins, so a macro's clock arrival shows only in its setup and hold slack.
     - Low
     - None in the RTL.
     - Sign-off slack at ss and ff, pass (run 020)
   * - P-16
     - Mutants that the new enables add. An enable stuck at 1, or the carry term removed (P-4), cannot be seen at the ports. The mutants that matter (a missing select, an access or event term) are caught.
     - Low
     - Equivalent mutants drawn by sign-off are listed with their reason.
     - Sign-off mutants, 27 of 30 and 16 of 20 (run 020); survivors with reasons and tests in the record of run 020

4  Release 2.1 spare cells
==========================

The spare cell plan of release 2.1 (specification, section 9.5) was reviewed
before the final run, against the request for spares, the specification's
sections 7 to 10 and 12, the plan and its generator, the spare stage and the
layout stages after it, and the checks that see the spares. The cases were
worked by hand with the kit's Liberty and the flow's wire estimates, and by
scripts on the DEF, netlist and parasitics of the first trial layout with
spares (run 022). On that layout sign-off was run for structure,
equivalence, placement, electrical, constrained and clocks only. The plan
was changed for S-3 to S-12, and the trials after the review are in run 022.
The coverage column names the check or run that covers each finding, with
its result.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Coverage
   * - S-1
     - Scan shift simulation. The chain trace failed on any scan flop that no chain reaches, and on the trial's final netlist it found the 204 spare flops and failed, so make scan-sim and make signoff would fail on every layout with spares.
     - High
     - The trace counts the flops named spare\_ apart, fails on a working flop that no chain reaches as before, and fails on a spare flop found on a chain.
     - make scan-sim, pass (run 022, 200 spare flops off the chains); it fails on a netlist with one spare renamed out of the spare names and on one with a chain flop renamed into them (run 022)
   * - S-2
     - Spares recognised by name. Scan stitching, the chain trace, the floorplan check's scan items and the placement stage's list of unclocked registers leave out every instance named spare\_. Once a fix uses a spare, a used flop left off its chain or a used clock gate with its test enable low would pass these items, which is the case of finding P-9.
     - Medium
     - The exemptions stay by name, as they must name the spares alone. A fix renames every spare it uses out of the spare\_ names and takes it off the plan (section 9.5), and the spare report fails on any spare\_ instance whose pins are not on its own tie net, so a used spare cannot pass as unused.
     - make spare-report, with planted faults for an output on a functional net and a functional load on a tie net, caught (run 022)
   * - S-3
     - A spare flop joined to a core_clk leaf. The plan put 280 um of clock wire at 20 fF, which is the unscaled met1 figure. On the clock layers at the slow scale 280 um is 47 to 62 fF, and a clkbuf_16 slows by 1.1 to 1.4 ps per fF at ss, so such a wire costs about 55 to 85 ps on every register of the leaf. Ungated leaves drive at most 14 registers and about 50 to 70 fF in the trial. Some groups lie farther than the leaf span of 130 um from an ungated leaf.
     - Medium
     - Section 9.5 derives the cost from the Liberty and the wire estimate, bounds the clock wire to the leaf span where a leaf allows, and gives the far groups and their cost. The spare report prints the nearest leaf of each group.
     - make spare-report, nearest ungated leaf a median 84 um and at most 300 um, 12 groups beyond 130 um (run 022); make clock-report on a patched layout
   * - S-4
     - Distance bounds and drive. The bounds were not derived from what a spare can drive. At ss and 0.75 ns of slew the complex gates drive about 125 to 150 um of met3, NAND2, MUX2, INV and the flop about 280 to 360 um, buf_2 about 580 um and buf_8 over 1,300 um, so every long wire of a fix takes one of the group's buffers. The farthest cell of the trial cleared the 1,200 um bound by 19 um.
     - Medium
     - Section 9.5 gives the drive table and the rule that a fix beyond about 150 um drives its wire through a buffer. Each group holds two buf_2 and one buf_8. The bounds follow buf_8 and buf_2.
     - make spare-report, largest distance 1,138 to 1,176 um against 1,200 (run 022)
   * - S-5
     - Lanes. The groups kept out of each lane's logic region as well as its capture region, so lane 3's cells lay up to 586 um from a spare, and no lane clock rule was given.
     - Medium
     - Groups now keep out of the capture regions alone, with 20 um around them. Section 9.5 gives the lane clock and reset rule.
     - Lanes 0 to 3 at most 224, 254, 147 and 312 um from a spare flop, none beyond 400 um (run 022)
   * - S-6
     - Antennas in a metal-only fix. The flow meets the antenna rule with diodes and added gates, which a metal-only fix cannot add. About 36 to 110 um of met3 on a spare's gate before it reaches a driver can break the rule.
     - Medium
     - Each group holds two diode_2 on its tie net. Section 9.5 says a fix meets the rule by layer jumps and these diodes.
     - make spare-report, 100 diodes on tie nets (run 022); sign-off antenna on a patched layout
   * - S-7
     - Cell mix. ECO 1 used 36 OAI22 against 24 AOI22, but a group held one a22oi_1 and no o22ai_1.
     - Low
     - Each group holds one o22ai_1.
     - flow/spare_plan.txt; make spare-report (run 022)
   * - S-8
     - Dense boxes. The plan said the boxes hold 80% of each unit's cells, but the 10% and 90% points of x and y give 54% to 69%. The AHB slave's cells stand above the register block, outside their joint box.
     - Low
     - The AHB slave is a unit of its own. Section 9.5 describes the box as it is made. The bound is judged in each unit's box, and the figure over each unit's own cells is printed beside it.
     - make spare-report, 78 to 206 um in the boxes and 103 to 622 um over own cells, the 622 um from one ion gatherer inverter at ring0's pins (run 022)
   * - S-9
     - Figures without a run. ECO 1's counts by cell type, the scratch synthesis of the first limitation's fix and the leaf distances named no run.
     - Low
     - Run 022 gives the counts by type, the scratch synthesis and the leaf distances, and section 9.5 takes its figures from the plan and that run.
     - Record of run 022
   * - S-10
     - Planted faults of the spare report. They held no resized spare, no unfixed spare and no foreign load on a tie net.
     - Low
     - The three are planted too.
     - make spare-report, 7 of 7 planted faults caught (run 022)
   * - S-11
     - Reset and clock of a used spare flop. Section 9.5 gave the core_clk rule alone and nothing for RESET_B. A reset of the wrong domain fails sign-off crossings.
     - Low
     - Section 9.5 gives the clock and reset of each domain and the HI tie for a flop without reset.
     - Sign-off crossings on a patched layout
   * - S-12
     - Utilization with spares. No check reported it.
     - Low
     - The floorplan check reports it from the placed layout.
     - make floorplan-check, 45.8% of the L core with spares (run 022)
   * - S-13
     - Later stages. Synthesis never sees the spares. They are fixed, all but the flops and the clock gate are don't-touch with every tie net, and repair, the tree builder, hold repair, antenna repair, fill and the ECO stage left every spare on its master, place and tie net.
     - None
     - None needed, given S-10
     - make spare-report on the placed and final layouts, 1,650 of 1,650 as planned (run 022)
   * - S-14
     - Tie cells. Each conb_1 drives at most 39 inputs inside its group, under 0.1 pF against 1.92 pF, and the constraints set no fanout limit. Every spare tie cell keeps a free site on each side against rule npc.2.
     - None
     - None needed
     - Sign-off electrical 19 of 19 (run 022); DRC in the whole run
   * - S-15
     - Keep-outs, pins, trunk and grid. Every group clears each macro by 80 um, each capture region by 20 um and every soft blockage, and none lies in the south-east corner. Groups lie under met4 straps as any row does.
     - None
     - None needed
     - make floorplan-check (channels), pass; routing with no DRC violation (run 022)
   * - S-16
     - Sign-off and proofs with spares in. Structure, equivalence (spare flops left out), placement, electrical, constrained (no register clock pin without a clock) and clocks passed, and both equivalence proofs of the project passed. The spares leak about 7 nW at tt.
     - None
     - None needed
     - Sign-off on the trial, 11 checks; make eq-final, EQUIVALENT (run 022)
   * - S-17
     - Types that a group lacks. A flop without reset takes RESET_B from the tie cell's HI output, an enable flop uses a mux2_1, a set flop takes two inverters, and a 3-input gate an and2_1 with a nand2_1. There is no delay cell, but buffers and an inverter pair give about 0.12 to 0.15 ns at ff for hold.
     - None
     - None needed
     - Sign-off slack on a patched layout

5  Release 2.2 metal-only fix
==============================

The fix of release 2.1's first known limitation was reviewed in three parts,
each by a reviewer with no part in the fix, against the requirements, the
Kariba-DLR interface, sections 5 and 7, and the specification's sections 7
to 10 and 12. Review A read the RTL and the first table (try 1 of run 024),
in which the slave's next state was rewired. Review B read the answer logic
that replaced it and the table of try 2, with the trial layout, its timing
and netlist. Review C read the map port resets of try 3. The reviewers
worked the cases by hand, by scripts on the trial DEF and netlists, by
static timing of the trial layouts with their extracted parasitics, and by
running the cut map write bench on the RTL and on a trial netlist. No timed
simulation with back-annotated delays and no pattern generation were run.
The table and RTL were changed for R-1, R-3, R-4, B-1, B-2 and C-1, the
documents for R-10, B-9, C-6, C-7 and C-11, and the tries after each review
are in run 024.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Coverage
   * - R-1
     - core_rst_n near the write edge. The macro and the record sampled we0, which the reset cleared at once, through very different delays: 0.7 to 2.8 ns at ss, up to 0.8 ns at ff, in which a word that the map never took was answered OKAY.
     - High
     - Each detector takes the core reset into its layers' map access stages through a two-flop synchronizer, so they change on clock edges alone and the record and the map see the same value at every edge (try 3).
     - Static timing of the final layout: removal and recovery of the 24 stages (run 025); review C. No timed simulation.
   * - R-2
     - Every cycle and phase at cycle level, two cut cycles, hresetn cases, both resets, writes in reset, back-to-back writes. All pass; the two cycles leave over 30 ns of margin. The RTL comment's reason for the margin was wrong.
     - Low
     - Comment rewritten with the bound of section 7.
     - make map-cut, 14,829 cases pass on the RTL and the final netlist, 3,489 fail on release 2.1 (run 025)
   * - R-3
     - Slew of the first table at ss: the slave's old next-state nets, driven by NOR3 and A22O gates 100 to 200 um from the groups, at up to 1.55 ns against 0.75 ns.
     - Medium
     - The state machine is left alone; answer logic in the groups takes over the two port buffers (try 2).
     - Fix stage report, no slew violation; sign-off electrical (run 025)
   * - R-4
     - The record's crossing had no bound in the constraints and no crossing entry; the bound that was added names the spare by instance and under -quiet.
     - Medium
     - Bound and crossing entry added. The spares keep their names, so the name holds; a new table must keep it, which is listed in section 12.
     - Sign-off crossings and sdc (run 025)
   * - R-5
     - Scan: flops off the chains, the record never set by a scan load, and in the first table the slave's next state masked.
     - Medium
     - The answer logic masks only the two ports' paths. The loss is counted and listed (section 12).
     - make scan-sim on the final netlist (run 025); no pattern generation
   * - R-6
     - Crossings and synchronizer placement: sound. The removal check of the record's reset had 0.015 ns at ff.
     - Low
     - A group buffer after the record's synchronizer.
     - Sign-off slack, removal +0.087 ns at ff in the stage's timing
   * - R-7
     - Setup and hold of the new paths and the load on each we0: ample.
     - None
     - None needed
     - Fix stage report; sign-off slack (run 025)
   * - R-8
     - Clock load: core_clk_leaf_319 neither earliest nor latest; the hclk leaf's sinks span 171 um against the 130 um rule.
     - Low
     - Listed (section 12).
     - make clock-report (run 025)
   * - R-9
     - The first table equalled its RTL for every state, unreachable ones included.
     - None
     - None needed; later tables are proved by make eq-final
     - make eq-final, EQUIVALENT (run 025)
   * - R-10
     - Seven sentences of the interface and specification had to change.
     - Medium
     - Rewritten: interface sections 5, 7 and 8, specification sections 7, 8, 9.5, 9.6, 12 and 13.
     - This review
   * - R-11
     - A rule change (ERROR may leave the new word) would be simpler than hardware.
     - None
     - Not taken, because the fix was requested.
     - None
   * - R-12
     - The tie cell used for a constant 1 also ties other spares.
     - Low
     - The spare report accepts a used tie cell whose LO stays a tie, and checks it.
     - make spare-report, pass (run 025)
   * - R-14
     - The RTL of release 2.2 is in rtl/, so the mainline RTL is no longer release 2.1's.
     - Low
     - Release 2.1 builds from its commit (README section 2, integration notes).
     - make base rebuilds its final DEF, sha256 3307168539dc
   * - B-1
     - The answer logic's form still had R-1's race, 0.4 to 3.3 ns wide at ss.
     - High
     - As R-1 (try 3).
     - As R-1
   * - B-2
     - With only map_look and we0 on the map port reset, map_read's clear opened map_accept for about 5 ns at ss while map_req fell late through the crossing, so a write could be taken twice and move the record back: ERROR on a changed word.
     - High
     - map_read and map_ack take the map port reset too, and the record takes we0 and map_look together, exactly when the macro writes (try 3).
     - Review C; static timing (run 025)
   * - B-3, B-4
     - The answer against the state machine at every cycle and phase, the table gate by gate, and every named net traced to its source: right.
     - None
     - None needed
     - make map-cut on the final netlist; make eq-final (run 025)
   * - B-5
     - The old hreadyout gate could replace a spare NOR2 and is left driving nothing; the answer logic is split over two groups, with 0.66 ns of slew on its flops' outputs at ss.
     - Low
     - Kept: the old gate stands 290 um from the groups. Listed (section 12).
     - Sign-off electrical (run 025)
   * - B-6
     - Stuck-at loss of the fix's cells and of the two ports in capture: about 320 faults, 0.06% of 531,510.
     - Low
     - Listed (section 12).
     - No pattern generation
   * - B-7
     - The constraint names the synchronizer's spare by instance under -quiet.
     - Low
     - Listed (section 12), as R-4.
     - Sign-off sdc (run 025)
   * - B-8
     - Worst hold now the record's removal check; hclk's clkbuf_leaf_1 becomes the latest hclk leaf by 30 ps, against the rule of section 9.5.
     - Low
     - Section 9.6 states it; harmless at 20 ns.
     - Sign-off slack and clocks (run 025)
   * - B-9
     - Sentences of sections 9.5, 9.6, the interface and a comment were stale.
     - Medium
     - Rewritten.
     - This review
   * - B-10
     - The trial's timing report left out hresp, port hold and shift mode.
     - Low
     - The stage reports every port path; sign-off times both modes.
     - Sign-off slack, both modes (run 025)
   * - C-1
     - With the map port reset on map_look and we0 alone, map_req fell at the layers 13.4 to 14.3 ns after the pin at ss, and we0 saw it about 1 ns after map_look: in that band the record moved with the macro deselected.
     - High
     - The record takes we0 and map_look together (try 3).
     - Static timing of the final layout (run 025); no timed simulation
   * - C-2
     - The same as B-2: map_read's and map_ack's clears let a waiting access in twice.
     - Medium
     - As B-2 (try 3). With the fix, the reviewer's timing script found no path from the reset through either stage to map_look or we0.
     - Static timing (run 025)
   * - C-3
     - At the accept edge each layer's address register loads on its own enable, which samples map_req's fall 0.43 to 1.08 ns ahead of map_look and we0 at ss (0.15 to 0.35 ns at ff). Not guaranteed with on-chip variation, and no check keeps it: a lost margin writes the word at a stale address, answered OKAY.
     - Low
     - Listed (section 12). Loading the address whenever no lookup uses the port would close it, but needs 48 enable pins tied high.
     - None; a timed simulation of the accept edge was not run. From release 3.0, make addr-margin (section 7)
   * - C-4
     - Two flops resolve the map port reset within 10.75 ns; no runt reaches the reset pins.
     - None
     - None needed
     - Sign-off slack (run 025)
   * - C-5
     - Removal at least 0.087 ns at ff; the assertion through the stages' reset-to-Q arcs, not timed by default, passes by at least 0.91 ns at ff when timed.
     - Low
     - Recorded in run 024.
     - Sign-off slack (run 025)
   * - C-6
     - A waiting write can be accepted up to 12.4 ns after the pin at ss, so "within two core_clk cycles" had 0.12 ns of margin.
     - Medium
     - The interface and specification give the bound as the third rising edge of core_clk after the pin falls.
     - This review
   * - C-7
     - The bound on the record's last move was about 29 ns after the pin at ss, not 16 ns; the margin to the decision stays about 19 ns.
     - Low
     - Figures corrected in section 7 and in the slave's comment.
     - This review
   * - C-8
     - If core_clk stops in reset during a map write, the write lands when the clock starts, after an ERROR.
     - Low
     - The integration notes ask for three core_clk edges after core_rst_n falls; listed (section 12).
     - None
   * - C-9
     - Lookups cut by the core reset can give a runt port clock; not caused by the fix.
     - Low
     - None, as in release 2.1
     - None
   * - C-10
     - No scan rule broken; the bypass is right; the tie cells' HI outputs are used as in R-12.
     - None
     - None needed
     - make scan-sim, make spare-report (run 025)
   * - C-11
     - Section 9.6 and the integration notes were out of step with the table.
     - Low
     - Rewritten.
     - This review

6  Release 3.0 at 100 MHz
=========================

Release 3.0 runs release 2.2's RTL with core_clk and the lane clocks at 10 ns
on a new layout. It was reviewed against the requirements, the
specification, the Kariba-DLR interface, the RTL, the constraints of both
modes, the spare plan and the records of runs 026 and 027, as committed at
444360f. The cycle budgets, the crossings, the map write record and its
answer, the resets, scan, hold, the macro factor and power were worked at
10 ns by hand. Figures for the layout come from the sign-off report and
timing folder of the first routed trial (trial 4 of run 028), and from
queries on its database and extracted parasitics: the lane and clock report,
``make sram-margin``, a trace of the scan chains in its netlist and a timing
query of the map port paths. The sign-off bench, power, IR, the scan shift
simulation and a timed simulation were not run on that layout in this
review. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Coverage
   * - T-1
     - The MCP queue makes an entry due ceil(WINDOW / 4096) + 10 cycles after its ring write, which counts 4096 TDC bins to a core cycle. That holds at 12.5 ns. At 10 ns a cycle is 3,277 bins of 3.0518 ps (the bin that the interface and the locked testbench keep), so at WINDOW = 0xFFFF the entry is due after 16 + 10 = 26 cycles, while the window alone lasts 20. The gather can then open 6 cycles after the window's end instead of 10. A lane that is quiet at that moment is not waited for. Case: MCP on lane 0 at pin time 0, written to the ring after 5 cycles, and lane 1 idle until a u1 hit stamped T0 + 195 ns whose last beat reaches the pins x ns later than its stamp implies. The hit's pointer is seen in the core about 2 cycles after its last beat, and the gather is due at 310 ns. It is missed without a count when x exceeds about 95 ns, against about 168 ns at 12.5 ns. The interface asks each lane to be in time order and bounds no forwarding delay, and it does not say whether the TDC bin stays 3.05 ps at 100 MHz or becomes 10 ns / 4096.
     - Medium
     - Made in commit 66f216d. The TDC bin stays 12.5 ns / 4096 at every grade (interface, section 3), and the merger makes an entry due ceil(5 * WINDOW / 2^14) + 10 cycles after its write, at most 30 (specification, sections 3.2 and 13).
     - The merger's unit bench checks every queue head's due cycle against that rule, now with the longest window (0xFFFF, 20 + 10 cycles) too. It passes on the new RTL and failed on the old one (due 2 cycles early at a window of 0x8000). With the change the top-level bench's dr6 run, which failed at 10 ns, passes (specification, section 12).
   * - T-2
     - Scan ports in the functional mode. Each lane chain starts on a falling-edge flop, and func.sdc gives scan_in a quarter period (2.5 ns) from the rising edge, so the first link has 5 - 2.5 = 2.5 ns for about 2.9 mm from the north edge plus the flop's scan setup (0.905 ns for sdfrtn_1 at ss). scan_in[3] to lane 3's fall_frame holds the worst setup slack of the block, 0.095 ns at ss, and scan_in[2] has 0.198 ns. At 12.5 ns the same budget left 3.125 ns. The path carries no function in this mode (scan_en is 0), so a later layout or ECO can fail sign-off on a test wire.
     - Low
     - Proposed: reference the lane chains' functional-mode scan_in delays to the falling edge (-clock_fall), which matches the edge that captures them and leaves 7.5 ns. Not made for release 3.0, because the paths meet their budget as the constraints stand, and the limitation is listed (specification, section 12).
     - Sign-off slack of trial 4, 0.095 ns at ss, and of run 029
   * - T-3
     - Power at 100 MHz. Release 2.2 measured 108.247 mW, of which 54 mW is the fixed macro allowance, so its cells drew 54.247 mW. Scaled by 1.25 they draw 67.81 mW, for 121.81 mW against 126 mW. The margin of 4.19 mW holds only while the cells' switched capacitance grows by less than 6.2%. Synthesis at 10 ns gives 52,079 cells against 50,516 in release 2.2 (3.1% more), before the repair buffers of the new layout, and trial 4 did not run the power check.
     - Medium
     - Run sign-off power on the workload on the layout that is released, before release. If it misses, look first at the repair buffers and the clock tree of the new layout.
     - Sign-off power of run 029 on the released layout: 124.398 mW, 1.6 mW under the budget
   * - T-4
     - Documents at 444360f. The specification's sections 4, 5 and 7 still give 80 MHz figures (80 MHz / 36, 125 ns and 12.5 ns steps, a 6.25 ns Gray bound, 12.5 ns in the clock table). The interface gives lane_clk as 80 MHz and the time bin as 12.5 ns / 4096 with no word on release 3.0, and its stall rule of 64 cycles is now 640 ns, not 800 ns.
     - Low
     - Made in commit 5fcae3a: the specification's sections 1, 4, 5, 7, 10 and 12 to 14 and the interface's clock table and bin give release 3.0's figures, with the 80 MHz ones where they differ.
     - This review
   * - T-5
     - Latency at 10 ns. The nine cycles of the budget are 90 ns, and the zero-delay bound is 85 ns. The tenth cycle's terms are 1.5 + 5.0 + 0.3 + 0.6 = 7.4 ns plus the synchronizer's setup, under 10 ns. On trial 4 at ss they are 1.042 ns of lane insertion, 1.902 ns of crossing (slack 3.098 ns of 5 ns), 0.3 ns and 0.454 ns of core_clk skew, 3.70 ns in all, so the worst simulated 75 ns gives 78.7 ns against 100 ns.
     - None
     - None needed
     - Lane-to-ring sweep and sustained-load runs at 10 ns, 75 ns (commit c93ae2d). Lane and clock report on trial 4 at ss and ff, every item passed
   * - T-6
     - Cycle budgets at D = 6 are unchanged in cycles: gather 36, search 29, combine 31 and half loop 35.5 cycles, so the slowest stage allows 100 MHz / 36 = 2.78 M MCP hits/s against 2.0 M/s (50 cycles). The worst-event run offers an event every 48 cycles, 2,083 kHz at 10 ns, above the goal of 2000 kHz.
     - None
     - None needed
     - Unit benches at 10 ns (commit c93ae2d). The top-level workload and worst runs were not run on the 10 ns layout in this review
   * - T-7
     - Lane FIFO and Gray crossings at 100 M words/s per detector. Each lane brings at most half a word a core cycle and the merger pops one, at any phase, as at 12.5 ns. The read pointer can change every core cycle, 10 ns apart, and its bits arrive within the 5 ns bound, so a sample is never two codes apart. A stored word is read at least two core edges (20 ns) after its pointer is first sampled, against the 10 ns bound and 0.6 ns of skew. Trial 4 uses 1.90 ns of the Gray bound at ss.
     - None
     - None needed
     - Sign-off slack and crossings of the bounds (trial 4). Lane-to-ring sweep at 10 ns, no loss
   * - T-8
     - Address margin of C-3 on the new layout. A write at a stale address needs addr0's enable to see map_req fall while map_look and we0 both still see it high. Timed on trial 4, the enable samples the fall 0.78 to 0.97 ns ahead at ss and 0.16 to 0.30 ns at ff, and 0.08 ns at ff when the address paths take the early derate. The engine gate samples earlier still, so it cannot drop the edge alone. The margin is a difference of path delays and does not depend on the period, but a new layout can move it and no check holds it.
     - Low
     - As in C-3. A check in the flow that times the difference per layer and fails below zero would keep it for later layouts. Done after run 029 (``make addr-margin``, section 7). The check found the margin negative on the signed layout, -0.626 ns at ss and -0.208 ns at ff, and the ECO stage's delay cells ahead of addr0's enables made it +0.453 ns and +0.132 ns.
     - Timing queries of this review on trial 4. make addr-margin in runs 032 and 034
   * - T-9
     - Map write record and answer at 10 ns. The last map write is at most the third core_clk edge after core_rst_n falls, 30 ns plus 3.32 ns of insertion at ss and the record flop's path, about 35 ns. The answer samples the record at least about 48 ns after the pin, set by hclk (20 ns) through the core reset's copy, ERR1 and ERR2, which did not change. The rule of three core_clk edges after core_rst_n falls now needs 30 ns. The record's crossing bound is 10 ns against an hclk period of 20 ns.
     - None
     - None needed
     - Cut map write bench at 10 ns, 17,024 cases pass (commit c93ae2d). Sign-off slack of the bound and removal into the record's synchronizer, 0.152 ns at ff (trial 4)
   * - T-10
     - Reset release at 10 ns. Each lane's synchronizer releases its falling-edge flops half a period later, and the worst recovery is 1.259 ns at ss (lane 3's fall_frame). The reset pins meet their 10 ns bound, and the map port reset still releases two edges after the core reset.
     - None
     - None needed
     - Sign-off slack, recovery and removal at every corner (trial 4)
   * - T-11
     - Scan at 40 ns. The netlist of trial 4 has four lane chains of 301 flops, each with its 9 falling-edge flops first, an hclk chain of 99 and 15 core chains of 1,045 or 1,046. The map write record's flops are on the chains, the 200 spare flops are off, and no chain ends on a first stage. Shift setup is at least 0.791 ns at ss and hold 0.111 ns at ff.
     - None
     - None needed
     - Chain trace of this review on trial 4's netlist and sign-off slack in shift mode. The scan shift simulation was not run on that netlist
   * - T-12
     - Hold at ff after the upsizing at 10 ns. The worst functional hold is 0.111 ns (lane 3's rise_data[1] to a scan input), removal 0.152 ns, and lane capture hold at least 1.99 ns. None is below zero.
     - None
     - None needed
     - Sign-off slack at ff and the lane report (trial 4)
   * - T-13
     - Macro factor. ``make sram-margin`` on trial 4 with its SPEF at ss (read factor 1.84, setup factor 2.40) gives a worst setup of 2.038 ns at the electron ring's dout1[5] into the gatherer and a worst hold of 0.906 ns, with no failing path. The minimum period at the factor is 3.60 ns against 10 ns.
     - None
     - None needed
     - make sram-margin on trial 4, pass (this review)

7  Release 3.0 map address margin
=================================

The address margin check (``make addr-margin``) and the ECO stage's delay
cells ahead of the map address enables were reviewed by a reviewer with no
part in either, against the requirements, the plan's section 11, the RTL of
the layer and register units, the check's script and the ECO stage at
commits e58d71a and 142a26b. The reviewer read the RTL, reran the check on
release 3.0's earlier layout (runs 029 and 031) with sign-off's parasitics
and on the trial layout with the stage's own parasitics, checked one pair of
each corner by hand with ``report_checks`` and ``report_arrival``, timed the
new enable paths in both modes, and fed the check a missing, a truncated, a
header-only and a cut SPEF and a layout with map_look renamed. Sign-off
parasitics of the new layout, a timed simulation of the accept edge and the
metastability of map_look and we0 were not part of the review. The check
was changed for A-4, A-5, A-7 and A-8, the ECO stage's comments for A-12,
and the documents for A-1 and A-14. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Coverage
   * - A-1
     - Hazard model. A stale write needs a fall that map_look and we0 both miss while the address side takes it, so the margin is the look side's sampling point less the address side's and must not be negative. The check requires it against map_look and we0 each, which is stricter than needed. The other endpoints that the fall reaches are register block flops and engine gate copies that do not clock addr0, and none of them can make a stale write or a wrong record. hresetn alone also clears map_req, through the register block's crossing reset, and then the engine gate is not held open by the core reset.
     - None
     - The specification, section 12.1, names both resets. The check starts at map_req's output, so it covers both.
     - Review reading of the RTL
   * - A-2
     - Computation. det1 layer2 at ff, we0 against its engine gate copy, gives +0.2109 ns by hand, as the check printed, and the shared clock pessimism of det0 layer1 (0.0713 ns at ff, 0.1900 ns at ss) equals the one the timer uses. Every endpoint ends falling on both its max and min path, so the setup time of the max path belongs to the min path's transition. The clock tree holds no inverter, so the check's inverter handling was not exercised.
     - None
     - None needed
     - Hand check of this review
   * - A-3
     - The data path that both sides share from map_req's output is taken late on one side and early on the other (up to 0.06 ns at ff and 0.19 ns at ss), and the port's driving cell is not credited. The error is on the safe side.
     - Low
     - Kept and stated in the specification, section 12.1
     - None needed
   * - A-4
     - The first check took the enable's setup time as its sampling point. Counting its whole setup-to-hold window turns every layer of the earlier layout negative at ss, where the DE window is 0.32 ns.
     - Low
     - The enable's window counts (commit 0a46848)
     - make addr-margin on run 032's layout and in run 034
   * - A-5
     - Clock uncertainty was not counted. Both sides sample the same core_clk edge, so jitter is common, but the 0.05 ns hold uncertainty is the usual allowance for a same-edge race.
     - Low
     - The hold uncertainty counts, the setup uncertainty does not (commit 0a46848, specification, section 12.1)
     - make addr-margin on run 032's layout and in run 034
   * - A-6
     - Only ss_100C_1v60 and ff_n40C_1v95 are timed. Estimates at tt, ff_100C_1v95 and ss_n40C_1v60, on parasitics that do not match those libraries, are all positive, and ff_n40C_1v95 is the worst of the five.
     - Low
     - Listed (specification, section 12.1)
     - Estimates of this review only
   * - A-7
     - A SPEF with the seven delay cells' nets and four others removed passed without a warning, with the figures moved by up to 0.04 ns. A missing, truncated or header-only SPEF and a renamed map_look failed as they should.
     - Medium
     - A net without parasitics on any timed data or clock path fails the check (commit 0a46848). Seen to fail on a SPEF without one delay cell's net
     - Run record 031, section 3
   * - A-8
     - A layer could pass with no engine gate enable, with a register of the layer that samples map_req but is not map_look, we0 or addr0, or with two map_req registers of one bit, and bufinv would have been taken for a buffer.
     - Low
     - Each of these fails the check, and bufinv counts as an inverter (commits 0a46848, 448cb10)
     - make addr-margin in run 034
   * - A-9
     - The trial's logs came from the first form of the script.
     - Low
     - The records quote runs 032 and 034 only
     - Run records 031 and 034
   * - A-10
     - The trial's pass used the ECO stage's own extraction, which was up to 0.02 ns optimistic against sign-off's on the earlier layout.
     - Medium
     - Quoted only on sign-off's parasitics: +0.453 ns at ss and +0.132 ns at ff with the committed check, on run 032's layout and in run 034
     - make addr-margin on run 032's layout and in run 034
   * - A-11
     - The engine gate copies in front of addr0 now set the margin in every layer, at +0.132 to +0.330 ns at ff, and the delay cells do not move it. Finding T-8's statement that the gate cannot drop the edge alone no longer describes the limit. The RTL change of C-3, or a delay on the enables of those gate copies (4.13 ns of setup slack at ss), would raise it.
     - Medium
     - Listed (specification, section 12.1). Neither change was made for release 3.0, because the margin is positive with the window, the hold uncertainty and the shared path's pessimism counted
     - make addr-margin keeps it for later layouts
   * - A-12
     - The ECO is safe. The enables keep 2.93 ns of setup slack at ss and 0.92 ns of hold slack at ff, the block's worst setup and hold are unchanged, addr0's scan input is untouched and its shift paths keep their slack, the new nets' worst slew is 0.681 ns against 0.75 ns, and the cells stand 12 to 33 um from their loads. Two comments gave 4 ns of slack and 1.0 ns of delay at ss, where 2.93 ns and 1.38 to 1.48 ns were measured.
     - None (comments low)
     - Comments corrected (commit 17819e1)
     - Sign-off timing of runs 032 and 034
   * - A-13
     - The stage would put a second cell ahead of each group if it ran on a database that already holds the delay cells. It reads the finish stage's database, which holds none, and stops unless it finds exactly 48 enable pins.
     - Low
     - Not changed, because the stage always starts from the finish stage
     - None needed
   * - A-14
     - The specification, section 12, and findings C-3 and T-8 said that no check keeps the margin, and quoted 0.78 to 0.97 ns at ss from trial 4. The check measures the opposite sign on the signed layout of runs 029 to 031, where addr0's clock comes about 0.5 ns after we0's, through the engine gate. T-8's figures were not reproduced, and trial 4's database was no longer at hand.
     - Medium
     - Specification, section 12.1, and T-8's fix and coverage rewritten. Run records 031 and 034 added
     - This section
   * - A-15
     - The timer launches map_req's fall from its clock pin, while the real fall comes through its reset pin, whose output slew can differ. Most of the difference is common to both sides, but it was not quantified. Crosstalk is not modelled.
     - Low
     - Listed (specification, section 12.1)
     - None

8  Release 3.0 gather and crossing repairs
==========================================

Six defects of release 3.0 (D-1 to D-6) were repaired in one RTL change, and
the repair was reviewed by a reviewer with no part in it, against the
requirements, the plan, the defect cases and the RTL and documents of the
repair. The reviewer worked the cases through the RTL and showed each fault
with a short simulation (R3-1 to R3-6). Every fault was mended before the
layout of run 036, and each case became a unit test that fails on the RTL
that had the fault. One more fault of the repair, a stop at a word past the
window that discarded the other lane's last reads still in the read
pipeline, was found by the gather event bench and mended in the same way.
The defects and findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Coverage
   * - D-1
     - A lane quiet at step 1 was not needed, so a gather stopped at the other lane's word past the window, which the ring held ahead of the quiet lane's v1, v2 and w2. The event gave no word.
     - High
     - A gather ends when each lane has been seen past the window or its newest entry at launch has been read, or at cap (specification, section 3.3)
     - gather_tb test 10, gather_event_tb quiet lane cases, gather_lag_tb
   * - D-2
     - Younger hits of the other lane written more than K = 8 entries before the MCP word were never read and never counted.
     - High
     - Start marks per lane (specification, section 3.2), kept by a list of each lane's younger entries from release 3.2 (section 9)
     - gather_event_tb lag cases (10 and 40 stray hits), lane_merger_tb, gather_lag_tb
   * - D-3
     - The 6*D read limit counted entries that are not candidates, so an event with D hits on every end lost its last hits without a count.
     - High
     - No read limit
     - gather_tb tests 11 and 12, and the locked testbench's worst run, which counts all 6*D candidates of each event
   * - D-4
     - The units read WINDOW, COMBINE and LAYER at every step, so a write during an event gave words that neither value gives.
     - Medium
     - Each event takes one copy of each register (interface, section 6.1)
     - comb_tb TOL sweep and LAYER change, layer_tb test 7, top_tb COMBINE sweep, gather_event_tb WINDOW sweep
   * - D-5
     - hresetn cleared the core half of the crossing at once, and the configuration registers, counters and their clock gates sampled that fall between core_clk edges.
     - Medium
     - hresetn reaches the core half through a synchronizer on core_clk (specification, section 7)
     - make reset-crossing (23 groups flagged on release 3.0, none now), ahb_tb edge monitors
   * - D-6
     - core_rst_n cleared the hclk side's acknowledge synchronizer at once, and the state register and hrdata sampled the fall between hclk edges, so a read could end OKAY with stale data.
     - Medium
     - The acknowledge synchronizer takes hresetn alone
     - make reset-crossing, ahb_tb acknowledged-read test and edge monitors
   * - R3-1
     - With the MCP lane a steady four or more words behind, the first version's mark never moved, gathers grew to hundreds of reads, and once the mark chased the write pointer in-window hits were lost without a count.
     - High
     - A checkpoint moves the mark past entries that the other lane's progress has reached
     - gather_lag_tb case (a): at most 16 and 40 entries back at lags of 4 and 10 words
   * - R3-2
     - A start written in the push cycle was never marked expired, so its gather read overwritten entries.
     - High
     - The queue marks such an entry expired at the push
     - gather_lag_tb case (d)
   * - R3-3
     - A gather with a quiet lane read up to cap, so after a stall of the halves gathers grew without bound and MCP hits were dropped and expired.
     - High
     - The lane bounds of D-1
     - gather_lag_tb case (b)
   * - R3-4
     - A hit at exactly the MCP time was loaded or not depending on the lanes' lag.
     - Low
     - A word at the MCP time is never a candidate, in the RTL and the model
     - gather_lag_tb case (c)
   * - R3-5
     - After the D-5 repair the core half could take a request up to its third edge after hresetn fell, while the hclk side, already in reset and READY, loaded a pipelined transfer's address into the held fields. The old write then landed at the new address.
     - High
     - The hresetn pin closes the address load, and hresetn must stay low for three core_clk periods (interface, section 7)
     - ahb_tb hresetn sweep behind a pipelined write
   * - R3-6
     - The unit benches and the model had not followed the repair.
     - Low
     - Benches and model updated
     - make units, sign-off bench runs

9  Release 3.2 start-mark list
==============================

Release 3.1's start mark was exact over the last eight ring writes only, and
beyond them one checkpoint per lane moved it, so at a lane lag of L words it
trailed the first younger entry by about 2L entries. With both lanes full
and the MCP lane six words behind, the gathers read about 12 entries more
than they needed and the MCP queue overflowed. Release 3.2 keeps a list of
each lane's younger entries in its place (specification, section 3.2). The
list was reviewed by a reviewer with no part in it, against the
specification and the RTL, with a random checker of the merger alone that
compares every queued start with a shadow of the ring (merger_start_tb). The
defect and the findings are listed below. Release 3.3 replaces the list by
the start table of the specification, section 3.2, which has not had such
a review; the same random checker and the extra testbench's lane lag and
silent MCP lane runs judge it (record of runs 044 to 047). Release 3.4 puts
the block marks of the same section in place of the table's backstop
marks, also without such a review; the random checker, its silence case and the
extra testbench's late silent MCP lane runs judge them (record of runs 049
and 050). Release 3.5 keeps the block marks, brings the backstop marks back
beside them and holds every gather within the entries written in the last
two periods of 1,024 core cycles, again without such a review; the random
checker, the lane merger testbench's model of the periods and the extra
testbench's gap, wrap gap, low rate and lane lag runs judge them (record of
runs 051 to 053).

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Coverage
   * - L-1
     - Both lanes full, the MCP lane L words behind: 15, 67 and 108 of 377 MCP hits dropped at L = 6, 8 and 10, because the start trailed the first younger entry by about 2L entries.
     - High
     - A list of up to 11 younger entries per lane, with coded distances and time gaps, merged when full
     - Extra testbench lag runs (release 3.1 drops 8 and 48 of 359 at 6 and 8 words), gather_lag_tb trail bounds at lags of 4 to 40 words
   * - R4-1
     - A ring distance of 5 was coded as 6, so the start could land one entry after a younger entry, and a merge of distances adding to 5 wrapped the tail's correction to 63. Any uneven interleave of the lanes gives a distance of 5.
     - High
     - A distance of 5 is coded as 4
     - merger_start_tb distance-5 case and random run (300 of 300 seeds failed before)
   * - R4-2
     - An overwritten mark dropped the list and sat on the writer, which overwrote it again at every write, so every later MCP hit of the other lane expired until the lanes' order reversed.
     - Medium
     - The start follows the writer only until the other lane passes the lane's newest entry as it stood at the overwrite, and the list takes the entries written meanwhile
     - merger_start_tb overwrite case (40 of 40 MCP hits expired before, the first only now)
   * - R4-3
     - Merging two distances of 16 lost 16 while a new entry recovers at most 14, so from a steady lag of 60 words the mark drifted onto the writer.
     - Medium
     - A pair merges only if the next entry's distances add up to at most 16
     - merger_start_tb steady lags up to 70 words over 10,000 words
   * - R4-4
     - The merge choice moved down after an entry left in the cycle before. The reviewer found that a full list never merges in the cycle after an entry left, by reasoning and in 800 random runs, so that logic could never act.
     - Low
     - Removed
     - None needed

