Interface
=========

This is what the block shows at its ports and in its registers. A testbench written from
it, with the bit-accurate model for the soft values, can check every port. Cycle counts are
in core_clk unless they are given in hclk.

The block takes derotated samples of one paired burst at a time on its ingress port, gives
each burst to one of four engines, and sends four soft values a word on its egress port in
slot and carrier order. Software reaches the training and pairing tables, the commit of a
new table version and the status counters through a 32-bit AHB-Lite slave on its own clock.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - core_clk
     - in
     -
     - 140 MHz core clock. It must run while core_rst_n is asserted.
   * - core_rst_n
     - in
     - none
     - Core reset, active low, asynchronous. Both its edges are synchronized inside.
   * - hclk
     - in
     -
     - 70 MHz AHB-Lite clock, asynchronous to core_clk.
   * - hresetn
     - in
     - hclk
     - AHB-Lite reset, active low. It is asserted asynchronously and released on an hclk
       rising edge.
   * - ingress_valid
     - in
     - core_clk
     - A word is offered.
   * - ingress_ready
     - out
     - core_clk
     - The block takes the offered word at this edge. Leaves a register.
   * - ingress_data[47:0]
     - in
     - core_clk
     - Sample word, see *Ingress words*.
   * - ingress_tag[7:0]
     - in
     - core_clk
     - First-word flag, slot parity and carrier.
   * - egress_valid
     - out
     - core_clk
     - A word is offered. Leaves a register.
   * - egress_ready
     - in
     - core_clk
     - The neighbor takes the offered word at this edge.
   * - egress_data[31:0]
     - out
     - core_clk
     - Tag and four soft values, see *Egress words*.
   * - slot_strobe
     - in
     - core_clk
     - Each rising edge begins a slot. High for at least one cycle and low for at least one
       cycle between strobes.
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     - hclk
     - AHB-Lite slave inputs. There is no hburst, hprot or hmastlock.
   * - hreadyout, hrdata[31:0], hresp
     - out
     - hclk
     - AHB-Lite slave outputs. Each leaves a register.
   * - scan_en
     - in
     - none
     - Scan shift. Tied to 0 in functional use.
   * - scan_in[8:0], scan_out[8:0]
     - in, out
     - both
     - Scan chains 0 to 7 on core_clk and chain 8 on hclk.

A transfer on ingress or egress takes place at a core_clk rising edge where valid and ready
are both 1. The sender holds its word and its valid while ready is 0. egress_valid and
egress_data change only at core_clk edges and hold while egress_ready is 0.

Ingress words
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ingress_data[11:0]
     - antenna 0 I (stream 0), 12-bit two's complement
   * - ingress_data[23:12]
     - antenna 0 Q (stream 1)
   * - ingress_data[35:24]
     - antenna 1 I (stream 2)
   * - ingress_data[47:36]
     - antenna 1 Q (stream 3)
   * - ingress_tag[5:0]
     - carrier, 0 to 47
   * - ingress_tag[6]
     - slot parity: the bursts of slot k carry k mod 2, so the neighbor toggles it every slot
   * - ingress_tag[7]
     - 1 on the first word of a burst

The samples are already derotated. A burst is 156 consecutive words of one carrier, word 0
being burst symbol 0. The bursts of a slot arrive after that slot's strobe in increasing
carrier order. Only the first word's carrier and parity are used. The training sequences
occupy burst symbols 61 to 86.

Egress words
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - egress_data[5:0]
     - soft value 4w (the oldest of the word)
   * - egress_data[11:6]
     - soft value 4w + 1
   * - egress_data[17:12]
     - soft value 4w + 2
   * - egress_data[23:18]
     - soft value 4w + 3
   * - egress_data[29:24]
     - carrier
   * - egress_data[30]
     - user: 0 for user 0 (training set 1), 1 for user 1 (training set 2)
   * - egress_data[31]
     - last: 1 on the burst's final egress word, user 1 word 28, and 0 on all others

A paired burst gives 116 soft values per user, so 29 words for user 0 followed by 29 words
for user 1, words w = 0 to 28 in order. Soft value q (0 to 115) belongs to burst symbol 3 + q
for q below 58 and to symbol 87 + (q - 58) otherwise, so the tail and training symbols carry
none. A soft value is 6-bit two's complement in -31 to +31. A positive value means bit 0
(symbol +1) and its magnitude is the confidence. Bursts leave egress in the order in which
they were given to engines, which is their ingress order with dropped bursts left out.

