Segre-RMU interface
===================

Segre-RMU takes regions of interest (ROIs) for one event from four track-finder
links, clips them to their module, and sends out, module by module, a set of
disjoint rectangles whose union is exactly the union of the clipped ROIs. This
manual specifies what is seen at the ports and registers of ``segre_rmu``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - clk
     - in
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - rst_n
     - in
     - async
     - core reset, active low
   * - hclk
     - in
     -
     - AHB-Lite fabric clock, 50 MHz, asynchronous to clk
   * - hresetn
     - in
     - hclk
     - fabric reset, active low, released synchronously to hclk
   * - linkN_data[63:0]
     - in
     - clk
     - ROI word of link N (N = 0 to 3)
   * - linkN_valid
     - in
     - clk
     - linkN_data holds a word
   * - linkN_ready
     - out
     - clk
     - the word is taken at this edge when linkN_valid is also high
   * - merged_data[63:0]
     - out
     - clk
     - output word
   * - merged_valid
     - out
     - clk
     - merged_data holds a word
   * - merged_ready
     - in
     - clk
     - the word is taken at this edge when merged_valid is also high
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hrdata[31:0], hresp
     - out
     - hclk
     - AHB-Lite slave outputs
   * - scan_en, scan_mode
     - in
     -
     - scan shift enable and test mode, 0 in functional use
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - shift clock
     - scan chain ends; scan_out is 0 in the RTL

Both handshakes are valid/ready: a word moves on a rising clk edge at which
valid and ready are both high. A sender must hold valid and the data until the
word moves. linkN_ready and merged_valid come from registers.

Input word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - event tag
   * - [55:52]
     - module (0 to 15)
   * - [51]
     - end of event
   * - [50:48]
     - reserved, ignored
   * - [47:36]
     - row start, 12-bit two's complement
   * - [35:24]
     - row end
   * - [23:12]
     - column start
   * - [11:0]
     - column end

A word with the end-of-event bit set closes the link's part of the event named
by its tag and carries no ROI. Its module and bounds are ignored. Every link
ends each event with such a word, even when it had no ROI for it.

A module covers rows 0 to 767 and columns 0 to 255. An ROI is dropped by the
clipper when row start > 767, row end < 0, column start > 255, column end < 0,
row start > row end or column start > column end (all compared as signed
numbers). Every other ROI is clamped to rows 0 to 767 and columns 0 to 255 and
goes on with the module, tag and clamped bounds. A dropped ROI is counted in
CLIP_DROPS and has no other effect; in particular its tag is not examined.

Output word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - rectangle and full readout
     - end of event
   * - [63:56]
     - event tag
     - event tag
   * - [55:52]
     - module
     - 0
   * - [51:50]
     - kind: 0 rectangle, 1 full readout
     - kind: 2
   * - [49:40]
     - row start
     - word count, bits [35:26]
   * - [39:30]
     - row end
     - word count, bits [25:16]
   * - [29:22]
     - column start
     - word count, bits [15:8]
   * - [21:14]
     - column end
     - word count, bits [7:0]
   * - [13:0]
     - 0
     - 0

The end-of-event word carries in [49:14] the number of rectangle and
full-readout words of its event, so [49:14] is a 36-bit count. Kind 3 is never
sent. A full-readout word covers rows 0 to 767 and columns 0 to 255.

Rectangles of a module
----------------------

For each module of an event the block sends the canonical rectangle set of the
module's accepted, clipped ROIs. Take the covered set to be the union of the
ROIs. In each row, the covered columns fall into maximal runs (a run is a range
of covered columns with uncovered or absent columns on both sides). A
rectangle (r0, r1, c0, c1) belongs to the canonical set exactly when [c0, c1]
is a maximal run in every row from r0 to r1, and is not a maximal run in row
r0 - 1 or in row r1 + 1. The rectangles are disjoint and cover the union
exactly, and no other set of rectangles meets this rule.

Within a module, rectangles leave in ascending order of row end. Rectangles
with the same row end leave in an order that is free.

Events
------

An event opens when the bucket writer takes a word from an enabled link while
no event is open. The event takes the tag of the oldest tag waiting at the
heads of the enabled links (the smallest distance ahead of the last closed
tag, modulo 256). Before the first event after a core reset, every tag counts
as ahead and the first word seen decides; where several links present a word
in that cycle, which of them decides is free. An ROI with the open event's tag is
filed under its module. An end-of-event word with the open tag ends that link's
part. The event closes when every enabled link has ended its part. A disabled
link, and a link that is joining (see below), counts as ended.

