Segre-RMU design review
=======================

The plan was checked against the requirements before design work by working
concrete cases through it. A second reading added the cases marked R2. The
table keeps each failing case, its severity, the fix, and the test or run
that covers it. Bench runs are named by their plusargs (test=NAME).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - With one tree node a word, an update over columns 1 to 254 reads and
       writes 17 nodes, so a dense event takes about 4,350 cycles against the
       2,640 goal.
     - serious
     - Eight child slots a word (4, 8, 8 columns; 36 words in SRAM and the root
       in a register), so an update reads and writes at most four words each.
       An add needs no tree search.
     - Access count in the plan (Sweep engine); test=workload checks
       MODULE_CYCLES_MAX at most 640 and event_cycles at most 2,640.
   * - Tie cells, clock buffers and hold cells could make three engines the
       nearest to 31,000 cells, and three miss the drain goal (3,840 cycles).
     - serious
     - N_ENGINES is chosen within 4 to 6; four stands if it is already over.
     - Cell counts by unit at the first synthesis and placement, in the runs
       table.
   * - A link that stops sending holds its event open for ever, and a mask
       write waits for a boundary that never comes.
     - serious
     - Link disables apply at once; an event is closed after TIMEOUT cycles
       and the links that had not ended are logged.
     - test=review (silent link, link disabled mid-event).
   * - Two AHB writes one hclk cycle apart can tear the configuration, and a
       core reset alone leaves core and registers disagreeing.
     - serious
     - Crossing register held until acknowledged, toggle handshake, core
       shadow, and a fresh copy after either reset.
     - test=ahb (back-to-back writes during traffic); test=resets (applied
       configuration after each reset alone).
   * - A synchronized hresetn loses the first AHB transfer after its release.
     - serious
     - hclk flops take hresetn directly; its release is timed as recovery and
       removal against hclk.
     - test=resets and test=review (write and read in the first hclk cycle
       after hresetn).
   * - Scanned reset synchronizers reset the domain during shift.
     - serious
     - In scan_mode each reset synchronizer passes its input straight
       through.
     - Scan shift simulation of the stitched netlist (make scan-shift), run
       on the final netlist by make signoff.
   * - After a core reset alone, links that restart mid-event stay out of
       step.
     - serious
     - Tags compare modulo 256; words ahead wait, words behind are dropped;
       both are counted and logged.
     - test=resets (rst_n alone mid-event, output correct from the second
       event); test=directed (tags case).
   * - The clipper turns ROIs outside the module into slivers.
     - serious
     - ROIs wholly outside or with start after end are dropped; only the rest
       is clamped.
     - Model self-test and test=directed (clip case at every edge).
   * - A full module has no path to the output.
     - serious
     - The sorter sends a full-readout token through the output merge.
     - test=directed (overflow case, alone and in a dense event).
   * - ERROR with zero wait states breaks AHB-Lite.
     - minor
     - Two-cycle ERROR for every access that is not a word.
     - test=ahb (byte, halfword and misaligned accesses).
   * - With every link disabled, empty events close without end.
     - minor
     - An event opens only on a word from an enabled link.
     - test=review (mask of zero, no output).
   * - The drain count left out the load of each module's ROIs.
     - minor
     - The 640-cycle module budget includes the load.
     - As the first row.
   * - Five engines drain no faster than four.
     - minor
     - Noted in the sizing rule.
     - None beyond the sizing record.
   * - R2: a stale word of an event that the timeout closed opens that event
       again; and a word two events ahead opens its event before the one that
       the other links have queued.
     - serious
     - A link that the timeout cut off owes the closed event, and every
       event that closes while it stays cut off, kept as an owed flag for
       each of the 256 tags, whatever the jumps and restarts between them.
       Its words with an owed tag are dropped whether an event is open or
       not, a late end-of-event word ends the owed event with its own tag,
       and any other word ends the state. A word with a tag that the link
       does not owe is never late. A new event opens on the oldest tag waiting at
       an enabled link, whatever its tag, so a pause of every link or a
       restart of the tags loses or splits no event.
     - test=review (cases a and b); test=resume (a pause of 190 events with
       every link disabled, a restart of the tags, and the cut-off links);
       test=restart (a restart after a timeout, with the late words after
       the restart, never sent, and at the closed event's own tag; three
       and four events cut off in a row; a restart behind an event whose
       late words stopped part-way, with the new run before and after the
       other links'; a restart 1 to 20 tags behind a closed event and a jump
       of 20 to 100 followed by a restart into the gap, each with the
       cut-off link's new run before and after the other links'; three
       events apart with late words newest first, and a restart into owed
       events); test=owed (each link cut off from three events with two
       jumps of 20 to 60 or two restarts of 8 to 40 between them, its late
       words and next six parts before and after the other links').
   * - R2: ROIs crossed by many narrow bands need long coverage searches, so
       a module can exceed 640 cycles.
     - serious
     - Adds need no search; a remove reads each needed word once, words just
       written come from registers. The plan's cycle bound derives at most
       27n + 10 + 3 floor(n^2/4) cycles, 634 for 16 ROIs, with the output
       ready (Sweep engine, Cycle bound).
     - test=directed (geometry case with the crossing pattern, 506 cycles,
       and the bound case, 519 cycles as derived); every run that drains
       modules checks MODULE_CYCLES_MAX against 640.
   * - R2: clearing every engine enable stalls the drain, and setting it again
       waits for an event boundary that cannot come.
     - serious
     - Engine enables apply at once to new dispatches; a busy engine finishes
       its module.
     - test=review (case c).
   * - R2: hresetn has no arrival budget, so its recovery and removal are not
       timed.
     - serious
     - hresetn has an input delay of 0 to 9 ns against hclk in the func
       constraints; recovery and removal are reported at both corners.
     - Placed timing report and the early sign-off run.
   * - R2: a link enabled again joins in the middle of its own event and
       silently loses ROIs.
     - serious
     - After an enable, the link's words are discarded and counted through
       its next end-of-event word.
     - test=review (case d).

Revision 2
----------

The plan for revision 2, a metal-only change on release 1.3's base layers
(Segre-RMU interface, Revision 2), was read for faults before the change was
made. The rule itself held in every bus case worked through it: pipelined
transfers through the ERROR's first cycle, back-to-back errors, an errored
write behind an RW write, the read-after-write view, the configuration copy,
LOG_DATA, the first cycle after hresetn and scan shift. The plan's faults are
below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Whole cones remapped onto spares. The ID bits' read-data cones hold
       the STATUS compare of 24 configuration bits, the 16-entry log mux and
       the counter select, well over 150 cells with about 30 mux2 or a22oi,
       against one of each a group and seven groups within about 570 um of
       the AHB pins.
     - serious
     - Patch at the four D pins whose function changes, with the base cones
       kept: ten spare gates.
     - The changed-register comparison and the mapping table in the ECO
       record; equiv in the revision 2 sign-off.
   * - An incremental route of the changed nets opens or moves the clock
       trunks, since the patch lies where the clk root rises.
     - serious
     - The patch nets are routed in a scratch session in which every other
       net is held as special wiring, and their wires are spliced into the
       patched database.
     - The net-by-net wiring comparison in the ECO record; routing,
       clock-route and frozen in the revision 2 sign-off.
   * - Antenna repair adds diodes. A 360 um patch net into a nor2 input
       reaches a ratio near 300 against 200, and a diode would be a new cell.
     - minor
     - No diode round. A net over the ratio is routed again.
     - check_antennas in the scratch route and on the spliced database;
       antenna and frozen in the revision 2 sign-off.
   * - One views folder cannot pass rebuilt for both configurations, because
       the ECO changes the AHB input arcs in the Liberty.
     - minor
     - Revision 2 has its own views folder and rebuilt entries. Its LEF is
       compared with release 1.3's.
     - rebuilt in both sign-off configurations; the LEF comparison in the
       ECO record.