Tables
------

The training table holds 16 sequences of 26 bits. Entries 0 to 7 are set 1 and entries 8 to
15 set 2. Bit i of an entry is training symbol i in time order (bit 0 first), where 0 stands
for +1 and 1 for -1. The pairing table holds one entry per carrier.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pairing bits
     - Field
   * - [3:0]
     - user 1 sequence, an index into the training table
   * - [7:4]
     - user 0 sequence, an index into the training table
   * - [8]
     - valid. A burst on a carrier whose entry is not valid is dropped.

The hardware does not check that user 0 points into set 1 and user 1 into set 2. The job
carries training entry [7:4] as sequence_0 and entry [3:0] as sequence_1.

The tables exist four times. Software writes the shadow copy in hclk. A commit copies the
shadow into the spare one of two active banks in core_clk, and then into the committed image
in hclk, which is what the core reloads after its own reset. Neither the shadow nor the
committed image is cleared by either reset.

Ingress rules
-------------

A word with ingress_tag[7] = 1 opens a burst on carrier ingress_tag[5:0]. The burst is
complete after its 156th word. Words are never refused for their content. Every word
offered is taken when ingress_ready is 1, and the cases below only decide where it goes.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Case
     - Outcome
     - Counted in
   * - first word on a carrier above 47
     - The whole burst is taken and dropped. It uses no engine, gives no egress and takes no
       part in slot counting.
     - BURSTS_BAD_CARRIER
   * - first word on a carrier whose pairing entry is not valid in the burst's bank
     - The whole burst is taken and dropped. It uses no engine and gives no egress, but it
       counts in the slot rules.
     - BURSTS_UNPAIRED
   * - first word while fewer than 156 words of the open burst have arrived
     - The open burst is padded with zero words to 156 (ingress_ready is 0 meanwhile) and
       processed normally, with its 58 egress words. The new word then opens its burst.
     - BURSTS_PADDED
   * - word with tag[7] = 0 after the 156th word of a burst
     - dropped
     - WORDS_DROPPED
   * - word with tag[7] = 0 while no burst is open (after reset)
     - dropped
     - WORDS_DROPPED
   * - continuation word whose tag[5:0] differs from the burst's carrier, in a burst given
       to an engine
     - taken into the burst as usual
     - WORDS_MISMATCHED

A short burst is closed only by the next first word, so the last burst before a pause stays
open until then. Bursts accepted by an engine are counted in BURSTS_ACCEPTED, and a burst
whose 58th egress word has left is counted in BURSTS_COMPLETED.

ingress_ready is 0 while the port holds the first word of a burst and no engine has a free
burst store or no reorder reservation is free, while a short burst is being padded, while the
tables are being reloaded after core_rst_n, and while a burst waits for a commit copy (see
*Slots and commits*). The words of a burst that an engine has taken, or that is being
dropped, are taken whatever the stores and reservations, so eight bursts can be in flight.

Slots and commits
-----------------

Every burst of one slot is processed with one table version, however late it is scheduled.
The core does not number slots. It finds where each slot begins in the ingress stream, and a
commit changes the bank only at such a point. For this the neighbor must keep four rules in
every slot k:

* Every burst of slot k carries k mod 2 in ingress_tag[6].
* The bursts of slot k arrive in increasing carrier order, and all of them before the first
  burst of slot k + 1.
* The first word of the slot's first burst is offered at the ingress pins after strobe k and
  before strobe k + 1, unless ingress_ready holds the neighbor back.
* The first word of each of its other bursts is offered before strobe k + 2, so a burst is
  at most one slot late.

Each burst is judged in the first cycle in which its first word is offered (ingress_valid 1
with ingress_tag[7] 1 and a carrier of at most 47), however long it then waits to be taken,
for its lookup, for the copy or for an engine. Lookups are made one at a time in stream order.
A strobe counts before a burst if the pin register takes the strobe's rising edge two or more
core_clk edges before the pins first offer the burst's first word, and after it otherwise.

A burst begins a slot in the stream if it is the first burst after core_rst_n, if its parity
differs from the previous burst's, if its carrier is not above the previous burst's, or if
two strobes have passed since the previous burst's slot began cleanly and no burst has waited
for an engine or a reservation since. A slot begins cleanly at any burst but the first after
core_rst_n. Any other burst belongs to the previous burst's slot and uses its bank. Bursts on
carriers above 47 take no part, while unpaired bursts do. For example, slot 6 with bursts on
carriers 3 and 20, an empty slot 7 and slot 8 with a burst on carrier 30 give three bursts.
If slot 6 began cleanly and nothing waited since, the third begins a slot by the last rule.