Tags are compared modulo 256. For a word with tag t against the open event's
tag T, d = (t - T) mod 256:

.. list-table::
   :header-rows: 1

   * - d
     - name
     - action
   * - 0
     - current
     - filed, or ends the link's part if end of event
   * - 1 to 127
     - ahead
     - ends the link's part; the word stays at the head of the link until an
       event opens, and is then examined again; counted in TAG_AHEAD and
       logged once per word
   * - 128 to 255
     - behind
     - dropped, counted in TAG_BEHIND and logged

After a link has ended its part, its next word waits until the event closes.

A link that had not ended its part when the timeout closed event L is cut off
from L and owes its late words of L. A link that stays cut off owes every event
that closes meanwhile, since each of them closes by the timeout without its
part. The link keeps an owed flag for each of the 256 tags, so it owes every
such event, however many runs of tags they form and whatever jumps or restarts
of the tags lie between them. A cut-off from an event whose tag the link
already owes changes nothing.

Each word of the link with an owed tag is a late word: it is dropped, counted
in TAG_BEHIND and logged, whether an event is open or not. A late end-of-event
word ends the state for the owed event with its own tag. Any other word of the
link ends the state for every owed event and is taken as from any other link.
A disabled link owes nothing.

So late words never open an event again and are never filed in another event,
however many events in a row the link was cut off from and in whatever order
its late words come, and a word with the tag of an event that the link does
not owe is never late, whether the tags jumped or restarted ahead of, behind or
between the owed events. A link that stops inside L and starts again loses
nothing once its words carry tags that it does not owe, whether its new run
begins before the other links' or after them. Every word that is not dropped
can open an event whatever its tag, so events are taken after a pause of any
length and after a restart of the tags.

Since a late word is known by its tag alone, three cases cannot be told apart
from a new run, and are taken as follows:

* A link that never sends its late words of an owed event and starts again at
  that event's tag has its words there taken as late words, until its first
  word with a tag that it does not owe.
* A word with a tag that the link does not owe, among its late words, such as
  a word behind L among its late words of L, ends the state as any other word
  does. It is taken as the first word of a new run, and so are the late words
  after it: they are filed, open an event or are dropped by their tags as the
  words of any other link, and an event that they open leaves again.
* A cut-off from an event whose tag the link already owes, after a restart of
  the tags at an owed tag or more than 256 cut-off events in a row, leaves the
  tag owed once, and the link's late end-of-event word with that tag ends it
  for both events.

An event that stays open for more than TIMEOUT clk cycles is closed as if
every enabled link had ended. The links that had not ended are logged with
the event's tag, and TIMEOUTS counts the event. A TIMEOUT of 0 turns the
timeout off.

An event holds at most 16 ROIs a module. The 17th ROI of a module is dropped
and logged, and sets the module's full flag; later ROIs of that module in the
event are dropped without a log entry. Every dropped ROI counts in
OVERFLOW_DROPS. A full module yields exactly one full-readout word and no
rectangles.

Each closed event produces its words in order: for every module that has
accepted ROIs, its rectangles or its full-readout word, then one end-of-event
word. Modules of one event may interleave with each other, and events never
interleave. A closed event with no ROI yields only its end-of-event word. With
every link disabled no event opens and nothing is sent.

Link enable and disable
-----------------------

LINK_ENABLE bit N governs link N. A clear bit takes effect as soon as it
reaches the core: the link counts as ended, its buffer is flushed, and its
words are then accepted without back-pressure and discarded, each counted in
DISABLED_DISCARDS. A set bit takes effect at the next event boundary (while
no event is open). The link then joins: it keeps discarding its words, counted
in DISABLED_DISCARDS, through its next end-of-event word, and takes part from
the event after that. So a link never joins in the middle of one of its own
events. A link that finishes joining while an event is open counts as ended
for that event, unless the end-of-event word that ended its join is behind
that event; it then takes part in it. The words of a disabled or joining link
count only in DISABLED_DISCARDS, also those that the clipper would drop.

Words that a disable flushes from the link buffer are not counted. The words
that the clipper stage holds (at most two) are discarded and counted. The first
configuration copy after a core reset makes its enabled links take part at
once, without joining.