A slot that begins normally belongs to the last strobe. The core's own waits, when egress is
held off, can push a slot's first burst past the next strobe. The core therefore learns the
parity of the current slot from a slot that begins after a strobe at which ingress_valid was
0, other than the first after core_rst_n, and flips it at every strobe. Once it is known, a
slot that begins with the other parity belongs to the strobe before.

A commit proceeds as follows.

1. Software writes CONTROL_COMMIT. commit_pending is set and a request crosses to core_clk.
   From this write until the commit ends, shadow writes get ERROR.
2. The core takes the request at the first slot_strobe rising edge at which the spare bank is
   free, which is when no earlier commit is still waiting for its slot.
3. The core copies the shadow into the spare bank, one entry a cycle: training entries 0 to
   15, then pairing entries 0 to 47, 64 cycles in all. It then acknowledges.
4. On the acknowledge the hclk side copies the whole shadow into the committed image, sets
   committed_valid and clears commit_pending, all at one hclk edge.
5. The first burst that begins a slot belonging to that strobe or a later one switches the
   core to the new bank, and every later burst uses it. The old bank becomes the spare. Such
   a burst that reaches its lookup while the copy is still running waits for it, holding
   ingress_ready at 0 once the ingress buffer is full.

Late bursts of the slot before that strobe continue their slot, so they keep the old bank
however long the pause before them, and the next slot's first burst switches.

The core cannot resolve the inputs below. None of them splits a slot, because the bank
changes only where a slot begins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Outcome
   * - After slot j, one or more empty slots and then a slot of slot j's parity whose first
       carrier is above slot j's last, when slot j did not begin cleanly or a burst has
       waited for an engine since
     - The later slot is taken as part of slot j and uses its bank. A commit taken between
       them applies from the slot after.
   * - A slot's first burst pushed past the next strobe by our own waits while the parity of
       the current slot is not yet known, which is only after core_rst_n
     - The slot is taken to belong to the later strobe and uses the tables of a commit
       taken there.
   * - A burst pushed past two strobes, which needs egress held off for more than a slot
     - A slot that begins then may be taken to belong to the wrong strobe and use the
       tables of the commit before or after its own. A late burst that continues its slot
       keeps its slot's bank.

A core reset is the one case in which a slot's bursts can use two versions, since the core
keeps nothing of the stream through it. A core reset between a commit's acknowledge and its
switch reloads the new tables from the committed image, and they then serve the bursts of
the slot before that come after the reset. The first burst after core_rst_n begins a slot,
so if it is a late burst of the slot that the reset cut, it switches to a commit that the
first strobe after the release took. A commit still waiting for its strobe when core_rst_n
falls is dropped.

With core_clk and hclk at their rated 140 MHz and 70 MHz, a CONTROL_COMMIT write whose data
phase ends more than 40 ns before the strobe's rising edge at the slot_strobe pin is taken at
that strobe, unless an earlier commit still holds the spare bank, and one that ends more than
20 ns after it is taken at the next strobe. In between, either strobe may take it.

Recovery after core_rst_n uses the same request and acknowledge. The hclk side sends the
recovery request, and sets STATUS.core_reset, as soon as it sees the core's tables_ready
fall, at the fourth or fifth hclk edge after core_rst_n falls (two edges later if a commit was
outstanding), which can be while the core is still in reset. The core takes the request when
it leaves reset and copies the committed image into bank 0 in 64 cycles, or writes every
entry to 0 (no valid pairing) if committed_valid is 0. tables_ready then rises, and
ingress_ready may rise after it. A recovery never uses the shadow.

The core abandons a copy if its request falls at any time before the copy ends, and an
abandoned copy is never used, so a commit cut by either reset is dropped whole.

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

A transfer's address phase is taken at an hclk rising edge where hsel, htrans[1] and hready
are all 1. htrans IDLE and BUSY are answered OKAY with no wait state. Only word transfers are
served: hsize must be 2 and haddr[1:0] must be 0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Transfer
     - First data-phase cycle
     - Second data-phase cycle
   * - write, OKAY
     - hreadyout 1, hresp 0. The register is written at the edge that ends this cycle.
     - (none)
   * - read, OKAY
     - hreadyout 0, hresp 0
     - hreadyout 1, hresp 0, hrdata valid
   * - any, ERROR
     - hreadyout 0, hresp 1
     - hreadyout 1, hresp 1

A transfer that gets ERROR has no effect. Its response is decided from the address phase and
from the slave's state at that edge. A read issued right after a write, in the write's data
phase, returns the written value. hrdata holds its last read value outside the data phase of
a read. Outside the data phases of its own transfers the slave drives hreadyout 1 and hresp 0.

Register map
~~~~~~~~~~~~

Every register is 32 bits wide. Fields not listed read 0 and ignore writes. "hresetn"
under reset means that the field takes that value while hresetn is asserted. Counters and
ENGINE_STATUS are core-side values read through a snapshot (see *Counters and snapshot*).
For them the reset column gives the core-side value, which the register shows only after
the next snapshot. Until then it keeps the snapshot it holds.

.. list-table::
   :header-rows: 1
   :widths: 11 20 9 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5641_4D02
     - [31:8] block identification 0x56414D, [7:0] version (2). Version 2 and later have
       ENGINE_STATUS.
   * - 0x004
     - CAPABILITY
     - RO
     - see fields
     - [7:0] engines (4), [15:8] MAC lanes per engine (LANES, 7 to 10), [23:16] carriers
       (48).
   * - 0x008
     - CONTROL_COMMIT
     - WO
     - reads 0
     - A write of any value starts a commit.
   * - 0x00C
     - CONTROL_SNAPSHOT
     - WO
     - reads 0
     - A write of any value requests a snapshot of the counters and ENGINE_STATUS.
   * - 0x010
     - STATUS
     - RO, W1C
     - see below
     - Commit, recovery and snapshot state.
   * - 0x040
     - BURSTS_ACCEPTED
     - RO
     - core_rst_n: 0
     - [31:0] bursts given to an engine.
   * - 0x044
     - BURSTS_COMPLETED
     - RO
     - core_rst_n: 0
     - [31:0] bursts whose last egress word has left.
   * - 0x048
     - BURSTS_PADDED
     - RO
     - core_rst_n: 0
     - [15:0] short bursts padded with zero words and processed. A dropped burst is not
       padded and not counted.
   * - 0x04C
     - BURSTS_BAD_CARRIER
     - RO
     - core_rst_n: 0
     - [15:0] bursts dropped for a carrier above 47.
   * - 0x050
     - BURSTS_UNPAIRED
     - RO
     - core_rst_n: 0
     - [15:0] bursts dropped for a pairing entry that is not valid.
   * - 0x054
     - WORDS_DROPPED
     - RO
     - core_rst_n: 0
     - [15:0] surplus words and words with no burst open.
   * - 0x058
     - WORDS_MISMATCHED
     - RO
     - core_rst_n: 0
     - [15:0] continuation words whose carrier differs from the burst's, in bursts given to
       an engine.
   * - 0x05C
     - BURST_CYCLES_MAX
     - RO
     - core_rst_n: 0
     - [15:0] longest run of status_busy of any engine since the core reset, a run still
       under way at the capture included, in core_clk cycles. Saturates at 65,535.
   * - 0x060
     - ENGINE_STATUS
     - RO
     - core_rst_n: 0
     - [3:0] bit n is engine n's status_overflow: the engine took a sample word with no job
       open. [31:4] read 0.
   * - 0x100 + 4n
     - TRAINING[n], n = 0 to 15
     - RW
     - not reset
     - [25:0] training sequence n of the shadow.
   * - 0x200 + 4n
     - PAIRING[n], n = 0 to 47
     - RW
     - not reset
     - [8:0] pairing entry of carrier n of the shadow.

All counters wrap except BURST_CYCLES_MAX. Every address not in the table gets ERROR.

ENGINE_STATUS is read through the snapshot like the counters, with the same ERROR rules. The
scheduler sends an engine sample words only while a job is open in it, so no traffic at the
ports sets a flag, and a bit that reads 1 shows a fault inside the block. The engine
discards such a word and nothing else in it changes, so later jobs and their soft words are
the same as without it. The flag is sticky in the engine and only the core reset clears it.
After a core reset a new snapshot reads 0 for every engine that has not taken a stray word
since.