Engines
-------

ENGINE_ENABLE bit E governs sweep engine E, for E below N_ENGINES. A bit takes
effect as soon as it reaches the core, and applies to the dispatch of new
modules: a disabled engine takes no new module, and an engine disabled while
busy finishes its module. With every engine disabled, modules wait (whether
full-readout words leave meanwhile is free), and setting a bit again resumes
the drain.

Throughput
----------

A sweep engine finishes a module within 40 clk cycles for each of its ROIs,
counted from taking it and the load included (640 for 16). With four engines a dense
event of 16 modules of 16 ROIs leaves, end-of-event word to end-of-event word,
in at most 2,640 clk cycles when every link is valid and merged_ready is high.

Register map
------------

The slave decodes haddr[11:2]. Word reads, and word writes to LINK_ENABLE,
ENGINE_ENABLE and TIMEOUT, complete with zero wait states and an OKAY
response (a word access has hsize = 2 and haddr[1:0] = 0). Every other access
that is selected (hsel, hready and htrans[1] high) gets the two-cycle ERROR
response: hreadyout low and hresp high, then hreadyout and hresp high. This
covers accesses of other sizes and word writes to the read-only registers,
LOG_DATA and every unlisted address. An access that errs has no effect.
Unlisted addresses read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 0x524D5502
     - block identifier
   * - 0x004
     - LINK_ENABLE
     - RW
     - 0xF
     - [3:0] link enables
   * - 0x008
     - ENGINE_ENABLE
     - RW
     - all ones
     - [N_ENGINES-1:0] engine enables
   * - 0x00C
     - TIMEOUT
     - RW
     - 8192
     - [15:0] event timeout in clk cycles, 0 turns it off
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] a configuration copy waits for the core's acknowledge; [1] the
       registers differ from the last copy, from a write until the copy that
       carries it starts; [12:8] log entries waiting (as seen in hclk)
   * - 0x014
     - CONFIG
     - RO
     - 0x00000004
     - [7:0] N_ENGINES
   * - 0x020
     - EVENTS
     - RO
     - 0
     - events closed
   * - 0x024
     - ROIS
     - RO
     - 0
     - ROIs filed in a bucket
   * - 0x028
     - CLIP_DROPS
     - RO
     - 0
     - ROIs dropped by a clipper
   * - 0x02C
     - OVERFLOW_DROPS
     - RO
     - 0
     - ROIs dropped because their module was full
   * - 0x030
     - TAG_AHEAD
     - RO
     - 0
     - words found ahead of the open event
   * - 0x034
     - TAG_BEHIND
     - RO
     - 0
     - words dropped as behind
   * - 0x038
     - DISABLED_DISCARDS
     - RO
     - 0
     - words discarded from disabled or joining links
   * - 0x03C
     - TIMEOUTS
     - RO
     - 0
     - events closed by the timeout
   * - 0x040
     - RECTANGLES
     - RO
     - 0
     - rectangle and full-readout words written into the output FIFO
   * - 0x044
     - LOG_LOST
     - RO
     - 0
     - log entries lost because the log was full
   * - 0x048
     - MODULE_CYCLES_MAX
     - RO
     - 0
     - the most clk cycles that a sweep engine has taken over one module, from
       its start to its last rectangle, not counting cycles in which a
       rectangle waited for the output merge; saturates at 0xFFFF
   * - 0x060
     - LOG_DATA
     - RO, pops
     - 0
     - oldest log entry; a read removes it. Reads 0 when the log is empty.

Bits above a register's field read 0 and ignore writes.

Counters are 32 bits and wrap. They count in clk and are read from a snapshot
that the core refreshes continuously through a handshake, so a read never
waits. All counters of one snapshot are from the same clk cycle, and a
snapshot is at most 32 clk cycles plus 8 hclk cycles old when read. A core
reset clears the counters. A fabric reset alone leaves them counting, and the
registers read 0 until the first snapshot after it arrives.

Log entry (LOG_DATA):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - kind: 1 module full, 2 tag ahead, 3 tag behind, 4 timeout
   * - [27:20]
     - tag of the word (kinds 1 to 3) or of the event (kind 4)
   * - [19:16]
     - module (kind 1), else 0
   * - [15:12]
     - link (kinds 1 to 3, as a number), or the mask of links that had not
       ended (kind 4)
   * - [11:8]
     - 0
   * - [7:0]
     - open event's tag (kinds 1 to 3; the last closed tag while none is
       open), else 0