Software cannot clear a flag. It reports the engine, and the system clears the flags with
core_rst_n, which drops the bursts in flight. A flag that reads 0 in one snapshot and 1 in
the next was set between their capture edges, and the two snapshots' BURSTS_ACCEPTED bound
the bursts that were given to engines in that time. Release 1.2 and earlier answer 0x060
with ERROR and read ID as 0x5641_4D01.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 8 20 10 18 44

   * - Bit
     - Field
     - Access
     - hresetn value
     - Meaning
   * - 0
     - commit_pending
     - RO
     - 0
     - A commit was written and its acknowledge has not been seen.
   * - 1
     - copy_busy
     - RO
     - 1
     - A copy is running in the core, or the handshake of the last copy has not yet
       returned to idle. It is built from the core's copy_busy and acknowledge as seen in
       hclk, so it reads 1 for two hclk cycles after hresetn and then follows the core.
   * - 2
     - committed_valid
     - RO
     - 0
     - The committed image holds a commit.
   * - 3
     - tables_ready
     - RO
     - 0
     - The core is out of reset, its tables are loaded and the recovery handshake has ended.
       After hresetn it reads 0 until copy_busy reads 0 (at least two hclk cycles), and then
       follows the core. It reads 0 from the first hclk edge after core_rst_n falls.
   * - 4
     - core_reset
     - W1C
     - 0
     - Set when the hclk side sends a recovery request. After core_rst_n falls it does so
       as soon as it sees the core's tables_ready fall, at the fourth or fifth hclk edge
       (two edges later if a commit was outstanding), even while the core is still in
       reset. Writing 1 clears it. If it is set and cleared at one edge, it stays set.
   * - 5
     - snapshot_pending
     - RO
     - 0
     - A snapshot was requested and has not arrived.
   * - 6
     - snapshot_valid
     - RO
     - 0
     - The counter registers and ENGINE_STATUS hold a snapshot.

Note that core_reset reads 1 after power-up, because the core leaves its own reset with
tables_ready at 0. Before it writes the shadow or commits again, software waits for
commit_pending and copy_busy both 0, and before a commit also for tables_ready 1.

ERROR cases
~~~~~~~~~~~

The STATUS fields named here are taken as they stand at the address phase's edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - ERROR when
   * - any
     - hsize is not 2, haddr[1:0] is not 0, or the address is not in the map
   * - write to ID, CAPABILITY, a counter or ENGINE_STATUS
     - always
   * - read of a counter or ENGINE_STATUS
     - snapshot_valid is 0
   * - write to TRAINING or PAIRING
     - commit_pending is 1, copy_busy is 1, or a CONTROL_COMMIT write is in its data
       phase
   * - write to CONTROL_COMMIT
     - commit_pending is 1, a recovery request is outstanding, a CONTROL_COMMIT write is in
       its data phase, copy_busy is 1, or tables_ready is 0
   * - write to CONTROL_SNAPSHOT
     - tables_ready is 0

Reads of ID, CAPABILITY, CONTROL_COMMIT, CONTROL_SNAPSHOT, STATUS and the tables, and writes
to STATUS, never get ERROR.

Counters and snapshot
---------------------

The counters run in core_clk and are cleared by core_rst_n. Software reads them only through
a snapshot. A CONTROL_SNAPSHOT write clears snapshot_valid and sets snapshot_pending. The
request crosses to core_clk, the core copies every counter at one core_clk edge into the
snapshot registers, and when the acknowledge is seen in hclk snapshot_valid is set and
snapshot_pending cleared. The snapshot then stays still until the next request, so the
counter registers always return the values of one instant. ENGINE_STATUS is taken at the
same core_clk edge. The snapshot registers are not reset by either reset. A CONTROL_SNAPSHOT write while a snapshot is pending is answered OKAY
and adds no request. The event inputs are registered once before they count, so an event
within a cycle of the capture may fall on either side of it. The overflow flags are levels
that leave a register in each engine, and are taken unregistered. A flag set at the edge
before the capture is in that snapshot, and one set at the capture edge or later is in the
next. The core takes a request only while its tables are ready, so after a core reset a
request waits for tables_ready.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - shadow write and pending commit
     - ERROR from the CONTROL_COMMIT write's data phase until commit_pending and copy_busy
       are both 0. A shadow write in the data phase just before a CONTROL_COMMIT
       is in the commit.
   * - AHB read of a shadow entry during a commit
     - returns the shadow, which cannot change then
   * - commit and slot strobe
     - taken at that strobe or the next, as given in *Slots and commits*
   * - commit and core_rst_n
     - CONTROL_COMMIT gets ERROR while tables_ready is 0. A commit pending when the
       core is reset is dropped: commit_pending clears, and the committed image and
       committed_valid keep their values. If its acknowledge is seen at the same edge as
       the core's falling tables_ready, or earlier, the commit completes instead. Either way the
       recovery that follows loads the committed image as it then stands, so the active
       tables equal the committed image.
   * - commit and hresetn
     - The hclk side forgets the commit. In the core, a copy that has not ended is
       abandoned, and a copy that has ended still switches banks where the next slot
       begins. The active tables are therefore the old version or the new one, never a mix.
       After
       hresetn committed_valid is 0, and software commits again.
   * - recovery copy and commit
     - They cannot overlap. CONTROL_COMMIT gets ERROR until tables_ready is 1, and a
       commit outstanding at the core reset is dropped before the recovery request is
       raised.
   * - recovery copy and hresetn
     - The recovery is abandoned. It is asked for again once the cut copy has drained
       (copy_busy reads 0), and STATUS.core_reset is set again then. Because hresetn cleared
       committed_valid, the second answer is "nothing committed" and the tables come up
       empty (every burst unpaired) until the next commit. tables_ready is 1 again within
       77 hclk cycles of hresetn's release, with core_clk and hclk at their rated 140 MHz
       and 70 MHz.
   * - burst that begins a slot, and a running copy
     - The burst waits until the copy has ended, then uses the new bank.
   * - first word and slot strobe
     - A strobe counts before a burst if the pin register takes the strobe's rising edge
       two or more core_clk edges before the pins first offer the burst's first word, and
       after the burst otherwise, however long the burst then waits. Its bank is never
       chosen in a cycle in which a strobe is counted.
   * - two engines offering soft words in one cycle
     - The reorder buffer writes one word a cycle and chooses among the engines in
       round-robin order. The others wait in their skid buffers and, once those are full,
       on soft_ready. Egress order does not depend on it.
   * - status or counter read while a counter moves
     - Counters are read only from the snapshot, which does not move while snapshot_valid
       is 1. A STATUS bit that changes at the edge that loads hrdata reads its old value.
   * - snapshot and core_rst_n
     - CONTROL_SNAPSHOT gets ERROR while tables_ready is 0. A snapshot already taken
       stays readable. A request that the core captured before its reset is answered with
       the values from before the reset. One not yet captured is answered once the core's
       tables are ready again, with the values since the reset, which can be two hclk
       cycles before STATUS.tables_ready reads 1. A capture less than two
       hclk cycles before the core's reset may be answered either way. The snapshot never
       changes between the edge at which snapshot_valid rises and the next CONTROL_SNAPSHOT
       write.
   * - counter or ENGINE_STATUS read right after CONTROL_SNAPSHOT
     - A read whose address phase falls in the data phase of a CONTROL_SNAPSHOT write gets
       OKAY and returns 0, because snapshot_valid has fallen at the edge that loads hrdata.
   * - snapshot and hresetn
     - snapshot_valid and snapshot_pending clear, and counter and ENGINE_STATUS reads get
       ERROR until the next snapshot arrives. A new request waits until the old acknowledge
       is seen low.
   * - ENGINE_STATUS and core_rst_n
     - The engines' flags clear with the core, but the snapshot keeps the flags it took, so
       the register reads them until the next snapshot. A snapshot taken after the core
       reset reads 0 for every engine that has not dropped a word since.
   * - core_reset set and cleared at one edge
     - It stays set.

Resets
------

core_rst_n alone
~~~~~~~~~~~~~~~~

core_rst_n must be held low for at least four core_clk cycles. It is sampled by two
core_clk flip-flops, and ingress_ready and egress_valid fall at the third edge at which it is
low. From just after that edge the rest of the core is in reset. A transfer at that edge
still takes place and is the last one, and its word is lost with the rest. On release the
same path gives the same order, so ingress_ready and egress_valid change only at core_clk
edges and never rise before the logic behind them is out of reset.

Everything in the core domain is lost or cleared: bursts in the ingress buffer, the engines
and the reorder buffer, all reservations, the counters and the stream's last burst.
The active tables are reloaded by the recovery described in *Slots and commits*. The AHB
slave keeps running. CONTROL_COMMIT and CONTROL_SNAPSHOT get ERROR, and STATUS.tables_ready
reads 0, from the first hclk edge after core_rst_n falls until tables_ready is 1 again,
however short the reset. In the first cycle after the release they therefore get ERROR. The
recovery request goes out, and STATUS.core_reset is set, at the fourth or fifth hclk edge
after core_rst_n falls (two edges later if a commit was outstanding), and the core takes the
request when it leaves reset. Shadow writes are served normally except while the recovery
copy runs (copy_busy).