The log holds 16 entries. An entry that finds it full is lost and counted in
LOG_LOST.

Configuration crossing
----------------------

LINK_ENABLE, ENGINE_ENABLE and TIMEOUT are held in hclk. The hclk side copies
all three into a crossing register and signals the core, then makes no new
copy until the core has acknowledged. A write that arrives meanwhile is read
back at once, and reaches the core with the next copy, together with every
other write made by then. The core therefore sees only whole copies, each
equal to the register values at one hclk edge. A write that leaves all three
values as they were makes no copy. The core applies a copy as the
sections above say: link disables and engine enables at once, link enables
and the timeout at the next event boundary.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - rst_n
     - 80 ns with both clocks running
     - the whole clk domain: link buffers, buckets, engines, output, counters
       and the core's configuration shadow; the crossing structures on both
       sides (log pointers, configuration and snapshot handshakes)
   * - hresetn
     - 80 ns with both clocks running
     - the hclk domain: registers to their reset values, the slave idle; the
       crossing structures on both sides

While rst_n is low and until its release has passed the core's two-stage
synchronizer, linkN_ready and merged_valid are low. The core opens no event
until it has received the first configuration copy after its reset, and the
hclk side makes that copy on its own within 8 hclk cycles after either reset
ends, so the core and the registers agree. Words that arrive before that copy
wait for it, and are then handled as if they had arrived after it. An hresetn alone returns the
registers to their reset values, and the core takes those values with that
copy; traffic goes on meanwhile. During hresetn low, hreadyout is high, hresp
is low, hrdata is 0 and no transfer is taken. The hclk flops take hresetn
without a synchronizer, so a transfer in the first hclk cycle after hresetn
rises completes normally. A log read and a counter read in that cycle see the
log and the counters as cleared.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - four links with words in one cycle
     - the bucket writer takes one word a cycle in round-robin order; the order
       of ROIs within a module is free, since the output depends only on the
       set
   * - two ROIs of one module at once
     - they take consecutive slots; which is the 17th is free
   * - AHB write and the configuration copy in one hclk cycle
     - the copy takes the values before the write
   * - LOG_DATA read and a new log entry in one cycle
     - the read returns the oldest entry; the new one is kept
   * - timeout and the last end-of-event word in one cycle
     - the event closes once, counted as a timeout only if the timeout came
       first in that cycle's order (the end-of-event word is examined first)
   * - engine and full-readout requests at the output merge
     - round robin; the order between modules is free

Errored writes
--------------

A selected word write to any address but LINK_ENABLE, ENGINE_ENABLE and
TIMEOUT is called an errored write. No register, counter, log entry or STATUS
bit changes because of it, the log is not popped and no configuration copy is
made for it. It meets other requests as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - errored write right behind a write to an RW register
     - the RW write completes with OKAY and takes effect, then the errored
       write gets the ERROR and leaves the register as written
   * - errored write right behind a read
     - the read completes with OKAY and its data (a LOG_DATA read pops one
       entry), then the errored write gets the ERROR
   * - a transfer whose address phase falls in the first cycle of the ERROR
     - hready is low in that cycle, so the address phase is not taken. The
       master repeats it in the second cycle, where it is taken, or cancels it
       there with an IDLE transfer, as AHB-Lite provides. A cancelled LOG_DATA
       read does not pop.
   * - read or RW write right behind an errored write
     - taken in the second cycle of the ERROR, and completes with OKAY. A read
       sees every register as the errored write found it.
   * - errored write while a configuration copy is waiting
     - no new copy is made for it and STATUS is unchanged. The waiting copy
       completes as it would without the write.
   * - word write to LOG_DATA
     - ERROR and no pop, so the next LOG_DATA read returns the oldest entry
   * - access in the first hclk cycle after hresetn rises
     - the rule applies from that cycle, since transfers there complete
       normally. An errored write leaves the registers at their reset values.
   * - access in the first hclk cycle after rst_n rises
     - rst_n leaves the slave and its registers as they are, so the rule
       applies as in any other cycle. An errored write makes no copy beyond
       the one that follows the reset.

Scan
----

In functional use scan_en and scan_mode are 0. With scan_mode high every reset
synchronizer passes its reset input straight through. Every gate's test enable
is scan_en.