After the release ingress_ready stays 0 until tables_ready is 1, which takes the request's
crossing both ways and 64 cycles of copy, so well under 200 core_clk cycles. egress_valid
stays 0 until a new burst completes. A slot_strobe rising edge is counted from the fourth
core_clk edge after core_rst_n rises, and one that is still high then counts as a rising
edge. The first burst after the release is processed normally and begins a slot.

hresetn alone
~~~~~~~~~~~~~

hresetn resets the bus state (hreadyout 1, hresp 0), STATUS, commit_pending, committed_valid,
the snapshot state and the hclk side of both handshakes. It does not touch the shadow, the
committed image or anything in the core, which keeps running on its active tables. A
transfer cut by hresetn has no effect.

The first transfer after hresetn ends is taken at the first hclk rising edge at which hresetn
is 1. Reads and STATUS writes are served normally from that edge. The slave learns the
core's state through two-stage synchronizers, which start with copy_busy at 1 and
tables_ready at 0. A shadow write, CONTROL_COMMIT or CONTROL_SNAPSHOT whose address phase
falls on the first or the second edge at which hresetn is 1 therefore gets ERROR. From the
third edge they follow the normal rules, so shadow writes and commits wait while a copy that
the reset cut drains in the core, and so do snapshot requests. After an ERROR at the first
edge the next address phase is the third edge. Counter and ENGINE_STATUS reads get ERROR
until a new snapshot arrives.

Both resets
~~~~~~~~~~~

After power-up both resets are asserted. When both end, the core asks for recovery, the hclk
side answers "nothing committed", and the core comes up with every pairing entry invalid and
STATUS.core_reset set. Software then writes the shadow and commits, and the new tables apply
from the slot after the next strobe that takes the commit.

Engine ports
------------

Each engine (u_engine_0 to u_engine_3) is a vamos_engine with parameter LANES. Every output
leaves a register, and soft_ready also enables the soft output register directly.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Meaning
   * - core_clk
     - in
     - core clock
   * - rst_n
     - in
     - the top's synchronized core reset (rst_n_out), active low
   * - job_valid
     - in
     - a job is offered
   * - job_ready
     - out
     - a burst store is free, so the job is taken at this edge
   * - job_carrier[5:0]
     - in
     - the burst's carrier
   * - job_sequence_0[25:0], job_sequence_1[25:0]
     - in
     - training sequences of user 0 and user 1, bit 0 first in time
   * - job_reservation[2:0]
     - in
     - the reorder reservation of the job
   * - sample_valid
     - in
     - one of the job's 156 words, at most one a cycle with any gaps and no ready
   * - sample_data[47:0]
     - in
     - the sample word, as on ingress
   * - soft_valid
     - out
     - a soft word is offered
   * - soft_ready
     - in
     - the word is taken at this edge
   * - soft_data[31:0]
     - out
     - the egress word format, with last = 1 on the final word that the engine sends
   * - soft_word[4:0]
     - out
     - the word's place in its user's burst, 0 to 28
   * - soft_reservation[2:0]
     - out
     - the job's reservation
   * - status_busy
     - out
     - 1 from the start of processing until the cycle after the job's last soft word is
       taken, and 0 for at least one cycle between jobs
   * - status_overflow
     - out
     - a sample word arrived with no job open, that is neither in the cycle of a take nor
       between a take and its 156th word. Sticky until rst_n.
   * - scan_en, scan_in[3:0], scan_out[3:0]
     - in, in, out
     - scan. scan_out is 0 in RTL.

An engine may send its 58 words in any order. The reorder buffer writes each at
58 x reservation + 29 x user + soft_word and sends them in address order. Because the
engine's last bit marks its final word sent, the reorder buffer sets egress bit 31 from the
address (user 1, word 28) rather than passing it on.

Integration
-----------

The AHB slave, the tables, the counters and the synchronizers are connected in the top as
shown below. Signals that cross between hclk and core_clk are synchronized inside the module
that receives them, so the top only wires them.

.. list-table:: Instances
   :header-rows: 1
   :widths: 25 25 50

   * - Instance
     - Module
     - Clocks
   * - u_reset_sync
     - reset_sync
     - core_clk
   * - u_ahb_slave
     - ahb_slave #(LANES)
     - hclk
   * - u_tables
     - tables
     - hclk (shadow, committed image), core_clk (banks, lookup)
   * - u_counters
     - counters
     - core_clk

reset_sync has ports clk, rst_n (the raw core_rst_n), scan_en, rst_early_n and rst_n_out.
rst_early_n clears the ingress_ready and egress_valid registers synchronously, and rst_n_out
resets the rest of the core, including u_tables and u_counters. synchronizer has ports clk,
rst_n, d and q and a parameter RESET_VALUE (default 0).

.. list-table:: ahb_slave ports beyond the AHB-Lite ones
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Connects to and meaning
   * - hclk, hresetn
     - in
     - top ports
   * - shadow_write, shadow_write_index[5:0], shadow_write_data[25:0]
     - out
     - u_tables. Index 0 to 15 is a training entry and 16 to 63 pairing entry index - 16.
       The data is hwdata[25:0].
   * - shadow_read_index[5:0]
     - out
     - u_tables, same numbering
   * - shadow_read_data[25:0]
     - in
     - u_tables
   * - commit_image
     - out
     - u_tables. One hclk cycle: copy the shadow into the committed image.
   * - copy_request, copy_recovery, copy_empty
     - out
     - u_tables. The handshake request, and what it asks for (held while the request is 1).
   * - copy_acknowledge, copy_busy, tables_ready
     - in
     - u_tables (core_clk, synchronized here)
   * - snapshot_request
     - out
     - u_counters
   * - snapshot_acknowledge
     - in
     - u_counters (core_clk, synchronized here)
   * - snapshot_accepted[31:0], snapshot_completed[31:0], snapshot_padded[15:0],
       snapshot_bad_carrier[15:0], snapshot_unpaired[15:0], snapshot_dropped[15:0],
       snapshot_mismatched[15:0], snapshot_burst_cycles[15:0], snapshot_overflow[3:0]
     - in
     - u_counters (core_clk, held while snapshot_valid is 1)

.. list-table:: tables ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Connects to and meaning
   * - hclk
     - in
     - top port
   * - shadow_write, shadow_write_index, shadow_write_data, shadow_read_index, commit_image
     - in
     - u_ahb_slave
   * - shadow_read_data[25:0]
     - out
     - u_ahb_slave
   * - copy_request, copy_recovery, copy_empty
     - in
     - u_ahb_slave (hclk)
   * - core_clk, rst_n
     - in
     - top port, u_reset_sync.rst_n_out
   * - scan_en
     - in
     - top port, test enable of the clock gates
   * - copy_acknowledge, copy_busy
     - out
     - u_ahb_slave
   * - tables_ready
     - out
     - u_ahb_slave and the ingress port, which keeps ingress_ready at 0 while it is 0
   * - strobe
     - in
     - slot_strobe after its pin register
   * - lookup_request
     - in
     - scheduler. One cycle per burst, in arrival order, with no new request before
       lookup_done. Bursts on carriers above 47 are not looked up.
   * - lookup_carrier[5:0], lookup_parity
     - in
     - scheduler, with lookup_request: the first word's tag[5:0] and tag[6]
   * - lookup_done
     - out
     - scheduler. One cycle, five cycles after the cycle of lookup_request, or later while
       the burst waits for a commit copy or meets a strobe.
   * - lookup_valid, lookup_sequence_0[25:0], lookup_sequence_1[25:0]
     - out
     - scheduler. The pairing entry's valid bit and both training sequences from the
       burst's bank, held from lookup_done until the next lookup_done.

.. list-table:: counters ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Connects to and meaning
   * - core_clk, rst_n
     - in
     - top port, u_reset_sync.rst_n_out
   * - scan_en
     - in
     - top port, test enable of the snapshot clock gate
   * - burst_accepted
     - in
     - scheduler, one cycle per job taken by an engine
   * - burst_completed
     - in
     - reorder buffer, one cycle when a burst's last word leaves egress
   * - burst_padded, burst_bad_carrier, word_dropped, word_mismatched
     - in
     - ingress port, one cycle per event
   * - burst_unpaired
     - in
     - scheduler, one cycle per burst dropped on an invalid pairing entry
   * - status_busy[3:0]
     - in
     - engines 0 to 3
   * - status_overflow[3:0]
     - in
     - engines 0 to 3, levels taken unregistered at the capture edge
   * - tables_ready
     - in
     - u_tables. A snapshot request is taken only while it is 1.
   * - snapshot_request
     - in
     - u_ahb_slave (hclk, synchronized here)
   * - snapshot_acknowledge, the eight snapshot values and snapshot_overflow[3:0]
     - out
     - u_ahb_slave

Each event input is a single bit, so one source gives at most one event a cycle.
